Run 028: releases 1.6 and 2.2 alone in the build and CI
========================================================

Until this run, ``make`` with no selection built release 1.5 at 120 MHz,
which keeps the three faults of runs/027, and ``make ci`` still ran the
flow, benches, coverage and mutants of releases 1.2 to 2.1, whose benches
ended open on 35 rows of ``signoff/pending``. Commit ``ef31ae4`` makes
release 1.6 at 120 MHz the default selection and takes out of the Makefile
every stage and selection that only the earlier releases use: the frozen
layout's own sources, the STATUS, spare cell and access error metal ECO
stages with their reference netlists, the copies of releases 1.3 to 2.1,
release 2.0's island leaves, the access error fix's picture marks and the
ECO cell capture check. Their scripts, patches, sign-off configurations,
faults files and run records stay in the tree, and each earlier release is
built and signed off from the commits that the README's Releases table
gives. ``FROZEN``, ``SPARES``, ``ACCESS_ERROR``, ``SQUARE=1`` and
``FIXES=0`` now stop make with that message. The 35 pending rows went with
their CI runs.

Stage inputs
------------

The aim was to change no input of a layout stage of the four current
layouts. ``make -n -B`` for each of the four selections printed the same
commands and stamps for every stage from the sources copy to the final
stage, GDS and views before and after the change, with three differences:

* the copies' patch loop prints ``fixes-sources`` instead of
  ``square-sources``;
* the tree stage's environment no longer passes ``ISLAND_LEAVES=0``, which
  is the tree script's default;
* the tree stage's stamp words lost a trailing blank that release 2.0's
  empty leaf words had left:

.. code-block:: text

   before: ... SPARE_ISLANDS=1 SPARE_FLOP_CLOCKS=1 TAP_RESET_TRUNK=1  '; } > build/rbs_top_120_fixes/cts/inputs.sha256.next
   after:  ... SPARE_ISLANDS=1 SPARE_FLOP_CLOCKS=1 TAP_RESET_TRUNK=1 '; } > build/rbs_top_120_fixes/cts/inputs.sha256.next

The stamp change reruns the tree stage once in a build folder made before
it. Every other stage's stamp is the same.

Databases
---------

The four signed-off build folders of runs/027 were brought to commit
``6f08d46`` and ``make final gds views`` was run in each, 8 threads, empty
environment. In each the tree stage ran again (163 to 244 s), wrote a
database equal to the one before, and no later stage ran. The content hashes
of the synthesized netlist, every stage's database, the final database, DEF,
netlist, slow SPEF and GDS, and the LEF, slow Liberty, spare cell map and
scan chain definition were unchanged in all four.

Each layout was then built from an empty build folder in a fresh clone of
``6f08d46`` with ``make final gds``, 8 threads, two at a time:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Time to GDS
     - Result against the signed-off build
   * - ``rbs_top-120-fixes``
     - 526 s
     - every database equal; GDS equal but for its header dates
   * - ``rbs_top-150-fixes``
     - 667 s
     - the same
   * - ``rbs_top-120-square-fixes``
     - 570 s
     - the same
   * - ``rbs_top-150-square-fixes``
     - 618 s
     - the same

"Every database" is the synthesized netlist, the floorplan, placement,
tree, route, observation and ECO databases, the scan chain report, and the
final database, DEF, netlist and slow SPEF, each by SHA-256 of its content.
The GDS writer stamps the library and every structure with the time of
writing, so the GDS files were compared with those 428 to 442 date fields
left out, and were then equal.

In the clone of release 1.6 at 120 MHz, ``make`` with no variables then
built the rest of its default goal into ``build/rbs_top_120_fixes`` in
207 s: the views (LEF, slow Liberty, spare cell map and scan chain
definition equal to the signed-off build's), the TAP map with ``IDCODE``
``0x2B510001``, MBIST on all 13 macros in 5,638 cycles without delays and
with the slow and fast SDF, the scan shift through 8 chains with 0 timing
check violations, the placed-design report and checks, and the equivalence
of the placed netlist with the RTL.

Continuous integration
----------------------

``make ci`` (``.ci/run`` with an empty environment) passed on a fresh clone
of ``6f08d46`` in 1,036 s, beside one layout build at 8 threads, against
2,603 s in runs/027 at the lowest priority beside four capture runs. It
ran:

* lock, design, bench (17 of 17, 84 s), coverage and mutants of
  ``rbs_top-120-fixes``;
* the benches of ``rbs_top-150-fixes``, ``rbs_top-120-square-fixes`` and
  ``rbs_top-150-square-fixes`` (17 of 17 each, 58 to 77 s);
* the model's placement-mix case on release 1.6's copy;
* on each of the four layouts, the flow through global placement with the
  placed-design check, the floorplan and scan targets (12 of 12), the
  equivalence of the placed netlist with the RTL and the early sign-off;
* ``make faults-dry``: 198 faults of the four current faults files, 0
  failed.

The same ``make ci`` passed again on a fresh clone of ``09c7932``, which
adds this record and the documents, in 918 s on an idle machine.

``make faults-dry`` now takes the faults files to check from the Makefile.
Given release 1.3's file, it fails all 31 of its faults, because their
patches and build lines name copies that it no longer makes.

Not run
-------

The sign-off command and the own checks were not run again, since no
stage's result changed. The earlier releases were not built at their
commits in this run.
