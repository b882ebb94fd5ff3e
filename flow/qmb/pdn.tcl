source [file join [file dirname [info script]] .. common pdn.tcl]

pdn_supplies

# CELL RAILS AND STRAPS
# The M5 straps are the partition's supply pins. Their pitch (62 M5 tracks)
# keeps every point of an M1 or M2 rail within 1.5 um of a strap.
pdn_cell_grid core {M5} 2.976 1.5 -extend_to_core_ring

# RING
# The straps over the macro stacks reach no cell rail, so a ring in the die
# margin (M4 across, M5 up the sides) joins every strap into one grid.
add_pdn_ring -grid core -layers {M4 M5} -widths {0.12 0.12} -spacings {0.072 0.072} -core_offsets {0.084 0.084}
add_pdn_connect -grid core -layers {M4 M5}

# MACRO RAILS
# No halo here: the rows are already cut 2 um around each macro, and a grid
# halo would cut the ring where the macros stand against the core edge.
pdn_macro_grid register_files 0.0
