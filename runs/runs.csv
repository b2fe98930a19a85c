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
groute-stacks-19,2b08460,global route,0.312,0,0.039,3,0,,,stacks as wide as the straps; 10 um margin; 3 tracks over in the west strip after the repairs; route-stage timing
groute-stacks-2,2b08460,global route,0.330,0,0.040,0,0,,,stacks two cuts wide (scripts of 39f3b62 in trial); Metal2 gcell tracks 578725 to 730975
groute-margin-20,2b08460,global route,0.499,0,0.079,1,0,,,stacks two cuts wide and 20 um margin; one edge over at u_value1's west corner
groute-gcell-edges,2b08460,global route,1.456,0,0.131,0,0,,,as above with macro west edges on gcell boundaries
route-run1,e9b96a6,route,1.109,0,0.029,0,0,810821,40433,stacks three cuts wide; 20 um margin; scan ports in index order; routed cell area taken for the outline
groute-egress-channel,e9b96a6,global route,1.325,0,0.040,0,0,,,trial: egress pins beside the egress channel; egress nets 60370 um against 61355 um; not taken
signoff-5,cbcbea8,sign-off,1.437,0,0.018,0,0,807457,40041,core 2408.64 x 1606.50 um; utilization 55.9%; drop 0.21% VDD and 0.19% VSS; slack electrical clocks routing antenna grid ir pass
signoff-rel1,b0cd64c,sign-off (whole),1.437,0,0.018,0,0,807457,40041,frozen outline before the observation stage; SIGNOFF PASS with 30 checks including the planted fault
signoff-rel2,eceace4,sign-off (whole),1.421,0,0.081,0,0,820998,40985,observation stage after routing; SIGNOFF PASS with 30 checks; figures recorded in runs/signoff.csv
trial-ties,f0aa84a,final,0.166,0,0.078,,0,828818,41284,tie nets observed from the floorplan; func and mbist port budgets referenced to an observation flop that has no clock there; 3 ns of hold cells on inputs; flow extraction
trial-observe,2080e6c,final,1.432,0,0.053,,0,822419,40605,modes read func and mbist first; every pin net observed; scan capture 1243 of 1364 faults detected and 8 missed on enables where one drove the other; flow extraction
closing,7071433,sign-off (whole),1.468,0,0.062,0,0,819022,40161,make signoff from a fresh clone; SIGNOFF PASS with 30 checks; every own check passed; scan capture 1251 of 1364 detected and 113 untestable by construction; runs/013
release-1.0,f847fca,sign-off (whole),1.468,0,0.062,0,0,819022,40161,make signoff with --release from a fresh clone; SIGNOFF PASS with 31 checks; every own check passed; the same routed netlist as the closing run; runs/014
grade150-at-1.0,f847fca,final,-0.233,-52.104,0.051,,,,,release 1.0 layout timed at 6.666 ns with its own flow extraction; 320 SRAM read registers fail; runs/015
grade150-hang,6d271d9,clock tree,,,,,,,,150 MHz trial: SRAM branches hung higher until the read path kept 0.15 ns; register tree 1 ns later; stopped; runs/015
grade150-gates,6d271d9,clock tree,-0.200,-8.117,0.100,,,,,150 MHz trial: delay cells ahead of the read clock gates before the setup repair; two gates held back; runs/015
grade150-cts,56a1f4b,clock tree,0.036,0,0.100,,,,,150 MHz: second pass of the read gate delays after the setup repair; 30 delay cells on 12 gates; runs/015
grade150-final,56a1f4b,final,0.029,0,0.026,0,0,824280,40268,150 MHz; flow extraction; route stage +0.026 ns; runs/015
signoff-grade120,ea80979,sign-off (whole),1.468,0,0.062,0,0,819022,40161,120 MHz grade; routed netlist of runs/013; crossings failed on a misplaced related_clocks key and passed when fixed; runs/016
signoff-grade150,ea80979,sign-off (whole),0.052,0,0.038,0,0,824280,40268,150 MHz grade; timing layout and decks pass; test=random seed 2 fails on the testbench's end race; IR 0.245% at 89.8 mW; runs/016
release-1.1-grade120,4551c70,sign-off (whole),1.468,0,0.062,0,0,819022,40161,make signoff --release from a fresh clone; SIGNOFF PASS with 31 checks; every own check passed; routed netlist of runs/013; runs/017
release-1.1-grade150,4551c70,sign-off (whole),0.052,0,0.038,0,0,824280,40268,make signoff --release from a fresh clone; SIGNOFF FAIL with 27 passed on the listed bench miss; every own check passed; runs/017
signoff-grade120-018a,61f78ea,sign-off (whole),1.468,0,0.062,0,0,819022,40161,make signoff --release from a fresh clone; SIGNOFF PASS with 31 checks; routed netlist of runs/013; runs/018
signoff-grade150-018a,61f78ea,sign-off (whole),0.109,0,0.042,0,1,823625,40282,chain ends kept off the read registers; port skew 0.171 ns; routing failed on one Metal2 notch of net3744; runs/018
signoff-grade120-018,68f5e9f,sign-off (whole),1.468,0,0.062,0,0,819022,40161,make signoff --release from a fresh clone; SIGNOFF PASS with 31 checks; every own check passed; routed netlist of runs/013; runs/018
signoff-grade150-018,68f5e9f,sign-off (whole),0.109,0,0.042,0,0,823625,40282,make signoff --record from a fresh clone; SIGNOFF OPEN with 26 passed and the listed bench items open; net3744 routed again by the ECO; every own check passed; runs/018
record-grade120-019,48bfb47,sign-off (whole),1.468,0,0.062,0,0,819022,40161,make signoff --record on the release layout with the locked testbench and model; SIGNOFF PASS with 30 checks; figures equal the record; every own check passed; runs/019
record-grade150-019,48bfb47,sign-off (whole),0.109,0,0.042,0,0,823625,40282,make signoff --record on the release layout with the locked testbench and model; SIGNOFF PASS with 30 checks; figures equal the record; every own check passed; runs/019
release-1.2-grade120,5b5c5df,sign-off (whole),1.468,0,0.062,0,0,819022,40161,make signoff FROZEN=1 --release from a fresh clone; SIGNOFF PASS with 31 checks; every own check passed; routed netlist of runs/013; runs/019
release-1.2-grade150,5b5c5df,sign-off (whole),0.109,0,0.042,0,0,823625,40282,make signoff FROZEN=1 --release from a fresh clone; SIGNOFF PASS with 31 checks; coverage 99.71% and mutants 28 of 30 and 20 of 20 measured at 150 MHz; every own check passed; runs/019
release-1.3-grade120,5b5c5df,sign-off (whole; STATUS ECO),1.468,0,0.062,0,0,819577,40206,make signoff --release from a fresh clone; ECO of 45 gates with 0 cells moved and 128 nets routed again; frozen check 6 of 6; SIGNOFF PASS with 32 checks; every own check passed; runs/020
release-1.3-grade150,5b5c5df,sign-off (whole; STATUS ECO),0.109,0,0.042,0,0,824180,40327,make signoff --release from a fresh clone; ECO of 45 gates with 0 cells moved and 127 nets routed again; frozen check 6 of 6; SIGNOFF PASS with 32 checks; every own check passed; runs/020
record-status120-020,c98005a,sign-off (whole; STATUS ECO),1.468,0,0.062,0,0,819577,40206,signoff --record of rbs_top-120-status on a development build of the same ECO layout; SIGNOFF PASS with 31 checks; writes the ECO's record; runs/020
record-status150-020,c98005a,sign-off (whole; STATUS ECO),0.109,0,0.042,0,0,824180,40327,signoff --record of rbs_top-150-status on a development build of the same ECO layout; SIGNOFF PASS with 31 checks; writes the ECO's record; runs/020
spares-leave-out-grade120,163510e,ECO stage (spare cells),,,,,,,,flow/spares_eco.tcl with SPARES_LEAVE_OUT=u_value0/u_value1 on the release 1.3 layout; stopped as it must: 433.38 um from a collar register to its nearest island against the bound of 360 um; runs/021
record-spares150-021a,fc4dd87,sign-off (whole; spare cells),,,,,,832289,40901,signoff --record of rbs_top-150-spares on a development build; parasitics failed on spare_18_low_2 (open in sign-off's extraction) and the run was stopped; runs/021
record-spares120-021,5db8b57,sign-off (whole; spare cells),1.468,0,0.062,0,0,827686,40780,signoff --record of rbs_top-120-spares on a development build equal to the release clone's layout; SIGNOFF PASS with 31 checks; writes the record; runs/021
record-spares150-021,5db8b57,sign-off (whole; spare cells),0.109,0,0.042,0,0,832289,40901,signoff --record of rbs_top-150-spares after spare_18_low_2 was routed again off its long Metal2 runs; SIGNOFF PASS with 31 checks; writes the record; runs/021
release-1.4-grade120,070f154,sign-off (whole; spare cells),1.468,0,0.062,0,0,827686,40780,make signoff --release from a fresh clone; 41 islands and 574 cells with 0 cells moved or removed and 263 nets routed again; frozen check 8 of 8; SIGNOFF PASS with 31 checks and lock not applicable; every own check passed; runs/021
release-1.4-grade150,070f154,sign-off (whole; spare cells),0.109,0,0.042,0,0,832289,40901,make signoff --release from a fresh clone; 41 islands and 574 cells with 0 cells moved or removed and 254 nets routed again; frozen check 8 of 8; SIGNOFF PASS with 31 checks and lock not applicable; every own check passed; runs/021
release-1.4-grade120-lock,070f154,sign-off (whole; spare cells),1.468,0,0.062,0,0,827686,40780,sign-off command again with --release on the same build with the locked files beside the clone; SIGNOFF PASS with 32 checks including lock; figures equal; runs/021
release-1.4-grade150-lock,070f154,sign-off (whole; spare cells),0.109,0,0.042,0,0,832289,40901,sign-off command again with --release on the same build with the locked files beside the clone; SIGNOFF PASS with 32 checks including lock; figures equal; runs/021
record-access-error120-022,2cc3198,sign-off (whole; access error fix),1.468,0,0.062,0,0,827686,40780,signoff --record of rbs_top-120-access-error on a development build whose final DEF equals the release clone's; SIGNOFF PASS with 31 checks; writes the record; runs/022
record-access-error150-022,2cc3198,sign-off (whole; access error fix),0.109,0,0.042,0,0,832289,40901,signoff --record of rbs_top-150-access-error on a development build whose final DEF equals the release clone's; SIGNOFF PASS with 31 checks; writes the record; runs/022
release-1.5-grade120,1cebfd1,sign-off (whole; access error fix),1.468,0,0.062,0,0,827686,40780,make signoff --release from a fresh clone with the locked files beside it; 16 spares wired and 0 cells added removed moved or resized; 56 nets routed again; frozen check 9 of 9; SIGNOFF PASS with 32 checks; runs/022
release-1.5-grade150,1cebfd1,sign-off (whole; access error fix),0.109,0,0.042,0,0,832289,40901,make signoff --release from a fresh clone with the locked files beside it; 19 spares wired and 0 cells added removed moved or resized; 56 nets routed again; frozen check 9 of 9; SIGNOFF PASS with 32 checks; runs/022
square-east-023,782babc,global route,1.050,0,,2,,,,square derivative with the released arrangement (descriptors north-east; heads and links below; egress east) and no islands; 4 threads; wire length 4151274 um; 2 tracks over on Metal2 at the west edge beside u_value2; dropped; runs/023
square-north18-023,782babc,global route,0.880,0,,2,,,,square derivative with heads links and descriptors along the north edge and the egress 18 um from the east core edge; no islands; wire length 4116793 um; 2 tracks over beside u_egress0; runs/023
square-north25-023,782babc,global route,0.583,0,,18,,,,the same with the egress 25 um from the east core edge; 18 tracks over along the east side of u_egress0; runs/023
square-north45-023,a63ff2f,final,1.418,0,0.051,0,,820503,40569,the same with a 45 um east strip and no islands; kept; routed with no overflow; runs/023
square-islands-grid-023,73e4567,placement,,,,,,,,first islands on this floorplan with the scripts of 73e4567 before the cover points: grid pitch 280 um and 44 islands; stopped at 554.29 um from a read register of u_layout3 to its nearest island; points added for cover; runs/023
square-leaves-023,73e4567,clock tree,,,,,,,,with the scripts of 73e4567 before the two-flop rule: leaf splits took the only flop of leaves made for islands 02 and 17; stopped; a leaf is now split only with two flop clock pins; runs/023
square-map-distance-023,73e4567,views,1.384,0,0.052,0,,,,spare map stopped at 371.2 um from the scan_out[7] port buffer to island 47; pins now count for the cover points; runs/023
square-leaf-skip-023,1fedb40,views,,,,,,,,ISLAND_LEAVES_SKIP=02 planted; the whole flow ran and the spare map stopped with island 02 offering no flip-flop on clk_core as it must; runs/023
record-square-023,87f1e6b,sign-off (whole; square derivative),0.901,0,0.059,0,0,830480,41232,signoff --record of rbs_top-120-square on the development build whose final DEF equals the release clone's; SIGNOFF PASS with 30 checks; writes the record; runs/023
release-2.0-square,87f1e6b,sign-off (whole; square derivative),0.901,0,0.059,0,0,830480,41232,make signoff SQUARE=1 --release from a fresh clone with the locked files beside it; 48 islands designed in; SIGNOFF PASS with 31 checks; every own check passed; runs/023
seed-probe-square-023,853954f,simulation,,,,,,,,make seed-probe SQUARE=1: the ten bench tests and seeds 1 to 40 of the random test on the derivative's copies at 8.333 ns; 50 of 50 passed; runs/023
square-no-leaves-023,469ef8c,global route,1.142,0,,1,,,,ISLAND_LEAVES_SKIP for the 13 islands that got leaves; stopped at the route gate 1 track over; clock report on the tree stage's DEF: clk_core spread at slow 0.628 ns against 1.093 ns with the splits; runs/023
tap-reset-chain-024,82fc09d,placement,-1.472,,,,,,,make tap-paths on the 150 MHz square's placement with a trunk of 6 buf_8 and the repair's chain below it: trst_n recovery arrives at 4.314 ns against 2.842 ns required; dropped; runs/024
tap-reset-halved-024,82fc09d,placement,0.074,,,,,,,the same with a kept tree halving the loads (buf_4 and buf_8 6 deep): 2.881 ns against 2.955 ns; dropped; runs/024
tap-reset-quartered-024,82fc09d,placement,0.751,,,,,,,the same with a kept tree quartering the loads (buf_16 and buf_8 4 deep): 2.194 ns against 2.945 ns at 150 MHz and 2.243 ns at 120 MHz; kept; runs/024
square-v1-route-gate-024,82fc09d,global route,1.013,0,,2,,,,release 2.1 at 120 MHz on release 2.0's floorplan: stopped at the route gate with 2 vertical gcell edges a track over beside u_value1's south-east corner; runs/024
square-v1-mouths-024,44968ad,global route,1.185,0,,0,,,,the same with the east mouths of the signal-value channels held to 40% density: no overflow; kept; runs/024
square-150-route-024,82fc09d,global route,-0.051,0,,0,,,,release 2.1 at 150 MHz on release 2.0's floorplan: no overflow; Metal3 36.6% in all channels; kept; runs/024
square-v1-plant-tied-024,5c7003c,views,,,,,,,,SPARE_CLOCK_PLANT=tied: island 00's flip-flop left on its tie net; the stage counts followed 49 and the spare map stopped with island 00 offering no flip-flop on clk_core; runs/024
square-v1-plant-cfg-024,5c7003c,views,,,,,,,,SPARE_CLOCK_PLANT=cfg_core: island 45's second flip-flop on clk_core; the spare map stopped with island 45 offering no flip-flop on clk_cfg; runs/024
record-square-v1-024,5c7003c,sign-off (whole; square 2.1 at 120 MHz),1.482,0,0.059,0,0,826220,40650,signoff --record of rbs_top-120-square-v1 on a fresh clone's build; SIGNOFF PASS with 30 checks; writes the record; runs/024
record-square-150-024,5c7003c,sign-off (whole; square 2.1 at 150 MHz),0.103,0,0.038,0,0,834822,41513,signoff --record of rbs_top-150-square on a fresh clone's build; SIGNOFF PASS with 30 checks; writes the record; runs/024
release-2.1-square-v1,d40e1cd,sign-off (whole; square 2.1 at 120 MHz),1.482,0,0.059,0,0,826220,40650,make signoff SQUARE=2 GRADE=120 --release in the record run's clone after the record commit; SIGNOFF PASS with 31 checks; every own check passed; runs/024
seed-probe-square-v1-024,44968ad,simulation,,,,,,,,make seed-probe SQUARE=2 GRADE=120: the ten bench tests and seeds 1 to 40 at 8.333 ns; 50 of 50 passed; runs/024
seed-probe-square-150-024,44968ad,simulation,,,,,,,,make seed-probe SQUARE=2 GRADE=150: the ten bench tests and seeds 1 to 40 at 6.666 ns; 50 of 50 passed; runs/024
rebuild-releases-024,5c7003c,final,,,,,,,,releases 1.2 to 1.5 of both grades and release 2.0 built again from fresh clones of 5c7003c and 7efdb6d: every netlist and DEF equal to those of runs 019 to 023; runs/024
release-2.1-square-150,7efdb6d,sign-off (whole; square 2.1 at 150 MHz),0.103,0,0.038,0,0,834822,41513,make signoff SQUARE=2 GRADE=150 --release in the record run's clone after the record commit; SIGNOFF PASS with 31 checks; every own check passed; runs/024
figures-025,43a3daa,simulation,,,,,,,,make figures at 8.333 and 6.666 ns: 55 of 55 figures on the release RTL; 57 of 57 on the STATUS copies; 61 of 61 on the access error copies; runs/025
lock-changes-025-first,fec877b,simulation,,,,,,,,make lock-changes: 173 of 174 passed; the draft plant access_error_bit2_left_open was not caught by test=resets and was replaced; runs/025
lock-changes-025,ad44756,simulation,,,,,,,,make lock-changes on a fresh clone: 174 of 174 passed in 16 min 28 s (9 benches; 115 fault patches; 26 plants; seeding on 9 configurations; 3 model cases); runs/025
ci-025,ad44756,simulation,,,,,,,,make ci on a fresh clone with an empty environment: passed in 902 s beside make lock-changes; runs/025
ci-025-final,2203306,simulation,,,,,,,,make ci on a fresh clone with an empty environment: passed in 812 s; runs/025
records-026,55df055,signoff,,,,,,,,power records renewed with the new bench's workload: 70.677/89.905 mW (3:2) and 70.944/88.818 mW (square); runs/026
mutants-026-first,9fdf083,simulation,,,,,,,,mutant check of rbs_top-120-access-error on the new bench: 27 of 30; mutant 10 survived and got the MBIST_STATUS step; runs/026
faults-026-preview,9fdf083,simulation,,,,,,,,faults check of rbs_top-120-access-error on a sources-only clone: 44 of 44 in 1133 s; runs/026
builds-026-disk,33e170d,layout,,,,,,,,four fresh clones built side by side stopped with rc=2 when the disk filled; made again; runs/026
rebuild-026,33e170d,final,,,,,,,,releases 1.2 to 1.5 (both grades) and 2.1 (both grades) rebuilt to their released netlists and DEFs; 2.0 from 9fdf083; runs/026
release-026-120-access-error,33e170d,signoff,1.468,0,0.062,0,0,827686,,SIGNOFF PASS under --release with 32 checks; faults 45 of 45; mutants 28 of 30; power 70.677 mW; runs/026
release-026-150-access-error,33e170d,signoff,0.109,0,0.042,0,0,832289,,SIGNOFF PASS under --release with 32 checks; faults 45 of 45; mutants 28 of 30; power 89.905 mW; runs/026
release-026-120-square-v1,33e170d,signoff,1.482,0,0.059,0,0,826220,,SIGNOFF PASS under --release with 31 checks; faults 47 of 47; mutants 28 of 30; power 70.944 mW; runs/026
release-026-150-square,33e170d,signoff,0.103,0,0.038,0,0,834822,,SIGNOFF PASS under --release with 31 checks; faults 47 of 47; mutants 28 of 30; power 88.818 mW; runs/026
ci-026,33e170d,simulation,,,,,,,,make ci on a fresh clone with an empty environment: passed in 1318 s beside two release runs; runs/026
ci-026-final,8cf5033,simulation,,,,,,,,make ci on a fresh clone with an empty environment: passed in 861 s; runs/026
bench-027-release-1.5,391aca6,simulation,,,,,,,,releases 1.2 to 2.1 in both grades fail test=resets (IDCODE 00000000 after trst_n with tck stopped) and test=collisions (1102 cycles) and test=e2e (80 cycles for 64 placements); runs/027
bench-027-fixes,391aca6,simulation,,,,,,,,eco/fixes: 17 of 17 bench items at 120 MHz; e2e 64/96/128 cycles; runs/027
groute-027-120-fixes,391aca6,route,0.997,,,1,,,,one vertical edge over u_egress0's address pins a track over; route stage stopped; runs/027
groute-027-120-fixes-screen,3353900,route,1.163,,,0,,,,EGRESS_PIN_SCREEN=40: no overflow; runs/027
groute-027-150-square,ca1f9fd,route,-0.020,,,1,,,,a track over at the u_value0/u_value1 mouth; runs/027
groute-027-150-square-mouth40,3353900,route,-0.290,,,0,,,,MOUTH_DENSITY=40: u_value1 port-A reads 0.29 ns short; runs/027
groute-027-150-square-mouth42-60,3353900,route,0.003,,,1,,,,MOUTH_DENSITY 42/45/50/60: a track over beside u_value1 (+0.003/+0.056/+0.018/+0.150 ns); runs/027
groute-027-150-square-metal2,d3e490b,route,0.134,,,0,,,,METAL2_RESERVE=0.25 and no screen: no overflow; runs/027
release-027-120-fixes,89755f0,signoff,1.460,0,0.024,0,0,847443,41241,SIGNOFF PASS under --release with 31 checks; faults 49 of 49; mutants 28 of 30; power 71.533 mW; runs/027
release-027-150-fixes,d8a3816,signoff,0.142,0,0.060,0,0,852953,41530,SIGNOFF PASS under --release with 31 checks; faults 49 of 49; mutants 28 of 30; power 89.965 mW; runs/027
release-027-120-square-fixes,89755f0,signoff,1.467,0,0.019,0,0,862424,42569,SIGNOFF PASS under --release with 31 checks; faults 50 of 50; mutants 28 of 30; power 72.217 mW; runs/027
release-027-150-square-fixes,b727893,signoff,0.151,0,0.063,0,0,855620,41874,SIGNOFF PASS under --release with 31 checks; faults 50 of 50; mutants 28 of 30; power 89.897 mW; runs/027
capture-027-120-fixes,8708e3a,simulation,,,,,,,,scan capture of release 1.6 at 120 MHz run again: 1215 of 1328 detected; none missed; 5573 s; runs/027
capture-027-150-fixes,d8a3816,simulation,,,,,,,,scan capture of release 1.6 at 150 MHz run again: 1237 of 1350 detected; none missed; 5018 s; runs/027
capture-027-120-square-fixes,8708e3a,simulation,,,,,,,,scan capture of release 2.2 at 120 MHz run again: 1205 of 1318 detected; none missed; 5787 s; runs/027
capture-027-150-square-fixes,b727893,simulation,,,,,,,,scan capture of release 2.2 at 150 MHz run again: 1288 of 1402 detected; none missed; 5427 s; runs/027
ci-027,5eeeb83,simulation,,,,,,,,make ci on a fresh clone with an empty environment: passed in 2603 s at the lowest priority beside four capture runs; runs/027
rebuild-028-120-fixes,6f08d46,final,,,,,,,,release 1.6 at 120 MHz from an empty folder: every database equals the signed-off build; GDS equal but for dates; 526 s; runs/028
rebuild-028-150-fixes,6f08d46,final,,,,,,,,release 1.6 at 150 MHz from an empty folder: every database equals the signed-off build; GDS equal but for dates; 667 s; runs/028
rebuild-028-120-square-fixes,6f08d46,final,,,,,,,,release 2.2 at 120 MHz from an empty folder: every database equals the signed-off build; GDS equal but for dates; 570 s; runs/028
rebuild-028-150-square-fixes,6f08d46,final,,,,,,,,release 2.2 at 150 MHz from an empty folder: every database equals the signed-off build; GDS equal but for dates; 618 s; runs/028
ci-028,6f08d46,simulation,,,,,,,,make ci on a fresh clone with an empty environment: passed in 1036 s beside one layout build; runs/028
ci-028-final,09c7932,simulation,,,,,,,,make ci on a fresh clone with an empty environment: passed in 918 s on an idle machine; runs/028
