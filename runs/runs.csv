run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
2026-12-24-qmb-synth,debe93e,qmb,synth,,,,,,3084.0,11002,first RTL in the tree; outline 57.456 x 105.030 um core at 54%
2026-12-24-qmb-place,debe93e,qmb,place,73.4,0,-10.7,0,,3229.5,10859,ideal clocks; supply pins open and grid in islands
2026-12-24-qmb-place,398d811,qmb,place,144.2,0,-9.6,0,,3246.6,10776,ring and global_connect; shift check excuses gated endpoints
2026-12-24-qmb-place,398d811,qmb,place,165.9,0,-10.3,0,,3250.0,10752,worst paths are output ports
2026-12-24-qmb-place,398d811,qmb,place,116.3,0,-10.6,0,,3271.5,10966,latest RTL in the tree; worst path an output port with a shared register
