Run 001: number of assembly slots
=================================

The first synthesis of the full design counted the cells at four assembly
slots, and two more runs of the same RTL counted them at five and six. Every
count below includes the 13 macros. Each run synthesized at the slow corner
with the functional constraints and every register kept under its RTL name.

.. list-table::
   :header-rows: 1

   * - NUM_SLOTS
     - Commit
     - All cells
     - Without buffers, ties and macros
     - Registers
     - Estimated slack (ns)
   * - 4
     - ab6a25f
     - 28,602
     - 26,320
     - 6,739
     - 0.02
   * - 5
     - 3721c7b
     - 30,987
     - 28,726
     - 7,286
     - 0.02
   * - 6
     - 3721c7b
     - 33,439
     - 30,825
     - 7,822
     - 0.001

A slot costs about 2,400 cells, more than the 1,800 that the plan assumed,
mostly the masked merge of each bit and the 32-to-1 read multiplexer. The
packer's unit testbench sustained 1,000 placements per 1,000 cycles in the
peak workload's shape with 3, 4, 5 and 6 slots, because a slot is held only
P + L cycles, so every accepted value sustains the rate.

Counted as standard cells (all cells less the 13 macros), five slots give
30,974 and six give 33,426, so five slots come nearest to the planned 32,000.
``NUM_SLOTS`` is set to 5.

Not checked here: the placed area and timing at five slots, which later runs
give.
