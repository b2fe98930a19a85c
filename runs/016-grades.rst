Run 016: sign-off of both grades
================================

Each grade was built with 8 threads and signed off with ``make signoff
GRADE=... SIGNOFF_FLAGS=--record``, the two side by side: the 120 MHz grade
in a clone of commit ``ea80979``, the 150 MHz grade in the working copy at
the same commit. Both were first run with
``related_clocks`` misplaced under ``[vars]`` of the sign-off configuration,
which made the crossings check fail in both grades on 459 unlisted
crossings between clk_core and clk_cfg. With the key back in place
(``0a86e36``) the crossings check was run again on each layout and passed.

The 120 MHz grade's routed netlist is byte for byte that of runs/013, and
the sign-off command recorded the same 16 figures as release 1.0. With the
crossings check passing, every check of the 120 MHz grade passed (28 in the
whole run, crossings in its own run). The lock check had nothing to compare
in that clone's folder; it passes in the working copy.

The 150 MHz grade met every timing, layout and deck check. Five checks
failed on one testbench run, described below, and are listed in
``signoff/pending`` under ``rbs_top-150``::

   FAIL  bench        14 of 15 items passed, 556 s
           fail run/test=random,seed=2: BENCH FAIL at 441813.481 ns: engine not quiet after 40000 cycles: 6 wheel and 0 on-change frames never left (next 4, -1), active 0
   ERROR coverage     1 of 2 items passed, 274 s
   ERROR mutants      0 of 1 items passed, 590 s
   FAIL  gatesim      18 of 20 items passed, 636 s
   PASS  slack        84 of 84 items passed, 631 s
   PASS  clocks       44 of 44 items passed, 1099 s
   PASS  drc          3 of 3 items passed
   PASS  lvs          14 of 14 items passed, 1184 s

Every own check passed in both grades::

   own-checks: xprop passed, scan passed, scan-capture passed, mbist passed, clock-report passed, topmetal2 passed

Figures
-------

Slack is in ns, on parasitics extracted from the routed layout, with 5% OCV
and the uncertainties of the specification.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 150 MHz
   * - Setup, func and mbist, slow / typical / fast
     - +1.468 / +2.841 / +3.230
     - +0.052 / +1.417 / +1.706
   * - Setup, scan modes, slow / typical / fast
     - +1.730 / +2.590 / +3.069
     - +0.951 / +1.780 / +2.220
   * - Hold, func and mbist, slow / typical / fast
     - +0.143 / +0.110 / +0.062
     - +0.155 / +0.086 / +0.038
   * - Hold, scan modes, slow / typical / fast
     - +0.197 / +0.150 / +0.093
     - +0.177 / +0.124 / +0.066
   * - Clock latency, skew (sign-off figures)
     - 1.624, 0.374
     - 1.583, 0.655
   * - Port skew (limit 0.5)
     - 0.240
     - 0.494
   * - Power over the peak window, IR drop
     - 70.6 mW, 0.229% (2.75 mV)
     - 89.8 mW, 0.245% (2.94 mV)
   * - Cells synthesized (logic cells), placed, cell area
     - 31,126 (28,741), 40,161, 819,022 um2
     - 31,034 (28,816), 40,268, 824,280 um2
   * - Utilization
     - 56.2%
     - 56.3%
   * - Sustained rate
     - 1,000 placements per 1,000 cycles
     - 1,000 placements per 1,000 cycles
   * - MBIST on the routed netlist
     - 13 pass, 5,638 cycles, also with SDF at slow and fast
     - 13 pass, 5,638 cycles, also with SDF at slow and fast
   * - Scan shift
     - 8 chains of 887 and 888, 4 lockup latches, also with SDF
     - 8 chains of 887 and 888, 4 lockup latches, also with SDF
   * - Scan capture of the SRAM inputs
     - 1,251 of 1,364 detected, 113 untestable by construction, 0 missed
     - 1,208 of 1,322 detected, 114 untestable by construction, 0 missed
   * - DRC, LVS, global-route overflow
     - 0, clean, 0
     - 0, clean, 0

The sign-off command's notes bound what its equivalence checks prove, in
both grades: the RTL comparison holds scan_en and test_mode at 0, leaves out
the eight scan outputs, and is not a full proof for 18 of 24,708 compare
points (the E2E unit's ``data_term`` bits), which rest on 20,000 random
cycles; the comparison of the routed netlist holds scan_en and test_mode at
0 as well.

Worst paths at 150 MHz
----------------------

Setup is set by the read of V0's port B (``u_value0.b_rdata[12]``,
+0.052 ns), whose read gate took two buffers of delay. Hold at the fast
corner is set by the BIST address from the heads collar into its macro
(+0.038 ns), limited by the macro's input hold as at 120 MHz. The port skew
of 0.494 ns is set by ``u_value3.b_rdata[16]``, which is the last flop of
chain 0 and so a port register of ``scan_out[0]`` in func, and whose read
gate took three delay cells. The tree stage put 30 delay cells ahead of 12
of the 19 read gates; 24 went in before the setup repair and 6, on the gates
of V0 port A and V3 port B, after it.

.. list-table:: Clock report at the slow corner (make clock-report, no derates)
   :header-rows: 1

   * - Tree
     - 120 MHz mean, skew
     - 150 MHz mean, skew
   * - clk_core
     - 1.586, 0.365
     - 1.559, 0.651
   * - clk_cfg
     - 1.619, 0.018
     - 1.530, 0.010
   * - tck
     - 0.833, 0.069
     - 0.938, 0.058
   * - SRAM clock pins, mean (range)
     - 0.929 (0.808 to 1.088)
     - 0.850 (0.619 to 0.962)
   * - Lead of the read registers on their macro
     - 0.580 (L3) to 0.894 (L0)
     - 0.666 (H) to 1.103 (V2)

.. list-table:: SRAM clock branches at the slow corner (make clock-report, no derates), in ns
   :header-rows: 1

   * - Macro
     - 120 MHz latency
     - 120 MHz lead of its read registers
     - 150 MHz latency
     - 150 MHz lead of its read registers
   * - ``u_desc``
     - 0.839
     - 0.792
     - 0.619
     - 0.938
   * - ``u_egress0``
     - 0.846
     - 0.732
     - 0.800
     - 0.832
   * - ``u_egress1``
     - 0.844
     - 0.739
     - 0.785
     - 0.864
   * - ``u_heads``
     - 0.919
     - 0.694
     - 0.928
     - 0.666
   * - ``u_layout0``
     - 0.920
     - 0.894
     - 0.846
     - 0.842
   * - ``u_layout1``
     - 1.079
     - 0.684
     - 0.836
     - 0.925
   * - ``u_layout2``
     - 0.953
     - 0.802
     - 0.824
     - 0.963
   * - ``u_layout3``
     - 0.969
     - 0.580
     - 0.837
     - 0.954
   * - ``u_links``
     - 0.924
     - 0.677
     - 0.915
     - 0.675
   * - ``u_value0``
     - 1.088
     - 0.699
     - 0.829
     - 1.020
   * - ``u_value1``
     - 1.088
     - 0.717
     - 0.834
     - 1.093
   * - ``u_value2``
     - 0.809
     - 0.783
     - 0.960
     - 1.103
   * - ``u_value3``
     - 0.850
     - 0.749
     - 0.962
     - 1.090

At 150 MHz the clk_core skew is the delay given on purpose to the read
registers of V0 to V3 and L0 to L3, which arrive up to 2.07 ns where the
mean is 1.56 ns. The clock report of each grade gives the same for the
typical and fast corners.

Clock skew of release 1.0
-------------------------

The sign-off skew of 0.374 ns at 120 MHz, against 0.225 ns in run 011, is
max minus min clock arrival in func at the slow corner. In run 011 the
extremes were ``u_assembly.g_slot[0].g_lane[0].bits[5]`` (1.929 ns) and
``u_egress.read_ptr[6]`` (1.704 ns). In run 013 they are
``u_value1.b_rdata[24]`` (1.865 ns, as before) and ``u_packer.tag6[23]``
(1.492 ns, 1.848 ns in run 011). The tree of run 013 came out shallower (10
levels and 1.66 to 1.79 ns at the tree builder, against 11 levels and 1.99
to 2.09 ns), so the target of each SRAM branch, 0.8 ns before its
neighbours, fell from about 1.4 to 1.04 ns, and only level-2 and level-3 nets
arrive that early. Four SRAM branches were hung on ``clknet_2_2_0_clk_core``
and three on ``clknet_3_4__f_clk_core`` below it, with 0.3 to 1.7 mm of wire
each. That load (0.363 pF against 0.014 pF on the sibling net) slows the
1,200 registers under the trunk by 0.16 to 0.27 ns while the rest of the
tree became 0.23 ns faster. No hold buffer or added flop sits on a clock
path, and the skew is there from the route stage on. The 150 MHz grade does
not move the SRAM branches further up, for this reason (runs/015).

Routes of the worst SRAM paths
------------------------------

``make sram-routes`` on each grade: none of the nets of the 200 worst SRAM
paths detours (routed length over the half-perimeter by more than 25% and
30 um). At 150 MHz they are the read nets from the macros' outputs to their
read registers, 20 to 35 um long, with slack +0.029 to +0.166 ns in the
flow's extraction. Over the 2,000 worst SRAM paths at 150 MHz, 194 arcs
detour, mostly repeater nets to the address and enable pins of V0 to V3 that
go round the macros through the channels between them, by up to 1,324 um;
the worst path that holds one has +1.204 ns. A detour there costs no needed
slack, so the stage was left as it is.

The bench miss at 150 MHz
-------------------------

The testbench's random run with seed 2 draws its steps from one random
stream, and some of its waits are in nanoseconds, so at 6.666 ns it takes a
different course than at 8.333 ns. At 150 MHz its last steps send a tick
while a walk is slowed by egress back-pressure (no room for a frame job),
then clear ``run`` 57 cycles later without waiting for the engine. The
scheduler accepted all 37 ticks after the last core reset and walked 36:
the last tick was still pending when ``run`` was cleared, and, as Interface
of rbs_top (Configuration map) states, a cleared ``run`` ends the walk in
progress and discards pending ticks. The testbench's run test=descriptors
checks that behaviour. The model of the random run still walks the slot at
the tick, so it expects six more frames and slot 37. The design behaves as
specified, and the testbench is locked, so the miss and the checks that
need every run to pass stay listed in ``signoff/pending`` for the 150 MHz
grade. The same run passes at 120 MHz.

Further seeds
-------------

The sign-off command runs the random test with seeds 1 and 2 only. As a probe
outside sign-off, the same testbench, compiled as the sign-off command
compiles it, ran ``test=random`` with seeds 1 to 40 at both periods:

.. list-table::
   :header-rows: 1

   * - Period
     - Seed
     - First failure
   * - 6.666 ns
     - 2
     - 6 wheel frames never left, the pending tick described above
   * - 6.666 ns
     - 16, 38
     - 3 and 1 on-change frames never left: the testbench triggers them 8 cycles before it clears ``run``, and the engine drops the event queue while stopped
   * - 8.333 ns
     - 34
     - frame 25 beat 2 differs from the model

Seeds 16 and 38 end the same way as seed 2, with triggers in place of a tick.
Interface of rbs_top had not said what becomes of the queued
on-change frames when ``run`` is cleared; it now says that they are
discarded, as the design has always done.

Seed 34 at 120 MHz is a limit of the model. Frame 25 was due at 138,735 ns
and left at 141,573 ns. Meanwhile the testbench rewrote its placement
entries 600 to 609 one by one, 167 ns apart, from 139,882 ns on. A probe on
the packer shows the frame packed at 140,432 ns from entries 600 to 606, of
which 600 to 603 had been rewritten and 604 to 606 not yet, each read after
the writes before it. The model tries at most 64 of the 128 mixes of old and
new entries for the frame's seven placements, and this mix, the 113th in its
order, is not among them. The design read what the memory held, so the
testbench's model is at fault; the seed is not among the runs that sign-off
uses.
