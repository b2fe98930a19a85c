Run 020: release 1.3, the STATUS ECO
====================================

Release 1.3 adds ``STATUS.pending`` and ``STATUS.sending`` (Interface of
rbs_top, Stopping the engine) to both grades as a functional ECO on the
release 1.2 layouts. The ECO starts from the final database that the
release layout's flow builds at commit ``5b5c5df``, whose routed netlists are
byte for byte those of run 019 and run 018 (120 MHz: the netlist of
runs/013). The release runs built each grade from a fresh clone with an
empty ``build/`` and 8 threads: the release layout with ``FROZEN=1``, then the
changed sources, their synthesis, the ECO stage, the final stage, GDS and
views of the ECO's layout. ``make signoff GRADE=... SIGNOFF_FLAGS=--release``
then signed off ``rbs_top-120-status`` and ``rbs_top-150-status`` with the
own checks, beside the release layout's sign-off of run 019. The clones were
taken at ``e42f0de`` and moved to ``5b5c5df``, which adds only the sign-off
record, before the sign-off.

The first sign-off attempt filled the build machine's disk, and several
checks stopped with errors such as ``openroad exited with 1: no output``.
Old build folders were removed, and the sign-off ran again on the same
builds. In that second attempt the 120 MHz grade's sign-off command was
killed (make's ``Error 137``) while four sign-offs and their capture checks
shared the machine, so it ran a third time alone on the same build, and its
own checks, which passed, come from the second attempt. The results below
are from those runs.

120 MHz grade::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  frozen       6 of 6 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 569 s
   PASS  mutants      2 of 2 items passed, 932 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       16 of 16 items passed, 307 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbs_top-120-status: 32 passed; not applicable: rebuilt, levels
   capture: 1251 of 1364 faults detected, 36 patterns, 70.8 minutes
   capture: 90 of 90 faults detected, 26 patterns, 2.3 minutes
   own-checks: scan-capture-cells passed in 139 s
   own-checks: mbist passed in 29 s
   own-checks: clock-report passed in 5 s
   own-checks: topmetal2 passed in 4 s

150 MHz grade::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 279 s
   PASS  equiv        6 of 6 items passed, 515 s
   PASS  bench        16 of 16 items passed, 530 s
   PASS  coverage     3 of 3 items passed, 608 s
   PASS  mutants      2 of 2 items passed, 1887 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       16 of 16 items passed, 502 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbs_top-150-status: 32 passed; not applicable: rebuilt, levels
   capture: 1228 of 1342 faults detected, 36 patterns, 66.6 minutes
   capture: 90 of 90 faults detected, 26 patterns, 3.4 minutes
   own-checks: scan-capture-cells passed in 203 s
   own-checks: mbist passed in 37 s
   own-checks: clock-report passed in 4 s
   own-checks: topmetal2 passed in 3 s

The sign-off record of both ECO configurations was written by a run of its
own before the release runs, because the sign-off command refuses
``--record`` together with ``--release``. That run, on a development build
of commit ``c98005a`` whose ECO netlists equal the release runs' byte for
byte, gave SIGNOFF PASS with 31 checks for both.

The ECO
-------

``flow/status_eco.tcl`` found the two read data registers and the 65 source
registers by name, added the 45 gates that the specification derives
(STATUS work bits, Size), routed only the new and changed nets and wrote the
database. Repair found nothing to do, so no buffer was added.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 150 MHz
   * - Gates added (sign-off ``cells_added``)
     - 45
     - 45
   * - Fill cells removed, added again
     - 73, 68
     - 74, 66
   * - Start cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - Nets routed on purpose: new, source, former D nets
     - 45, 65, 2
     - 45, 65, 2
   * - Neighbours whose wires the router changed
     - 16 (4 clock nets)
     - 15 (5 clock nets)
   * - Sign-off ``nets_rerouted`` (bound 162)
     - 128
     - 127
   * - Routing markers, antenna violations
     - 0, 0
     - 0, 0

The frozen check passed 6 of 6 items in both grades: ports, pins, pin
order, outline, placement and clock tree. No exception was needed, so none
is written (DR-33). The removed fill does not count as a moved or removed
cell. The neighbours' new wires leave every clock tree cell, place and sink
as it was.

Timing
~~~~~~

The ECO stage timed every mode at both corners on parasitics that it
extracted before and after the change. The worst slack of each mode moved
by at most 5 ps, and no endpoint fails.

.. list-table:: Worst slack in ns before and after the ECO, from the ECO stage's report
   :header-rows: 1

   * - Scene
     - 120 MHz setup
     - 120 MHz hold
     - 150 MHz setup
     - 150 MHz hold
   * - func and mbist, slow
     - 1.434, 1.434
     - 0.109, 0.114
     - 0.062, 0.062
     - 0.167, 0.170
   * - func and mbist, fast
     - 3.204, 3.203
     - 0.051, 0.051
     - 1.632, 1.632
     - 0.029, 0.029
   * - scan shift and capture, slow
     - 1.662, 1.662
     - 0.141, 0.141
     - 0.411, 0.411
     - 0.174, 0.173
   * - scan shift and capture, fast
     - 3.045, 3.045
     - 0.062, 0.062
     - 2.047, 2.046
     - 0.029, 0.029

The new paths end at the two read data registers. The worst at the slow
corner runs from ``u_egress.read_ptr[1]`` through the pointer comparison to
``ans_rdata[5]``, with 1.418 ns of setup slack at 150 MHz and 2.100 ns at
120 MHz. The worst hold, at the fast corner, starts at ``u_bridge.state[0]``,
with 0.286 ns and 0.326 ns.

Every source net gained one or two loads. Of the 282,788 endpoint checks at
150 MHz, 5,318 at 912 pins lost more than 10 ps, and none went below zero.
The largest loss at an existing endpoint in func was 161 ps (5.377 to
5.215 ns at ``u_ingress.port_mask[29]``). At 120 MHz, 4,092 checks at 553
pins lost more than 10 ps. The largest was the output ``m_egr_tvalid``, whose
register's net now also reaches the comparison's ``or3`` under the lower
egress memory: 2.597 to 2.074 ns in func at the slow corner, against its
4.2 ns budget. Hold lost at most 43 ps anywhere, at ``u_value2.a_rdata[16]``
in scan shift (1.658 to 1.615 ns).

Sign-off of the ECO's layout against the release 1.2 layout (run 019):

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz, 1.2 to 1.3
     - 150 MHz, 1.2 to 1.3
   * - Setup, func at slow, typical, fast (ns)
     - 1.468, 2.841, 3.230 to 1.468, 2.841, 3.230
     - 0.109, 1.372, 1.709 to 0.109, 1.343, 1.693
   * - Hold at fast (ns)
     - 0.062 to 0.062
     - 0.042 to 0.042
   * - Scan modes at slow, setup (ns)
     - 1.730 to 1.730
     - 0.467 to 0.466
   * - Port skew, clock skew (ns)
     - 0.240, 0.374 to 0.240, 0.374
     - 0.171, 0.649 to 0.171, 0.649
   * - Power over the peak workload, IR drop
     - 70.6 mW, 0.229% to 70.7 mW, 0.229% (2.75 mV)
     - 89.9 mW, 0.247% to 89.9 mW, 0.247% (2.97 mV)
   * - Placed cells, utilization
     - 40,161, 56.2% to 40,206, 56.2%
     - 40,282, 56.3% to 40,327, 56.3%
   * - Coverage of lines and branches
     - 99.85%, 99.83% to 99.85%, 99.83%
     - 99.71%, 99.66% to 99.85%, 99.83%
   * - Mutants, all and control
     - 28 of 30, 20 of 20 to 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 to 28 of 30, 20 of 20

Equivalence
~~~~~~~~~~~

The sign-off command's ``equiv`` compares the ECO's routed netlist with the
netlist synthesized from the changed RTL, and ``rtl`` that netlist with the
changed RTL. Both passed in both grades, with the notes of the release
layout: ``compared only with scan_en = 0, test_mode = 0``, and the scan
outputs not compared. The synthesized netlist of the changed RTL keeps all
7,286 register names of the release netlist.

Tests
-----

The testbench patch adds the run ``test=status`` (11 runs in the bench) and
checks both bits after every core reset, at every quiet point and at the
end of the random run. A STATUS read shows the engine 4 ``clk_core`` edges
after its read address handshake, and the test finds that point itself from
reads around a held last beat. Each planted fault was applied to the changed
copies, and each fails ``test=status`` in the sign-off faults check
(16 of 16 items, with the ten faults of the release RTL made again through
``make status-sources``):

.. list-table::
   :header-rows: 1

   * - Fault
     - First failing line
   * - ``status_ticks_dropped``
     - ``status: tick waiting behind the stalled walk: active, pending, sending read 101, expected 111``
   * - ``status_queue_dropped``
     - ``status: read 2 cycles after the trigger and 30 before the last beat left shows no work``
   * - ``status_ingress_pin_dropped``
     - ``status: read 0 cycles after the trigger and 32 before the last beat left shows no work``
   * - ``status_ingress_port_dropped``
     - ``status: read 1 cycles after the trigger and 32 before the last beat left shows no work``
   * - ``status_sending_read_ahead``
     - ``status: read 26 cycles after the trigger and 6 before the last beat left shows no work``
   * - ``status_word_select_memory_load``
     - ``status: signal 2 reads b012afb4, expected b012af84``

``status_word_select``, the select on the word index alone, fails no run and
stays in ``tests/faults`` as a listed miss. The read data register takes the
bits only in the check state, a memory read is loaded again from the unit
at its end, and a refused read returns 0, so the rest of the select cannot
be seen at the ports. The equivalence check covers it, and the variant that
also loads the bits with memory data, which is the failure of DR-32, fails
the reads at addresses 2 mod 8.

``make seed-probe GRADE=150`` on the changed copies passed all 49 runs: the
eight bench tests, ``test=status`` and seeds 1 to 40 of the random test at
6.666 ns.

Scan and MBIST
~~~~~~~~~~~~~~

The ECO's 45 gates carry 90 stuck-at faults on their outputs, observed
through ``ans_rdata[4]`` and ``ans_rdata[5]``. Random loads almost never
excite them (the select alone is 1 in one pattern of 512), so
``make scan-capture-cells`` finds top-up patterns that set the flops of each
fault's cone. Both grades: 90 of 90 detected, 26 patterns. On a copy with
one gate's output cut from its loads the check fails with two faults missed.

Trees, chains and lockup latches did not change, and the own checks of the
ECO's layout passed: scan shift through all 8 chains, also with delays at
slow and fast, scan capture of the SRAM inputs, MBIST on the routed netlist
with delays (13 of 13 macros in 5,638 cycles), the clock report and
TopMetal2 spacing.

Wall time
---------

.. list-table:: Wall time of each step, in seconds
   :header-rows: 1

   * - Step
     - 120 MHz
     - 150 MHz
   * - release layout: synth, floorplan, place, cts, route, observe, eco, final
     - 6, 3, 8, 122, 129, 4, 34, 57
     - 6, 3, 7, 283, 117, 4, 30, 37
   * - release layout: gds, views
     - 18, 108
     - 13, 94
   * - ECO: status-synth, status-eco, final, gds, views
     - 4, 43, 33, 14, 98
     - 5, 44, 36, 16, 160
   * - signoff of the ECO's layout (sign-off command and own checks side by side, beside run 019's)
     - 4,434, then the sign-off command alone 1,320
     - 4,248

What was not run
----------------

Scan capture with delays, and the typical corner in the netlist
simulations, were not run, as in the releases before. The bench reads
``STATUS`` on ``clk_cfg`` edges, so each sweep samples every second cycle
of the scheduler's phase, and a second sweep after a core reset one cycle
longer covers the other phase. The ingress paths delayed by a configuration
slot or a collision were not exercised in ``test=status``. The random run's
end checks both bits together and cannot tell them apart.
