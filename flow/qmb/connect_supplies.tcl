# Buffers that placement and repair add reach the grid only by the global
# connection rules, which the flow applies at its last stage alone.
global_connect
