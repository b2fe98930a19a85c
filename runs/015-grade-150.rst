Run 015: the 150 MHz grade
==========================

The 150 MHz grade runs the RTL of release 1.0 with clk_core at 6.666 ns and
clk_cfg at 13.332 ns (``make GRADE=150``). Before its first layout, the
routed layout of release 1.0 (run 014) was timed at the new periods on its
own parasitics, and its worst paths were sorted into classes.

.. list-table:: Release 1.0 layout timed at 6.666 ns, func
   :header-rows: 1

   * - Class
     - Worst slack (ns)
     - Where
   * - SRAM read registers, setup at slow
     - -0.233
     - 320 ends fail: L3 -0.233, V0 to V3 -0.134 to -0.210, L1 -0.099; L2, D, H, K and L0 +0.04 to +0.15; E0 and E1 +1.18
   * - SRAM inputs, setup at slow
     - +0.707
     - ``u_desc`` memory enable from the scheduler
   * - SRAM inputs, hold at fast and typical
     - +0.051, +0.093
     - E0 write data, V2 mask
   * - Ports, setup and hold
     - +3.177, +0.068
     - ``tick`` to its synchronizer, ``scan_in`` into a clk_cfg flop
   * - clk_cfg and clk_core transfers
     - +1.638 setup, +0.068 hold
     - the same scan path, and configuration request address into the bridge
   * - The rest
     - -0.004
     - the configuration bridge's ``sent`` counter

In the worst read path the macro V0 clocks at 1.07 ns, its output takes
6.74 ns with the late derate, and the wire to the read register adds under
1 ps. The read register's clock passes the wrapper's read clock gate and
arrives at 1.46 ns, so the read path has 0.39 ns of lead where it needs
0.63 ns. The plan that follows from these figures is written in the
specification (Clocks, SRAM clocks at 150 MHz).

Attempts
--------

1. Hanging each macro higher on the tree until its read path kept 0.15 ns.
   Only the root and level-1 nets arrive early enough, and every long branch
   wire on them made the registers below later. The mean arrival at the
   macros' neighbours rose from 1.76 ns at the first macro to 3.03 ns at the
   last, and six macros ended on the clock port's net or the root buffer's.
   The run was stopped at the tree stage.
2. Delay cells ahead of the read clock gates, with each macro's clock pin
   kept about 0.8 ns ahead of its neighbours as in release 1.0. Before the
   setup repair two gates could not be moved, because the paths from their
   registers still missed: V0 port A and V3 port B. The tree stage ended at
   -0.200 ns.
3. A second pass after the setup repair, then the repair again (commit
   ``56a1f4b``). 30 delay cells on 12 of the 19 read gates (the four layout
   gates, both gates of V1 to V3 and of V0), and the tree stage met setup:

   ::

      cts: u_value3.u_b_read_gate.u_gate  32 registers, read slack -0.200 ns before and 0.168 ns after 3 delay cells, onward 0.795 ns
      cts: scene=func_slow setup_wns=0.036 setup_tns=0.000 hold_wns=0.210 hold_tns=0.000
      route: scene=func_slow setup_wns=0.026 setup_tns=0.000 hold_wns=0.145 hold_tns=0.000
      final: scene=func_slow setup_wns=0.029 setup_tns=0.000 hold_wns=0.146 hold_tns=0.000

   Global routing had no overflow, and the ECO stage found nothing to mend.
   The sign-off command's timing checks on that layout passed:

   ::

      PASS  slack        84 of 84 items passed, 133 s
      PASS  clocks       44 of 44 items passed, 300 s
      figures: period_ns=6.666 setup_slack_ns=0.052032 hold_slack_ns=0.038165

The worst setup path is V0's port B read (``u_value0.b_rdata[12]``, +0.052
ns), whose read gate took two buffers, 0.28 ns. The 120 MHz grade takes no
delay cell, and its routed netlist is byte for byte that of run 013.
