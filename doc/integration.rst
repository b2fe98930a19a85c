Integration of rbs_top
======================

``rbs_top`` is a hard block with 13 SRAM macros, hardened flat in IHP SG13G2
and closed at 120 MHz at the slow corner. Its core is planned at 2,360 by
1,575 um and is recomputed at RTL freeze, and the block's LEF gives the
final outline and pins. The update stream enters on the west edge, the
egress stream leaves on the east edge, and every other signal is on the
north edge. The south edge carries supply taps only. The ports, registers
and resets are specified in Interface of rbs_top.

The block is handed over as GDS, LEF, timing views at the slow and fast
corners, the routed netlist with its SPEF, the constraints of each mode and
the scan chain definition.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - func, mbist
     - scan_shift, scan_capture
     - Source
   * - ``clk_core``
     - 8.333 ns
     - 40 ns
     - The engine's clock
   * - ``clk_cfg``
     - 16.666 ns
     - 40 ns
     - Same source as clk_core, rising edges aligned with every second clk_core rising edge
   * - ``tck``
     - 40 ns
     - 40 ns
     - Test clock, asynchronous to both

``clk_cfg`` must be exactly twice the clk_core period and edge-aligned with
it, for example from a divider on the same source. The block times the paths
between the two as synchronous paths with the edges aligned at its pins, so
balance the two clock pins against each other as you would two sinks of one
tree, and count any skew between them in the chip's clock budget. In the scan
modes both come from the tester's scan clock at 40 ns, with their edges
aligned.

Every reset is taken in through a synchronizer when it asserts as well as
when it releases, so each clock must run while its reset is low.

``tdo``
-------

``tdo`` is launched from a flop on the rising edge of ``tck``, and its 20 ns
budget is counted to the next rising edge. IEEE 1149.1 requires TDO to change
on the falling edge at the chip's pin, so the chip's TDO output stage must
retime it to the falling edge of ``tck``. The block does not do this itself,
because a falling-edge launch inside the block cannot meet the 20 ns budget.

Resets and tick
---------------

``rst_core_n``, ``rst_cfg_n`` and ``trst_n`` may be asserted alone or
together, at any time. Their minimum low times and what each does alone are
given in Interface of rbs_top, section Resets. At power-up, hold each of
them low for at least its minimum length with its clock running. After
``rst_core_n``, software must rebuild the wheel before it sets ``run``. The
TAP's reset is released through a synchronizer on ``tck``, so keep ``tck``
running after ``trst_n`` rises and hold ``tms`` high for the edges that
Interface of rbs_top, section Test access port, gives.

``tick`` is an asynchronous input, synchronized inside the block and counted
on its rising edge. It needs no timing relation to any clock, only the
minimum high and low times given in Interface of rbs_top, section Timing
wheel.

Power
-----

VDD and VSS each have six TopMetal1 tap pins, three on the north edge and
three on the south edge. Run the chip's TopMetal2 straps over them, at the
positions that the block's LEF gives, and connect them there. ``VDDARRAY`` of
the macros is tied to VDD inside the block, so the block has one supply and
one ground net.

The block draws no TopMetal2, so the chip's TopMetal2 may cross it anywhere.
The spacing between the chip's own TopMetal2 lines, including its straps
over the block, is the chip's to keep.

The block's static drop limit is 2% per rail at 1.25 times the power of its
peak workload, which is 1.6% at the workload's own power, counted from its
tap pins. The chip's drop up to the taps comes on top of it, so the chip's
budget must leave that share to the block. The block's power and drop
figures are given in the README's results table.

Port budgets
------------

The budgets count from the mean clock arrival at the block's port registers,
and the chip has the rest of the period. Every data port has a register, or
the TAP's own flop, beside its pin. The block is timed with every input
driven by ``sg13g2_buf_4`` and every output loaded with 20 fF (about 100 um
of wire and the input of a ``sg13g2_buf_4``). In the scan modes the tester
drives and strobes every pin with one timing set at 25 MHz, so each port has
half of the 40 ns period.

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 8 18 18

   * - Interface
     - Ports
     - Clock
     - Edge
     - func, mbist
     - scan_shift, scan_capture
   * - Update stream
     - ``s_upd_*``
     - clk_core
     - west
     - 3.75 ns
     - 20 ns
   * - Egress stream
     - ``m_egr_*``
     - clk_core
     - east
     - 4.2 ns
     - 20 ns
   * - Configuration
     - ``s_cfg_*``, ``irq``
     - clk_cfg
     - north
     - 6.7 ns
     - 20 ns
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - tck
     - north
     - 20 ns
     - 20 ns
   * - Scan data
     - ``scan_in``, ``scan_out``
     - clk_core
     - north
     - Not used
     - 20 ns
   * - Test controls
     - ``scan_en``, ``test_mode``
     -
     - north
     - Constant 0
     - Constant in each mode
   * - Resets and tick
     - ``rst_core_n``, ``rst_cfg_n``, ``tick``
     - clk_core, clk_cfg
     - north
     - Asynchronous
     - 20 ns
   * - TAP reset
     - ``trst_n``
     - tck
     - north
     - Asynchronous
     - Held low

Each budget applies to inputs and outputs alike. In the scan modes the
reset synchronizers are bypassed, so ``rst_core_n`` and ``rst_cfg_n`` are
timed against their clocks there. ``scan_out`` follows the last flop of its
chain in functional mode too, so the chip must ignore it there.

Scan
----

Scan runs with ``test_mode`` at 1 throughout, ``scan_en`` at 1 to shift and
0 to capture, and clk_core and clk_cfg at 25 MHz. Eight chains run from
``scan_in[i]`` to ``scan_out[i]``, and their lengths, within 8 flops of each
other, are given in the scan chain definition. Keep ``trst_n`` low during
scan, because the TAP is not on the chains and is held in reset. In test mode
the reset ports reach the flops directly, so hold ``rst_core_n`` and
``rst_cfg_n`` high while shifting.

In test mode every memory enable is held at 0, so no macro is written. The
macros themselves are tested by MBIST, and the wiring into them by
observation flops in the scan chains.

MBIST
-----

MBIST runs in functional mode (``test_mode`` and ``scan_en`` at 0) with
clk_core at 120 MHz and is controlled through the TAP.

1. Select ``MBIST_CTRL`` and shift in the macro mask with ``start`` at 0.
2. Shift the same mask again with ``start`` at 1. The run starts at that
   Update-DR.
3. Select ``MBIST_STATUS`` and read it until ``done`` is 1.
4. Read the failure flag and the first failing address of each macro, and
   the cycle count.

The register layouts and the macro numbers are given in Interface of
rbs_top, section Test access port. A run first drains the engine, so the
egress stream's receiver must keep taking beats until the frames in flight
have left, and the drain lasts as long as the receiver needs for them. The
March then runs for a fixed number of clk_core cycles, which the
Specification of rbs_top gives in section MBIST. Afterwards every memory
holds 0 and the engine is cleared as after a core reset, so the chip's
software must load the configuration again, rebuild the wheel and set
``run``. A core reset during a run stops it and clears its results.