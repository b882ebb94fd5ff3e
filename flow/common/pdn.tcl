# SUPPLY NETS
proc pdn_supplies { } {
  add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}
}

# CELL RAILS AND M5 STRAPS
# The straps cross every macro and pick up its M4 rails in the macro grid.
proc pdn_cell_grid { name pin_layers strap_pitch strap_offset args } {
  define_pdn_grid -name $name -voltage_domains {CORE} -pins $pin_layers
  add_pdn_stripe -grid $name -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $name -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 \
    -pitch $strap_pitch -offset $strap_offset {*}$args
  add_pdn_connect -grid $name -layers {M1 M2}
  add_pdn_connect -grid $name -layers {M2 M5}
}

# MACRO RAILS
proc pdn_macro_grid { name halo } {
  define_pdn_grid -name $name -voltage_domains {CORE} -macro -default \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $halo]
  add_pdn_connect -grid $name -layers {M4 M5}
}
