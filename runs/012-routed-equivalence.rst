Run 012: equivalence of the routed netlist
=========================================

The proof of the placed netlist against the RTL, which CI runs through
``make equivalence``, was tried once by hand on the final netlist of the first
routed layout (run 008), with the same settings: scan enable held at 0, the
three clocks named, the synthesis stages as hints and a 30-minute budget.

It ended after 6.5 minutes without an answer. The checker found no relation
between the registers of the two netlists, so none of the 3,438 compare
points of the RTL side was compared. It named the lockup latches and a few
registers of the RTL side that had no partner, and the registers that the
clock tree, the hold repair and the post-route stages had moved behind new
buffers could not be matched either.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed netlist (CI run of 14d245e)
     - Routed netlist (this run)
   * - Result
     - proved equal
     - no answer, exit 2
   * - Compare points, RTL side
     - 3,438
     - 3,438
   * - Compare points, netlist side
     - 39,517
     - 39,673
   * - Compare points compared
     - 3,438
     - 0

The project keeps no second check of the final netlist. The sign-off
command's ``equiv`` and ``rtl`` checks judge it on every whole run and passed
on every routed layout so far (runs 008, 011 and the closing run), and CI's
proof of the placed netlist stays. This run is recorded here because it was
listed as open before.
