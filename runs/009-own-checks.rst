Run 009: the project's own checks and their faults
==================================================

The sign-off command does not measure the scan chains, MBIST on the routed
netlist, unknown outputs after reset, the clock figures beside its own, the
TopMetal2 spacing, the floorplan targets or the observation of the SRAM
inputs, so the project checks these itself. Each check was run on the routed
layout of run 008 (the floorplan targets on its placed layout), and each was
run once on a damaged input to see it fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - On the design
     - Damaged input
     - Seen on it
   * - Four-state reset run
     - ``xprop``
     - 1 passed
     - ``tests/faults/ingress_ready_no_reset.patch``, planted by the sign-off run
     - 700 unknown samples of ``s_upd_tready``
   * - Scan shift
     - ``scan``
     - 8 passed, chains of 887 and 888 flops
     - ``tests/faults/scan_bypass_flop.py``
     - chain 0 shifted in 887 cycles against 888
   * - Scan capture of SRAM inputs
     - ``scan-capture``
     - fails: 23 of 106 sampled faults detected, 25 untestable
     - ``tests/faults/observe_disconnected.py``
     - detections fell from 26 to 18 (placed netlist)
   * - MBIST on the routed netlist
     - ``mbist``
     - 14 passed, 5,638 cycles
     - ``tests/faults/mbist_address_stuck.py``
     - macro 5 failed at address 256
   * - Clock report
     - ``clock-report``
     - 6 passed
     - ``tests/faults/clock_report_stray_row.py``
     - utilization 33.3%, outside 56 +- 3 points
   * - TopMetal2 spacing
     - ``topmetal2``
     - 2 passed, no TopMetal2 drawn
     - ``tests/faults/topmetal2_wide_lines.py``
     - the one close pair of six was listed
   * - Floorplan and scan targets
     - ``ci-targets``
     - 11 passed
     - ``tests/faults/targets_bad_floorplan.tcl``, and a chain report cut by 20 flops
     - wrong macro orientation, 176 cells in a keep-out, a pin on the wrong edge; chain balance and membership
   * - TAP instruction map
     - ``views``
     - written
     - an instruction code renamed in a copy of the TAP
     - stopped, naming the missing code

The scan capture check is the only one that fails on the design. The collars'
observation flops read the functional SRAM inputs upstream of the repeaters
and duplicated gates that drive the macro pins, so a fault on a net that
ends at a pin is not captured. It stays in the sign-off target as a failing
check and in the pending list with its figure.

The clock report on the routed layout (extracted wires, no derates) gave:

.. list-table::
   :header-rows: 1

   * - Clock, slow corner
     - Registers
     - Insertion min, mean, max (ns)
     - Skew (ns)
   * - ``clk_core``
     - 6,833
     - 1.539, 1.700, 1.883
     - 0.344
   * - ``clk_cfg``
     - 194
     - 1.865, 1.881, 1.891
     - 0.026
   * - ``tck``
     - 183
     - 0.818, 0.839, 0.887
     - 0.069

The SRAM clock pins arrive at 0.787 to 1.174 ns, about 0.7 ns before the
mean register. At the configuration transfer registers the capture clock
arrives -0.327 to -0.093 ns after the launch clock for requests into
``clk_core`` and 0.240 to 0.323 ns for answers into ``clk_cfg`` at the slow
corner, and within 0.06 ns either way at the fast corner.
