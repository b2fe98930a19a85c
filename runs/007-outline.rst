Run 007: outline at RTL freeze
==============================

The core was sized from the synthesized cell area with an allowance for scan,
the clock tree and the repairs, and came out at 55.5% utilization. At RTL
freeze the outline is taken from the routed layout instead. With the grid and
margins of run 005 and the scan ports of run 006, the routed layout held
810,821 um2 of standard cells (without fill and decap). With the 1,354,734 um2
of the 13 macros, 56% gives a core of 3,867,063 um2, which at 3:2 and on whole
sites (0.48 um) and rows (3.78 um) is 5,018 sites by 425 rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Core (um)
     - 2,419.68 x 1,614.06
     - 2,408.64 x 1,606.50
   * - Die (um)
     - 2,438.88 x 1,651.86
     - 2,427.84 x 1,644.30
   * - Die area (um2)
     - 4,028,688
     - 3,992,097
   * - Routed cell area (um2)
     - 812,621
     - 807,457
   * - Cells without fill
     - 40,444
     - 40,041
   * - Utilization
     - 55.5%
     - 55.9%
   * - West channels against the plan
     - 1.14
     - 1.08

The floorplan prints the netlist's own estimate (831,104 um2) beside the frozen
figure, and says so where the estimate runs more than 5% over it.

Sign-off
--------

Sign-off's slack, electrical, clocks, routing, antenna, grid and ir checks were
run on the final layout of this outline. The worst setup path is now an SRAM
read into u_value0's read registers. The update input path that run 004 found
worst (+0.339 ns) is no longer among the hundred worst endpoints in the flow's
report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - This run
   * - Setup at slow, func (ns)
     - +0.339
     - +1.499
   * - Setup at slow, scan modes (ns)
     -
     - +1.437
   * - Hold at fast (ns)
     - +0.044
     - +0.018
   * - Hold at typical (ns)
     -
     - +0.060
   * - Hold at slow (ns)
     -
     - +0.099
   * - Static drop, VDD / VSS
     - 0.15% / 0.15%
     - 0.21% / 0.19%
   * - Global-route overflow before detailed routing (tracks)
     - 4
     - 0
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

The drop rose by 0.8 mV with the narrower stacks and stays far inside the
limit of 1.6%. In this run the incremental updates after the port repairs left
seven tracks over in the west strip beside u_value1, where the wires between
the update corridor and the lower signal-value channel pass, and the complete
route that followed ended clean.

Egress pins
-----------

A trial layout put the egress pins on the east edge beside the channel between
u_egress0 and u_egress1, where the read data is registered, in place of the
stretch below u_egress0. The nets of the egress unit then came to 60,370 um of
half-perimeter against 61,355 um, and 45 of them were over 300 um against 53.
The gain is small, the pins would leave the span that the floorplan gives the
egress stream, and the channel also carries the E2E writes, so the pins stay
below u_egress0.

Not checked here: drc and lvs of this layout, which the whole sign-off runs.
