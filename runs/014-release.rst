Run 014: release 1.0
====================

Release 1.0 is commit ``f847fca``, which adds to the closing commit
``7071433`` only documents and records. A fresh clone of it was built with an
empty ``build/`` and 8 threads, stage by stage, and then
``make signoff SIGNOFF_FLAGS=--release`` ran the sign-off command with the
release bars and the project's own checks side by side, with
``signoff/pending`` empty::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbs_top: 31 passed; not applicable: frozen, rebuilt, levels
   own-checks: xprop passed in 0 s
   own-checks: scan passed in 1 s
   own-checks: scan-capture passed in 1678 s
   own-checks: mbist passed in 35 s
   own-checks: clock-report passed in 3 s
   own-checks: topmetal2 passed in 3 s

.. list-table:: Wall time of each step
   :header-rows: 1

   * - Step
     - Seconds
   * - synth, floorplan, place
     - 6, 3, 7
   * - cts, route
     - 117, 79
   * - observe, eco, final
     - 4, 37, 46
   * - gds, views
     - 19, 121
   * - signoff (sign-off command with ``--release`` and own checks side by side)
     - 1,724
   * - All
     - 2,163

The run repeated run 013 exactly: the routed netlist is byte for byte the
same, the record check found every figure of ``runs/signoff.csv`` again, and
the scan capture check again detected 1,251 of 1,364 faults with 113
untestable by construction and none missed. The figures of the README and of
the integration notes therefore hold for the release. The GDS differs from
run 013's only in its header.
