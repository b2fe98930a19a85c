Run 004: sign-off timing, limits and clocks on the routed layout
================================================================

Four routed layouts were judged by sign-off's slack, electrical and clocks
checks in turn, each run taking 4 to 5 minutes on four cores. Each found one
kind of fault that the flow's own timing had not shown, and the flow was changed
before the next layout.

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Setup (ns)
     - Hold (ns)
     - Clock slew at typical (ps)
     - Failing items
     - Change made after it
   * - 1
     - +1.386
     - -0.010
     - 170
     - hold at fast, clock slew, 128 ports without a buffer
     - port buffers; no strips closed
   * - 2
     - +1.426
     - +0.049
     - 67
     - 7 pins over the slew limit at slow
     - limits repaired on the nets of held ports
   * - 3
     - +0.956
     - +0.045
     - 69
     - s_upd_tvalid without a buffer
     - port nets kept through the repairs
   * - 4
     - +0.339
     - +0.044
     - 67
     - none
     -

Run 1 missed hold by 10 ps from scan_in[3] to the scan input of
u_cfg.araddr_q[4] at the fast corner, where the flow's extraction had read
-29 ps. The ECO stage, run on that layout, added 247 hold cells, touched 261
cells and rerouted 466 nets with no routing violation, and read hold +0.081 ns
afterwards. The later layouts met hold in the flow's own extraction, so the ECO
stage passed them on unchanged.

Run 2 found the test_mode tree over Liberty's slew limit::

   u_layout3.u_read_gate.u_gate/SCE   2.51   3.15   -0.64 (VIOLATED)

Every mode holds scan_en and test_mode, and the repairs and the flow's limit
reports pass over held nets. The stages now lift that case analysis for each
limit repair and restore it afterwards, and the final stage reports the limits
of all nets.

Run 4's setup slack is the input path from s_upd_tvalid into the update
registers, which carries four hold cells: the input's hold budget counts from
the mean clock arrival, and the ingress registers are clocked 0.36 ns after the
register that the budget refers to.

Layout at run 4: 40,444 cells (without fill) of 812,621 um2, utilization 55.5%,
core 2,419.68 x 1,614.06 um, no router violation, no antenna violation, port
skew 0.171 ns, register skew 0.354 ns. Sign-off failed only the pending rows
rbs_top:slack, rbs_top:clocks and rbs_top:electrical, under which nothing fails
any more. Not judged here: drc, lvs, routing, antenna, power and ir, which the
whole sign-off runs.
