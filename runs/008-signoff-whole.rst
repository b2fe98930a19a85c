Run 008: whole sign-off of the routed layout
============================================

The layout that run 004 judged by timing alone was given to the whole
sign-off run twice, on eight cores. The first run (36 minutes) found no
failing item in any check, and failed only because the pending list still
named checks that now passed. The list was emptied, and the second run, with
the figures recorded into ``runs/signoff.csv``, ended::

   PASS  drc          3 of 3 items passed, 2131 s
   SIGNOFF PASS rbs_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took 35 minutes 37 seconds, of which DRC with the kit's extra rules took
the last 35. The layout was built by ``make`` from commit ``e7e9f41``; the run
was made at commit ``2b08460`` with the pending list emptied.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (func and mbist, slow)
     - +0.339 ns
   * - Hold slack, worst (func and mbist, fast)
     - +0.044 ns
   * - Setup and hold in scan shift and capture
     - +1.504 ns, +0.090 ns
   * - Clock skew, latency, slew at typical
     - 0.354 ns, 1.883 ns, 67 ps
   * - Port skew
     - 0.171 ns
   * - Power over the peak window, IR drop
     - 69.8 mW, 0.148% (1.78 mV)
   * - Utilization, placed cells, cell area
     - 55.5%, 40,444, 812,621 um2
   * - DRC markers, router violations
     - 0, 0
   * - Lines, branches, mutants (all, control)
     - 99.5%, 99.3%, 26 of 30, 19 of 20

The RTL comparison rests on 20,000 random cycles for 17 of its 24,708 points
(the E2E unit's CRC data terms), as its note says; the rest is proved. The
project's own checks ran on the same routed netlist and layout outside this
run: the four-state reset run, the scan shift through all eight chains, MBIST
through the TAP (all 13 macros pass in 5,638 cycles), the clock report and
the TopMetal2 spacing all passed. The scan capture check of the SRAM inputs,
which came later, does not pass (see the README's open items).
