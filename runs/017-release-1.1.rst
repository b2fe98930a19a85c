Run 017: release 1.1
====================

Release 1.1 is commit ``4551c70``. Each grade was built from a fresh clone
of it with an empty ``build/`` and 8 threads, stage by stage, and then
``make signoff GRADE=... SIGNOFF_FLAGS=--release`` ran the sign-off command
with the release bars and the project's own checks side by side. The two
grades ran at the same time.

120 MHz grade::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbs_top-120: 31 passed; not applicable: frozen, rebuilt, levels
   own-checks: xprop passed in 1 s
   own-checks: scan passed in 2 s
   capture: 1251 of 1364 faults detected, 36 patterns, 42.0 minutes
   own-checks: scan-capture passed in 2519 s
   own-checks: mbist passed in 35 s
   own-checks: clock-report passed in 5 s
   own-checks: topmetal2 passed in 3 s

150 MHz grade::

   FAIL  bench        14 of 15 items passed, 295 s
   ERROR coverage     1 of 2 items passed, 321 s
   ERROR mutants      0 of 1 items passed, 681 s
   FAIL  gatesim      18 of 20 items passed, 687 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rbs_top-150 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels
   capture: 1208 of 1322 faults detected, 36 patterns, 40.1 minutes
   own-checks: scan-capture passed in 2407 s
   own-checks: mbist passed in 51 s

The four failing checks of the 150 MHz grade are the ones listed in
``signoff/pending`` (runs/016); the release bars admit no listed item, so
the verdict is FAIL where a run without them gives OPEN. Every other check
of that grade passed, and so did its own checks.

Both routed netlists are byte for byte those of run 016, and the 120 MHz
grade's is that of runs/013 and runs/014. Every figure that the sign-off
command records lies where run 016 put it.

.. list-table:: Wall time of each step, in seconds
   :header-rows: 1

   * - Step
     - 120 MHz
     - 150 MHz
   * - synth, floorplan, place
     - 8, 4, 8
     - 8, 3, 8
   * - cts, route
     - 170, 110
     - 252, 90
   * - observe, eco, final
     - 5, 52, 48
     - 8, 35, 46
   * - gds, views
     - 22, 146
     - 21, 146
   * - signoff (sign-off command and own checks side by side)
     - 2,567
     - 2,473

``make ci`` passed on a fresh clone of ``4551c70`` with an empty environment
and ``HOME``, in 4 minutes 24 seconds.
