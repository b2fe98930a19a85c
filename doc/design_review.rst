Design review of rbs_top
========================

Before any design work the plan of ``rbs_top`` was reviewed by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it and kept only faults that they could show.
Each fault below has its failing case, the fix as built and described in the
Specification of rbs_top or in Interface of rbs_top, and the test or run that
covers it.
Testbench runs are named by their ``test=`` argument, and sign-off checks by
their names.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - On-change frame 17 is triggered in three consecutive cycles. Its descriptor is read at c and c+2, both before the write-back at c+3, so the frames carry counters k, k and k+1. An insert can see a stale ``listed`` bit the same way.
     - serious
     - When a work item reads a descriptor that the item before it is still writing back, the scheduler forwards the written counter and ``listed`` bit. This covers wheel and on-change frames in any order and ``INSERT``. Inserts into one slot need no forwarding, because each head read and write finish before the next head read.
     - test=descriptors, with back-to-back triggers of one frame and of a due periodic frame
   * - DR-2
     - Configuration writes period 0 between the scheduler's read and write-back, and the write-back restores the old period. A whole-word rewrite clears the ``listed`` bit of a listed frame, a second insert is accepted and ``links[9] = 9`` makes an endless walk. A walk between two 32-bit writes sends a torn descriptor.
     - serious
     - The scheduler owns the ``listed`` bit and the alive counter and writes them through the bit mask. Configuration stages 64 bits and commits them in one write, never between the scheduler's read and write-back. A walk visits at most 512 frames and sets the walk limit event when the list goes on.
     - test=descriptors, with rewrites while the frame is due, an insert of a listed frame and a looped list written while stopped
   * - DR-3
     - After an odd number of accesses every toggle is 1. ``rst_core_n`` alone clears the core's copies, so the core replays the last request and clk_cfg takes a stray answer as the end of its next access.
     - serious
     - Each domain sees the other's reset as a flag. While it is set, both ends of every toggle are held at 0, the ready outputs are low and an accepted access completes with ``SLVERR``.
     - test=resets, with each reset alone at its minimum length in every cycle of a transfer and an access in the first cycle after release
   * - DR-4
     - ``rst_core_n`` alone while ``run`` is 1 cuts an insertion between its head and link writes, and the scheduler then walks a broken list.
     - serious
     - A core reset clears ``run`` and starts the wheel clear, with ``busy`` set until it ends.
     - test=resets, in which no frame leaves after a core reset until the wheel is rebuilt and ``run`` is set
   * - DR-5
     - Frame 12 has no placements and gets the slot that held frame 3, so frame 3's bytes leave under frame 12's header, and the slot may never be freed.
     - serious
     - A slot is cleared at allocation, and a frame with no placements passes as one clear-only placement that carries the end of frame. Configuration refuses a length over 64 bytes and a placement past bit 511. A layout entry does not know its frame, so the E2E unit clears the bits past the frame's length.
     - test=e2e, with a zero-placement frame after a full one, and test=descriptors for the refused writes
   * - DR-6
     - ``tdo`` launched on the falling edge at 20 ns must reach the pin by 19.75 ns to meet a 20 ns budget to the next rising edge, about 1 ns short.
     - serious
     - ``tdo`` is launched on the rising edge of ``tck``, and the chip's TDO stage retimes it to the falling edge, as Integration of rbs_top states.
     - Sign-off slack on ``tdo`` in all four modes at both corners, and test=mbist, which samples ``tdo`` at the rising edge
   * - DR-7
     - A clk_core register launched at 16.666 ns is captured by clk_cfg at 16.667 ns, a 1 ps window, because 2 x 8.333 is not 16.667.
     - serious
     - clk_cfg is 16.666 ns in the constraints, the locked limits, the design description and the testbench.
     - Sign-off slack and sdc on the paths between the two clocks, and every testbench run, which drives both clocks from one source
   * - DR-8
     - The workload run loads 2,048 placements and 512 descriptors for about 18,000 cycles before a peak of about 2,100, so its average power is near a third of the peak's.
     - serious
     - The workload run prints ``peak_start_ns`` and ``peak_end_ns``, and the power window of the locked limits names them.
     - test=workload, sign-off power and ir
   * - DR-9
     - The locked cell count of 64,000 reads as the planned size, which sign-off allows 1.5 times over.
     - serious
     - Not changed. The locked value is a ceiling at twice the estimate, because synthesis settings alone move the count by half. The size of 32,000 cells is held by the ``NUM_SLOTS`` rule and by the cell count reported at every synthesis.
     - Sign-off size, and the ``NUM_SLOTS`` table of the specification
   * - DR-10
     - A configuration write with strobe ``0001`` to signal 300 meets a packer read of signal 300, and forwarding the whole word puts unwritten bytes into the frame.
     - minor
     - A write with a partial strobe waits one cycle when port B reads its word.
     - test=collisions, with every strobe pattern
   * - DR-11
     - A slot is taken at the frame's first layout read and held through the whole pipeline until the E2E unit commits the frame, so three slots with ``P = 3`` and ``L = 1`` merge 9 placements in 11 cycles.
     - minor
     - A slot is allocated at the frame's first merge, with the clear folded into per-lane valid bits, and held until the E2E unit's last read of it. The specification derives the rate condition from this hold time, and ``NUM_SLOTS`` is chosen only among values that sustain the peak workload.
     - test=workload, sign-off goals on ``bench_placements_per_kcycle``
   * - DR-12
     - A CRC-32 at payload bytes 6 to 9 spans two beats, and two patch writes make the E2E unit take ``L + 3`` cycles.
     - minor
     - The beats that hold CRC bytes are patched in the E2E unit's pipeline once the CRC is final, and the header is written last and commits the frame, so the CRC adds no cycle to a frame.
     - test=e2e, with each CRC width across a beat boundary at the full rate
   * - DR-13
     - The kit's slow Liberty gives about 1 ns of hold on address, data and mask at the expected slews, not the 0.85 ns that the plan assumed.
     - minor
     - The specification takes the figures from the Liberty. The macro clocks are planned about 0.8 ns early at the slow corner and rechecked at the fast corner.
     - Sign-off slack, hold at both corners
   * - DR-14
     - The configuration toggle enters clk_core with no synchronizer, and the crossings check treats two port clocks as unrelated unless they are listed.
     - minor
     - The sign-off configuration lists clk_core and clk_cfg as related clocks.
     - Sign-off crossings
   * - DR-15
     - After March C- every memory reads 0 while the engine keeps its state, and a core reset during MBIST drops ``BIST_EN`` while ``BIST_MEN`` is 1.
     - minor
     - The controller drains the engine first, and the engine is cleared when MBIST ends. The memory enables of both ports are blocked from the cycle before a reset and in test mode.
     - test=mbist, with reconfiguration and traffic after MBIST and a core reset during MBIST
   * - DR-16
     - With the last read element through port A, the two-port macros take 11 operations an address, about 5,700 cycles with idle cycles.
     - minor
     - The specification gives the exact count from the first March cycle to ``done``, which stays within 8,000. The drain before the March is not counted.
     - test=mbist, which asserts completion within 8,000 cycles, and sign-off gatesim, which runs it on the routed netlist
   * - FP-1
     - The west macro column uses nearly the whole core height. If the post-route cell area is smaller than planned, the outline at 56% needs narrower channels or another arrangement of the signal-value pairs.
     - risk
     - No change now. The outline is recomputed from the post-route cell area at RTL freeze.
     - The floorplan check in CI (utilization, keep-outs, pin sides, macro orientation), sign-off placement and routing

Second review
-------------

A second review of the plan found five more faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-17
     - An asynchronous core reset clears registers between two clock edges while a macro samples a write, and corrupts the word being written.
     - serious
     - The reset asserts through clk_core flops, and every memory enable is held at 0 from the cycle before the registers clear.
     - test=resets
   * - DR-18
     - A reset of one domain alone changes its toggles, and the other domain takes the change as a valid request or answer before the reset flag arrives.
     - serious
     - Each side reads the other domain's synchronized reset as its flag, and a received toggle passes through one flop, so the flag is always seen before a toggle that the reset cleared. While the flag is set both toggle ends are held at 0. The bridge finishes a request that it has taken without answering it and keeps its own copy of the request payload.
     - test=resets
   * - DR-19
     - Neither scan nor MBIST tests the functional wiring into the SRAMs, because the memory enables are held in test mode and MBIST uses the BIST ports.
     - serious
     - Every collar holds scan observation flops over its macro's functional inputs, XOR-compressed, clocked only in test mode and kept by a keep attribute, and reads the enable that the macro pin receives. The floorplan gives the tied inputs tie nets of their own, read into a constant observation flop. After routing, a layout stage moves each XOR input onto the net that drives the macro pin and pairs the pin nets whose inputs cancelled in the parity.
     - The scan capture check, which simulates every stuck-at fault of the nets that drive the SRAM inputs on the routed netlist of the closing run (runs/013)
   * - DR-20
     - A configuration write to a signal value has no defined way into port A while updates arrive every cycle.
     - serious
     - The waiting configuration access takes port A for one cycle, and the update is held.
     - test=collisions
   * - DR-21
     - Nothing initializes the alive counters, so the first transmissions carry unknown counters.
     - minor
     - The wheel clear zeroes the counter together with the ``listed`` bit, so the first transmission carries 0.
     - test=resets, test=e2e

Review of the 150 MHz grade
---------------------------

The plan for a second speed grade at 150 MHz was reviewed against the
budgets before work on it began.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-22
     - A clk_cfg of 13.333 ns beside a clk_core of 6.667 ns leaves a 1 ps setup window at every clk_cfg to clk_core transfer at the second core edge, the fault of DR-7 again.
     - serious
     - 6.666 ns and 13.332 ns, exactly double, in the constraints (grade.sdc), the design description, the specification and the integration notes.
     - Sign-off setup and hold of the 150 MHz grade, runs/016
   * - DR-23
     - If 150 MHz were missed, releasing the fastest grade that closes as signed off would meet the limit of 8.333 ns while the grade's target was missed, and contradict the empty pending list of a release.
     - serious
     - After three different, well-founded attempts, the grade's items stay on the pending list under its own name with its best period and limiting class, and it is handed off from its best routed database as not signed off. The 120 MHz grade's release run must still pass.
     - The release run of each grade, runs/017. The 150 MHz grade met its timing targets, so the fallback was not needed
   * - DR-24
     - The plan quoted 6.4 ns clock to output for every macro, while the two-port 512x32 of V0 to V3 takes about 6.6 ns at the slow corner and 6.9 ns with the late derate.
     - minor
     - Each macro's read lead is derived from its own Liberty figures (Specification, SRAM clocks at 150 MHz), and the flow measures every read path before it adds delay.
     - Sign-off setup at the slow corner of the 150 MHz grade, runs/015 and runs/016
   * - DR-25
     - The reasons of the 8.0 ns bounds between tck and clk_core and of the 4.0 ns half-period bounds rest on the 8.333 ns period.
     - minor
     - The bounds are derived for each grade as 96% of one or of half a core period, 6.4 and 3.2 ns at 150 MHz, with their reasons in the specification (Clocks, Speed grades).
     - The sign-off checks exceptions, constrained and sdc of each grade, runs/016

Findings of release 1.0
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Finding
     - Severity
     - Answer
     - Covered by
   * - RF-1
     - The clock skew figure grew from 0.225 ns (run 011) to 0.374 ns (run 013), with no record of why.
     - minor
     - The tree of run 013 came out shallower, so the SRAM clock branches were hung higher: four on a level-2 trunk and three on a level-3 net below it, with 0.3 to 1.7 mm of wire. That load slowed about 1,200 registers under the trunk by 0.16 to 0.27 ns, while the rest of the tree became 0.23 ns faster. The skew of each tree and each SRAM branch's latency and lead are in the clock report of each grade.
     - make clock-report, runs/016
   * - RF-2
     - After the observation stage, gcells in the macro channels are over capacity in the stored global route, which could make SRAM paths detour.
     - minor
     - None of the nets of the 200 worst SRAM paths detours in either grade. Over the 2,000 worst SRAM paths at 150 MHz, the nets that detour are repeater nets to the address and enable pins of V0 to V3 that go round the macros, on paths with 1.2 ns or more of slack, so the observation stage was left as it is.
     - make sram-routes, runs/016
   * - RF-3
     - The E2E frame queue has six entries under a three-bit pointer, and synthesis warns that a read can pass the array's end.
     - minor
     - An assertion in the E2E unit checks at every clock that both pointers stay below six and the count at most six. The netlist does not change.
     - Every bench run; the planted fault e2e_queue_pointer fails nine of them
   * - RF-4
     - The equivalence results were stated without the bounds that the sign-off command's own notes put on them.
     - minor
     - The run records and the README quote the notes: the RTL comparison rests on 20,000 random cycles for 18 compare points of the E2E data terms, and both comparisons hold scan_en and test_mode at 0.
     - runs/016, README

Review of the fix plan for the 150 MHz grade's bench miss
---------------------------------------------------------

The plan to mend the end of the random run, the model's placement mixes and
the 150 MHz port skew was reviewed before work on it began.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-26
     - The lock check runs in the whole run and in the early run, and the early run counts only its own pending rows. With the testbench and model changed and only whole-run rows listed, ``make ci`` fails and nothing lands.
     - serious
     - The sign-off command refuses a pending row for the lock in the whole run and in the early run alike ("the lock can't be left open"), so no row could carry changed copies through CI. The testbench and model stayed equal to the locked files, and the fixes stood as patches until the lock took them. The lock now holds the fixed testbench and model, the patches are gone, and ``signoff/pending`` is empty.
     - ``make ci`` on a fresh clone beside the lock; the release 1.2 runs of both grades, SIGNOFF PASS under the release bars, runs/019
   * - DR-27
     - STATUS shows ``run``, ``busy``, ``active``, ``mbist`` and the slot, but no pending tick or queued trigger, and ``active`` does not cover the update ingress. A wait on STATUS alone can end while a trigger is still on its way to the event queue (seed 16 at 6.666 ns).
     - serious
     - The random run waits, within 8,000 core cycles, until the STATUS slot equals the model's, ``active`` is 0, every frame that the model expects has been received and none is half received, and only then clears ``run``. Nothing before the end changes.
     - test=random in the sign-off bench of both grades, runs/019; ``make seed-probe`` at both periods (seeds 1 to 40), runs/018; the planted faults ``last_tick_not_walked`` and ``egress_last_word_held`` fail test=random,seed=1 in the sign-off faults check
   * - DR-28
     - Once the random run waits at its end, no run clears ``run`` with triggers queued, so the discard of queued on-change frames is checked nowhere.
     - minor
     - test=streams clears ``run`` with egress held, frame jobs waiting and triggers queued, finds the served frames by their alive counters, and checks that exactly those leave and nothing follows when ``run`` is set again.
     - test=streams in the sign-off bench of both grades, runs/019; the planted faults ``event_queue_kept_when_stopped``, ``event_queue_served_when_stopped`` and ``event_queue_full_ignored`` fail it in the sign-off faults check
   * - DR-29
     - A model that accepts any mix of old and new placement entries accepts 128 outcomes for seed 34's frame where the packer, reading in list order one a cycle, allows 8, so a stale entry read after its write completed would pass.
     - minor
     - The model accepts a mix only if the entries could have been read in list order, at most one cycle of stall apart, each inside its version's lifetime. The search finds every such mix and fails the frame past its bounds.
     - ``make model-cases`` in ``make ci`` (the frame as sent passes, entry 600 read stale fails); the planted fault ``model_any_mix`` fails it in the sign-off faults check; seed 34 at 8.333 ns passes, runs/018
   * - DR-30
     - Chains are stitched at placement and the delay cells go in at the tree stage, so a rule on delayed read gates cannot be applied at stitching, and a read register also meets a port where it starts a chain.
     - minor
     - At stitching in the 150 MHz grade, no flop clocked through an SRAM read clock gate starts or ends a chain. The gates are found from the netlist, and the nearest whole unit clear of them takes each such end, so no chain ends on a synchronizer's first stage and the lengths stay within 8 flops. The 120 MHz grade stitches as before.
     - Sign-off port skew of both grades, scan shift and scan capture, runs/018

Findings of release 1.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Finding
     - Severity
     - Answer
     - Covered by
   * - RF-5
     - Synthesis warns that the packer's read of its free list under the allocation slot, and the assembly's reads of its lanes under the read slot, can pass the end of the five slots. Neither had an assertion.
     - minor
     - The assertions ``alloc_slot_bounds`` in the packer and ``read_slot_bounds`` in the assembly check both slots at every clock out of reset. The synthesized netlists of both grades do not change.
     - Every bench run; the planted faults ``packer_alloc_slot`` and ``assembly_read_slot`` fail nine of the ten bench runs and are faults of the sign-off configuration, runs/018
   * - RF-6
     - The README listed a missing own equivalence proof of the routed netlist as open, while the sign-off command's equivalence and RTL checks are the project's proof.
     - minor
     - The README quotes the sign-off notes on both comparisons and no longer lists the proof as open.
     - Sign-off checks equiv and rtl of both grades, runs/018
   * - RF-7
     - Interface of rbs_top said that ``active`` shows a walk or frames in flight, and that the frames in flight leave when ``run`` is cleared. The design's ``active`` covers the walk and the frame jobs that the packer has not taken, and every frame that the scheduler has served leaves, including jobs that wait in the packer beyond the 4-entry job queue. It also left free the mix of old and new placements in a frame read while they are rewritten.
     - minor
     - The register map and the text on clearing ``run`` now state what the design does, and the placement rewrite row states the list order that the packer's pipeline gives. No RTL changed.
     - test=streams and ``make model-cases``, runs/018 and runs/019

Review of the STATUS ECO plan (release 1.3)
-------------------------------------------

The plan to add ``STATUS.pending`` and ``STATUS.sending`` as a functional ECO
on the frozen layouts of both grades was reviewed before work on it began.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-31
     - The plan said that both bits read 0 while MBIST owns the engine. The drain waits only for the engine's idle term, which has no event-queue or tick-count term, so with ``run`` at 1 a queued trigger stays through the March, ticks during it are counted, ``pending`` reads 1 throughout, and the end of MBIST clears ``run`` and discards them, after which the bit falls as if the work were done.
     - serious
     - Interface of rbs_top (MBIST) states that ``pending`` can read 1 under MBIST and that the end of MBIST discards what it shows, and that a driver stops the engine first. No RTL beyond the two bits.
     - test=status, MBIST case: ``pending`` read before, during and after a March started at ``run`` 1 with a queued trigger and a tick during it, runs/020
   * - DR-32
     - The word index of the configuration bridge is also the low address of every memory access, and the read data register loads memory data at the end of a memory access. A term gated by the STATUS word select alone sets bit 4 or 5 of every memory read at an address 2 mod 8 while the term is 1.
     - serious
     - Both terms enter only where the read data register loads a register read of STATUS in the bridge's check state: state, response, unit, write and word index all take part in the select.
     - test=status, memory reads at addresses 2 mod 8 with both bits at 1; the planted fault ``status_word_select_memory_load`` fails it; ``status_word_select`` changes nothing at the ports and is a listed miss; sign-off equivalence of the ECO's layout with the changed RTL, runs/020
   * - DR-33
     - The plan kept the placement with fill cells as an exception. An exception that matches no change fails the frozen check.
     - serious
     - No exception was written in advance, and the frozen check reported nothing on the ECO's layouts, so none was added. The removed fill does not count as a moved cell.
     - Sign-off frozen check of ``rbs_top-120-status`` and ``rbs_top-150-status``, 6 of 6 items, runs/020
   * - DR-34
     - Bit 5 built from the packer, the E2E unit, unread committed words and the offered beat reads 0 for about three cycles after the last words of a frame are read ahead and before they are offered, while two beats are still inside the block, and a core reset on that answer loses the frame.
     - minor
     - Bit 5 is the inverse of the egress unit's own idle term, which covers the read-ahead.
     - test=status, STATUS read in every access around the last frame's commit; the planted fault ``status_sending_read_ahead`` fails it, runs/020
   * - DR-35
     - The plan's stop rule waited for bits 2, 4 and 5, so a driver whose egress receiver holds ``m_egr_tready`` low never clears ``run``, although clearing it then loses nothing.
     - minor
     - A lossless stop needs ``pending`` at 0 with ticks and updates stopped. Bits 2, 4 and 5 at 0 mean that the engine is quiet, for a core reset, MBIST or rewriting layouts (Interface of rbs_top, Stopping the engine).
     - test=status, the stop with egress held: every expected frame leaves, runs/020
   * - DR-36
     - The frozen start was named as release 1.2's netlists before that release existed.
     - minor
     - The run record names the commit of the release 1.2 run and its netlists as the ECO's start.
     - Sign-off frozen check, and the release layout built again to the release 1.2 netlists, runs/020

Review of the spare cell plan (release 1.4)
-------------------------------------------

The plan to place islands of spare cells in fill of both grades' release 1.3
layouts was reviewed before work on it began.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-43
     - The plan kept ``logic`` and ``clock_tree`` in the frozen table with no exception. Both kinds count every added flip-flop as a change, whatever drives its clock, so the frozen check fails on each spare flip-flop in both grades. ``cells_added`` also counts the tie cells.
     - serious
     - The frozen table excepts ``spare_*`` with that reason, and every island cell, tie cells included, carries the prefix. A changed start register or tree cell keeps its own name and still fails. ``cells_added`` is bounded at the islands' cells with their tie cells, 574.
     - Sign-off frozen check and goals of ``rbs_top-120-spares`` and ``rbs_top-150-spares``, runs/021
   * - DR-44
     - The rule for a used spare flip-flop, the nearest leaf net of its clock tree, picks a leaf that the tree builder already filled to the fanout limit of 8, or a lane clock behind one of the assembly unit's clock gates, which gives the register an enable that its RTL lacks, or a late SRAM read branch of the 150 MHz grade.
     - serious
     - The spare cell map gives, for each island and clock, the nearest leaf that no clock gate separates from the root and that has at most 7 loads, with its arrival at the slow and fast corners, and marks an island with none within 150 um as offering no flip-flop.
     - The map's own check walks back from every listed net to its root; a planted gated net and a planted full net each make it fail, runs/021
   * - DR-45
     - A used spare flip-flop kept its reset tied high and its scan pins tied low, so a fix of a reset register fails equivalence, stays random after reset in simulation from a random start, and leaves the fix's gates undetected in the scan capture check and the flop outside every chain.
     - serious
     - The map lists for every island the nearest reset net of each domain, a ``scan_en`` net with a free load and the nearest chain link of each clock tree. Integration notes (Spare cells) give the fix procedure: wire reset and scan enable, splice the flop into the listed link, write the chain definition again and run the capture check of the fix's cells.
     - The map's contents for every island of both grades, runs/021
   * - DR-46
     - With no islands in the macro channels, the collars and read registers lie 2 to 5 times farther from a spare than the distance derived from the grid pitch, and the closed end of the channel between ``u_value0`` and ``u_value1`` lies about 695 um from its mouth.
     - serious
     - Islands also stand along each channel that macro pins face, at about 180 um. The ECO stage measures every logic cell's distance to its nearest island on the final layout and stops above 360 um.
     - The ECO stage's distance check, 335.97 um in both grades; with the islands of that channel left out it fails at 433.38 um on a collar register, runs/021
   * - DR-47
     - Names of the form ``spare_ISLAND_KIND`` repeat within an island that holds two inverters or several tie cells, so the second instance cannot be made.
     - minor
     - Names are ``spare_ISLAND_KIND_INDEX``.
     - The ECO stage and the frozen check's exception, runs/021

Review of the metal-only fix plan (release 1.5)
-----------------------------------------------

The plan to add the access error event and ``IDCODE`` version 1 as a metal-only
fix on the spare cells of both grades' release 1.4 layouts was reviewed before
work on it began.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-48
     - Synthesis kept no names for the bridge's combinational terms, so a fix rebuilt from registers needs about 20 to 30 two-input gates and two flip-flops, spread over four or five islands with long nets that take each island's one ``buf_8``, while at 150 MHz only 16 of 41 islands offer a flip-flop.
     - serious
     - The specification derives the gates by tracing the existing enables, error term and read terms back from the D pins of bits 1:0 in each grade's netlist and reuses them, maps every gate to a named spare of each grade before the stage was written, counts long nets and loads, and times the longest new path. The fix takes 13 gates (14 at 150 MHz) and two flip-flops from two islands, and one multiplexer by the TAP.
     - Specification (Access error fix), the fix stage's report of each grade, runs/022
   * - DR-49
     - A spliced spare flip-flop on an ungated leaf that drives the scan input of a register clocked later (behind a clock gate or a delay cell) fails hold in scan shift at the fast corner by more than spare inverters can make up.
     - serious
     - A link is taken only if the second flop shares the spare's leaf or is clocked no later than the spare in scan_shift at the fast corner, and the fix stage stops otherwise. At 150 MHz, where the spares hang on leaves of their own, the second stage on island 39 and the choice of link on island 28 meet the rule.
     - The fix stage's clock check of each link, scan shift hold at fast in the sign-off of ``rbs_top-150-access-error``, and the scan shift runs with delays, runs/022
   * - DR-50
     - A test of a clear in the cycle of a new error cannot be driven, because the bridge takes one access at a time, and a planted fault in which the clear wins would survive.
     - minor
     - The interface says that the two never meet, no such test is written, and the planted faults are ones that a port shows: ``DECERR`` or a refused ``INSERT`` that sets nothing, an ``OKAY`` answer that sets the bit, and bit 2 left out of ``irq``.
     - Faults check of both configurations, runs/022
   * - DR-51
     - The fix adds flip-flops to the chains while ``IDCODE`` stays ``0x0B510001``, so a tester that reaches the block only through the TAP and the scan pins cannot tell the revisions apart, and a pattern set of one fails a good die of the other.
     - serious
     - The ``IDCODE`` version field goes to 1 (``0x1B510001``) in the same fix, and the TAP map gives the new value.
     - test=access_error reads the new ``IDCODE`` against the bench's own value; the planted fault ``access_error_old_idcode`` fails it; the MBIST run of the routed netlist checks it, runs/022
   * - DR-52
     - Two spare flip-flops from neighbouring islands can take the same clock leaf, reset or ``scan_en`` net, each listed with 7 loads, which then reaches 9, or the same chain link, whose second splice finds the scan input already moved.
     - serious
     - The second flip-flop's nets and link are taken after the first is wired. The fix stage checks every changed net against the fanout limit after each flip-flop, refuses a splice whose scan input has moved, and traces every chain against the written definition.
     - The fix stage's report, with a second flop planted into the first one's link failing it; the scan shift runs and the sign-off's fanout check, runs/022

Square derivative (release 2.0)
-------------------------------

The plan to lay out the function of release 1.5 from synthesis on a square
outline of 1,998 by 1,998 um at 120 MHz, with the spare cells in its base
layers, was reviewed before work on it began.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-53
     - Islands fixed before global placement put 41 spare ``sdfrbp_1`` cells in front of scan stitching, which gathers every instance of that cell. The spares join the chains with clock and scan enable tied low, and every chain stops shifting at a spare. If the stitcher skipped them, the chain membership check would fail on 41 flops off the chains.
     - serious
     - The islands go in after the first global placement and the stitching, before legalization. The gates and tie nets are kept from optimization but not the flip-flop, which would stop the tree builder. Stitching and the chain checks leave out ``spare_*`` by name.
     - Scan shift through all 8 chains with delays at slow and fast, and the chain checks of the derivative (``make ci-targets SQUARE=1``), runs/023
   * - DR-54
     - The plan changed ``IDCODE`` in the RTL only, but the release 1.5 testbench compares its own expected value, the MBIST check of the routed netlist expects ``0x1B510001``, and the release 1.5 faults patch the release 1.5 copies, which the derivative never reads. The bench, gate simulation, coverage, mutants and MBIST would fail, and no fault would be caught.
     - serious
     - ``eco/square`` patches the RTL and the testbench's expected value into the derivative's own sources folder. Its MBIST check expects ``0x0B511001``, and its own faults file aims at its folder, with ``IDCODE`` faults that plant ``0x1B510001`` and ``0x0B510001``.
     - The faults check of ``rbs_top-120-square`` (22 of 22 caught) and MBIST on its routed netlist, runs/023
   * - DR-55
     - A square outline fails the CI floorplan script's aspect check (1.5 within 0.05) and its fixed table of macro orientations once a group moves, and the plan claimed every target of the requirements, although the requirements ask for a rectangle near 3:2.
     - serious
     - The slot is the derivative's own outline target in place of 3:2 for this die only, as the specification and the README's targets table state. The CI script takes the outline, aspect and orientations of the floorplan that make builds from a settings file of each floorplan, with the 3:2 values unchanged.
     - ``make ci`` on both floorplans, and each floorplan's values failing on the other floorplan, runs/023
   * - DR-56
     - A core of about 1,979 by 1,960 um with the released margins gives a die 1,998.2 um wide, and the released rounding to the nearest site and row gives 1,998.24 by 1,999.62 um, over both slot goals.
     - serious
     - The core is rounded down, to 4,122 sites by 518 rows (1,978.56 by 1,958.04 um), and the die is 1,997.76 by 1,995.84 um (3,987,209 um2).
     - The goals on ``die_width_um`` and ``die_height_um`` of ``rbs_top-120-square``, runs/023
   * - DR-57
     - The plan promised a free load on an ungated ``clk_core`` leaf near every island, but the tree builder fills leaves to 8 and channel islands sit among read registers behind read clock gates (island 00's nearest leaf in release 1.4 was behind ``u_layout0.u_read_gate``), and nothing would catch a miss, since the map failed only on a wrongly listed net.
     - serious
     - After the trees are built, each island without such a leaf within the map's reach gets the nearest ungated leaf split by a clock buffer at the island, and the two islands nearest the ``clk_cfg`` registers get the same for ``clk_cfg``. The map's check fails on any island left without.
     - The spare cell map of the derivative (48 of 48 islands offer a ``clk_core`` flip-flop), and the map failing with island 02 left without its leaf, runs/023

Lesser notes were taken into the plan: the channel floor is the built width of
the released channels (about 97 um), not the planning value of 90 um; the
islands stay clear of the rows that the read registers take at each macro pin
edge; and the project's own equivalence run was tried on a placed netlist with
islands first, where it proved the netlist equal to the RTL.

Square derivative in two grades (release 2.1)
---------------------------------------------

The plan for release 2.1 builds the square derivative in both grades, with
every spare flip-flop on a clock tree and the TAP's reset planned at
placement. Its faults follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-58
     - The plan rebuilt the 120 MHz square die under release 2.0's selection, sign-off name, build folder and sources. The new build overwrites the netlist and DEF of run 023, so release 2.0 can no longer be rebuilt to them, and the record check holds the new layout to release 2.0's recorded figures. The two grades would also apply their patches to one sources folder, and a build of both at once races on it.
     - serious
     - Each release and grade has its own make selection, sources folder, design file, build folder, sign-off configuration and record rows. ``SQUARE=1`` builds release 2.0 as released, ``SQUARE=2 GRADE=120`` builds ``rbs_top-120-square-v1`` and ``SQUARE=2 GRADE=150`` builds ``rbs_top-150-square``.
     - Release 2.0 rebuilt from a fresh clone to the netlist and DEF of run 023, and the record check of each configuration (runs/024)
   * - DR-59
     - The plan kept the TAP registers that ``trst_n`` reaches first beside the pins. In the scan modes ``trst_n`` clears every TAP flop, ``dr_shift`` among them, which the collars pull about 2.2 mm away, so the failing endpoint is not near the pins. The worst, ``u_tap.dr_shift[16]``, used 3.1 ns of its 4.0 ns bound in release 2.0, and the 150 MHz grade's bound is 3.2 ns. Drawing ``dr_shift`` to the pins instead would stretch the paths from the collars to 3 to 3.5 mm.
     - serious
     - The net is planned at placement as a kept trunk of ``buf_8`` from the test-mode selection to a kept tree over the TAP's flops, and judged at placement against 3.2 ns, with the paths from the collars into the TAP against 6.4 ns.
     - Setup of the scan modes at slow in the sign-off of both square grades, the paths from the collars to the ``tck`` flops in mbist, and ``make tap-paths`` at placement (runs/024)
   * - DR-60
     - The plan chose the 120 MHz square die's ``IDCODE`` once the layout showed whether its chains changed, but the code is in the RTL that the layout is built from. Its faults would plant only the other grade's code, which differs in the part number, and would not catch a die that answers with release 2.0's code, which differs in the version alone.
     - serious
     - ``0x1B511001`` is fixed before synthesis, because the spare flip-flops and the TAP's reset trunk change the placement and with it the chains. Each grade's faults plant ``0x0B511001``, ``0x1B510001`` and the other grade's code.
     - The faults check of ``rbs_top-120-square-v1`` and ``rbs_top-150-square``, and MBIST on each routed netlist (runs/024)

Bench update (after release 2.1)
--------------------------------

The plan for closing the testbench and model weaknesses changes the locked
testbench and model as patches, proven on every configuration by
``make lock-changes`` before the files are taken, and states the timing
figures that the checks need. Its faults follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-61
     - The planted fault ``model_any_mix`` deletes exactly the model lines that bound the stall between two placement reads and the first and last read, which the plan rewrites. Once the new model is taken, the patch no longer applies, so the faults check fails in every configuration, releases 1.2 to 2.0 included, and the placement-mix case may change its verdict.
     - serious
     - The fault's patch and the placement-mix case are remade for the new model, and ``make lock-changes`` dry-runs every fault patch of every faults file against the new files.
     - ``make lock-changes``: every fault patch dry-run, the remade case passing on the new model and failing with the remade fault (runs/025); ``make faults-dry`` in ``make ci``, and ``model_any_mix`` in the faults check of the four release configurations (runs/026)
   * - DR-62
     - A bound on the walk's timing "that the design is built to" rejects legal runs: under load the latency from a tick to the first placement read has no upper bound, because walks ahead and back-pressure on the egress stream hold the packer (runs/018: 57 cycles behind a slowed walk).
     - serious
     - The latency is stated for a quiet engine with the egress ready and checked in a directed run. The model keeps a lower bound from the frames ahead, and the random run checks walk progress through ``STATUS`` against the model.
     - The directed quiet-engine case and the plants ``walk_one_tick_late`` and ``walk_start_late`` in ``make lock-changes`` (runs/025), and in the faults check of the four release configurations with ``packer_first_read_early`` against the model's lower bound (runs/026)
   * - DR-63
     - The stale-read, placement-rate and ``irq`` checks rest on figures that the interface did not give, so a window of about 16 cycles stays, and plants inside it pass.
     - serious
     - The specification derives, and the interface states once, the edge after the ``W`` handshake at which each memory write takes effect (with the colliding partial strobe and the descriptor commit), the packer's only stall within a frame and the ``irq`` latency. The testbench records the handshake edges, and each plant is one cycle off.
     - ``make figures`` on the released RTL and the copies, and the plants ``packer_extra_stall``, ``layout_write_late``, ``signal_write_late``, ``irq_late`` and ``access_error_irq_late`` (runs/025), in the faults check of the four release configurations (runs/026)
   * - DR-64
     - The access error test's core reset sweep reads ``ID``, which never sets bit 2, and bit 2 is cleared before it, so a fault that keeps bit 2 through a core reset is caught by a later check, not by the sweep.
     - serious
     - The sweep drives accesses that set bit 2 across the start and the end of the reset, and a fault that only the sweep can see, the slave's own ``SLVERR`` during a core reset setting bit 2, fails it at a recorded line.
     - ``test=access_error`` with the plant ``access_error_slverr_in_core_reset`` (runs/025), in the faults check of the four release configurations (runs/026)
   * - DR-65
     - A miss left in ``signoff/pending`` cannot stand beside ``--release``, and the two faults aimed at the random run's seed 1 need that run to pass on a clean copy.
     - serious
     - If the stronger bench finds a fault in the design, the check stays in and the RTL stays as released; the release configurations are then recorded without ``--release``, faults that name a failing run are aimed at runs that still pass with the reason written, and the README says which layouts are not signed off under the new bench.
     - ``make lock-changes`` on every configuration, with ``last_tick_not_walked`` and ``egress_last_word_held`` failing ``test=random,seed=1`` on the new bench (runs/025); the release runs of the four configurations under the new bench (runs/026)
