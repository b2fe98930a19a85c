Run 022: release 1.5, access error fix in metal
===============================================

Release 1.5 adds ``EVENTS`` bit 2 (access error), ``IRQ_ENABLE`` bit 2 and
``IDCODE`` version 1 on the spare cells of release 1.4, in metal and via
masks only (Specification of rbs_top, Access error fix). The fix stage
(``flow/access_error_eco.tcl``) wires the spares that
``eco/access_error/wiring_GRADE.tcl`` names on each grade's release 1.4
final database, routes only the changed nets and checks the result.

Derivation and stage
--------------------

The terms were traced back from the D pins of ``events[1]``,
``irq_enable[1]``, ``irq_pending``, ``ans_resp[1]``, ``ans_rdata[2]`` and
``dr_shift[28]`` in each grade's release 1.4 netlist. The fix takes 14 gates
and two flip-flops at 120 MHz, and 15 gates, two flip-flops and two
``buf_8`` at 150 MHz, from islands 28 and 39 and one multiplexer of island
13. Before the stage was written, a copy of the 120 MHz netlist with the
wiring applied was compared with the fixed RTL by the equivalence script of
``make equivalence``. It ended undecided (exit 2), with four lockup latches
and 45 reference registers without a partner, so it proved nothing, and the
sign-off command's equivalence check on the routed layouts stands for it
(below).

At 150 MHz the first wiring hung each spare flip-flop on its own island's
``buf_8``, driven from a level 7 net. The stage's link check stopped: the
flops after the spares were clocked 31.4 and 10.0 ps later, although their
hold slack in scan_shift at fast was +0.122 and +0.222 ns. Island 39's
``buf_8`` now takes its clock from island 28's leaf, and island 28's spare
takes the link ``job_entries[111]`` to ``job_entries[112]``, whose second
flop was clocked earliest near the island.

Stage report (``build/rbs_top_GRADE/access_error/eco/access_error_eco.rpt``)::

   120: spliced spare_28_sdfrbp_0 between u_scheduler.job_entries\[23\]$_DFFE_PP0P_ and u_packer.next_job\[41\]$_DFFE_PP_
   120: spliced spare_39_sdfrbp_0 between u_bridge.addr_q\[3\]$_DFFE_PP_ and u_bridge.irq_pending$_DFF_PP0_
   120: wired 63 steps: 53 nets changed, 18 of them new
   120: every one of 159678 cells keeps its master, place and orientation, and none was added
   120: 0 nets break the antenna rules after routing
   120: 0 routing rule markers on the whole die
   120: every chain equals the written definition; lengths 888 888 889 891 888 889 888 888, spread 3
   120: the router changed the wires of 38 start nets, 3 of them neighbours of the fix
   120: link spare_28_sdfrbp_0 -> u_packer.next_job\[41\]$_DFFE_PP_: clock at 0.7600 and 0.7599 ns in scan_shift_fast, same leaf clknet_leaf_129_clk_core
   120: link spare_39_sdfrbp_0 -> u_bridge.irq_pending$_DFF_PP0_: clock at 0.7553 and 0.7552 ns in scan_shift_fast, same leaf clknet_leaf_376_clk_core
   150: wired 69 steps: 55 nets changed, 21 of them new
   150: the router changed the wires of 35 start nets, 1 of them neighbours of the fix
   150: link spare_28_sdfrbp_0 -> u_scheduler.job_entries\[112\]$_DFFE_PP0P_: clock at 0.7259 and 0.7142 ns in scan_shift_fast, leaves access_error_clock_28 and clknet_leaf_282_clk_core
   150: link spare_39_sdfrbp_0 -> u_bridge.irq_pending$_DFF_PP0_: clock at 0.7807 and 0.7122 ns in scan_shift_fast, leaves access_error_clock_39 and clknet_leaf_281_clk_core
   both: 0 slew, capacitance and fanout violations after the change; 0 checks fail

The fix's own endpoints, worst slack on the stage's extraction:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - 120 MHz
     - 150 MHz
   * - ``ans_rdata[2]/D``, setup at slow
     - +1.690 ns
     - +0.802 ns
   * - spare flip-flops' ``D``, setup at slow
     - +3.292 ns
     - +1.735 ns
   * - spare flip-flops' ``D``, hold at fast
     - +0.274 ns
     - +0.299 ns
   * - spliced ``SCD`` pins, hold in scan_shift at fast
     - +0.166 ns
     - +0.124 ns

Worst slack of the unchanged endpoints, before and after, on the stage's
extraction (the largest change of every mode, corner and check):

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup
     - Hold
   * - 120 MHz
     - 0.1 ps
     - 0.1 ps
   * - 150 MHz
     - 0.1 ps
     - 0.4 ps

Single endpoints lose more where a source net of the fix gained a branch to
an island: 1,174 endpoint checks lose more than 5 ps at 120 MHz and 2,206 at
150 MHz, the most ``irq_enable[1:0]/D`` behind their write enable (about 750
ps of 3.9 ns at 120 MHz, 739 ps of 2.4 ns at 150 MHz). None is near its
mode's worst slack.

Planted faults of the stage, each a run on the 120 MHz grade with
``ACCESS_ERROR_PLANT``::

   same_link  FAILED: u_packer.next_job\[41\]$_DFFE_PP_ SCD is no longer on u_scheduler.job_entries\[23\], so spare_39_sdfrbp_0 cannot take the link
   fanout     FAILED: 1 changed nets exceed 8 loads after the wiring
   moved      FAILED: 1 cells were added, removed, moved or resized
   short      FAILED: 5 routing rule markers
   chain      FAILED: 1 chains differ from the written definition
   load       func_slow/max worst slack 1.4339 -> 0.9406 ns; 2 worst slacks lose more than 5.0 ps
   antenna    FAILED: 1 nets break the antenna rules, see build/rbs_top_120/access_error/eco/antenna.rpt

The link clock check failed on the first 150 MHz wiring, above.

The antenna plant was added to the stage after the release. After routing it
adds 600 um of Metal2, with no diode, to the first input pin that the wiring
connects (``spare_28_a21oi_0/A1`` on ``_20079_``), through a via on the
pin's Metal1 shape. The stage's own antenna report gives::

   Pin:   spare_28_a21oi_0/A1 (sg13g2_a21oi_1)
     Layer: Metal2
       Cumulative area ratio:  498.31
       Required ratio:  200.00 (Cumulative area) (VIOLATED)

Without a plant, the stage with the antenna plant in it wrote the same
``access_error.odb``, chain definition, used spares, connections, antenna
and routing reports byte for byte as the stage before it, on the same
release 1.4 database.

Faults that the capture check cannot see
----------------------------------------

The capture check of the fix's cells lists six faults as detected by
another test (``tests/cases/access_error_elsewhere_GRADE.txt``). Each was
forced on a copy of the routed netlist and caught:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Result
   * - ``spare_13_mux2_0/X`` stuck at 0, both grades
     - ``make mbist``
     - ``IDCODE reads 0b510001, expected 1b510001``
   * - ``spare_13_mux2_0/X`` stuck at 1, both grades
     - ``make mbist``
     - ``IDCODE reads fb510001, expected 1b510001``
   * - ``spare_28_buf_0/X``, ``spare_39_buf_0/X`` stuck at 0 or 1, 150 MHz
     - ``make scan``
     - ``chain 3 FAILED, scan_out[3] never follows scan_in[3]``

An entry of the file that matches no fault fails the check (seen with a
planted line for ``spare_99_inv_0``).

Record runs
-----------

``make signoff GRADE=... SIGNOFF_FLAGS=--record`` on the development builds,
with ``flow/access_error_eco.tcl`` and the wiring as released, wrote the
record rows of ``runs/signoff.csv``::

   SIGNOFF PASS rbs_top-120-access-error: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS rbs_top-150-access-error: 31 passed; not applicable: rebuilt, levels, record

The own checks of those runs passed except ``scan-capture-cells``, which
then had no list of faults detected elsewhere and failed on the six faults
above (34 of 36 and 36 of 42 detected). Against release 1.4 (runs/021) the
sign-off's worst slack of every mode and corner moved by at most 0.4 ps in
both grades, power by +0.02% (70.689 mW) and +0.06% (89.961 mW), and IR
drop stayed 2.75 and 2.97 mV.

Release runs
------------

Each grade was built from a fresh clone of commit ``1cebfd1`` with an empty
``build/``, the locked files beside the clone, and 8 threads: the release
layout stage by stage, the STATUS ECO, the spare cells, the fix, its final
stage, GDS and views. Then ``make signoff GRADE=... SIGNOFF_FLAGS=--release``
signed off ``rbs_top-120-access-error`` and ``rbs_top-150-access-error``
with the own checks, the two grades side by side. The clones built the
release 1.2 netlists equal to those of run 019, the release 1.3 netlists
and DEFs equal to those of run 020, the release 1.4 netlists and DEFs equal
to those of run 021, and the release 1.5 DEF equal to the development
build's. Every sign-off figure equals the record run's but the simulation
time.

120 MHz grade::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  frozen       9 of 9 items passed, 234 s
   PASS  parasitics   3 of 3 items passed, 289 s
   PASS  slack        84 of 84 items passed, 301 s
   PASS  coverage     3 of 3 items passed, 361 s
   PASS  mutants      2 of 2 items passed, 1055 s
   PASS  lvs          14 of 14 items passed, 1112 s
   PASS  drc          3 of 3 items passed, 1178 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       21 of 21 items passed, 539 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbs_top-120-access-error: 32 passed; not applicable: rebuilt, levels
   capture: 1251 of 1364 faults detected, 36 patterns, 41.0 minutes
   capture: faults on the 16 used spares: 36, detected 34, redundant 0, detected by another test 2, missed 0
   mbist: cycle count 5638 passed
   clock: utilization 56.4% against 56% +- 3 points: pass
   own-checks: xprop, scan, scan-capture, scan-capture-cells, mbist, clock-report, topmetal2 passed

150 MHz grade::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 313 s
   PASS  equiv        6 of 6 items passed, 393 s
   PASS  parasitics   3 of 3 items passed, 520 s
   PASS  bench        17 of 17 items passed, 579 s
   PASS  slack        84 of 84 items passed, 618 s
   PASS  coverage     3 of 3 items passed, 761 s
   PASS  mutants      2 of 2 items passed, 1062 s
   PASS  lvs          14 of 14 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 1136 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       21 of 21 items passed, 518 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbs_top-150-access-error: 32 passed; not applicable: rebuilt, levels
   capture: 1228 of 1342 faults detected, 36 patterns, 40.1 minutes
   capture: faults on the 19 used spares: 42, detected 36, redundant 0, detected by another test 6, missed 0
   mbist: cycle count 5638 passed
   clock: utilization 56.5% against 56% +- 3 points: pass
   own-checks: xprop, scan, scan-capture, scan-capture-cells, mbist, clock-report, topmetal2 passed

The views of each clone hold the scan shift results (8 chains passed with
zero delay and with SDF at slow and fast, 0 timing check violations) and the
MBIST results (13 of 13 macros in 5,638 cycles, also with SDF, 0 timing
check violations after the resets), both with ``IDCODE`` ``0x1B510001``.

Figures of the sign-off, against release 1.4 (runs/021):

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 150 MHz
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - ``nets_rerouted`` (bound 110)
     - 56
     - 56
   * - frozen check (ports, pins, pin order, outline, base layers, TopVia1 to TopMetal2)
     - 9 of 9
     - 9 of 9
   * - setup at slow, hold at fast
     - +1.468 ns, +0.062 ns (unchanged)
     - +0.109 ns, +0.042 ns (unchanged)
   * - largest change of any mode's worst slack at any corner
     - 0.4 ps
     - 0.4 ps
   * - port skew
     - 0.240 ns (0.240)
     - 0.171 ns (0.171)
   * - power
     - 70.689 mW (70.675, +0.02%)
     - 89.961 mW (89.910, +0.06%)
   * - IR drop
     - 2.75 mV (2.75)
     - 2.97 mV (2.97)
   * - coverage of lines and branches
     - 99.85%, 99.83%
     - 99.85%, 99.83%
   * - mutants
     - 28 of 30, 20 of 20; survivors 5 and 19, outside the fix
     - the same

What failed on the way
----------------------

- The MBIST bench compared ``IDCODE`` with its own copy of the old value and
  stopped on the first release 1.5 netlist; it now takes the release's value
  from make.
- The stage's first chain trace stopped at hold buffers, inverter pairs and
  the lockup latches, which the chain definition lists as elements.
- Both grades' sign-offs started side by side in one checkout raced on the
  shared ``build/access_error_sources`` stamp; the 150 MHz run was started
  again alone.

Not run, and weaknesses
-----------------------

- No test drives an error and a clear of ``EVENTS`` in one cycle, since the
  bridge cannot (DR-50). A hand mutant that drops bit 2 from the clear
  branch therefore survives the bench.
- The sign-off's mutant draws held no mutant in the fix's logic. Twelve hand
  mutants of it ran through ``test=access_error`` at 8.333 ns while the test
  was written. Two that gate the error with the configuration reset flag
  survived the first version, which led to the stronger configuration reset
  sweep, and all but the one above are now caught.
- The core reset sweep of ``test=access_error`` cannot fail, because a core
  reset clears bit 2 whatever came before it.
- The model leaves bit 2 unknown after an access cut by a reset or refused
  within 40 cycles of a core reset's end, and the end-of-test check of bit 2
  is then skipped, mostly in ``test=resets``.
- The reset sweep assumes that two writes started at the same point are
  taken in the same cycle.
- An ``INSERT`` refused because its frame is being walked is not driven.
- ``irq`` is checked four ``clk_cfg`` cycles after each change, so its
  latency is not bounded.
- The equivalence script's undecided run on the wired netlist, above.
