# standard cells 1398.6 um2, scan swap 128.0 um2, taps 45.4 um2
# macros 1685.4 um2, 189 pins, 54.0% of the core
export DIE_AREA = 0 0 59.616 107.190
export CORE_AREA = 1.080 1.080 58.536 106.110
