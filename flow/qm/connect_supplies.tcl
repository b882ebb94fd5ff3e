# Buffers and resized cells from placement and repair join the supply nets only
# through the global connection rules, which ORFS applies again at its last stage alone.
global_connect
