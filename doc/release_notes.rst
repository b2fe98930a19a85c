Release notes of rbs_top
========================

``rbs_top`` is the restbus frame engine of a vehicle hardware-in-the-loop
tester's interface chip. It is hardened flat in IHP SG13G2 with 13 SRAM
macros, full scan and MBIST through an IEEE 1149.1 TAP, in two speed grades
of the same RTL (120 MHz and 150 MHz) on a die near 3:2, and as a square
derivative for a second die, now in both grades. Each release ran the
sign-off command under the release bars on a fresh clone, and its run
record in ``runs/`` holds the figures, the sign-off output and what was not
run. The specification gives the design (Specification of rbs_top), and
the integration notes what each release changes for the chip (Integration
of rbs_top).

Release 1.0
-----------

Release 1.0 is commit ``f847fca``, which adds to the closing commit
``7071433`` only documents and records. It signed off the 120 MHz grade.
``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone gave SIGNOFF PASS
with 31 checks for the configuration ``rbs_top`` of
``signoff/rbs_top.toml``, and every own check passed (runs/013 and
runs/014).

Release 1.1
-----------

Release 1.1 is commit ``4551c70`` (runs/017). It added the 150 MHz grade of
the same RTL, selected by ``GRADE=150``. The 120 MHz grade was signed off
again as ``rbs_top-120``, and the 150 MHz grade, ``rbs_top-150``, ended in
SIGNOFF FAIL with 27 checks passed, on one run of the locked testbench that
failed on a race at its own end and the checks that need it.

Commit ``68f5e9f`` (runs/018) then kept the SRAM read registers off the
scan chain ends at 150 MHz (port skew 0.494 ns to 0.171 ns) and prepared
the testbench and model fixes that the lock took for release 1.2.

Release 1.2
-----------

Release 1.2 signs off the release layouts of both grades with the
testbench and model that the lock now holds, which wait for the engine at
the end of the random run and accept only the placement mixes that the
packer can read. It is commit ``5b5c5df``, the commit of release 1.3, with
``FROZEN=1``. No RTL, constraint or flow changed, and the routed netlists
are those of run 018. The release runs (runs/019) gave SIGNOFF PASS with 31
checks under the release bars for ``rbs_top-120`` and ``rbs_top-150``, every
own check passed, and ``signoff/pending`` is empty. The 150 MHz grade is
signed off for the first time.

Release 1.3
-----------

Release 1.3 is commit ``5b5c5df``. The commits after it add documents and
records, and the landing check's install of ``patch``. It adds two
read-only bits to ``STATUS``, ``pending`` (bit 4) and ``sending`` (bit 5),
which tell a driver when clearing ``run`` loses nothing and when the engine
is quiet (Interface of rbs_top, Stopping the engine). They are a functional
ECO on the release 1.2 layout of each grade: 45 gates in fill sites, no
start cell moved, only the new, changed and source nets routed again, and
the RTL, testbench and model changes kept as patches in ``eco/status``.

``make SPARES=0`` and ``make signoff SPARES=0`` build the release layout,
then the ECO, its views and the changed RTL's reference netlist, and sign
off the ECO's layout as ``rbs_top-120-status``. ``GRADE=150`` does the same
for the 150 MHz grade. The release runs (runs/020) built each grade from a
fresh clone with an empty ``build/`` and gave SIGNOFF PASS with 32 checks
under the release bars for both ECO configurations, with every own check
passing.

Release 1.4
-----------

Release 1.4 is commit ``070f154``. The commits after it add documents and
records. It adds 41 islands of spare cells to the base layers of both
grades, so that a logic fix found after the base layers are made needs new
metal and via masks only. Each island holds two inverters, a NAND, a NOR,
an AOI, an OAI, a multiplexer, an exclusive-or, a strong buffer and a scan
flip-flop, every input tied inside the island. 19 islands stand along the
five macro channels and 22 on a 270 um grid, in fill sites of the release
1.3 layout, as an ECO that moves no cell and changes no function
(Specification of rbs_top, Spare cells). The hand-off views add a spare
cell map, and the integration notes give the procedure for a fix in metal
(Integration of rbs_top, Spare cells).

``make ACCESS_ERROR=0`` and ``make signoff ACCESS_ERROR=0`` build the
release layout, the STATUS ECO and the spare cells, with their views and
map, and sign off the last as ``rbs_top-120-spares``. ``GRADE=150`` does the
same for the 150 MHz grade. ``SPARES=0`` builds and signs off the release
1.3 layout, and ``FROZEN=1`` the release 1.2 layout. The release runs
(runs/021) built each grade from a fresh clone with an empty ``build/`` and
gave SIGNOFF PASS with 32 checks under the release bars for
``rbs_top-120-spares`` and ``rbs_top-150-spares``, with every own check
passing. The release 1.2 and 1.3 layouts built again to the netlists of runs
019 and 020.

Release 1.5
-----------

Release 1.5 is commit ``1cebfd1``. The commits after it add documents and
records. It adds the access error event, ``EVENTS`` bit 2, which every
access answered with ``SLVERR`` or ``DECERR`` sets, its interrupt enable in
``IRQ_ENABLE`` bit 2, and ``IDCODE`` version 1 (``0x1B510001``), so that a
tester tells the revisions apart (Interface of rbs_top, Configuration map
and Test access port). The change is made in metal and via masks only, on
the spare cells of release 1.4 in both grades. Every cell and the power
grid stay in place, 14 or 15 spare gates and two spare flip-flops are
wired, and the flip-flops join scan chain 3 (Specification of rbs_top,
Access error fix). At 150 MHz, where no island near the bridge offers a
flip-flop, two spare ``buf_8`` cells form their clock leaves. The
integration notes give the fix as made and the corrections to the fix
procedure that the layout required (Integration of rbs_top, Release 1.5).
With this release the fix procedure has been used on both grades' layouts.

``make`` and ``make signoff`` build the release layout, the STATUS ECO, the
spare cells and the fix, with views and map, and sign off the last as
``rbs_top-120-access-error``. ``GRADE=150`` does the same for the 150 MHz
grade. ``ACCESS_ERROR=0`` builds and signs off the release 1.4 layout,
``SPARES=0`` release 1.3 and ``FROZEN=1`` release 1.2. The release runs
(runs/022) built each grade from a fresh clone with an empty ``build/`` and
gave SIGNOFF PASS under the release bars for both configurations, with
every own check passing. The release 1.2, 1.3 and 1.4 layouts built again
to the netlists and DEFs of runs 019, 020 and 021.

.. figure:: images/rbs_top_120.png
   :alt: Routed layout of the 120 MHz grade, release 1.5

   The 120 MHz grade's release 1.5 layout (runs/022), with the spare cell
   islands ringed and numbered and the fix's three islands and connections
   in yellow. ``make picture`` wrote it from the final DEF, and commit
   ``f1ff79d`` added it.

.. figure:: images/rbs_top_150.png
   :alt: Routed layout of the 150 MHz grade, release 1.5

   The 150 MHz grade's release 1.5 layout (runs/022), marked in the same
   way, from ``make picture GRADE=150`` (commit ``f1ff79d``).

Release 2.0
-----------

Release 2.0 is commit ``87f1e6b``. The commits after it add documents and
records. It is a square derivative of ``rbs_top`` for a variant of the
interface chip that gives the engine a slot of 1,998 by 1,998 um. It has
the function of release 1.5 and is laid out from synthesis at 120 MHz on a
die of 1,997.76 by 1,995.84 um, with 48 islands of spare cells in its base
layers. For this die the slot is the outline target in place of the
rectangle near 3:2, and every other target is that of the 3:2 die. Heads,
links and descriptors stand along the north edge, the east edge keeps the
egress buffer alone, and the signal-value channels are widened to 115 um
(Specification of rbs_top, Square derivative). Every island offers a spare
flip-flop on a ``clk_core`` leaf, split at the island by the tree stage
where none was near, and two islands near the configuration bridge offer
one on ``clk_cfg``. The scan chains follow the new placement, so the
derivative has ``IDCODE`` ``0x0B511001`` (part number ``0xB511``), by which
a tester tells it from release 1.5 (Interface of rbs_top, Test access
port). The integration notes give what changes for the chip (Integration
of rbs_top, Square derivative).

``make SQUARE=1`` builds the derivative with its views into
``build/rbs_top_120_square``, and ``make signoff SQUARE=1`` signs it off as
``rbs_top-120-square``. With ``GRADE=150`` it stops, since the 150 MHz
grade keeps the 3:2 outline. Without ``SQUARE``, ``make`` builds release
1.5 as before. The release run (runs/023) built the derivative from a fresh
clone with an empty ``build/`` and gave SIGNOFF PASS under the release
bars, with every own check passing. The release 1.2, 1.3, 1.4 and 1.5
layouts of both grades built again to the netlists and DEFs of runs 019 to
022.

.. list-table:: Release 2.0 against release 1.5 at 120 MHz
   :header-rows: 1

   * - Figure
     - Release 1.5, 3:2 (runs/022)
     - Release 2.0, square (runs/023)
   * - Die
     - 2,427.84 x 1,644.30 um, 3,992,097 um2
     - 1,997.76 x 1,995.84 um, 3,987,209 um2
   * - Setup at slow, func and mbist; scan
     - +1.468 ns; +1.729 ns
     - +1.378 ns; +0.901 ns
   * - Hold at fast
     - +0.062 ns
     - +0.059 ns
   * - ``clk_core`` insertion delay at slow, mean and spread
     - 1.587 ns, 0.365 ns
     - 1.705 ns, 0.515 ns
   * - Port skew
     - 0.240 ns
     - 0.195 ns
   * - Routed wire length
     - 3,228,499 um
     - 3,186,513 um
   * - Global-route Metal3 usage, all channels; channel ``u_value0`` to ``u_value1``
     - 32.3%; 51.9%
     - 36.2%; 46.8%
   * - Power at the workload
     - 70.69 mW
     - 71.03 mW
   * - IR drop
     - 0.229% (2.75 mV)
     - 0.253% (3.03 mV)
   * - Placed cells
     - 40,780
     - 41,232
   * - Flow run time at 8 threads, synthesis to final database
     - 569 s: 282 s for the release layout and 287 s for the three ECOs (beside the 150 MHz grade's run)
     - 339 s

.. figure:: images/rbs_top_square_120.png
   :alt: Routed layout of the square derivative, release 2.0

   The square derivative's release 2.0 layout (runs/023), with its 48 spare
   cell islands ringed and numbered, from ``make picture SQUARE=1`` (commit
   ``fcac257``).

Release 2.1
-----------

Release 2.1 is commit ``5c7003c`` for both layouts. The commits after it
add the sign-off records, documents and the CI steps. It builds the square
derivative in both grades from synthesis on release 2.0's die,
``rbs_top-120-square-v1`` at 120 MHz and ``rbs_top-150-square`` at
150 MHz. Every island's spare flip-flop is a sink of its clock tree from
placement on, so the tree builder balances it and no leaf is split after
the tree, and the two islands nearest the configuration bridge carry a
second spare flip-flop on ``clk_cfg``. The TAP's test-mode reset is planned
at placement as a kept trunk and tree, since ``trst_n`` clears the TAP's
data register about 2 mm from its pin. Each die has its own ``IDCODE``,
fixed before synthesis. It is ``0x1B511001`` at 120 MHz (version 1 of part
``0xB511``, because the chains change) and ``0x0B512001`` at 150 MHz (part
``0xB512``). At 120 MHz the east mouths of the signal-value channels are
held to 40% density, which cleared the route stage's gate of two tracks
over capacity (runs/024). The specification gives the design
(Specification of rbs_top, Square derivative in two grades), and the
integration notes what changes for the chip.

``make SQUARE=2 GRADE=120`` or ``GRADE=150`` builds a grade with its views
into ``build/rbs_top_120_square_v1`` or ``build/rbs_top_150_square``, and
``make signoff SQUARE=2 GRADE=...`` signs it off. ``make SQUARE=1`` still
builds release 2.0, and ``make`` without ``SQUARE`` release 1.5. The
release runs (runs/024) built each grade from a fresh clone of ``5c7003c``
with an empty ``build/`` beside the locked files and gave SIGNOFF PASS
under the release bars, with every own check passing, and releases 1.2 to
2.0 built again to their released netlists and DEFs.

Setup and hold per mode in the table below are the final stage's, on its
own extraction at the slow and fast corners, and the sign-off row gives the
sign-off command's worst figures.

.. list-table:: Release 2.1 against release 2.0 and release 1.5's 150 MHz grade
   :header-rows: 1

   * - Figure
     - Release 2.0, 120 MHz (runs/023)
     - Release 2.1, 120 MHz (runs/024)
     - Release 1.5, 150 MHz, 3:2 (runs/022)
     - Release 2.1, 150 MHz (runs/024)
   * - Setup at slow: func and mbist; scan shift and capture
     - +1.359 ns; +0.856 ns
     - +1.461 ns; +1.733 ns
     - +0.062 ns; +0.411 ns
     - +0.083 ns; +0.808 ns
   * - Hold at fast: func and mbist; scan
     - +0.050 ns; +0.050 ns
     - +0.049 ns; +0.049 ns
     - +0.029 ns; +0.029 ns
     - +0.019 ns; +0.019 ns
   * - Sign-off, worst setup and hold
     - +0.901 ns, +0.059 ns
     - +1.482 ns, +0.059 ns
     - +0.109 ns, +0.042 ns
     - +0.103 ns, +0.038 ns
   * - ``trst_n`` recovery at the TAP (scan modes, slow)
     - +0.856 ns of a 4.0 ns bound
     - +1.733 ns of 4.0 ns
     - +0.411 ns of 3.2 ns
     - +0.808 ns of 3.2 ns
   * - ``clk_core`` insertion at slow: mean, latest, spread
     - 1.705, 2.072, 0.515 ns
     - 2.246, 2.364, 0.262 ns
     - 1.560, 2.066, 0.641 ns
     - 1.775, 2.276, 0.639 ns
   * - Port skew
     - 0.195 ns
     - 0.131 ns
     - 0.171 ns
     - 0.151 ns
   * - Routed wire length
     - 3,186,513 um
     - 3,261,555 um
     - 3,193,290 um
     - 3,198,962 um
   * - Global-route Metal3 usage, all channels; ``u_value0`` to ``u_value1``
     - 36.2%; 46.8%
     - 36.4%; 48.5%
     - 32.5%; 50.9%
     - 36.6%; 47.1%
   * - Power at the workload
     - 71.03 mW
     - 70.95 mW
     - 89.96 mW
     - 88.87 mW
   * - IR drop
     - 0.253% (3.03 mV)
     - 0.248% (2.98 mV)
     - 0.247% (2.97 mV)
     - 0.302% (3.62 mV)
   * - Placed cells, utilization
     - 41,232, 56.4%
     - 40,650, 56.3%
     - 40,901, 56.5%
     - 41,513, 56.5%
   * - Flow at 8 threads, synthesis to final database
     - 339 s
     - 374 s
     - 683 s (release layout 383 s, three ECOs 300 s)
     - 451 s

.. figure:: images/rbs_top_square_120_v1.png
   :alt: Routed layout of the square derivative at 120 MHz, release 2.1

   Release 2.1 at 120 MHz (runs/024), with the 48 spare cell islands
   ringed and numbered, from ``make picture SQUARE=2 GRADE=120`` (commit
   ``7b17d9e``).

.. figure:: images/rbs_top_square_150.png
   :alt: Routed layout of the square derivative at 150 MHz, release 2.1

   Release 2.1 at 150 MHz (runs/024), marked in the same way, from
   ``make picture SQUARE=2 GRADE=150`` (commit ``ea18271``).

Releases 1.5 and 2.1 under the current bench
--------------------------------------------

The testbench and model that the lock now holds seed every process from the
run's seed, allow a stall between placement reads only where the interface
states one, give each write its stated edge, and time a quiet engine's walk
(runs/025). The STATUS and access error tests in ``eco/`` were moved onto
them and made stronger: the configuration slot's held cycle is timed, a
full event queue is driven, the ``INSERT`` boundary of a walk is compared
with its stated edge, and ``MBIST_STATUS`` is read through a run. Every
check has a plant that fails it, or a written argument where none can
(runs/026), and every configuration's faults list holds the plants.

Each of ``rbs_top-120-access-error``, ``rbs_top-150-access-error``,
``rbs_top-120-square-v1`` and ``rbs_top-150-square`` was then signed off
again from a fresh clone of commit ``33e170d`` under the release bars:
SIGNOFF PASS with 32 checks for the 3:2 grades and 31 for the square
grades, every fault of its list caught (45 on the 3:2 die, 47 on the
square die), every own check passing and ``signoff/pending`` empty
(runs/026). The layouts did not change, and every layout figure equals
runs/022 and runs/024. The workload's power moved with the new stimulus:
70.68 and 89.90 mW on the 3:2 die, 70.94 and 88.82 mW on the square die,
against 70.69, 89.96, 70.95 and 88.87 mW, and the drop by at most 0.01
mV. The mutant checks of the four configurations catch 28 of 30, where the new ``MBIST_STATUS`` step of the access error test
catches the mutant that the locked MBIST test's single read of ``busy`` no
longer sees. Releases 1.2 to 2.1 build again to their released netlists
and DEFs.

Releases 1.6 and 2.2
--------------------

The testbench in the lock gained three checks, and every earlier release
fails them: ``trst_n`` pulsed low with ``tck`` stopped does not reset the
TAP, the egress stream idles for one cycle after every four beats (80 cycles
for 64 placements at P = L + 1), and a partial signal write waits for as long
as the packer reads its word (1,102 cycles against a walk). These are the
misses of releases 1.2 to 2.1 (runs/027). Releases 1.6
(the 3:2 die) and 2.2 (the square) fix all three in ``eco/fixes``: the TAP's
reset asserts as ``trst_n`` falls and releases on ``tck``, the egress unit
reads eight words ahead, and a partial write that meets a packer read of its
word holds the packer's issue for one cycle, so it is written by H + 12 and
answered by H + 16.

Each layout is built from synthesis with the islands, tree-balanced spare
flip-flops and TAP reset trunk of release 2.1, now on the 3:2 die too, and
takes an ``IDCODE`` of its own (``0x2B510001`` and ``0x3B510001`` on the 3:2
die, ``0x2B511001`` and ``0x1B512001`` on the square). Release 1.6 at 120 MHz
screens the egress macros' control pins to 40% density, release 2.2 at
120 MHz screens the signal-value channel mouths as release 2.1 does, and
release 2.2 at 150 MHz keeps 0.25 of the Metal2 tracks back in global
routing instead of 0.3 (runs/027).

``make`` builds release 1.6 at 120 MHz and ``make GRADE=150`` at 150 MHz,
and ``make SQUARE=2 GRADE=...`` builds release 2.2, each with its views, and
``make signoff`` with the same selection signs it off.

From commit ``ef31ae4`` on, the Makefile and ``make ci`` build releases 1.6
and 2.2 alone. Each earlier release is built and signed off from the layout
and sign-off commits that the README's Releases table gives, and the make
selections in its section are those of those commits. The misses of releases
1.2 to 2.1 left ``signoff/pending`` with their CI runs, and the four current
layouts build from that commit to the same databases (runs/028).

.. list-table:: Targets and results of releases 1.6 and 2.2 (runs/027)
   :header-rows: 1

   * - Target
     - 3:2, 120 MHz, release 1.6
     - 3:2, 150 MHz, release 1.6
     - Square, 120 MHz, release 2.2
     - Square, 150 MHz, release 2.2
   * - ``clk_core`` in func and mbist: setup at slow, hold at fast
     - +1.460 ns, +0.024 ns
     - +0.142 ns, +0.060 ns
     - +1.467 ns, +0.019 ns
     - +0.151 ns, +0.063 ns
   * - Scan modes: setup, hold
     - +2.070 ns, +0.072 ns
     - +1.188 ns, +0.073 ns
     - +1.521 ns, +0.097 ns
     - +1.001 ns, +0.081 ns
   * - Port skew, limit 0.5 ns
     - 0.118 ns
     - 0.137 ns
     - 0.170 ns
     - 0.148 ns
   * - Die, placed cells, utilization
     - 2,427.84 x 1,644.30 um, 41,241, 56.9%
     - the same die, 41,530, 57.1%
     - 1,997.76 x 1,995.84 um, 42,569, 57.2%
     - the same die, 41,874, 57.1%
   * - Wire length, synthesized cells
     - 3.294 m, 31,613
     - 3.239 m, 31,540
     - 3.351 m, 32,224
     - 3.306 m, 31,500
   * - Power at the workload, IR drop
     - 71.53 mW, 0.207% (2.49 mV)
     - 89.96 mW, 0.271% (3.26 mV)
     - 72.22 mW, 0.255% (3.06 mV)
     - 89.90 mW, 0.309% (3.71 mV)
   * - Chains, lockup latches
     - 920 to 921 flops, 3
     - 919 to 921 flops, 5
     - 920 to 921 flops, 9
     - 920 to 921 flops, 7
   * - MBIST, ``IDCODE``
     - 13 of 13 in 5,638 cycles, ``0x2B510001``
     - the same, ``0x3B510001``
     - the same, ``0x2B511001``
     - the same, ``0x1B512001``
   * - Spare cells: islands, largest distance
     - 48, 287.5 um
     - 48, 296.7 um
     - 48, 334.4 um
     - 48, 333.9 um
   * - Throughput, P = L + 1 at 2, 3 and 4 placements
     - 1,000 per 1,000 cycles; 64, 96 and 128 cycles
     - the same
     - the same
     - the same

Against release 1.5 the 3:2 die's power rises from 70.68 to 71.53 mW at
120 MHz and from 89.90 to 89.96 mW at 150 MHz, with 461 and 629 more placed
cells, for the read-ahead words and release 2.1's islands in place of the
fill islands. Against release 2.1 the square's power rises from 70.94 to
72.22 mW and from 88.82 to 89.90 mW.

Targets and results
-------------------

Slow is 1.08 V and 125 C and fast is 1.32 V and -40 C. Every timing figure
has 5% OCV and the uncertainties below, on parasitics extracted from the
routed layout. The figures are those of the release 1.5 layouts, from the
release runs of commit ``1cebfd1`` (runs/022), then those of the square
derivative, from the release run of commit ``87f1e6b`` (runs/023), and in
the last two columns those of its two grades in release 2.1, from the
release runs of commit ``5c7003c`` (runs/024). The release 1.4, 1.3 and 1.2
layouts give the same figures within the differences that runs/022,
runs/021 and runs/020 list, except where a row says otherwise.

.. list-table:: Targets and results of each layout
   :header-rows: 1

   * - Target
     - Specification
     - 120 MHz grade, release 1.5 (runs/022)
     - 150 MHz grade, release 1.5 (runs/022)
     - Square derivative, release 2.0 (runs/023)
     - Square, release 2.1, 120 MHz (runs/024)
     - Square, release 2.1, 150 MHz (runs/024)
   * - ``clk_core``
     - 120 MHz, or 150 MHz in the second grade, at the slow corner with OCV, hold at fast too
     - setup +1.468 ns in func and mbist at slow, hold +0.062 ns at fast
     - setup +0.109 ns at slow, hold +0.042 ns at fast
     - setup +1.378 ns in func and mbist at slow, hold +0.059 ns at fast
     - setup +1.482 ns in func and mbist at slow, hold +0.059 ns at fast
     - setup +0.103 ns in func and mbist at slow, hold +0.038 ns at fast
   * - ``clk_cfg``, ``tck``
     - twice the ``clk_core`` period, edge-aligned from the same source; 25 MHz asynchronous
     - 16.666 ns and 40 ns, met in every mode and corner
     - 13.332 ns and 40 ns, met in every mode and corner
     - 16.666 ns and 40 ns, met in every mode and corner
     - 16.666 ns and 40 ns, met in every mode and corner
     - 13.332 ns and 40 ns, met in every mode and corner
   * - Uncertainty
     - setup 250 ps, hold 50 ps
     - applied in every mode
     - applied in every mode
     - applied in every mode
     - applied in every mode
     - applied in every mode
   * - Modes
     - functional, scan shift and capture at 25 MHz on both functional clocks, MBIST at the ``clk_core`` rate under TAP control
     - all four met at slow, typical and fast; scan +1.730 ns setup, +0.093 ns hold
     - all four met; scan +0.466 ns setup, +0.042 ns hold
     - all four met at slow, typical and fast; scan +0.901 ns setup, +0.059 ns hold
     - all four met at slow, typical and fast; scan +1.760 ns setup, +0.092 ns hold
     - all four met at slow, typical and fast; scan +0.827 ns setup, +0.055 ns hold
   * - Input and output delay
     - update stream 3.75 ns, egress 4.2 ns, AXI4-Lite 6.7 ns, TAP 20 ns
     - met; port skew 0.240 ns
     - met; port skew 0.171 ns
     - met; port skew 0.195 ns
     - met; port skew 0.131 ns
     - met; port skew 0.151 ns
   * - Sustained rate
     - one placement per cycle
     - 1,000 placements per 1,000 cycles (bench run ``test=workload``)
     - 1,000 placements per 1,000 cycles
     - 1,000 placements per 1,000 cycles
     - 1,000 placements per 1,000 cycles
     - 1,000 placements per 1,000 cycles
   * - Size
     - 32,000 cells; assembly slots planned 4, accepted 3 to 6
     - 5 slots; 31,040 cells synthesized from the changed RTL (28,721 logic cells), 40,780 placed with the spares
     - 5 slots; 31,020 synthesized (28,761 logic cells), 40,901 placed
     - 5 slots; 31,715 cells synthesized from the derivative's RTL, sign-off's count without the 13 macros (31,728 in the synthesis log; 29,255 logic cells), 41,232 placed with the spares
     - 5 slots; 31,104 cells synthesized from the grade's RTL, counted as for release 2.0 (28,770 logic cells), 40,650 placed with the spares
     - 5 slots; 31,058 synthesized (28,936 logic cells), 41,513 placed with the spares
   * - Outline
     - rectangle near 3:2, at 56% utilization; for the square derivative's die, its slot of 1,998 x 1,998 um in place of 3:2
     - die 2,427.84 x 1,644.30 um (3,992,097 um2, goal 3,992,100), 56.4%
     - the same die, 56.5%
     - the slot of 1,998 x 1,998 um in place of 3:2, for this die only: die 1,997.76 x 1,995.84 um (3,987,209 um2, goal 3,992,100), 56.4%
     - the slot: die 1,997.76 x 1,995.84 um (3,987,209 um2, goal 3,992,100), 56.3%
     - the same die, 56.5%
   * - Edges
     - updates west, egress east, AXI4-Lite and TAP north
     - as specified, checked in CI
     - as specified
     - as specified, checked in CI; the free north edge lies east of the descriptors
     - as release 2.0, checked in CI
     - as release 2.0, checked in CI
   * - Layers
     - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
     - signals on Metal2 to Metal5
     - signals on Metal2 to Metal5
     - signals on Metal2 to Metal5
     - signals on Metal2 to Metal5
     - signals on Metal2 to Metal5
   * - IR drop
     - under 2% per rail at 1.25 times the peak workload's power, which the sign-off limit states as 1.6% at the workload's own power
     - 0.229% (2.75 mV) at 70.7 mW
     - 0.247% (2.97 mV) at 89.9 mW
     - 0.253% (3.03 mV) at 71.0 mW
     - 0.248% (2.98 mV) at 71.0 mW
     - 0.302% (3.62 mV) at 88.9 mW
   * - Supply
     - six taps per rail from TopMetal2 straps on the north and south edges
     - six taps per rail on each edge; no TopMetal2 in the block
     - the same
     - six taps per rail on each edge; no TopMetal2 in the block
     - six taps per rail on each edge; no TopMetal2 in the block
     - the same
   * - Scan
     - 8 chains ordered by placement, within 8 flops, a lockup latch wherever a chain crosses between clock trees
     - 8 chains of 887 to 890 flops (chain 3 takes the fix's two), 4 lockup latches; shift passes on the routed netlist, also with delays at slow and fast
     - the same
     - 8 chains of 887 to 889 flops, 10 lockup latches; shift passes on the routed netlist, also with delays at slow and fast; the spare flip-flops stay off the chains
     - 8 chains of 888 to 889 flops, 10 lockup latches; shift passes on the routed netlist, also with delays at slow and fast; the spare flip-flops stay off the chains
     - 8 chains of 888 to 889 flops, 7 lockup latches; the same checks
   * - SRAM inputs in scan
     - every stuck-at fault of the nets that drive the SRAM inputs detected or untestable by construction
     - 1,251 of 1,364 detected, 113 untestable by construction, 0 missed
     - 1,228 of 1,342 detected, 114 untestable by construction, 0 missed
     - 1,221 of 1,334 detected, 113 untestable by construction, 0 missed
     - 1,263 of 1,376 detected, 113 untestable by construction, 0 missed
     - 1,259 of 1,372 detected, 113 untestable by construction, 0 missed
   * - ECO gates in scan
     - (the ECO's own gates)
     - 90 of 90 output faults detected, 26 top-up patterns (release 1.4, runs/021)
     - 90 of 90, 26 patterns (release 1.4, runs/021)
     - no ECO; the function is in the netlist
     - no ECO
     - no ECO
   * - Fix cells in scan
     - every output fault of the fix's spares detected or listed with its reason
     - 36 faults on the 16 used spares: 34 detected by 7 top-up patterns, 2 (the ``IDCODE`` multiplexer) detected by the TAP read of the MBIST run
     - 42 faults on 19 spares: 36 detected by 6 patterns, 6 (the multiplexer and the two clock buffers) by the TAP read and the chain 3 shift
     - no fix; the function is in the netlist
     - no fix; the function is in the netlist
     - no fix
   * - MBIST
     - March C- on every macro through the TAP, within 8,000 core cycles, passing on the routed netlist
     - all 13 pass in 5,638 cycles, also with delays at slow and fast
     - all 13 pass in 5,638 cycles at 150 MHz, also with delays at slow and fast
     - all 13 pass in 5,638 cycles, also with delays at slow and fast; ``IDCODE`` ``0x0B511001``
     - all 13 pass in 5,638 cycles, also with delays at slow and fast; ``IDCODE`` ``0x1B511001``
     - all 13 pass in 5,638 cycles at 150 MHz, also with delays; ``IDCODE`` ``0x0B512001``
   * - Routing
     - no overflow, no violation, DRC and LVS clean
     - 0 overflow, 0 router and DRC markers, LVS clean
     - the same
     - 0 overflow, 0 router and DRC markers, LVS clean
     - 0 overflow, 0 router and DRC markers, LVS clean
     - the same
   * - STATUS ECO (release 1.3)
     - ``cells_moved`` 0, ``cells_added`` at most 55, ``nets_rerouted`` at most 162 (specification, STATUS work bits)
     - 0, 45, 128; frozen check 6 of 6 (runs/020)
     - 0, 45, 127; frozen check 6 of 6 (runs/020)
     - in the RTL
     - in the RTL
     - in the RTL
   * - Spare cells (release 1.4)
     - islands of tied spares in fill within 0.25% of the core area, along the macro channels and on a grid; no logic cell over 360 um from an island (specification, Spare cells)
     - 41 islands, 574 cells, 8,109 um2; largest distance 335.97 um; 33 islands offer a flip-flop (runs/021)
     - the same islands; 335.97 um; 16 islands offer a flip-flop (runs/021)
     - in the base layers: 48 islands (24 in channels, 20 on a 280 um grid, 4 for cover), 672 cells, 9,493 um2 (0.245%); largest distance 309.4 um; 48 islands offer a ``clk_core`` flip-flop, islands 45 and 39 a ``clk_cfg`` one, after 12 and 2 leaves were split at islands
     - in the base layers: 48 islands (24 in channels, 20 on the grid, 4 for cover) and two ``clk_cfg`` flip-flops, 674 cells, 9,631 um2 (0.249%); largest distance 314.0 um; every island's flip-flop a sink of an ungated ``clk_core`` leaf, islands 45 and 39 a second on ``clk_cfg``, no leaf split
     - 48 islands (24, 19 and 5) and two ``clk_cfg`` flip-flops, 674 cells, 9,631 um2; largest distance 308.7 um; the same clocking
   * - Access error fix (release 1.5)
     - metal and vias only: ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized`` 0, ``nets_rerouted`` at most 110; the slack of every unchanged endpoint within 5 ps, power within 0.5% and IR drop unchanged from release 1.4; chains within 8 flops (specification, Access error fix)
     - 0, 0, 0, 0, 56; frozen check 9 of 9 with base layers and the grid's top layers; power +0.02%, IR drop 2.75 mV as before; 16 spares. Slack not met for single endpoints: each mode's worst slack moved by at most 0.4 ps, but 1,174 endpoint checks lose more than 5 ps, up to about 750 ps at ``irq_enable[1:0]/D``, behind the unbuffered branches that the fix added to its source nets (runs/022)
     - 0, 0, 0, 0, 56; frozen check 9 of 9; power +0.06%, IR drop 2.97 mV as before; 19 spares, two of them clock buffers. Slack not met for single endpoints: worst slack within 0.4 ps, but 2,206 endpoint checks lose more than 5 ps, up to 739 ps at ``irq_enable[1:0]/D``, for the same cause
     - in the RTL
     - in the RTL
     - in the RTL
   * - Spare cell ECO
     - ``cells_moved`` 0, ``cells_removed`` 0, ``cells_added`` at most 574, ``nets_rerouted`` at most 328; worst slack of every mode and corner within 5 ps and power within 0.5% of release 1.3
     - 0, 0, 574, 263; frozen check 8 of 8; slack within 1.1 ps, power +0.008% (runs/021)
     - 0, 0, 574, 254; frozen check 8 of 8; slack within 0.5 ps, power +0.007% (runs/021)
     - no ECO
     - no ECO
     - no ECO
   * - Coverage
     - 90% of lines and of branches
     - 99.85% of lines, 99.83% of branches
     - 99.85%, 99.83% (release 1.2: 99.71%, 99.66%, runs/019)
     - 99.85% of lines, 99.83% of branches
     - 99.85% of lines, 99.83% of branches
     - 99.85% of lines, 99.83% of branches
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The sign-off command's equivalence and RTL checks are the project's proof
that the routed netlist equals the synthesized netlist and the RTL, in the
ECO's layouts against the changed RTL. Their notes bound what they prove:
both comparisons hold ``scan_en`` and ``test_mode`` at 0 and leave out the
scan outputs.
