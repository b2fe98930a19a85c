Run 021: release 1.4, spare cells
=================================

Release 1.4 places 41 islands of spare cells in fill sites of the release
1.3 layout of both grades (Specification of rbs_top, Spare cells). The ECO
starts from the STATUS ECO's final database, which the release clones built
again at commit ``5db8b57`` byte for byte: the release 1.2 netlists equal
those of run 019, and the release 1.3 netlists and DEFs those of run 020.
Each grade was built from a fresh clone with an empty ``build/`` and 8
threads, stage by stage, then the STATUS ECO, the spare cells, their final
stage, GDS and views. The clones were then moved to ``070f154``, which adds
only the sign-off record, and ``make signoff GRADE=... SIGNOFF_FLAGS=--release``
signed off ``rbs_top-120-spares`` and ``rbs_top-150-spares`` with the own
checks, the two grades side by side.

That first release sign-off gave SIGNOFF PASS with 31 checks in both grades,
but its lock check was not applicable, because the clones stood where the
locked files could not be found. The locked files were put beside the
clones, and the sign-off command ran again on the same builds
(``make signoff-command SIGNOFF_FLAGS=--release``). Its figures equal the
first run's and the record run's. The lines below come from that second
run, and the own checks from the first.

120 MHz grade::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  bench        16 of 16 items passed, 327 s
   PASS  frozen       8 of 8 items passed, 332 s
   PASS  parasitics   3 of 3 items passed, 489 s
   PASS  coverage     3 of 3 items passed, 637 s
   PASS  lvs          14 of 14 items passed, 1018 s
   PASS  mutants      2 of 2 items passed, 1025 s
   PASS  drc          3 of 3 items passed, 1050 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       16 of 16 items passed, 331 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbs_top-120-spares: 32 passed; not applicable: rebuilt, levels
   capture: 1251 of 1364 faults detected, 36 patterns, 47.7 minutes
   capture: 90 of 90 faults detected, 26 patterns, 3.6 minutes
   mbist: cycle count 5638 passed
   clock: utilization 56.4% against 56% +- 3 points: pass
   own-checks: xprop, scan, scan-capture, scan-capture-cells, mbist, clock-report, topmetal2 passed

150 MHz grade::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 257 s
   PASS  bench        16 of 16 items passed, 337 s
   PASS  frozen       8 of 8 items passed, 355 s
   PASS  parasitics   3 of 3 items passed, 408 s
   PASS  coverage     3 of 3 items passed, 654 s
   PASS  lvs          14 of 14 items passed, 1003 s
   PASS  mutants      2 of 2 items passed, 1010 s
   PASS  drc          3 of 3 items passed, 1058 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       16 of 16 items passed, 334 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbs_top-150-spares: 32 passed; not applicable: rebuilt, levels
   capture: 1228 of 1342 faults detected, 36 patterns, 46.7 minutes
   capture: 90 of 90 faults detected, 26 patterns, 3.5 minutes
   mbist: cycle count 5638 passed
   clock: utilization 56.5% against 56% +- 3 points: pass
   own-checks: xprop, scan, scan-capture, scan-capture-cells, mbist, clock-report, topmetal2 passed

The views of both grades hold the scan shift through all eight chains and
the MBIST run on all 13 macros, each also with the delays of the slow and
fast corners, with 0 timing check violations after the resets. Port skew is
the sign-off's: 0.240 ns and 0.171 ns, against 0.5 ns.

The sign-off record of both configurations was written first, by a run of
its own on development builds (``make signoff-command SIGNOFF_FLAGS=--record``),
because the sign-off command refuses ``--record`` together with
``--release``. Those builds' spare cell netlists and DEFs equal the release
clones' byte for byte, and both gave SIGNOFF PASS with 31 checks.

The ECO stage
-------------

``flow/spares_eco.tcl`` finds the rows, the 13 macros and the edge that
holds each macro's pins, the channels that those pins face, and the fill
cells, all by query. Its report at 120 MHz (150 MHz gives the same lines
but the fill counts and rerouted nets)::

   core 2408.64 x 1606.50 um, budget 9674 um2, island 197.77 um2 in 14 cells, at most 48 islands
   425 rows, 0 placement blockages; the rows are cut around every macro
   13 macros
   channel u_layout0/u_value0+u_layout1/u_value0: x 28.80 to 714.29 um, y 229.14 to 370.44 um, 4 islands 171.37 um apart
   channel u_value0/u_value1: x 28.80 to 714.29 um, y 590.21 to 687.96 um, 4 islands 171.37 um apart
   channel u_value2/u_value3: x 28.80 to 714.29 um, y 1289.51 to 1387.26 um, 4 islands 171.37 um apart
   channel u_egress0/u_egress1: x 1692.00 to 2394.83 um, y 726.65 to 854.28 um, 4 islands 175.71 um apart
   channel u_heads/u_desc+u_links/u_desc: x 1893.60 to 2396.80 um, y 1317.78 to 1413.72 um, 3 islands 167.73 um apart
   grid pitch 260.00 um: 50 islands, over the budget
   grid pitch 270.00 um: 22 grid islands and 19 channel islands, 41 in all
   added 574 cells in 41 islands, with 164 tie nets, and removed 991 fill cells
   every start cell but 991 removed fill cells keeps its master and place
   largest distance from a logic cell to its nearest island: 335.97 um (load_slew11517 at (730.56, 1619.73), island 38), over 40049 cells; limit 360.00 um
   0 nets break the antenna rules after routing
   removed 991 fill cells and added 915
   every island cell is on VDD and VSS
   0 routing rule markers on the whole die
   routed 164 tie nets; the router changed the wires of 99 start nets
   282772 endpoint checks compared, 332 lose more than 10 ps, the largest loss is 31.7 ps, 0 fail or are lost

Each island's centre lies within 34 um of its point. Island 16 at 120 MHz,
whose point lies in dense logic, spreads over 82 by 23 um and lies farthest. At 150 MHz the stage removed 983 fill cells, added 927 and changed
the wires of 90 start nets. No start cell moved, and no start net lost its
wires. The router moved the neighbours where the islands' Metal1 pins sit
under Metal2 wires that crossed the fill.

Timing before and after, on the stage's own extraction, in ns:

.. list-table::
   :header-rows: 1

   * - Scene
     - 120 MHz setup
     - 120 MHz hold
     - 150 MHz setup
     - 150 MHz hold
   * - func and mbist, slow
     - 1.434, 1.434
     - 0.114, 0.114
     - 0.062, 0.062
     - 0.170, 0.170
   * - func and mbist, fast
     - 3.203, 3.203
     - 0.051, 0.051
     - 1.632, 1.632
     - 0.029, 0.029
   * - scan shift and capture, slow
     - 1.662, 1.659
     - 0.141, 0.141
     - 0.411, 0.411
     - 0.173, 0.173
   * - scan shift and capture, fast
     - 3.045, 3.045
     - 0.062, 0.062
     - 2.046, 2.046
     - 0.029, 0.029

The largest loss at an endpoint was 31.7 ps at 120 MHz
(``u_event_queue.entries[120]``, 3.732 to 3.700 ns in func at slow) and
44.2 ps at 150 MHz (``u_packer.merge_odd_data[14]`` in the scan modes, with
35 ns to spare), both on neighbours that the router moved. The spares add no
path.

Distance check
~~~~~~~~~~~~~~

Both grades measured 335.97 um from a logic cell to its nearest island,
under the bound of 360 um, at the same place: a cell at the north edge beside
``u_value3``'s corner, 213 um west and 123 um north of island 38. To see the
check fail, the stage ran once with the islands of the channel between
``u_value0`` and ``u_value1`` left out (``SPARES_LEAVE_OUT=u_value0/u_value1``,
the other channels and the grid unchanged)::

   channel u_value0/u_value1: x 28.80 to 714.29 um, y 590.21 to 687.96 um, 4 islands 171.37 um apart, LEFT OUT
   largest distance from a logic cell to its nearest island: 433.38 um (u_collar_value1.addr1\[3\]$_DFF_PP0_ at (543.84, 652.05), island 10), over 40049 cells; limit 360.00 um
   Error: spares_eco.tcl, 496 spares_eco: a logic cell lies 433.38 um from its nearest island, over the limit of 360.00 um

The cell farthest from a spare is then a collar register in that channel,
the case of DR-46.

A tie net that sign-off's extraction left open
----------------------------------------------

The first sign-off of the 150 MHz layout (the record run) failed its
parasitics check on one net::

   FAIL  parasitics   0 of 3 items passed, 322 s
           fail slow_1p08V_125C: 1 of 41100 loaded nets have no or partial parasitics (unrouted or open?): spare_18_low_2

The layout tool's own extraction of the same DEF joins all eight pins of
that tie net. The open tool's extraction, run on the written DEF as sign-off
runs it, splits the net at a junction of four Metal2 runs and a Via1 under
the island's multiplexer, leaving the tie cell apart from the seven loads.
Taking a 5 nm patch out of the DEF did not join it. A new route of the net
alone, with or without its three sibling tie nets, and with Metal3 guides,
gave the same route each time. The stage therefore routes the nets of
``SPARES_REROUTE_NETS`` again with Metal2 blocked over their long Metal2
runs, and the Makefile names ``spare_18_low_2`` at 150 MHz. The new route
left 0 routing markers and 0 antenna violations, the open tool's extraction
then joins every spare net, and the parasitics check passed 3 of 3 in the
record run and the release run. An earlier attempt that routed again every
net with a patch under 0.1 um found such patches on 52 nets, most of them
harmless, and was dropped. At 120 MHz no net needed it.

Sign-off before and after
-------------------------

Release 1.3 (run 020) against release 1.4 (this run), from the sign-off
command:

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz, 1.3 to 1.4
     - 150 MHz, 1.3 to 1.4
   * - Setup, func and mbist at slow, typical, fast (ns)
     - 1.468, 2.841, 3.230 to 1.468, 2.841, 3.230
     - 0.109, 1.343, 1.693 to 0.109, 1.344, 1.693
   * - Hold, func and mbist at slow, typical, fast (ns)
     - 0.143, 0.110, 0.062 to 0.143, 0.111, 0.062
     - 0.175, 0.101, 0.042 to 0.175, 0.101, 0.042
   * - Setup and hold, scan modes at slow and fast (ns)
     - 1.730, 0.093 to 1.730, 0.093
     - 0.466, 0.042 to 0.466, 0.042
   * - Largest change of a mode's worst slack at any corner
     - 1.1 ps (hold, func at typical, a gain)
     - 0.4 ps (hold, scan at typical, a gain)
   * - Port skew, clock skew (ns)
     - 0.240, 0.374 to 0.240, 0.374
     - 0.171, 0.649 to 0.171, 0.649
   * - Power over the peak workload (mW)
     - 70.669 to 70.675 (+0.008%)
     - 89.904 to 89.910 (+0.007%)
   * - IR drop
     - 0.229% to 0.229% (2.75 mV)
     - 0.247% to 0.247% (2.97 mV)
   * - Placed cells, cell area, utilization
     - 40,206, 819,577 um2, 56.19% to 40,780, 827,686 um2, 56.40%
     - 40,327, 824,180 um2, 56.31% to 40,901, 832,289 um2, 56.52%
   * - Coverage of lines and branches, mutants
     - 99.85%, 99.83%, 28 of 30, 20 of 20, unchanged
     - the same, unchanged

The release 1.3 timing comes from the sign-off command's slack check of the
release 1.3 layout of this run's development build (``--only slack``), whose
netlist and DEF equal run 020's, and the rest from run 020.

The frozen check passed 8 of 8 items in both grades: ports, pins, pin_order,
outline, placement, clock_tree and logic with 0 changes, and no
``frozen.except`` name that matches nothing. Its notes say that the
exception allows 41 changes in the clock tree and 41 in the logic, the 41
spare flip-flops. The goals passed: ``cells_moved`` 0 and ``cells_removed``
0 (at most 0), ``cells_added`` 574 (at most 574), and ``nets_rerouted`` 263 at
120 MHz and 254 at 150 MHz (at most 328).

Spare cell map
--------------

``scripts/spare_map.tcl`` wrote ``rbs_top_spare_map.txt`` into the views of
both grades. At 120 MHz 33 of the 41 islands offer a flip-flop, at 150 MHz
16, because most ungated leaves of the 150 MHz tree already carry 8 loads.
Every listed net passed the map's own check, which walks back from the net
to its root (240 nets at 120 MHz, 221 at 150 MHz, 0 failures). Island 02 of
the 120 MHz map, in the channel above ``u_layout0`` and ``u_layout1``::

   02      458.16   298.62   flip-flop       clk_core
   02                        clk_core        clknet_leaf_65_clk_core      7   28.8   1.850   0.863
   02                        clk_cfg         none within 150 um           -   1743.5
   02                        clk_core reset  net13378                     5   32.5
   02                        clk_cfg reset   net4295                      6   1788.3
   02                        scan_en         net12693                     5   31.6
   02                        clk_core link   u_collar_layout0.addr_q\[7\]  3   30.5

Only two islands, both at 150 MHz, offer a flip-flop on ``clk_cfg``: that
clock's ungated leaves with a free load lie more than 150 um from every
other island. A fix that needs a ``clk_cfg`` register at 120 MHz has no
spare flip-flop for it. Planted into island 00 of the 120 MHz map, a gated and a full
clock net each stop it::

   spare_map: planted gated net clknet_leaf_0__00709_ as clk_core of island 00
   spare_map: FAIL island 00 clk_core net clknet_leaf_0__00709_ lies behind clock gate u_layout0.u_read_gate.u_gate (sg13g2_slgcp_1)
   Error: spare_map.tcl, 826 spare_map: 1 listed nets failed the check, no map written
   spare_map: planted full net clknet_leaf_426_clk_core as clk_core of island 00
   spare_map: FAIL island 00 clk_core net clknet_leaf_426_clk_core has 8 loads, more than 7
   Error: spare_map.tcl, 826 spare_map: 1 listed nets failed the check, no map written

Weaknesses of the map: a chain link with a hold buffer or inverter between
its flops is not offered; the load count includes antenna diodes; the
150 um reach and every distance are Manhattan to a pin, not a routed length;
the arrival given is that of an existing flop on the leaf; and the
synchronized reset is found as the cell whose tree reaches the most
``RESET_B`` pins.

What was not run
----------------

No fix with a spare was made, so the procedure of the integration notes was
not tried on the layout. Scan capture with delays and the typical corner in
the netlist simulations were not run, as in the releases before. The spares'
own faults are untestable by construction and were not counted. Sign-off
of the release 1.2 and 1.3 layouts was not repeated; their netlists and the
release 1.3 DEFs were compared byte for byte instead.

Wall time
---------

.. list-table:: Wall time of each step, in seconds
   :header-rows: 1

   * - Step
     - 120 MHz
     - 150 MHz
   * - release layout: synth, floorplan, place, cts, route, observe, eco, final
     - 5, 4, 9, 99, 65, 4, 40, 48
     - 6, 3, 6, 225, 93, 3, 30, 45
   * - STATUS ECO: status-synth, status-eco, final
     - 6, 49, 48
     - 5, 52, 41
   * - spare cells: spares-eco, final, gds, views
     - 45, 44, 20, 120
     - 41, 38, 16, 142
   * - signoff (sign-off command and own checks side by side, both grades at once)
     - 3,132
     - 3,074
   * - sign-off command again, with the lock
     - 1,392
     - 1,402
