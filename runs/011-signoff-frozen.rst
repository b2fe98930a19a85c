Run 011: whole sign-off of the frozen outline
=============================================

Each layout since run 008 was built by ``make gds views`` in a fresh clone of
its commit and given to the whole sign-off run on ten cores, with the figures
recorded. Both runs ended in SIGNOFF PASS with 30 checks, the planted
ingress fault among them::

   PASS  drc          3 of 3 items passed, 1660 s
   SIGNOFF PASS rbs_top: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ``b0cd64c``, outline frozen
     - Commit ``eceace4``, observation stage added
   * - Setup slack, worst (slow)
     - +1.437 ns (scan modes)
     - +1.421 ns (scan modes), +1.495 ns in func and mbist
   * - Hold slack, worst (fast)
     - +0.018 ns
     - +0.081 ns (func and mbist), +0.106 ns (scan modes)
   * - Clock skew, latency, slew at typical
     - 0.232 ns, 1.902 ns, 66 ps
     - 0.225 ns, 1.902 ns, 66 ps
   * - Port skew
     - 0.145 ns
     - 0.137 ns
   * - Power over the peak window
     - 69.3 mW
     - 70.2 mW
   * - Static IR drop
     - 0.213% (2.56 mV)
     - 0.214% (2.57 mV)
   * - Placed cells, cell area
     - 40,041, 807,457 um2
     - 40,985, 820,998 um2
   * - Utilization
     - 55.9%
     - 56.2%
   * - Die, core (um)
     - 2,427.84 x 1,644.30, 2,408.64 x 1,606.50
     - the same
   * - DRC markers, router violations, global-route overflow
     - 0, 0, 0
     - 0, 0, 0

The second layout's hold repair added 586 buffers (run 010), which raised
the fast-corner hold slack and the area. The project's own checks on the
second layout's routed netlist: the four-state reset run, the scan shift
through all eight chains (chain i from ``scan_in[i]`` to ``scan_out[i]``),
MBIST on all 13 macros in 5,638 cycles, the clock report and the TopMetal2
spacing passed. The scan capture check of the SRAM inputs failed with 63 of
108 sampled faults detected and 20 missed, as run 010 describes.
