run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
synth-slots4,ab6a25f,synthesis,0.02,0,,,,533972,28602,NUM_SLOTS 4; estimate by synthesis
synth-slots5,3721c7b,synthesis,0.02,0,,,,,30987,NUM_SLOTS 5; estimate by synthesis
synth-slots6,3721c7b,synthesis,0.001,0,,,,,33439,NUM_SLOTS 6; estimate by synthesis
