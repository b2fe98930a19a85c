Run 005: global routing without overflow
========================================

Until this run the routing stage went on to detailed routing with up to five
tracks over the adjusted capacity, one at most on an edge. Every routed layout
had a few such edges beside the corners of the west signal-value stack, and
the flow now stops ahead of detailed routing on any overflow. Each change below
was judged at global route with the adjustments of run 003 (0.3 on Metal2, 0.15
on Metal3, 0.1 above).

Via stacks under the straps
---------------------------

The stacks that join each Metal1 rail to the TopMetal1 straps were as wide as
the 8 um straps, 19 cuts a layer, so they closed every vertical track under a
strap on Metal2 and Metal4 at every rail. The global router's resource table
shows what that cost:

.. list-table::
   :header-rows: 1

   * - Stack
     - Metal2 tracks (gcell edges)
     - Metal4 tracks (gcell edges)
   * - 19 cuts, strap width
     - 578,725
     - 577,289
   * - 3 cuts
     - 731,562
     - 730,021

The stacks took a fifth of the vertical capacity. They are now three cuts wide:
two cuts left the Metal3 landing under the least metal area, so that the grid
generator added a patch on Metal3 to every stack, and three need none. The
static drop stays far inside the limit (see run 007).

Strips and macro corners
------------------------

The overflow that remained lay in the strip between the west stack and the core
edge, where the wires between the update corridor and the lower signal-value
channel pass the west end of u_value1. The plan keeps the macros 20 um off the
core edge, and the floorplan had used 10 um. At 20 um the strip held its wires,
but the gcell column that the stack's west edge cut in two kept only five
tracks, and one edge at u_value1's corner stayed a track over. The west edge of
each macro now lies on a gcell boundary (15 sites).

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow after the repairs (tracks)
     - Where
     - Setup at slow after routing (ns)
   * - Stacks of 19 cuts, 10 um margin
     - 3
     - west strip at u_value1
     - 0.312
   * - Stacks of 2 cuts, 10 um margin
     - 0
     -
     - 0.330
   * - Stacks of 2 cuts, 20 um margin
     - 1
     - gcell cut by u_value1's west edge
     - 0.499
   * - Stacks of 2 cuts, 20 um margin, west edges on gcells
     - 0
     -
     - 1.456

Stop on overflow
----------------

The stage counts the router's overflow markers in the database, not the
congestion report, which the router does not write when a route ends clean. A
route that ends clean or an incremental one that touches no net stores no
markers and leaves those of the route before, so the markers are dropped only
ahead of a complete route, and stale ones can only stop the flow. Where the
incremental updates after the repairs and the antenna diodes leave a marker,
the stage routes all nets once more, and it stops if any overflow is left.
The same scripts on another placement (egress pins moved, run 007) ended the
repairs three tracks over in the west strip, and the complete route ended
clean.

Not checked here: the stock reservation of 0.65 on Metal2, which the freed
tracks may now allow. Detailed routing already closes in about 10 s.
