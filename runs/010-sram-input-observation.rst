Run 010: observation of the SRAM inputs
=======================================

The scan capture check shifts eight pseudo-random patterns into the chains,
captures once in test mode and compares the unloaded bits of the netlist with
those of copies in which one sampled SRAM input net is held at 0 or 1. On the
routed netlist of run 008 it detected only 25 of 108 sampled faults. The
collars' XOR trees read the functional signals upstream of the repeaters and
of gates that synthesis had duplicated, so most nets that end at a macro pin
reached no scan flop. No functional input net of the four layout macros
reached a collar, and one XOR tree served all four layout collars and another
all four signal-value collars.

A layout stage after routing (``flow/observe.tcl``) now traces each macro
pin's driver back through buffers and inverters, gives every observation flop
its own XOR tree, moves each tree input onto the net that drives the matching
pin (swapping XOR and XNOR where the two differ by an inversion, so each flop
keeps its function), removes the gates left driving nothing, upsizes the
repeaters of the moved pin nets and holds those nets against later repair.
The touched nets are routed again incrementally.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Driven SRAM input nets reaching a collar flop, of 824
     - 118
     - 702
   * - Nets reaching no flop
     - 606
     - 84
   * - Sampled faults detected
     - 25 of 108
     - 63 of 108
   * - Check result
     - 50 passed, 58 failed
     - 88 passed, 20 failed

Twenty faults stay undetected: MEN stuck-at-1 on 12 pins, because the collar
compresses the unit's enable ahead of the wrapper's gate and no tree input
carries the gated signal, the stuck-at-0 of seven mask pins that are tied to
1, which neither scan nor MBIST can reach, and one data pin that eight
patterns do not excite (sixteen do). The check still fails and stays in the
pending list with its figure.

The ECO stage now finds limit faults on 14 nets inside the new trees and runs
its repair round, whose hold repair adds 586 buffers, so the cell area rose
from 807,457 um2 (run 007) to 820,998 um2 (run 011). Sign-off's slack, electrical, routing,
antenna, equivalence, RTL and structure checks passed on the result, and the
scan shift and MBIST runs passed on its netlist.
