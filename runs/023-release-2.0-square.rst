Run 023: release 2.0, the square derivative
===========================================

Release 2.0 lays out the function of release 1.5 from synthesis on a square
outline of 1,997.76 by 1,995.84 um for a slot of 1,998 by 1,998 um, at
120 MHz, with the spare cell islands in its base layers (Specification of
rbs_top, Square derivative). ``make SQUARE=1`` builds it into
``build/rbs_top_120_square`` and ``make signoff SQUARE=1`` signs it off as
``rbs_top-120-square``.

Arrangements
------------

Each arrangement was built with the islands left out (``SPARE_ISLANDS=0``)
at 4 threads through global routing and judged there against the release
1.5 layout at 120 MHz, whose global route is that of run 019. Figures are
those of the route stage's first global route: wire length, the worst setup
and hold slack before repair, the overflow at the stage's gate, and Metal3
usage in the channels from ``scripts/channel_usage.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 14 14 16

   * - Figure
     - Release 1.5 (3:2)
     - Released arrangement in the square
     - North row, 18 um east strip
     - North row, 25 um
     - North row, 45 um (kept)
   * - Wire length (um)
     - 4,034,715
     - 4,151,274
     - 4,116,793
     - 4,102,665
     - 4,047,036
   * - Setup at slow, before repair (ns)
     - +0.734
     - +0.250
     - +0.721
     - +0.954
     - +0.931
   * - Hold at fast, before repair (ns)
     - -0.057
     - -0.018
     - -0.100
     - -0.107
     - +0.034
   * - Overflow at the route stage's gate
     - 0
     - 2 tracks, west edge at ``u_value2``
     - 2 tracks, east edge beside ``u_egress0``
     - 18 tracks, east side of ``u_egress0``
     - 0
   * - Metal3 usage, all channels
     - 32.3%
     - 26.2%
     - 37.9%
     - not measured
     - 36.5%
   * - Metal3 usage, ``u_value0`` to ``u_value1``
     - 51.9%
     - 38.7%
     - 41.3%
     - not measured
     - 47.6%

The released arrangement fits the square, with the descriptors in the
north-east corner, heads and links below them and the egress buffer on the
east edge, but the central logic column between the signal values and the
east macros is only about 470 um wide, and the corner above the signal
values, 686 by 336 um, stays empty (0.2% Metal3 usage). Its global route
ended 2 tracks over capacity on the west edge beside ``u_value2``, where the
update corridor's wires turn. It was dropped.

With heads, links and descriptors along the north edge the centre is one
region, and setup before repair is 0.2 ns better than with the released
arrangement. With the egress macros 18 um from the core's east edge the
global route ended 2 tracks over capacity on Metal2 beside the south-east
corner of ``u_egress0``, where the egress channel's wires turn down to the
egress pins. At 25 um the next build ended 18 tracks over along the whole
east side of ``u_egress0``. At 45 um the strip holds about 150 vertical
tracks, and the route ended with no overflow. This arrangement was kept.

Islands and clock leaves
------------------------

The first version of ``flow/islands.tcl`` took the release 1.4 rule for
channels, gaps that macro pins face. It gave 20 channel and 28 grid islands at 250 um, and the placement
stage stopped: ``islands: a logic cell lies 435.90 um from its nearest
island`` in the update corridor, where the grid's points fell on the
signal-value macros. Every row-holding gap of at most 200 um between stacked
macros now counts as a channel.

With the 45 um east strip the grid at 270 um gives 50 islands, two over the
budget, and at 280 um it gives 20, so that the read registers of
``u_layout3`` lay 554.29 um from the nearest island and the stage stopped
again. The points are now completed while the budget allows with a point at
the logic cell farthest from every point, as long as it lies over 300 um
away. The final layout's spare cell map then failed on a port buffer:
``spare_map: FAIL a logic cell lies 371.2 um from its nearest island, over
360 um (output13784, island 47)``, the buffer of ``scan_out[7]`` in the
north-east corner, which the tree stage adds after the islands are placed.
The pins now count as logic for the added points, and the largest distance on
the final layout is 309.4 um.

The first leaf splits left islands 02 and 17 without a leaf: a later island
split a leaf that had been made for them and took its only flop clock pin
(``leaves: no allowed leaf within reach after the splits for 02 on
clk_core, 17 on clk_core``). A leaf is now split only if it drives at least
two flop clock pins.

Islands, leaves and map of the release build::

   islands: 48 islands (24 channel, 20 grid, 4 cover) at grid pitch 280.00 um: 672 cells, 624 kept from optimization with 192 tie nets, 9493 um2, 0.245% of the core
   islands: legalized placement: largest distance from a logic cell to its nearest island 309.39 um (u_layout2.rdata\[28\]$_DFF_P_ at (1304.16, 243.81) um, island 08), over 38045 cells of 48 islands; limit 360.00 um
   leaves: 14 leaves split, 48 islands on clk_core and 2 on clk_cfg checked
   spare_map: largest distance from a logic cell to its nearest island 309.4 um (u_layout2.rdata\[28\]$_DFF_P_, island 08), over 40403 cells
   spare_map: 48 islands, 48 offer a flip-flop

With island 02 left without its leaf (``make
build/plant/rbs_top_120_square/views/rbs_top_spare_map.txt BUILD=build/plant
SQUARE=1 THREADS=4 ISLAND_LEAVES_SKIP=02``) the whole flow ran and the map
stopped as it must::

   leaves: island 02: clk_core left without a leaf (ISLAND_LEAVES_SKIP)
   spare_map: FAIL island 02 offers no flip-flop on clk_core

The islands cost little timing. Before them the same floorplan closed at
+1.418 ns setup and +0.051 ns hold in the final stage, and with them at
+1.359 ns and +0.050 ns (func, slow and fast).

The project's equivalence script proved a placed netlist with islands equal
to the derivative's RTL with ``scan_en`` at 0 on its first try, so
``make equivalence SQUARE=1`` compares the placed netlist as it is.

Floorplan targets
-----------------

``flow/targets.tcl`` now reads the outline, aspect and macro orientations
from ``flow/targets_wide.tcl`` (3:2, as before) or ``flow/targets_square.tcl``
(the slot, aspect 1.0 within 0.02, the die and core as planned). Each was
held to the other floorplan's values once (``TARGETS_FLOORPLAN``), on layouts
placed without islands::

   3:2 layout, square targets
   targets: FAIL outline (core 2408.64 x 1606.50 um, 1.499:1, 1.00 within 0.02)
   targets: FAIL slot (die 2427.84 x 1644.30 um, core 2408.64 x 1606.50 um, slot 1998 x 1998 um, planned die 1997.76 x 1995.84 um, core 1978.56 x 1958.04 um)
   targets: FAIL macro_orientation (13 macros, wrong: u_heads MX, u_links MX)

   square layout, 3:2 targets
   targets: FAIL outline (core 1978.56 x 1958.04 um, 1.010:1, 1.50 within 0.05)
   targets: FAIL macro_orientation (13 macros, wrong: u_heads R0, u_links R0)

On the square layout an unplaced ``sg13g2_sdfrbp_1`` named
``spare_99_sdfrbp_0`` left ``chain_membership`` passing, and the same cell
under another name failed it with one flop off the chains.

Access error fix stage: antenna plant
-------------------------------------

The fix stage's antenna check of release 1.5 had not been seen to fail.
``make access-error-eco GRADE=120 ACCESS_ERROR_PLANT=antenna`` adds 600 um
of Metal2 without a diode to the first input pin that the wiring connects,
and the stage stops::

   access_error_eco: added 600 um of Metal2 to spare_28_a21oi_0/A1 on _20079_
   access_error_eco: FAILED: 1 nets break the antenna rules, see build/rbs_top_120/access_error/eco/antenna.rpt
   Pin spare_28_a21oi_0/A1, Metal2 Cumulative area ratio 498.31, Required 200.00 (VIOLATED)

Without the plant the stage wrote release 1.5's database byte for byte.

Release run
-----------

The release run cloned commit ``87f1e6b`` into an empty folder beside the
locked files and ran each stage with ``SQUARE=1`` and 8 threads, then
``make signoff SQUARE=1 SIGNOFF_FLAGS=--release``. The final DEF and netlist
equal those of the development build on which the record was written. The
record had been written first, in a run of its own on that build (SIGNOFF
PASS, 30 checks, record not compared).

.. list-table:: Wall time of each step, in seconds
   :header-rows: 1

   * - Step
     - Time
   * - square-sources, synth, floorplan, place
     - 1, 7, 2, 9
   * - cts, route, observe, eco, final
     - 113, 106, 6, 48, 48
   * - gds, views
     - 17, 125
   * - signoff (sign-off command and own checks side by side)
     - 1,576

Sign-off::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        84 of 84 items passed, 307 s
   PASS  drc          3 of 3 items passed, 628 s
   PASS  lvs          14 of 14 items passed, 635 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       22 of 22 items passed, 379 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbs_top-120-square: 31 passed; not applicable: frozen, rebuilt, levels

.. list-table:: Against release 1.5 at 120 MHz
   :header-rows: 1

   * - Figure
     - Release 1.5 (runs/022)
     - Release 2.0
   * - Die
     - 2,427.84 x 1,644.30 um
     - 1,997.76 x 1,995.84 um
   * - Setup at slow: func and mbist; scan
     - +1.468 ns; +1.729 ns
     - +1.378 ns; +0.901 ns
   * - Hold at fast
     - +0.062 ns
     - +0.059 ns
   * - ``clk_core`` insertion delay at slow: mean, spread (clock report)
     - 1.587 ns, 0.365 ns
     - 1.705 ns, 0.515 ns
   * - Port skew
     - 0.240 ns
     - 0.195 ns
   * - Routed wire length
     - 3,228,499 um
     - 3,186,513 um
   * - Metal3 usage in all channels, and between ``u_value0`` and ``u_value1`` (global route)
     - 32.3%, 51.9%
     - 36.2%, 46.8%
   * - Power
     - 70.69 mW
     - 71.03 mW
   * - IR drop
     - 0.229% (2.75 mV)
     - 0.253% (3.03 mV)
   * - Placed cells, utilization
     - 40,780, 56.4%
     - 41,232, 56.4%
   * - Flow, synthesis to final database, 8 threads
     - 569 s (release layout 282 s, three ECOs 287 s; beside the 150 MHz grade's run)
     - 339 s

The scan modes' figure falls most, by 0.83 ns. Their worst check in the
derivative is the recovery of ``u_tap.dr_shift[16]`` from ``trst_n``, which
in test mode bypasses the TAP's reset synchronizer and is bounded at 4.0 ns
(0.48 of the ``clk_core`` period): the pin stands on the north edge at x
1,476 um, and placement pulled the TAP's 148-bit data register to (604, 620)
um, about 2.2 mm away, so the path runs through a chain of repair buffers
and takes 2.93 ns. The spread of ``clk_core`` insertion
delay grew by 0.15 ns, with the taller core and the leaves split at the
islands. Both still meet every target.

Own checks of the release clone (``own_checks.log``)::

   own-checks: xprop passed in 1 s
   own-checks: scan passed in 2 s
   capture:   all         1221    96    17     0
   capture: 1221 of 1334 faults detected, 36 patterns, 25.3 minutes
   own-checks: scan-capture passed in 1518 s
   mbist: cycle count 5638 passed
   own-checks: mbist passed in 45 s
   Utilization 56.4%, target 56% +- 3 points: pass
   own-checks: clock-report passed in 4 s
   own-checks: topmetal2 passed in 4 s

The capture columns are detected, untestable as a tied value, untestable
as an enable held in test mode, and missed. The MBIST runs, without delays,
with a planted fault and with the delays of the slow and fast corners, read
``IDCODE`` ``0b511001`` from the routed netlist before the March. The scan
shift passed through all 8 chains without delays and with those of both
corners, with no timing check violation (``scan_results.txt``).

The release 1.2, 1.3, 1.4 and 1.5 layouts of both grades were built again
from fresh clones of ``965f06e``, which holds every script change of this
release, and their netlists and DEFs equal those of runs 019 to 022 byte for
byte (release 1.5 against the development build of runs/022, whose DEF
equalled its release clone's).

``make ci`` passed on a fresh clone of ``87f1e6b`` with an empty environment
and ``HOME``, in 7 minutes 6 seconds, beside the release run's flow.

Not run, and open
-----------------

- The 150 MHz grade is not built on the square outline, as planned, and
  ``make SQUARE=1 GRADE=150`` stops with a message.
- ``make seed-probe SQUARE=1`` on commit ``853954f`` passed all 50 runs on the
  derivative's copies: the ten bench tests and seeds 1 to 40 of the random
  test at 8.333 ns.
- Twelve ``clk_core`` leaves were split at islands whose nearest ungated
  leaf lay 97 to 455 um away, so their moved sinks hang on long clock wires,
  and they account for most of the spread's growth. A build with those
  islands and island 39 left without leaves (``BUILD=build/plant2
  ISLAND_LEAVES_SKIP="01 02 06 08 15 16 17 21 32 39 45 46 47"``) stopped at
  the route stage's gate, one track over capacity, so it was compared on the
  tree stage's layout, before routing (``make clock-report`` on
  ``cts/cts.def``): the ``clk_core`` spread at slow is 1.093 ns with the
  splits and 0.628 ns without, the latest sink 3.153 against 2.662 ns, and
  the mean the same (2.297 and 2.294 ns). On the final layout the spread is
  0.515 ns and every mode closes, but a fix that needs a spare flip-flop on
  such a leaf must check its arrival, as the integration notes say.
- The island budget is spent at 48 islands, and the largest distance, 309.4
  um, leaves 51 um to the bound.
- The check inside ``flow/island_leaves.tcl`` that every island has a leaf
  after the splits was seen to fail on the way (above), but not planted.
- Unchanged from release 1.5: mutants 5 and 19 survive in the derivative's
  draws, the weaknesses of the testbench and model of runs/018, 020 and 022,
  and the access error fix's endpoint losses of runs/022.
