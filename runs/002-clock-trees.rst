Run 002: clock trees and the modes that repair them
===================================================

The clock tree stage was brought up on the placed design of five assembly slots.
Three of its first results decided how the stage works.

SRAM clocks
-----------

Built as plain sinks, the SRAM clock pins arrived with the registers, 1.89 ns
after the clock port at the slow corner, while the SRAM inputs need 0.82 to
1.07 ns of hold there. One path read::

   0.816    2.658   library hold time
            0.188   slack (MET)

Every address, data and mask pin would then have needed delay cells in front of
it. The stage now takes the 38 SRAM clock pins off clk_core before the tree is
built and hangs each macro, through one buf_8 at its pins, on the tree net above
its nearest register whose arrival lies nearest 0.8 ns ahead of the registers
that share nets with the macro. In the final layout 28 of the 2,956 SRAM input
pins have a hold cell directly in front of them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead at slow (ns)
     - Lead at fast (ns)
   * - u_value0
     - 0.80
     - 0.36
   * - u_desc
     - 1.01
     - 0.43
   * - u_layout2
     - 0.79
     - 0.34
   * - u_egress1
     - 0.85
     - 0.35

clk_cfg
-------

The clk_cfg tree of 198 registers came out at 0.58 ns against 1.8 ns for
clk_core, so a chain of cells at the clk_cfg root holds it back until its 84
transfer registers meet the mean of the 90 clk_core registers that they feed.
The first version measured the gap in a session whose default timing took the
fast libraries, so each delay cell seemed to add 0.08 ns and 17 cells went in,
which put clk_cfg 3 ns late at the slow corner. With the scenes defined before
the tree, 5 to 9 cells leave the two sides within 0.1 ns at slow and fast.

Modes
-----

With a single layout constraint file that left scan_en and test_mode free at a
4 ns input budget, the tree stage read -3.09 ns: test_mode reached every reset
pin and clock-gate enable through the reset bypass within one core cycle, a path
that no sign-off mode times, since all four hold test_mode. The stages now read
the four sign-off modes, each from its own file, as scenes at the slow and fast
corners, and repair all eight together.

.. list-table::
   :header-rows: 1

   * - Constraints
     - WNS after the tree (ns)
     - WNS after repair (ns)
     - Worst hold after repair (ns)
   * - one file, test ports free
     - -3.093
     - +0.223
     - +0.100
   * - four modes, two corners
     - +0.535
     - +1.452
     - +0.100

Placement had left scan_en behind 1,328 repeaters 29 deep and the tie net of
4,842 reset pins behind 985 repeaters 26 deep. The stage takes out any repeater
tree deeper than twice what its fanout needs and repairs the net again: the tie
net then gets 606 tie cells of its own. The scan enable comes back 19 to 28
repeaters deep whatever the repair's settings, which no mode times.

Not settled here: the tree's latency of 1.9 to 2.0 ns at the slow corner, 10 to
12 levels under the fanout limit of eight, which costs about 0.2 ns of derate on
paths that part early in the tree.
