Run 006: scan chains on their own ports
=======================================

Scan stitching cuts the flops into eight stripes of equal flop counts from
west to east and gave each stripe the scan ports in the order in which the pin
placer had put them along the north edge. That order followed no index, so
chain 0 ran from ``scan_in[7]`` to ``scan_out[4]``, and no chain ran between
the ports of its own index.

The floorplan now places the sixteen scan ports itself before the other north
pins, in eight pairs spread evenly over the north pin span, ``scan_in[i]`` and
``scan_out[i]`` 4.8 um apart and the pairs in index order from west to east.
Stitching gives chain i the i-th stripe and the ports of index i, and stops if
a port of a lower index lies east of the next one.

.. list-table::
   :header-rows: 1

   * - Layout
     - Chains on their own ports
     - Lengths
     - Lockup latches
   * - Before
     - 0 of 8
     - 887 to 888
     - 5
   * - After (run 007 layout)
     - 8 of 8
     - 887 to 888
     - 5

The placed-layout targets (``make ci-targets``) now check that chain i runs from
``scan_in[i]`` to ``scan_out[i]``. On the chains of the earlier layout the check
fails and lists all eight chains with the ports they ran between.
