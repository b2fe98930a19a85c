Run 003: global routing resources
=================================

The first global route of the clock-tree database overflowed, and each change
below was judged at global route, which takes a few seconds, before any
detailed route. The overflow counts gcell edges over their adjusted capacity.

Three places held nearly all of it. The 10 um strips between the west signal-value
stack and the core edge, and between the east macros and the core edge, carry
every north-south wire that would otherwise go round a macro stack, since only
Metal5 crosses a macro. The east mouth of the channel between the lower
signal-value pair turns all of that channel's wires towards the packer. The
report of the first route read::

   comment: capacity:18 usage:31 congestion:13
   bbox = (0.0000, 698.4000) - (7.2000, 705.6000) on Layer -

Closing the west strip moved its wires into the channel mouths and made matters
worse. The capacity that was short is vertical: the via stacks from the Metal1
rails to the 8 um TopMetal1 straps block Metal2 to Metal4 under every strap,
about a quarter of the vertical tracks, so the stock reservation of Metal2 for
pin access left too little.

.. list-table::
   :header-rows: 1

   * - Adjustment Metal2 / Metal3 / Metal4-5
     - Strips closed
     - Overfull edges
     - Where
   * - 0.65 / 0.5 / 0.15
     - none
     - 726
     - west and east strips
   * - 0.65 / 0.5 / 0.15
     - west and east
     - 688
     - mouth of the lower signal-value channel
   * - 0.65 / 0.3 / 0.15
     - east
     - 94
     - west strip
   * - 0.45 / 0.15 / 0.1
     - east
     - 3 to 10
     - macro corners
   * - 0.3 / 0.15 / 0.1
     - east
     - 1 to 2
     - macro corners
   * - 0.3 / 0.15 / 0.1
     - none
     - 1
     - west strip

With the east strips closed, one clock net of the egress entries ran round
u_egress0 and its registers saw 170 ps of slew at the typical corner, over
sign-off's 150 ps. At 0.3 on Metal2 the strips can stay open, so the stage
closes none. The global router leaves one or two edges over by a single track
beside macro corners in every setting tried, also with 100 rounds of congestion
repair; detailed routing goes ahead when the excess is at most one track on an
edge and five in all, and finished with no violation in 8 s.

Final global route: 4.14 m of wire, 1 to 5 tracks over the adjusted capacity,
no edge over its real tracks. Not checked: the run time of detailed routing at
the stock reservation, which was never reached.
