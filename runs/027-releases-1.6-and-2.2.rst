Run 027: releases 1.6 and 2.2, the TAP reset, egress rate and partial write fixes
==================================================================================

The lock's testbench (SHA-256 ``4868e4d5...``) added three checks, and the
RTL of every earlier release fails each of them. This run fixes the three
causes in ``eco/fixes``, lays out both dies in both grades from synthesis,
and signs the four layouts off under the release bars. The earlier
releases' failures stand in ``signoff/pending``.

The three faults
----------------

Each check failed on the benches of releases 1.2 to 2.1 in both grades
(``signoff run --only bench``, commit ``391aca6``), with the same figures in
every configuration:

.. code-block:: text

   fail run/test=resets: IDCODE after trst_n with tck stopped: 00000000, expected 1b510001
   fail run/test=collisions: partial write against a packer reading its word took 1102 cycles
   fail run/test=e2e: frames of 2 placements and 8 bytes took 80 cycles for 64 placements

Release 1.2's coverage and mutant runs stop at ``test=resets``. The fixes
(Specification of rbs_top, TAP reset, egress rate and partial write fixes):
the TAP's reset synchronizer clears its flops from ``trst_n`` and releases on
``tck``; the egress unit keeps eight read-ahead words; the first edge at
which a partial write meets a packer read of its word holds the packer's
issue for one cycle. With them every bench item passes on the four copies
(17 of 17), and e2e gives 64, 96 and 128 cycles for 32 frames of 2, 3 and 4
placements.

Each fix has a fault that undoes it in every new faults file, and each was
seen to fail its check with the old figure (for example
``fixes_150_egress_four_ahead``: 80 cycles for 64 placements). The figures
probe (``make figures``) measures the partial write against packer reads:
written by H + 12 and answered by H + 16 with 1 to 8 colliding reads, and
H + 12 / H + 16 against a 40-frame walk, where release 1.5 takes
H + 1,099 / H + 1,104. It passes 121 figures on the new copies at both
periods and fails the 8 partial-write figures on the earlier copies.

Layout
------

All four layouts come from synthesis with release 2.1's islands, spare
flip-flops on the trees and TAP reset trunk. Three problems were met on the
way, and each fix below is confined to the build that needed it.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Build
     - Seen
     - Fix
   * - 2.2, 150 MHz
     - Placement stopped: ``scan: chain 5 has no unit clear of the read gates to start on``. The chain began with six ``u_desc.rdata`` registers and then its ``clk_cfg`` group.
     - Stitching falls back to the nearest clear ``clk_core`` unit on the far side of the group (``flow/scan.tcl``); the chain starts at ``u_bridge.ans_rdata_high[9]``. Other chains take the first search as before.
   * - 1.6, 120 MHz
     - Global routing ended a track over on the vertical edge at (2037.6, 720) um, over ``u_egress0``'s address pins, with the macro's clock buffer and repair buffers beside them.
     - ``EGRESS_PIN_SCREEN=40``: 40% density over 120 x 40 um in front of each egress macro's control pins. 0 overflow and +1.163 ns at global routing.
   * - 2.2, 150 MHz
     - Global routing ended a track over beside ``u_value1``'s east side (at the u_value0/u_value1 mouth, -0.020 ns).
     - See below: a Metal2 reserve of 0.25 and no mouth screen.

For release 2.2 at 150 MHz each trial was taken to the end of global
routing:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Setup at global routing
   * - No screen, Metal2 reserve 0.3
     - 1 track, mouth of u_value0/u_value1
     - -0.020 ns
   * - Mouth screen 40%
     - 0
     - -0.290 ns at ``u_value1.a_rdata``: the tree stage held back the read registers' delay with 0.613 ns onward
   * - Mouth screen 40%, read-register delay retried on the global routes
     - 0
     - -0.290 ns: the onward paths are -0.130 ns there too
   * - Mouth screen 42%, 45%, 50%, 60%
     - 1 track each, in the corridor beside u_value1 just above the screen
     - +0.003, +0.056, +0.018, +0.150 ns
   * - Mouth screen 60%, Metal2 reserve 0.25
     - 1 track
     - +0.150 ns
   * - No screen, Metal2 reserve 0.25
     - 0
     - +0.134 ns

The last is the layout of release 2.2 at 150 MHz (``METAL2_RESERVE=0.25``).
The read-register retry on the global routes (``READ_DELAYS_ON_ROUTES``)
stays in the route stage of releases 1.6 and 2.2, where it acts only when
setup fails at the end of global routing, which none of the four layouts
does.

Sign-off
--------

Each layout was built at 8 threads in a clone whose build folder started
empty at ``391aca6``. The two layouts that needed a later floorplan or
routing setting (release 1.6 at 120 MHz, release 2.2 at 150 MHz) took the
synthesized netlist of that build into a clone of their layout commit
(README, Releases), whose make stamps then ran every later stage. Each was
signed off in its clone with ``make signoff SIGNOFF_FLAGS=--release`` at 8
threads, after its figures were recorded with ``--record`` (commits
``89755f0`` and ``b727893``). The commits between a layout commit and its
sign-off commit change no input of a layout stage.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off commit
     - Verdict
     - Faults
     - Setup, hold
     - Power, drop
   * - ``rbs_top-120-fixes``
     - ``89755f0``
     - SIGNOFF PASS, 31 checks
     - 49 of 49
     - +1.460 ns, +0.024 ns
     - 71.53 mW, 0.207%
   * - ``rbs_top-150-fixes``
     - ``d8a3816``
     - SIGNOFF PASS, 31 checks
     - 49 of 49
     - +0.142 ns, +0.060 ns
     - 89.96 mW, 0.271%
   * - ``rbs_top-120-square-fixes``
     - ``89755f0``
     - SIGNOFF PASS, 31 checks
     - 50 of 50
     - +1.467 ns, +0.019 ns
     - 72.22 mW, 0.255%
   * - ``rbs_top-150-square-fixes``
     - ``b727893``
     - SIGNOFF PASS, 31 checks
     - 50 of 50
     - +0.151 ns, +0.063 ns
     - 89.90 mW, 0.309%

Coverage is 99.85% of lines and 99.83% of branches, and the mutant checks
catch 28 of 30 (survivors 5 and 19) and 20 of 20 in every configuration.
MBIST passes on all 13 macros in 5,638 cycles on each routed netlist, with
no delays and with the slow and fast SDF, and reads the layout's own
``IDCODE``.

.. code-block:: text

   PASS  faults       49 of 49 items passed, 3285 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbs_top-120-fixes: 31 passed; not applicable: frozen, rebuilt, levels

Own checks
~~~~~~~~~~

In each release run ``xprop``, ``scan``, ``mbist`` and ``topmetal2``
passed, and two failed for reasons outside the design:

* ``scan-capture`` was stopped in all four after 6,882 s and 6,871 s at
  120 MHz and 3,552 s and 2,805 s at 150 MHz, short of its 7,200 s limit,
  which the 120 MHz runs were about to reach with 163 and 41 of their 223
  faulty copies done, because four sign-offs and ``make ci`` shared the
  machine's 15 cores (load 30 to 41).
* ``clock-report`` found no extraction rules under ``/platforms``, because
  the release runs were started with an empty environment and the Makefile
  took ``FLOW_HOME`` from it. ``8708e3a`` gives ``FLOW_HOME`` a default.

Both were run again on the same signed-off layouts at ``8708e3a`` with the
same make targets and parameters:

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``clock-report``
     - ``scan-capture``: detected, untestable (tied, enable held), missed
     - Time
   * - ``rbs_top-120-fixes``
     - passed
     - 1,215 of 1,328; 96, 17; 0
     - 5,573 s
   * - ``rbs_top-150-fixes``
     - passed
     - 1,237 of 1,350; 96, 17; 0
     - 5,018 s
   * - ``rbs_top-120-square-fixes``
     - passed
     - 1,205 of 1,318; 96, 17; 0
     - 5,787 s
   * - ``rbs_top-150-square-fixes``
     - passed
     - 1,288 of 1,402; 96, 18; 0
     - 5,427 s

The 150 MHz runs were made in their sign-off clones at ``d8a3816`` and
``b727893`` with ``FLOW_HOME`` given, since their sign-off commands were still
running when the reruns started.

Both 120 MHz layouts were built again at ``95e44aa`` in their clones after
the sign-off: the tree and route stages ran again with the moved
read-register step, and each routed database came out unchanged, so the
later stages did not run. Release 1.6 at 150 MHz had shown the same at
``d8a3816``, and release 2.2 at 150 MHz was built with that flow.


Continuous integration
----------------------

``make ci`` now places, checks and runs the early sign-off of all four new
layouts, runs the lock, design, bench, coverage and mutant checks of release
1.6 at 120 MHz and the benches of the other three, and still runs release
1.2's checks and the earlier configurations' benches, which end open on the
rows of ``signoff/pending`` (SIGNOFF PARTIAL with ``open: bench, coverage,
mutants`` for release 1.2). ``make faults-dry`` checks 431 faults.

The placed-layout check failed twice on the new layouts, on endpoints that
func cannot move: a lockup latch behind ``u_collar_desc.observe[2]`` at
120 MHz on the square, and ``scan_out[0]`` and ``scan_out[7]`` behind collar
observation flops at 150 MHz on the 3:2 die. The check now counts a pin or
port that only a register with a held clock drives as idle, as it did a data
pin of such a register (``a7ccd52``, ``5eeeb83``).

``make ci`` (``.ci/run`` with an empty environment) passed on a fresh clone
of ``5eeeb83`` in 2,603 s, run at the lowest priority beside the four
capture runs below. The commits after it change records and documents
only.

Documents
---------

The interface, specification and integration notes state what the fixes
change (the TAP's reset without ``tck``, the egress rate, the partial
write's bound of four edges and the packer's one-edge hold, and the
``IDCODE`` of each new layout), correct five false statements (an
``INSERT`` into a written list links the frame from both slots, queued
triggers after ``run`` is cleared, ``MBIST_STATUS`` busy and done at the
end of a run, the chip's share of each port, the half-period bound's
margin) and close eighteen gaps. The figures probe measured every new
timing figure: responses at H + 8, H + 12 and H + 14 by access kind and
phase, ``SENT`` four edges ahead of the header, the run bit's edges (a
trigger at H + 2 is served in phase B and dropped in phase A), a commit of a
frame served back to back waiting for one service only (H + 16 at most),
and H + 518 during the wheel clear. The access error test's
``MBIST_STATUS`` step now takes one capture with both bits equal at the end
of a run.

What failed or was not run
--------------------------

* The release runs' own ``scan-capture`` and ``clock-report`` (above).
* Layouts of releases 1.2 to 2.1 were not rebuilt, and their full
  sign-offs were not run again. Their benches fail as listed.
* ``make figures`` fails 8 partial-write figures on the copies of releases
  1.2 to 2.1, which keep the fault.
