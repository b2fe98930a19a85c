run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
synth-slots4,ab6a25f,synthesis,0.02,0,,,,533972,28602,NUM_SLOTS 4; estimate by synthesis
synth-slots5,3721c7b,synthesis,0.02,0,,,,,30987,NUM_SLOTS 5; estimate by synthesis
synth-slots6,3721c7b,synthesis,0.001,0,,,,,33439,NUM_SLOTS 6; estimate by synthesis
cts-one-sdc,e1180b8,clock tree,0.223,0,0.100,,,,,one layout constraint file with scan_en and test_mode free; -3.093 before repair; scripts not yet committed
cts-modes,e1180b8,clock tree,1.452,0,0.100,,,801646,,four sign-off modes at slow and fast; scripts not yet committed
groute-stock,e1180b8,global route,,,,726,,,,adjustments 0.65/0.5/0.15 on Metal2/Metal3/above; overfull edges in the 10 um strips
signoff-1,e1180b8,sign-off,1.386,,-0.010,,0,,,first routed layout; 128 ports without a buffer; clock slew 170 ps at typical
eco-1,e1180b8,eco,1.366,0,0.081,,0,,,on the layout of signoff-1: 247 hold cells; 466 nets rerouted
signoff-2,e1180b8,sign-off,1.426,,0.049,,0,,,7 pins of held nets over the slew limit at slow
signoff-3,74a9454,sign-off,0.956,,0.045,,0,813054,40445,s_upd_tvalid left without its buffer by a setup repair
groute-final,65a08ae,global route,0.071,0,-0.049,4,,,,adjustments 0.3/0.15/0.1; before repair on the routes
route-final,65a08ae,route,0.312,0,0.039,4,0,,,flow extraction; worst of eight scenes
signoff-4,65a08ae,sign-off,0.339,,0.044,4,0,812621,40444,slack electrical and clocks pass; utilization 55.5%
