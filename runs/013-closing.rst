Run 013: closing run
====================

Commit ``7071433`` was cloned fresh and built with an empty ``build/`` and
8 threads, stage by stage, and then ``make signoff SIGNOFF_FLAGS=--record``
ran the sign-off command and the project's own checks side by side on the
final layout. The sign-off command gave SIGNOFF PASS with 30 checks and wrote
its figures to ``runs/signoff.csv``, and every own check passed::

   PASS  drc          3 of 3 items passed, 1660 s
   SIGNOFF PASS rbs_top: 30 passed; not applicable: frozen, rebuilt, levels, record
   own-checks: xprop passed in 1 s
   own-checks: scan passed in 1 s
   own-checks: scan-capture passed in 1677 s
   own-checks: mbist passed in 36 s
   own-checks: clock-report passed in 5 s
   own-checks: topmetal2 passed in 3 s

.. list-table:: Wall time of each step
   :header-rows: 1

   * - Step
     - Seconds
   * - synth, floorplan, place
     - 7, 2, 7
   * - cts, route
     - 115, 83
   * - observe, eco, final
     - 3, 43, 45
   * - gds, views
     - 17, 125
   * - signoff (sign-off command and own checks side by side)
     - 1,843

Sign-off figures
----------------

Slack is in ns, on parasitics extracted from the routed layout, with 5% OCV
and the uncertainties of the specification.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func, mbist
     - +1.468
     - +2.841
     - +3.230
     - +0.143
     - +0.110
     - +0.062
   * - scan_shift, scan_capture
     - +1.730
     - +2.590
     - +3.069
     - +0.197
     - +0.150
     - +0.093

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011 (``eceace4``)
     - This run (``7071433``)
   * - Power over the peak window
     - 70.2 mW
     - 70.6 mW
   * - Static IR drop
     - 0.214% (2.57 mV)
     - 0.229% (2.75 mV)
   * - Clock skew, latency, slew
     - 0.225 ns, 1.902 ns, 66 ps
     - 0.374 ns, 1.624 ns, 58 ps
   * - Port skew
     - 0.137 ns
     - 0.240 ns
   * - Placed cells, cell area
     - 40,985, 820,998 um2
     - 40,161, 819,022 um2
   * - Utilization
     - 56.2%
     - 56.2%
   * - Die, core (um)
     - 2,427.84 x 1,644.30, 2,408.64 x 1,606.50
     - the same (die area 3,992,097 um2 against the goal of 3,992,100)
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Lines and branches covered
     - 99.5%, 99.3%
     - 99.85%, 99.83%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - Scan chains, lockup latches
     - 8 of 887 to 888 flops, 5
     - 8 of 887 to 888 flops, 4
   * - MBIST on the routed netlist
     - 13 pass, 5,638 cycles
     - 13 pass, 5,638 cycles, also with SDF at slow and fast

Worst paths
-----------

The five worst setup ends in func at the slow corner are the read registers
of layout L3. Each path starts at the macro's clock and ends at the wrapper's
read register, which has no logic ahead of it. The macro's clock-to-output at
the slow corner limits them, and the SRAM clocks run about 0.8 ns ahead of the
registers' to leave room for it.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Slack (ns)
   * - ``u_layout3.u_macro`` (clock)
     - ``u_layout3.rdata[29]``
     - layout L3 wrapper
     - +1.468
   * - ``u_layout3.u_macro``
     - ``u_layout3.rdata[15]``
     - layout L3 wrapper
     - +1.469
   * - ``u_layout3.u_macro``
     - ``u_layout3.rdata[22]``
     - layout L3 wrapper
     - +1.471
   * - ``u_layout3.u_macro``
     - ``u_layout3.rdata[23]``
     - layout L3 wrapper
     - +1.471
   * - ``u_layout3.u_macro``
     - ``u_layout3.rdata[30]``
     - layout L3 wrapper
     - +1.471

The worst hold ends in func at the fast corner are SRAM inputs. The BIST
data and address that the collars register (``data_q``, ``addr_q``) and the
mask that ingress registers reach the macro pins soon after the registers'
clock, and the macros ask for about 1 ns of hold at those pins, which the
early SRAM clocks only partly offset. The fifth is the second flop of a
synchronizer of the TAP, which has no logic between its stages.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Slack (ns)
   * - ``u_collar_egress0.data_q``
     - ``u_egress0.u_macro``
     - egress E0 collar
     - +0.062
   * - ``u_collar_layout1.addr_q[4]``
     - ``u_layout1.u_macro``
     - layout L1 collar
     - +0.063
   * - ``u_ingress.port_mask[27]``
     - ``u_value3.u_macro``
     - ingress to signal values V3
     - +0.063
   * - ``u_collar_egress1.data_q``
     - ``u_egress1.u_macro``
     - egress E1 collar
     - +0.067
   * - ``u_tap.u_status_sync.first[1]``
     - ``u_tap.u_status_sync.q[1]``
     - TAP status synchronizer
     - +0.098

No repair traded setup for area: setup at slow stands at +1.468 ns against
+1.495 ns in run 011, and the cell area fell.

Scan capture of the SRAM inputs
-------------------------------

The check simulated both stuck-at faults of all 682 nets that drive a
functional SRAM input on the routed netlist: 1,364 faults in 268 netlist
copies, each with the same 36 patterns as the fault-free netlist, in 28
minutes at four jobs beside the sign-off command. All 824 driven pin nets
reach a collar's observation flop (702 in run 011), and all 616 tied pins
reach one through their tie nets (none in run 011). The derivation printed by
the check::

   capture: 1251 faults can be excited, the least often u_desc A_DIN[54] stuck-at-0 (net net8556) with q = 0.2500
   capture: N = ln(0.05 / 1251) / ln(1 - 0.2500) = 36 patterns

.. list-table::
   :header-rows: 1

   * - Macro
     - Detected
     - Untestable, tied value
     - Untestable, enable held in test mode
     - Missed
   * - Signal values V0 to V3
     - 182, 32, 182, 50
     - 10 each
     - 2 each
     - 0
   * - Layouts L0 to L3
     - 92, 44, 92, 66
     - 5 each
     - 1 each
     - 0
   * - Descriptors
     - 187
     - 0
     - 1
     - 0
   * - Wheel heads, wheel links
     - 58, 58
     - 3, 3
     - 1, 1
     - 0
   * - Egress E0, E1
     - 117, 91
     - 15, 15
     - 2, 0
     - 0
   * - All
     - 1,251
     - 96
     - 17
     - 0

A tie net stuck at its own value is the fault-free netlist, and an enable
stuck at 0 is never excited, because test mode holds every macro enable at
0. On a copy of the routed netlist with every observation flop's D input
tied to 0 (``tests/faults/observe_disconnected.py``), a sample of 120 faults
with seed 1 gave 16 detected and 93 missed, and the check failed as it must::

   capture: 16 of 120 faults detected, 27 patterns, 1.8 minutes
   27 passed, 93 failed

Hold buffers of the observation stage
-------------------------------------

Run 010's ECO stage added 586 hold buffers. None of them served an
observation flop or a pin net launched from the early SRAM clock branch:
410 padded the scan data pins of shift paths between flops of ``clk_core``,
12 padded functional data pins, and the rest stood in chains in front of
these. Of the ends that they served, 285 lie in the assembly unit, whose lane
registers sit behind clock gates of their own. The ECO stage ran a repair round at all only because the
observation stage had left 14 slew violations on the tree nets that it had
made: each tree gate sat by the pins it read, and its smallest exclusive-or
drove up to 785 um of wire to the next gate or to the observation flop. The
round then padded every end within its 0.05 ns hold margin, although the
worst end met hold by +0.023 ns.

The observation stage now buffers every tree net longer than 200 um after
legalizing, and leaves no limit violation. The ECO stage and the route
stage's repair round pad only the ends that miss the margin
(``-hold_missed_only``), and the constraints of func and mbist are read
before those of the scan modes, so that their port budgets count from a
register that is clocked in those modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011 (``eceace4``)
     - This run (``7071433``)
   * - Hold buffers, by clock tree, route and ECO stage
     - 1,096: 510, 0, 586
     - 631: 546, 71, 14
   * - Cell area of the hold buffers
     - 8,704 um2
     - 7,094 um2
   * - Cell area of the layout
     - 820,998 um2
     - 819,022 um2
   * - Hold slack at fast (sign-off)
     - +0.081 ns
     - +0.062 ns
   * - Global-route usage of all macro channels, Metal3 and Metal5 (after ECO)
     - 34.6% and 24.0%
     - 35.6% and 24.2%
   * - Gcells over capacity in the channels, Metal3 and Metal5, with excess tracks
     - 91 (141) and 38 (69)
     - 70 (95) and 34 (46)
   * - Channel between V0 and V1, Metal3: usage, gcells over (excess)
     - 56.2%, 47 (78)
     - 58.8%, 47 (58)

The channel figures come from ``scripts/channel_usage.tcl`` on the stored
global routes. They count the guides that the observation stage's
incremental routes added, and the routes of the same stage in run 011 went
over capacity the same way. Before the observation stage no channel was over
capacity in either run, and detailed routing ended with no violation in both.

Mutants
-------

The bench run ``test=mbist_faults`` now catches mutants 16, 25 and 103: it
plants one word in a macro while test mode holds every memory, starts MBIST
through the TAP, and checks that exactly that macro fails at that address,
for each of the eleven macros that configuration reaches. Mutants 5 and 18
survive, and no port or MBIST result can show them: mutant 5 makes E1's port A
read while port B reads the same address, and the collar compares port B's
data, and mutant 18 reloads the descriptor wrapper's read register after a
BIST write with the value it already holds.

Not run
-------

The flow's own channel figures and the hold buffer counts were read from the
stage logs and databases of this run. No equivalence proof of the routed
netlist was run (run 012); the sign-off command's equiv and rtl checks
passed on it.
