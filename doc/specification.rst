Specification of rbs_top
========================

``rbs_top`` is the restbus frame engine of a hardware-in-the-loop tester's
interface chip. One engine builds the periodic and on-change frames of all
16 bus channels (CAN FD, FlexRay and automotive Ethernet) and hands them to
the bus controllers on one stream. It is hardened flat in IHP SG13G2 as a
single block with 13 SRAM macros and a planned size of 32,000 standard
cells, and runs ``clk_core`` at 120 MHz at the slow corner (1.08 V, 125 C).

Everything that you can see at the ports and registers (beat formats, the
configuration map, resets, the TAP and the outcome of colliding requests) is
given in Interface of rbs_top and is not repeated here.

The Makefile builds releases 1.6 and 2.2, and the sections on releases 1.3
to 2.1 name the make targets and selections of the commits that build those
releases (Release notes of rbs_top).

Operation
---------

A 512-slot timing wheel, advanced by the external ``tick``, lists the
periodic frames due in each slot. Signal values arrive on the update stream,
and an update can carry a trigger for an on-change frame, which then joins a
16-entry event queue. For every frame that is due or triggered, the scheduler
reads the frame's descriptor and issues a frame job. The packer reads the
frame's placements from the layout memory, fetches each signal from the
signal memory, shifts it to its bit position in either byte order and merges
it into one of ``NUM_SLOTS`` assembly slots of 512 bits. The E2E unit then
inserts the alive counter, computes the CRC and writes the frame into the
egress buffer. Once the whole frame is there, it is committed, and the egress
unit sends it on the egress stream.

The engine sustains one placement a cycle. Frames due in the same tick are
served in list order, and up to ``NUM_SLOTS`` frames are in flight. Every
unit hands the next one a frame at a time, so frames leave in the order in
which they were served.

Units and data flow
-------------------

Every unit but the configuration slave and the TAP runs on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 20 20 30

   * - Unit
     - Module
     - Clock
     - Receives from
     - Sends to
     - Function
   * - Update ingress
     - ``rbs_upd_ingress``
     - clk_core
     - Update stream, memory access
     - Signal memory port A, event queue, packer
     - Writes each update's value, pushes its trigger, forwards the written word to the packer
   * - Event queue
     - ``rbs_event_queue``
     - clk_core
     - Update ingress
     - Scheduler
     - Holds 16 frame indices of on-change frames
   * - Scheduler
     - ``rbs_scheduler``
     - clk_core
     - ``tick``, event queue, descriptor, head and link memories
     - Packer
     - Counts ticks, walks the due slot's list, reinserts periodic frames, updates the listed bit and alive counter, issues frame jobs
   * - Packer
     - ``rbs_packer``
     - clk_core
     - Scheduler, layout memory, signal memory port B
     - Assembly
     - Admits frames, reads placements, fetches signals, shifts and masks them
   * - Assembly
     - ``rbs_assembly``
     - clk_core
     - Packer
     - E2E
     - ``NUM_SLOTS`` slots of 16 lanes of 32 bits, one merge a cycle, read back 64 bits a cycle
   * - E2E
     - ``rbs_e2e``
     - clk_core
     - Assembly
     - Egress buffer port A
     - Inserts the alive counter and the CRC, commits the frame
   * - Egress
     - ``rbs_egress``
     - clk_core
     - Egress buffer port B
     - Egress stream
     - Sends committed frames and releases each word that it reads
   * - Configuration
     - ``rbs_cfg``
     - clk_cfg
     - AXI4-Lite
     - Memory access
     - AXI4-Lite slave, registers, descriptor staging, access checks
   * - Memory access
     - ``rbs_cfg_bridge``
     - clk_core
     - Configuration
     - Every memory's owner
     - Takes requests into ``clk_core`` and returns the answers
   * - MBIST controller
     - ``rbs_mbist_ctrl``
     - clk_core
     - TAP
     - MBIST collars
     - Runs March C- on all macros at once
   * - MBIST collar
     - ``rbs_mbist_collar``
     - clk_core
     - MBIST controller
     - One macro's BIST port
     - Compares read data, keeps pass/fail and the first failing address, observes the functional inputs in scan
   * - TAP
     - ``rbs_tap``
     - tck
     - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - MBIST controller, ``tdo``
     - IEEE 1149.1 controller, instruction and data registers

SRAMs, clock gates, synchronizers and reset synchronizers are used only
through their wrappers: ``rbs_sram_1p_512x16``, ``rbs_sram_1p_512x32``,
``rbs_sram_1p_512x64``, ``rbs_sram_2p_512x32``, ``rbs_sram_2p_256x32``,
``rbs_clock_gate`` (``sg13g2_slgcp_1``), ``rbs_sync`` (two flops) and
``rbs_reset_sync`` (three flops).

Packer pipeline
---------------

The packer issues one placement a cycle, with no bubble between frames, and
each placement merges into its slot 8 cycles after it is issued. An SRAM
request leaves flops in one cycle, the macro is read in the next, and its
data is used in the cycle after that, because every macro output goes
straight into a read register.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Cycle
     - Step
     - Work
   * - 0
     - Layout address
     - The placement counter gives the layout bank (index bits 10:9) and the bank address (bits 8:0). A frame is admitted with its first placement.
   * - 1
     - Layout request
     - The layout macro samples the request from flops.
   * - 2
     - Layout read register
     - The macro output is captured in the wrapper's read register.
   * - 3
     - Decode and signal request
     - The placement of the selected bank is decoded, and its signal index is loaded into the port B request flops of the signal macros.
   * - 4
     - Bypass compare
     - The signal macro samples the request, and the index is compared with the full-word write that port A makes in the same cycle.
   * - 5
     - Signal read register
     - The macro output is captured in the read register.
   * - 6
     - Bank select, bypass and width mask
     - The word of the selected bank, or the word forwarded from port A, is masked to the placement's width.
   * - 7
     - Shift
     - The value is shifted to its bit position in a 64-bit word, its bytes are reversed for a big-endian placement, and each half is put on the bus of its lane's parity.
   * - 8
     - Merge
     - The slot's two 32-bit lanes at that position take the word where the mask is 1.

A signal of up to 32 bits fits in the 64-bit word at any bit position and in
either byte order, since the field starts at most 31 bits into the word.

A slot holds 16 lanes of 32 bits, each with a valid bit. A frame's first
merge allocates the slot and clears its valid bits, and a lane that is not
valid reads as 0, so the clear costs no cycle. A frame with no placements is
issued once as a clear-only placement that reads no layout entry and carries
the end of the frame.

A frame is admitted only when its slot will be free by its first merge, its
``L + 1`` words fit in the egress buffer and the E2E unit's frame queue has
room. The packer reserves the words at admission, and the egress unit
releases a word when it reads it. Nothing after admission waits, so every
placement merges 8 cycles after its issue. The packer knows when a slot
becomes free, because the E2E unit starts a frame in the cycle after its
last merge when it is idle and then reads one beat a cycle.

A placement write is refused when the placement passes bit 511 of the slot.
A layout entry does not know which frame uses it, since frames may share
entries and a descriptor may be written after its placements, so the write
cannot be checked against the frame's length. The E2E unit clears the bytes
past the frame's length instead.

Sustained rate
--------------

The packer keeps its rate while a slot is free whenever it admits a frame. A
slot is held from the frame's first merge until the E2E unit's last read of
it, for

.. math::

   H = P + L

cycles, where ``P`` is the number of the frame's placements (1 for a frame
with none) and ``L`` its payload beats. Any cycle in which a finished frame
waits for the E2E unit adds to ``H``.

A slot freed by one frame is taken by the frame ``NUM_SLOTS`` places later,
which the packer reaches ``NUM_SLOTS x P`` cycles after it started the first.
The rate is therefore sustained while

.. math::

   \mathrm{NUM\_SLOTS} \times P \ge P + L

with ``P`` and ``L`` taken as averages over any ``NUM_SLOTS`` consecutive
frames. Two more conditions hold on average as well. ``P`` is at least 2,
because the scheduler gives a frame every two cycles, and ``P`` is at least
``L + 1``, because the E2E unit takes ``L + 1`` cycles a frame.

The peak workload is the longest list that can be due in one slot. It holds
all 512 frames, with 2,048 placements (``P = 4``) and 8-byte payloads
(``L = 1``), while an update arrives every cycle. Updates use port A of the
signal memory only, so they take no cycle from the packer. Then ``H = 5``,
and ``NUM_SLOTS x P`` is 12 for three slots and 16 for four. The scheduler
and the E2E unit need 2 cycles a frame each, well within 4.

The egress unit reads committed words ahead of its output register. A word
takes five cycles from its read request to the output register (request
flops, macro read, read register, read-ahead entry, output register), so the
unit keeps eight words in that loop, and the stream carries one beat a cycle
while ``m_egr_tready`` is high. With P = L + 1 the E2E unit and the egress
stream are busy at every cycle, and frames leave P cycles apart.

The workload run of the testbench measures the rate as placements merged per
1,000 cycles, over a window of at least 1,024 cycles in which the packer
always has a frame job. The measured figure is given in the README's results
table.

E2E unit
--------

The E2E unit reads a frame's payload beats from its slot, one a cycle, and
then spends one cycle on the header, so a frame takes exactly ``L + 1``
cycles. A beat read in cycle ``s`` is written to the egress buffer in cycle
``s + 4``. On the way the alive counter is written into its byte, the bytes
past the frame's length are cleared, the CRC is computed, and the beats that
hold CRC bytes are patched. The header is written last and commits the
frame, so the egress unit never sees part of a frame.

The CRC takes two stages. The first shifts the covered bytes by up to seven
bytes, so that the last covered byte ends a beat, and applies the profile's
data matrix. The second makes one state update a beat, starting each frame
from a constant preset that the skipped zero bytes in front turn into the
profile's initial value. The feedback loop thus needs one matrix for each
profile. The covered bytes end where the CRC field begins, so the CRC is
final when the first beat that holds a CRC byte reaches the patch stage.

Scheduler and timing wheel
--------------------------

``heads[slot]`` holds a valid bit and the first frame of the slot's list,
and ``links[frame]`` a valid bit and the next frame. Each tick advances the
current slot and then walks it. From a rising edge at the ``tick`` pin to
the first frame job takes about 15 cycles: two in the synchronizer, then the
pending tick count, the head read and the first frame.

The scheduler starts a work item every other cycle. An item is the start of
a walk, which reads the slot's head, a frame of the walk, an on-change
frame, an ``INSERT`` or a configuration access. A frame item reads the
descriptor and the link in its first cycle and has the data two cycles
later. It writes the descriptor back and reads the target slot's head in its
fourth cycle, writes the head in the fifth and the link in the sixth.
The descriptor, head and link memories are single-port, and each is used at
most once a cycle. A frame of the walk takes its index straight from the
link read data, so a long walk runs at exactly two cycles a frame. A walk
visits at most 512 frames, so a corrupt list cannot hang the engine. Frame
jobs wait for the packer in a 4-entry job queue.

The scheduler owns the ``listed`` bit and the alive counter of every
descriptor and writes them back through the macro's bit mask, so a
descriptor commit from configuration never overwrites them. When an item
reads a descriptor that the item before it is still writing back, the
scheduler forwards the written counter and ``listed`` bit. This covers a
wheel frame after a wheel frame, a wheel frame and an on-change frame in
either order, two on-change frames and an ``INSERT``, so a frame served
twice in a row counts up by one each time. Two inserts into one slot need no
forwarding, because each head read and write finish before the next head
read.

After a core reset and after MBIST the scheduler runs the wheel clear for 512
cycles. It writes every head invalid and, through the bit mask, every
``listed`` bit and alive counter to 0, one address a cycle in the head and
descriptor memories at once.

Update ingress
--------------

The update ingress registers each beat at the pin and writes its value
through port A of the signal memory two cycles after accepting it, in the
same cycle as it pushes the trigger. Every full-word write on port A is
offered to the packer's bypass in that cycle.

Configuration
-------------

The configuration slave registers ``AW``, ``W`` and ``AR`` at the pins and
takes a write first. A register access answers 4 clk_cfg cycles after the
handshake of ``AW`` and ``W`` (or of ``AR``), so a ready master completes
``B`` (or ``R``) at the fifth rising edge. A memory access adds the time
that the memory's owner takes to serve it.

Requests cross from clk_cfg to clk_core in held registers marked by a
toggle, and the answer returns the same way. The two clocks are related, so
the toggles carry no synchronizer. The bridge keeps its own copy of the
request payload from the take to the answer, and the payload registers have
no reset.

A reset of one domain alone must not let the other domain take a stale
toggle for a request or an answer. Each side reads the other domain's
synchronized reset as its flag, and a received toggle passes through one
flop, so the flag is always seen before a toggle that the reset cleared.
While the flag is set, both ends of every toggle are held at 0, the ready
outputs are low, and an accepted access ends with ``SLVERR``. The bridge
finishes a request that it has already taken and never answers it.

Write, interrupt and walk timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two clocks are edge-aligned and the slave takes one access at a time, so
every step of a configuration access falls on a fixed clk_core edge. Count
the edges from the clk_cfg edge at which the slave takes the later of ``AW``
and ``W`` (or ``AR``), edge 0. The slave starts the access and toggles the
request at the next clk_cfg edge, edge 2. The bridge registers the toggle at
edge 3, takes the request at edge 4, checks it in the next cycle and raises
the request of the memory's owner at edge 5. Each owner then serves it as
follows.

* The packer gives the layout port to the access in the cycle after edge 5
  instead of issuing a placement, so the macro takes the access at edge 7 and
  the packer reads no placement at that edge. A read at edge 6 or earlier
  returns the old entry, and a read at edge 8 or later the new one. A read
  of a layout word stalls the packer in the same way.
* The update ingress plans its port slot in the cycle after edge 5 and loads
  the port stage at edge 7, so port A writes the signal at edge 8. A packer
  read of that word at edge 8 takes the written word by forwarding, and
  ``s_upd_tready`` is low at edge 7. A partial write is not forwarded. When
  the packer reads its word at the edge of the write, the port stage keeps
  the write for the next edge, so each consecutive read of that word delays
  it by one edge and takes the old value. The first such collision holds the
  packer's issue for one cycle, and the gap reaches the signal port four
  edges later at the latest, so the write lands by edge 12. ``s_upd_tready``
  is then also low at edge 8 and at each edge that the write waits.
* The scheduler takes a request only in its choice cycles, which are every
  other cycle, and uses the memory at the end of the next cycle. Its phase is
  set when the core reset is released. The choice cycles begin three edges
  after the first edge that samples ``rst_core_n`` high, and every second
  edge after that. If that edge is a clk_cfg edge, the cycle after edge 5 is
  a choice cycle and the descriptor, head or link is written at edge 7,
  otherwise at edge 8. A commit is not chosen while the scheduler holds a
  read of the same descriptor that it has not yet written back. The frame's
  write-back comes three edges after its read, and the commit follows the
  write-back by one edge. The scheduler reads descriptors only at edges of
  the commit's parity, so a read two edges before the commit returns the old
  descriptor and a read two edges after it the new one.

An update taken at the pin at edge A is written and forwarded at edge A + 2,
or one edge later when a configuration access takes the port at that edge,
and later still while a partial write waits there.

``EVENTS`` is kept in the bridge. When an event sets its bit at edge E, the
bridge's interrupt flag follows at E + 1, and the slave registers ``irq`` at
the first clk_cfg edge from E + 2 on.

* A tick is taken through two flops and an edge detector. When a tick whose
  first sampling edge is t overflows the pending count, the scheduler flags
  it at t + 2, bit 0 is set at t + 3 and ``irq`` rises at the first clk_cfg
  edge from t + 5 on.
* The bridge sets bit 2 of an access error at the end of the check cycle,
  edge 5, and answers at the same edge, so ``irq`` rises at edge 8 together
  with ``BVALID`` or ``RVALID``. An ``INSERT`` that the scheduler refuses is
  answered later. The scheduler takes it in its first choice cycle and
  answers three edges after reading the descriptor, so the bridge sets bit 2
  at edge 10 (choice cycle after edge 5) or 11. ``irq`` rises at edge 12 or 14, and ``BVALID`` at edge 14 in
  both cases.
* A write of ``IRQ_ENABLE`` or ``EVENTS`` takes effect in the check cycle,
  so ``irq`` follows it at edge 8.

A tick first sampled at edge t counts as pending at edge t + 2. On a quiet
engine the scheduler picks the walk in its first choice cycle C from t + 2
on, so C is t + 2 or t + 3, and reads the slot's head at C + 5. It picks
the first frame as soon as the head read data is at hand, reads its
descriptor and link at C + 8, and hands the frame job to the packer at
C + 11. The packer moves the job into its buffer and then into its current
frame at the next two edges and issues the first placement, which the layout
memory reads at C + 15, that is t + 17 or t + 18. A walk whose frames are not
sent visits a frame every two cycles, so the scheduler flags the walk limit
of a 512-frame walk at C + 1032, bit 1 is set at C + 1033 and ``irq`` rises at
the first clk_cfg edge from C + 1035 on.

The scheduler refuses an ``INSERT`` by the ``listed`` bit that it reads with
the frame's descriptor, and a walk clears that bit when it drops a frame.
When the walk sends none of the frames ahead, it picks its k-th frame in the
choice cycle C + 2k + 4, reads its descriptor at C + 2k + 6 and writes it
back at C + 2k + 9. The ``INSERT`` is chosen ahead of the walk in the first
choice cycle from edge 5, that is H + 5 in phase A and H + 6 in phase B. An
``INSERT`` chosen in the frame's choice cycle or earlier takes that cycle
from the walk and reads the bit before the walk has cleared it, so it is
refused. One chosen a choice cycle later reads the descriptor at
C + 2k + 8, before the write-back, and takes the cleared bit by forwarding,
so it is taken. H − S is even in phase A and odd in phase B, and C is t + 2
when t − S is odd and t + 3 when it is even. The ``INSERT`` of the k-th frame
of a list that ``INSERT`` built is therefore refused up to H = t + 2k + 2 and
taken from t + 2k + 3 in phase A, and refused up to t + 2k + 1 and taken from
t + 2k + 2 in phase B. For the third frame this gives 8 and 9 in phase A and
7 and 8 in phase B, which the bench's access error test measured in both
phases at the periods of both grades (Run 025: bench update, step 1) and
now checks.

The current slot changes when the walk is picked, at C + 2. A tick that is
pending behind a walk is picked as soon as the walk has seen the clear link
of its last frame, in the choice cycle two cycles after that frame's
descriptor and link read, so the slot then changes four edges after the
read. A read of ``STATUS`` samples every bit at the end of the bridge's
check cycle, edge 5, so it shows a change made at edge 4 or earlier. A
trigger taken at the pin at edge A reaches the event queue at A + 2, and the
scheduler reads the frame's descriptor at the end of the cycle after its
next choice cycle, at A + 4 or A + 5. Every frame job enters the job queue
three edges after its descriptor read and takes four more edges to the
packer's first read, so no frame's first placement is read sooner than seven
edges after its descriptor.

On a quiet engine, the last placement of a frame, read at edge R, merges at
R + 7, and the E2E unit starts the frame in the next cycle. It reads the L payload beats and
then the header, one a cycle, and writes each to the egress buffer four
cycles after its read, so the header's write commits the frame at R + L + 11.
The egress unit reads the header back and presents it five cycles later, at
R + L + 16, when the stream is idle and ``m_egr_tready`` is high. From the
tick this is t + 17 or t + 18, plus ``max(P, 1) - 1`` for the frame's other
placements, plus L + 16.

Nothing but a configuration access to the layout memory, or the one-cycle
hold of a partial signal write's first collision, stops a frame once its
first placement has issued, because every check is made at admission and
nothing after the issue stage waits. The first placement of a
frame waits for the job, the assembly slot, room in the egress buffer and
in the E2E unit's frame queue. Under load these hold it for as long as the
walks ahead of it and the egress stream take, with no upper bound.

The directed probe ``make figures`` confirmed every figure of this section
on the release RTL, the access error figures on the release 1.5 copies and
the sample edge of ``STATUS`` bits 4 and 5 on the release 1.3 and 1.5
copies, at the periods of both grades. It does not measure the ``INSERT``
boundary, which only the access error test checks.

Memories
--------

The engine has 13 macros. Instance names follow the roles.

.. list-table::
   :header-rows: 1
   :widths: 10 26 14 20 30

   * - Instances
     - Macro
     - Size (um)
     - Contents
     - Ports used
   * - V0 to V3
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - Signal values, 512 each, 2,048 in all
     - Port A: updates write, configuration reads and writes. Port B: the packer reads
   * - L0 to L3
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - Placements, 512 each, 2,048 in all
     - The packer reads, configuration reads and writes
   * - D
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - Descriptors, one a frame
     - The scheduler reads and writes back, configuration commits and reads
   * - H
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.80 x 191.34
     - Wheel heads, one a slot
     - The scheduler, configuration while stopped
   * - K
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.80 x 191.34
     - Wheel links, one a frame
     - The scheduler, configuration while stopped
   * - E0, E1
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - Egress buffer, 256 beats, bits 31:0 in E0 and 63:32 in E1
     - Port A: the E2E unit writes. Port B: the egress unit reads

The macro area is 1.355 mm2. Every macro's output goes straight into a read
register in the wrapper, beside the macro's pins, with no logic in between.
The register loads only in the cycle after a read, so read data is valid two
cycles after the request and holds until the next read. ``A_DLY`` and
``B_DLY`` are tied to 1.

The two-port macros have no collision logic of their own, and requests that
meet are resolved as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Memory
     - Case
     - Rule
   * - V0 to V3
     - Port A writes a whole word that port B reads in the same cycle
     - The packer takes the written word from the ingress, in cycle 6 of its pipeline
   * - V0 to V3
     - A configuration write with a partial strobe meets a port B read of its word
     - The write waits one cycle, and again in each further cycle in which port B reads its word, since the bytes that it leaves unwritten are not at hand. The first collision holds the packer's issue for one cycle, so the wait ends within four cycles
   * - V0 to V3
     - A configuration access waits while updates arrive every cycle
     - The access takes port A for one cycle, or for a partial write one more and one for each cycle that it waits, and the update is held
   * - L0 to L3
     - A configuration access meets the packer
     - The access takes one cycle, in which the packer issues nothing
   * - D
     - A configuration commit or read meets the scheduler
     - The access takes one cycle, never between the scheduler's read and write-back of one frame
   * - H, K
     - A configuration access while the engine runs
     - Refused before it reaches the memory
   * - E0, E1
     - Port A and port B on one address
     - Cannot happen, because the egress unit reads committed words only and the packer reserves the words of a whole frame before it admits it

The timing figures below come from the kit's Liberty for the five macro
kinds, interpolated at a clock slew of 0.20 ns and input slews of 0.10 ns at
the slow corner (1.08 V, 125 C), and at 0.10 ns and 0.05 ns at the fast
corner (1.32 V, -55 C), with 5 fF on the read data output. Each figure is the
worse of rise and fall, ports A and B and the BIST pins have the same
figures, and times are in ns. A negative setup means that the input may
still change that long after the clock edge.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 10 10 10 10 8 8

   * - Macro
     - Clock to output, slow
     - Clock to output, fast
     - Setup of address, slow
     - Setup of data and mask, slow
     - Hold of address, slow
     - Hold of data and mask, slow
     - Hold of address, fast
     - Hold of data and mask, fast
   * - 1P 512x16
     - 6.32
     - 2.32
     - -0.69
     - -0.54
     - 0.94
     - 0.71
     - 0.38
     - 0.28
   * - 1P 512x32
     - 6.45
     - 2.37
     - -0.69
     - -0.72
     - 0.94
     - 0.88
     - 0.38
     - 0.34
   * - 1P 512x64
     - 6.48
     - 2.38
     - -0.69
     - -0.80
     - 0.94
     - 1.02
     - 0.38
     - 0.39
   * - 2P 512x32
     - 6.62
     - 2.42
     - -0.69
     - -0.83
     - 0.94
     - 1.01
     - 0.38
     - 0.38
   * - 2P 256x32
     - 5.33
     - 1.94
     - -0.69
     - -0.83
     - 0.94
     - 1.01
     - 0.38
     - 0.38

The memory enable needs 0.35 ns of setup and 0.47 ns of hold at the slow
corner, and 0.17 ns and 0.22 ns at the fast corner. Hold grows by about
0.09 ns for each 0.1 ns of clock slew and falls by about as much for each
0.1 ns of input slew.

These figures set two rules. With the 5% derate, the slowest clock to
output is 6.95 ns, so no logic fits between a macro and its read register.
The egress macros read out about 1.3 ns sooner than the 512-word ones. The
hold at the inputs is longer than a register's clock to output, so the
macro clock pins are planned to arrive about 0.8 ns before those of the
registers that feed and capture them at the slow corner. That leaves the
launching register 0.22 ns of the 1.02 ns hold to cover with its own delay,
and gives the read path 8.333 - 0.25 - (6.95 - 0.8) = 1.93 ns for the wire
and the read register's setup. The early arrival is rechecked at the fast
corner, where it shrinks with the tree's delay and the hold is 0.39 ns or
less.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Clock
     - func, mbist
     - scan_shift, scan_capture
     - Contents and relation
   * - clk_core
     - 8.333 ns
     - 40 ns
     - Engine, memories, MBIST controller and collars
   * - clk_cfg
     - 16.666 ns
     - 40 ns
     - AXI4-Lite slave and its registers. From the same source as clk_core, with every rising edge aligned to every second clk_core rising edge
   * - tck
     - 40 ns
     - 40 ns
     - TAP and its data registers, asynchronous to both

The uncertainty is 250 ps for setup and 50 ps for hold on every clock. The
clk_cfg period is exactly twice 8.333 ns in the constraints, the design
description and the testbench, since 16.667 ns would let the edges drift
apart by 1 ps a cycle. Paths between clk_core and clk_cfg are timed as
synchronous paths, and the sign-off configuration lists the two as related
clocks.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 22 48

   * - Signal
     - From, to
     - Scheme
   * - Configuration requests and answers
     - clk_cfg, clk_core both ways
     - Held registers and a toggle, timed as synchronous paths
   * - Reset flags
     - clk_core, clk_cfg both ways
     - The other domain's internal reset, timed as a synchronous path
   * - MBIST start and macro mask
     - tck to clk_core
     - Start through ``rbs_sync``, mask held stable while start is set
   * - MBIST done and results
     - clk_core to tck
     - Done through ``rbs_sync``, results held stable once done is set
   * - ``tick``
     - Port to clk_core
     - ``rbs_sync``, then a rising-edge detector
   * - ``rst_core_n``, ``rst_cfg_n``, ``trst_n``
     - Ports to their domains
     - ``rbs_reset_sync``

Crossings between asynchronous clocks are bounded by ``set_max_delay`` with
``set_false_path -hold``, never by clock groups.

Speed grades
~~~~~~~~~~~~

The block is built in two grades of the same RTL, named by the clk_core
frequency. The 120 MHz grade is that of release 1.0. You select a grade with
``GRADE`` in make, which also sets it for the constraints, the design
description and the sign-off configuration. Everything else in this
specification holds for both grades.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 25 25

   * - Grade
     - clk_core
     - clk_cfg
     - Bound of one core period
     - Bound of half a core period
   * - 120 (default)
     - 8.333 ns
     - 16.666 ns
     - 8.0 ns
     - 4.0 ns
   * - 150
     - 6.666 ns
     - 13.332 ns
     - 6.4 ns
     - 3.2 ns

At 150 MHz clk_cfg is 13.332 ns, exactly twice 6.666 ns, for the same reason
as at 120 MHz: 13.333 ns would leave a 1 ps setup window at every clk_cfg to
clk_core transfer. ``tck`` stays at 40 ns, and both scan modes stay at 25 MHz
on both functional clocks.

The bounds are 96% of one or of half a core period, rounded to 0.1 ns. The
bound of one core period keeps the 250 ps setup uncertainty in hand, and the
half-period bound leaves 0.167 ns at 120 MHz and 0.133 ns at 150 MHz. The
bound of one core period holds the MBIST start and mask from tck into clk_core and the done flag and
results back. Start passes two synchronizer flops and the mask is taken one
cycle after the synchronized start rises. The first flop can take start at
the first core edge after its launch, so a mask bit that arrives within one
core period is stable at least a cycle before it is taken. Done returns
through two flops of tck, and the results have been stable since the core
cycle in which done was set. The bound of half a core period holds the wire
from ``rst_core_n``, ``rst_cfg_n``, ``tick`` and ``trst_n`` to the first flop
of their synchronizers, and the scan ports in operation, whose flops are
placed at their pins.

SRAM clocks at 150 MHz
~~~~~~~~~~~~~~~~~~~~~~

At 6.666 ns the macros' read paths bind. Timed at 150 MHz, the routed layout
of release 1.0 misses setup at 320 read registers (the worst is layout L3 at
-0.233 ns, then V0 to V3 at -0.13 to -0.21 ns), while every other class of
path keeps its margin: the SRAM inputs keep 0.707 ns of setup and 0.051 ns of
hold at the fast corner, the ports 3.2 ns, the clk_cfg and clk_core
transfers 1.6 ns, and one counter of the configuration bridge misses by
4 ps. The read register takes the macro's output with no wire delay to
speak of (under 1 ps in the worst path), so moving it nearer the pins gains
nothing.

A read register needs its clock later than the macro's by at least
``1.05 x Tco + Tsu + 0.25 - T``, with the clock to output ``Tco`` from the
table above, the register's setup ``Tsu`` of about 0.33 ns at the slow corner,
and the period ``T``. The flow keeps a further 0.15 ns for the routes.

.. list-table:: Read lead needed at the slow corner, in ns
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macro
     - 120 MHz
     - 150 MHz
     - 150 MHz with 0.15 ns kept
     - Instances
   * - 2P 512x32
     - none
     - 0.87
     - 1.02
     - V0 to V3
   * - 1P 512x64
     - none
     - 0.72
     - 0.87
     - D
   * - 1P 512x32
     - none
     - 0.69
     - 0.84
     - L0 to L3
   * - 1P 512x16
     - none
     - 0.55
     - 0.70
     - H, K
   * - 2P 256x32
     - none
     - none
     - none
     - E0, E1

The macro's clock pins keep their place about 0.8 ns ahead of the registers
around them, which the hold at the macro inputs sets in both grades. The
wrapper's read registers sit behind a clock gate of their own, which makes
their clock about 0.35 ns later than that of their ungated neighbours, so
the tree alone gives the read registers a lead of 0.57 to 0.91 ns (release
1.0). Where a macro's read path keeps less than 0.15 ns, the flow puts delay
cells ahead of the read clock gate, which clocks nothing but the registers
behind the macro's outputs, until the margin is met. The paths that start at
those registers keep 0.9 ns or more at 150 MHz, and their hold at the fast
corner 1.48 ns or more, so each read gate can move by up to 0.5 ns. Hanging
the macro itself higher on the tree was tried first and dropped. Only the
trunk nets near the root arrive early enough, and each long branch wire
hung on a trunk makes every register below it later. In the first trial at
150 MHz the register tree arrived 1 ns later once seven branches hung on the
root nets. At 120 MHz every read path keeps over 1.4 ns and no delay cell is
added.

Resets
------

Each clock domain has its own reset, which asserts and releases through the
three flops of its ``rbs_reset_sync``, except the TAP's, which asserts at once
(see below). The first flop samples the port, the
second resolves a sample taken near an edge of the port, and the third drives
the domain's reset. The memory enables are blocked from the second flop, so
every memory is idle from the cycle before the registers clear. An
asynchronous assertion could clear a register while a macro samples its
inputs, and corrupt the word being written. In test mode the port drives the
reset directly. What each reset does alone and its minimum low time are
given in Interface of rbs_top, section Resets.

A low time of ``N`` cycles of the domain's clock is sampled low at least
``N - 1`` times, because only the first or the last edge in the window can
fall too close to a change of the port. The internal reset therefore lasts
at least ``N - 1`` cycles. At power-up the same low time fills the three
flops, which have no reset of their own.

For ``rst_core_n``, four clk_core cycles give at least three cycles of core
reset. The clk_cfg domain sees the core's reset at its next edge, at most two
clk_core cycles after the core reset begins. From that edge on, the clk_cfg
ends of every toggle read 0, its ready outputs are low, and an access that it
has already accepted completes with ``SLVERR``. The core's receiving flops
take their first sample after at least three cycles of reset, so they find
the toggles at 0 and cannot take a stale toggle as a new request. The wheel
clear that follows is not part of the reset and takes 512 cycles with
``busy`` set.

For ``rst_cfg_n``, four clk_cfg cycles give at least three cycles of
configuration reset, which is six clk_core cycles. clk_core sees the flag one
cycle after the configuration reset begins and holds its toggle ends at 0, so
the configuration side leaves reset on toggles that are already 0. A request
that the engine has already taken completes inside it and its answer is
dropped, so the length need not cover the request.

IEEE 1149.1 puts the TAP into Test-Logic-Reset as soon as TRST* is low,
with TCK stopped if need be. The TAP's synchronizer therefore clears its three
flops from ``trst_n`` itself (``ASYNC_ASSERT``), so the TAP's reset asserts
at once, and only the release waits for three tck edges, which is why the
TAP stays in Test-Logic-Reset for three tck edges after ``trst_n`` rises.
The TAP drives no memory, so an asynchronous assertion there corrupts
nothing. Its flops are on tck and off the chains. The TAP shares no toggle with clk_core. The MBIST start
reaches clk_core as a level through ``rbs_sync``, and a run starts only on a
rising start, so clearing ``MBIST_CTRL`` lets a run in progress complete.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - clk_core 8.333 ns (6.666 ns at 150 MHz), clk_cfg 16.666 ns (13.332 ns), tck 40 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - scan_shift
     - clk_core, clk_cfg and tck at 40 ns
     - ``scan_en`` 1, ``test_mode`` 1
   * - scan_capture
     - clk_core, clk_cfg and tck at 40 ns
     - ``scan_en`` 0, ``test_mode`` 1
   * - mbist
     - As func
     - ``scan_en`` 0, ``test_mode`` 0, the BIST enables of the macros 1

In test mode the memory enables of both ports, functional and BIST, are held
at 0, so shifting writes no memory, and the reset synchronizers are bypassed.

Production test
---------------

Scan
~~~~

Full scan uses ``sg13g2_sdfrbp_1`` flops and ``sg13g2_slgcp_1`` clock gates,
whose scan enable opens the gate during shift. Eight chains run from
``scan_in[i]`` to ``scan_out[i]``. They are ordered by placement and stitched
after global placement, and their lengths are within 8 flops of each other.
A lockup latch (``sg13g2_dllrq_1``) is inserted wherever a chain passes from
one of the clk_core and clk_cfg trees to the other. The tck flops of the TAP
are not on the chains, because the TAP is the test access and is held in
reset during scan. No chain ends on the first flop of a synchronizer. In the
150 MHz grade no flop behind an SRAM read clock gate starts or ends a chain,
because those flops are clocked late on purpose (Clocks, SRAM clocks at
150 MHz) and a scan port would see that delay as skew.
``scan_en`` reaches every scan flop and clock gate through a buffer tree.

Neither scan nor MBIST would otherwise see the functional wiring into the
macros, because the memory enables are held at 0 in test mode and MBIST uses
the BIST ports. Every collar therefore holds scan observation flops over its
macro's functional inputs. For each port, four flops take the XOR of the
enables, of the address, of the data and of the mask. The enable that a
collar reads is the one that the macro pin receives, behind the wrapper's
test-mode gate. The flops are clocked through a clock gate only in test mode
and carry a keep attribute, because nothing reads them until the chains are
stitched.

The layout completes the observation in three places:

- At the floorplan, every tied functional input gets tie cells of its own
  macro, seven pins to a tie net, and the tie nets of a macro feed a small
  AND tree into one of its collar's observation flops whose input is
  constant. The tree gives that flop the same constant, so a tie net stuck at
  its opposite value flips the captured bit.
- After routing, a layout stage moves each XOR input onto the net that drives
  the matching macro pin, because synthesis and repair leave it upstream of
  the repeaters. Where synthesis let two inputs cancel in the parity (a write
  enable beside its inverse, or one signal on several pins), the stage joins
  the two pin nets by an XOR gate, which is 0 in a working design, and ORs
  such terms into the D input of one flop through one more XOR gate. A pin
  net with no partner, or one that drives its partner through a repeater (a
  read enable made by inverting the write enable, where a fault on the write
  enable would reach both inputs and cancel), pairs with a copy of its
  driving gate, or else with a pin net of the same logic at another macro. A
  pin net that already has 8 loads first gives half of them to a buffer, so
  that the observing gate stays within the fanout limit. The stage then holds
  the pin nets against later repair.
- The same stage buffers every tree net longer than 200 um, because the
  smallest XOR gate can't drive such a wire within the slew limit.

A scan shift simulation runs a pattern through every chain, and a scan
capture check (``make scan-capture``) simulates every stuck-at-0 and
stuck-at-1 fault on every net that drives a functional SRAM input, tie nets
included, on the routed netlist. Each fault's copy of the netlist gets the
same pseudo-random patterns as the fault-free netlist, and a fault is
detected when a captured bit differs. Two classes cannot be detected by
construction and are listed with their reason: a tie net stuck at its own
value, which is the fault-free netlist, and an enable stuck at 0, because
test mode holds every macro enable at 0. Every other fault must be detected.

The pattern count follows from the trees. Each tree passes a change at one
input on to its flop in every pattern: a parity tree does so by
construction, and the OR and AND trees of the pair and tie terms do so
because all their other inputs hold, in a working design, the value that lets
it through. A fault is therefore detected in the first pattern that drives its
net to the opposite of the stuck value. With a chance ``q`` of that in each
pattern, ``N`` patterns miss it with a chance of ``(1 - q)^N``. The check
computes ``q`` for every fault from the scan flops, each loaded at random,
through the cell functions of the Liberty file, with the inputs that the
capture setup holds (``test_mode`` 1, ``scan_en`` 0 in capture, resets
released, TAP in reset) as constants. It then takes the smallest ``q`` of
the faults that can be excited, and sets ``N = ln(0.05 / F) / ln(1 - q)``,
so that the expected number of undetected faults among the ``F`` listed
stays below 0.05. Gate inputs count as independent, so ``q`` is an estimate
where logic reconverges. On the closing layout (run 013) the smallest ``q``,
0.25, belongs to data inputs of the descriptor memory, and with 1,251 faults
that can be excited ``N`` is 36 patterns. The check prints its derivation with
every run.

Logic that a functional ECO adds in front of a scan flop rarely passes a
fault with random loads: an AND of nine flops is 1 in one pattern of 512.
For such cells, the metal ECOs of releases 1.3 to 1.5 ran a second check at
their own commits. ``make scan-capture-cells CAPTURE_CELLS=REGEX`` lists a
stuck-at-0 and a stuck-at-1 fault on the output net of every cell whose
instance name matches, and finds top-up patterns instead of deriving a count.
For each fault it searches the cone between the scan flops and the observing
flops, using the Liberty cell functions, for flop values that excite the
fault and carry it to a flop's D pin whatever the other sources hold. Tests
that set no flop to different values share a pattern. The capture bench
loads the chosen values into those flops (``+force``) and the generator's
bits into all others, so the check still compares whole unloads. A fault
for which no values of any source of its cone, scan flops, inputs and macro
outputs alike, give a test is listed as redundant, and the search proves
this by exhausting the cone. Every other fault must be detected in the
simulation. A fault that needs a source that capture does not set, or whose
search gives up after ``CAPTURE_DECISIONS`` decisions, is reported as missed
with that reason, and the check fails.

MBIST
~~~~~

MBIST runs March C- on the selected macros at once, at 120 MHz, through
their BIST ports, and is started and read through the TAP. Each operation
takes one cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Element
     - Single-port, operations
     - Two-port, operations
   * - up(w0)
     - 1
     - 1, port A
   * - up(r0, w1)
     - 2
     - 2, read on port B
   * - up(r1, w0)
     - 2
     - 2, read on port B
   * - down(r0, w1)
     - 2
     - 2, read on port B
   * - down(r1, w0)
     - 2
     - 2, read on port B
   * - up(r0)
     - 1
     - 1, port B
   * - up(r0), port A
     -
     - 1
   * - Per address
     - 10
     - 11

The 512-word macros set the March at 11 x 512 = 5,632 operation cycles, and
the 256-word macros skip the upper addresses. Six more cycles end the run,
in which the BIST enables drop between idle cycles and the last compares
settle. The count from the first March cycle to ``done`` is therefore 5,638
cycles, 2,362 below the limit of 8,000.

Before the March, the controller drains the engine and waits for four idle
cycles in a row, and it raises the BIST enables with an idle cycle after
them. The drain depends on how fast the egress stream takes the frames in
flight and is not counted. When the March ends the engine is cleared as
after a core reset, because every memory then holds 0, and the wheel clear
is not counted either. The MBIST run of the testbench asserts completion
within 8,000 cycles, and the count of the last run, read from
``MBIST_STATUS``, is given in the README's results table.

Floorplan
---------

Utilization is the area of standard cells (without fill and decap) and
macros over the core area, at 56%. With 1.355 mm2 of macros and about
0.75 mm2 of cells after routing, the core needs (1.355 + 0.75) / 0.56 =
3.76 mm2. Only Metal5 crosses a macro, so north-south wiring passes between
macros, and every macro is placed in R0 or MX with its pin edge facing logic.
The kit's macros have all signal pins on their south edge in R0.

The core height follows from the west column, which holds the four
signal-value macros in two facing pairs above the south row of layout
macros.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - West column, from south to north
     - Height (um)
     - Reaches (um)
   * - Margin to the core edge
     - 20
     - 20
   * - Layout row (L0 to L3)
     - 191
     - 211
   * - Layout channel
     - 130
     - 341
   * - V0
     - 220
     - 561
   * - Channel V0, V1
     - 90
     - 651
   * - V1
     - 220
     - 871
   * - Update corridor
     - 150
     - 1,021
   * - V2
     - 220
     - 1,241
   * - Channel V2, V3
     - 90
     - 1,331
   * - V3
     - 220
     - 1,551
   * - Margin to the core edge
     - 24
     - 1,575

At 3:2 the core is then 2,360 by 1,575 um (3.72 mm2), which gives 56.6% with
0.75 mm2 of cells. The outline is recomputed from the post-route cell area
at RTL freeze. The west column already uses the whole core height, so a
smaller outline needs narrower channels or another arrangement of the
signal-value pairs.

At RTL freeze the outline was recomputed from the routed layout. Its standard
cells took 810,821 um2 without fill, so the core at 56% is 2,408.64 by
1,606.50 um (5,018 sites by 425 rows, 1.499:1), and the die, with the supply
bars along the north and south edges, is 2,427.84 by 1,644.30 um (3.99 mm2). The floorplan script
scales the planning values of the channels to this core, and the frozen
layout reaches 55.9%. The run table gives the run.

.. list-table:: Macro placement (core coordinates, planning values)
   :header-rows: 1
   :widths: 22 48 30

   * - Macros
     - Place (um)
     - Orientation
   * - L0 to L3
     - y 20 to 211, x from 20, 30 um apart
     - MX, pins north
   * - V0, V1
     - x 20 to 705, V0 y 341 to 561, V1 y 651 to 871
     - V0 MX, V1 R0, pins facing
   * - V2, V3
     - x 20 to 705, V2 y 1,021 to 1,241, V3 y 1,331 to 1,551
     - V2 MX, V3 R0, pins facing
   * - D
     - x 1,556 to 2,340, y 1,364 to 1,555
     - R0, pins south
   * - H, K
     - Below D, within x 1,556 to 2,340, y 1,083 to 1,274
     - MX, pins north
   * - E0, E1
     - x 1,637 to 2,340, E0 y 560 to 697, E1 y 817 to 954
     - E0 MX, E1 R0, pins facing

Each pair of facing macros shares one channel, so the read registers and
the collars of both sit in it. A 90 um channel is 23 rows of 3.78 um. The
channel between E0 and E1 is 120 um, because the E2E writes and the egress
reads of both macros share it. The layout channel is 130 um, because it also
holds the packer's first stages and the wiring from the layout row to the
centre. The 150 um corridor between the signal-value pairs holds the update
pins and the ingress logic. The packer sits between the signal channels and
the layout channel, the slots in the centre,
the E2E unit between the slots and the egress channel, and the scheduler and
event queue at the mouth of the channel between D and H, K. Configuration,
TAP and MBIST controller sit along the free north edge. A 20 um margin keeps
the macros off the core edge, so that wires can pass around them.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Span (um)
   * - West
     - Update stream (66 pins)
     - The corridor, y 871 to 1,021
   * - East
     - Egress stream (79 pins)
     - Below E0, y 20 to 560
   * - North
     - AXI4-Lite and ``irq`` (115), TAP (5), clocks, resets and ``tick`` (5), scan (18)
     - The free edge between V3 and D, x 705 to 1,556

Signals route on Metal1 to Metal5.

Power
-----

VDD and VSS each enter at six TopMetal1 pins, three on the north edge and
three on the south edge, under the chip's TopMetal2 straps. A TopMetal1 bar
along each of these edges joins its pins to vertical TopMetal1 straps across
the core. Metal5 straps run horizontally, also over the macros, where they
join the macros' Metal4 supply pins, and Metal1 rails feed the rows.
``VDDARRAY`` is tied to VDD. The block draws no TopMetal2.

The static drop limit is 2% per rail at 1.25 times the peak workload's
power. Static drop scales with current, so the limit is 2% / 1.25 = 1.6% at
the workload's own power, taken over the window that the workload run marks
with ``peak_start_ns`` and ``peak_end_ns``. The drop is counted from the tap
pins, and the chip's own drop to the taps comes on top of it. The power and
drop figures are given in the README's results table.

STATUS work bits (release 1.3)
------------------------------

Release 1.3 adds ``STATUS.pending`` (bit 4) and ``STATUS.sending`` (bit 5),
which Interface of rbs_top defines, as a functional ECO on the release 1.2
layout of each grade. The release RTL, constraints and flow stay as they are,
so that ``make`` still builds the release layout. The change to the RTL, the
testbench and the model is kept as patches in ``eco/status``, which make
applies to copies in the build folder.

Logic
~~~~~

Both bits are combinational terms of registers that exist already. Each
enters the bridge's read data register only when that register loads a
register read of ``STATUS`` in the check state, which the select below
decodes. The word index alone would also select every memory access at an
address 2 mod 8.

.. list-table::
   :header-rows: 1

   * - Term
     - Registers
     - Value
   * - select
     - bridge ``state``, ``decode_resp``, ``decode_unit``, ``write_q``, ``addr_q[2:0]``
     - check state, response ``OKAY``, no unit, a read, word index 2
   * - ``pending``
     - scheduler ``pending``, event queue ``count``, ingress ``update_valid`` and ``update_trigger``, ``port_valid`` and ``port_push``
     - a counted tick, a queued trigger, or a trigger in the pin or port stage of the ingress
   * - ``sending``
     - packer ``cur_valid`` and ``next_valid``; E2E ``queue_count``, ``done_count``, ``phase``, the valid bits of ``stage1`` to ``stage3``, ``egb_a_men`` and ``commit_ptr``; egress ``read_ptr``, ``out_ptr`` and ``m_egr_tvalid``
     - the inverse of the egress unit's idle term, which also releases the MBIST drain

Bit 4 of the read data becomes ``old | select & pending`` and bit 5
``old | select & sending``. Synthesis keeps no name for the egress unit's
idle term, which it merges into the MBIST drain's logic, so the ECO builds
the term again from the registers. It needs the two 9-bit pointer
comparisons of that term, and these set the size of the change.

Making the ECO
~~~~~~~~~~~~~~

``flow/status_eco.tcl`` reads the grade's final database and finds the two
read data registers and the 65 source registers by their names, stopping if
one is missing. It adds each gate at the point nearest to the cells on its
input nets, in the nearest run of fill cells wide enough for it, and removes
only that fill. No other cell moves. The ECO's gates drive their long nets
with a stronger cell, and repair may add buffers on new nets only, because
every start cell and net is marked don't-touch during it. Only the new nets,
the two nets that fed the read data registers' D pins and the 65 source nets
lose their wires and are routed again. The leftover gaps are filled again.
The changed RTL is synthesized as the reference of the equivalence check and
is not laid out.

Size
~~~~

The gates follow from the terms, with 4-input gates where the kit has them:

.. list-table::
   :header-rows: 1

   * - Term
     - Gates
   * - select
     - 3: ``nor4``, ``nor3``, ``and4``
   * - ``pending``
     - 7: three NOR trees of the counters, the ingress ``a22oi`` with a buffered copy of ``port_push``, a ``nand3`` and a ``nand2b``
   * - pointer comparisons
     - 27: 18 ``xor2``, four ``nor4``, a ``nand4`` and an ``or3``, with three buffers that carry pointer bits and the result across the egress unit
   * - rest of ``sending``
     - 6: four ``nor4``, a ``nand4`` and an ``or3``
   * - merge
     - 2: ``a21o``, one for each read data bit

That is 45 gates. The longest new net runs about 1 mm, from the egress unit
to the bridge, which a ``buf_4`` or an ``or3_2`` drives within the slew
limit, so repair is expected to add nothing. The bound on ``cells_added``
allows 10 buffers that repair may add, 55 cells in all. Fill cells do not
count as cells. ``nets_rerouted`` counts the 45 new nets, the 65 source nets
and the 2 former D nets, 112 in all, with up to 10 more for repair. The
router also moves some neighbouring wires where it makes room for the new
ones, and the bound allows one neighbour for every three routed nets: 122 +
40 = 162. ``cells_moved`` is 0.

Timing
~~~~~~

The new paths run from register to register on ``clk_core`` and get a whole
cycle, 8.333 ns at 120 MHz and 6.666 ns at 150 MHz. Every source net gains
one load, or two where a pointer bit serves two comparisons, which slows the
paths through it. The ECO stage therefore times every mode at both corners
before and after the change, compares the slack of every endpoint, and stops
if one fails or a slew, capacitance or fanout limit is broken.

Spare cells (release 1.4)
-------------------------

Each grade's layout carries islands of spare cells in its base layers, so
that a small logic fix needs new metal and via masks only. The islands are
placed as an ECO on the release 1.3 layout, in fill sites only. The function
does not change, and the netlist of the STATUS ECO's RTL stays the reference
of the equivalence check.

Island
~~~~~~

Every island holds the same 14 cells. Every input is tied to a tie cell of
the same island, and every output is left open, so that an unused spare
neither switches nor floats and draws only leakage.

.. list-table::
   :header-rows: 1

   * - Cells
     - Kit cell
     - Inputs tied to
   * - two inverters
     - ``sg13g2_inv_1``
     - ``low_0``
   * - NAND and NOR
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - ``low_0``
   * - AOI and OAI
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - ``low_1``
   * - multiplexer
     - ``sg13g2_mux2_1``
     - ``low_2``
   * - exclusive-or
     - ``sg13g2_xor2_1``
     - ``low_0``
   * - buffer for a long net
     - ``sg13g2_buf_8``
     - ``low_1``
   * - scan flip-flop
     - ``sg13g2_sdfrbp_1``
     - ``D``, ``SCD``, ``SCE`` and ``CLK`` to ``low_2``, ``RESET_B`` to ``high_0``
   * - tie cells
     - three ``sg13g2_tielo``, one ``sg13g2_tiehi``
     - drive ``low_0`` to ``low_2`` and ``high_0``

A tie net has at most 8 loads, the fanout limit of the cells' Liberty:
``low_0`` takes 8, ``low_1`` 7, ``low_2`` 7 and ``high_0`` one. An island
covers 197.77 um2, or 52.32 um of row. Each cell is named
``spare_ISLAND_KIND_INDEX`` (``spare_07_inv_1``, ``spare_07_tielo_2``), and
each tie net ``spare_ISLAND_low_N`` or ``spare_ISLAND_high_0``. The spare
flip-flops stay off the scan chains, so the chains, their lengths and the
lockup latches are those of release 1.3, and the spares' faults are
untestable by construction.

Placement
~~~~~~~~~

Islands stand along the macro channels and on a regular grid over the rest of
the standard-cell area.

A channel is a gap of at most 200 um between two stacked macros that holds
rows and that the pins of at least one of them face. Gaps of the same height
that meet across a row-free slot narrower than 40 um form one channel. The
channels hold the BIST collars and the SRAM read registers. Islands are
spread evenly along each channel's centre line, about 180 um apart.

.. list-table::
   :header-rows: 1

   * - Channel
     - x (um)
     - y (um)
     - Islands
     - Spacing (um)
   * - ``u_layout0``, ``u_layout1`` below ``u_value0``
     - 28.80 to 714.29
     - 229.14 to 370.44
     - 4
     - 171.37
   * - ``u_value0`` below ``u_value1``
     - 28.80 to 714.29
     - 590.21 to 687.96
     - 4
     - 171.37
   * - ``u_value2`` below ``u_value3``
     - 28.80 to 714.29
     - 1,289.51 to 1,387.26
     - 4
     - 171.37
   * - ``u_egress0`` below ``u_egress1``
     - 1,692.00 to 2,394.83
     - 726.65 to 854.28
     - 4
     - 175.71
   * - ``u_heads``, ``u_links`` below ``u_desc``
     - 1,893.60 to 2,396.80
     - 1,317.78 to 1,413.72
     - 3
     - 167.73

The gap between ``u_value1`` and ``u_value2`` and the one above ``u_egress1``
face no macro pins and are covered by the grid.

The grid is centred on the core. A grid point is dropped if it lies inside a
macro or within 10 um of one, inside a channel, or more than half a pitch
from every logic cell, since a spare serves only the logic around it.

Each cell of an island goes into the run of fill sites nearest the island's
point, the flip-flop first. Only the fill that a spare covers is removed, and
no other cell moves. The ECO stage (``flow/spares_eco.tcl``) finds the rows,
macros, pin edges, channels and fill by query, connects the supplies, routes
the tie nets alone, fills the gaps again and checks antennas and routing
markers. It stops if a start cell has moved or changed. A tie net listed in
``SPARES_REROUTE_NETS`` is routed again with Metal2 blocked over its long
Metal2 runs. At 150 MHz that is ``spare_18_low_2``, whose first route
sign-off's extraction leaves open (runs/021).

Count and size
~~~~~~~~~~~~~~

The area budget is 0.25% of the core area, 0.0025 x 3,869,480 um2 = 9,674
um2, which holds at most 48 islands. The channels take 19 of them. The grid
pitch is the finest multiple of 10 um from 200 um up whose islands, with the
channels', fit the budget. At 260 um the grid gives 31 islands and 50 in all,
and at 270 um it gives 22, so the pitch is 270 um with 41 islands, which
cover 8,109 um2. The floorplan is the same in both grades, and so are the
count and the islands' points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - ``cells_added``
     - 574
     - 41 islands of 14 cells, tie cells included. Fill cells are not counted.
   * - tie nets
     - 164
     - 41 islands of 4 tie nets
   * - ``nets_rerouted``
     - at most 328
     - the 164 tie nets, and one neighbour for each of them. An island takes fill under Metal2 wires that crossed it, and the router moves some of them to reach the new Metal1 pins. Measured: 263 at 120 MHz and 254 at 150 MHz.
   * - ``cells_moved``, ``cells_removed``
     - 0
     - Removed fill counts as neither.
   * - utilization
     - 56.19% to 56.40% at 120 MHz, 56.31% to 56.52% at 150 MHz
     - the islands' 8,109 um2 on the core area
   * - largest distance from a logic cell to its nearest island
     - at most 360 um
     - measured on the final layout, below

Distance to a spare
~~~~~~~~~~~~~~~~~~~

The ECO stage measures, for every logic cell, the distance from its centre to
the centre of the nearest island, and stops if the largest exceeds 360 um.
Fill, antenna diodes and the spares are not logic cells. The distance is
Manhattan and passes over the macros, because a fix's wire can cross a macro
on Metal5. Inside the grid, a cell lies at most one pitch (270 um) from a
point. Beside the macros, where points are dropped, a cell can lie farther,
and the bound allows a third of a pitch for that.

.. list-table::
   :header-rows: 1

   * - Grade
     - Logic cells
     - Largest distance
     - Where
   * - 120 MHz
     - 40,049
     - 335.97 um
     - (730.56, 1,619.73) um, the north edge beside ``u_value3``, from island 38
   * - 150 MHz
     - 40,170
     - 335.97 um
     - the same place, from island 38

With the islands of the channel between ``u_value0`` and ``u_value1`` left out
(``make spares-eco SPARES_LEAVE_OUT=u_value0/u_value1``), the largest distance
is 433.38 um, on a collar register in that channel, and the stage stops.

Timing and power
~~~~~~~~~~~~~~~~

The spares add no timing path, because their inputs are constant and their
outputs open, and a flip-flop with its clock tied low is idle in every mode.
Timing changes only where the router moved a neighbouring wire. The ECO stage
therefore times every mode at both corners before and after the change on its
own extraction, and compares the slack of every endpoint. The spares add only
their leakage to the power.

Access error fix (release 1.5)
------------------------------

Release 1.5 adds the access error event (``EVENTS`` bit 2), its interrupt
enable (``IRQ_ENABLE`` bit 2) and ``IDCODE`` version 1, as the interface
describes them, and makes the change in metal and via masks only. The fix
wires spare cells of release 1.4 in each grade. No cell is added, removed,
moved or resized, and the base layers stay those of release 1.4. The RTL
change is ``eco/access_error/rtl.patch``, applied after the STATUS ECO's
patches, and the netlist of the changed RTL, synthesized by the released
synthesis script, is the reference of the equivalence check.

Logic
~~~~~

The event is set in the cycle in which the bridge loads an error response
into its answer. The answer's response register takes ``decode_resp`` in the
check state, and the insert error when a unit access is done. Both error
codes have bit 1 set, so the set term is the next value of the response's
bit 1 where the response is loaded:

::

   access_error   = check ? decode_resp[1] : (unit_done & cfg_insert_req & cfg_insert_err)
   events[2]     <= access_error | (events[2] & ~(events_write & wdata_q[2]))
   irq_enable[2] <= irq_enable_write ? wdata_q[2] : irq_enable[2]
   irq_pending   <= |(events & irq_enable)
   read bit 2    |= check & ((word == 3) & events[2] | (word == 4) & irq_enable[2])
   IDCODE bit 28 <= 1 when IDCODE is captured

Synthesis kept no names for the bridge's combinational terms, so each term
was found by tracing back from the D pins of ``events[1]``,
``irq_enable[1]``, ``irq_pending``, ``ans_resp[1]``, ``ans_rdata[2]`` and
the TAP's ``dr_shift[28]`` in each grade's release 1.4 netlist. Every term
below exists in the netlist and is reused, so the fix adds only the terms of
bit 2. The two grades were synthesized at different periods and differ in
structure.

.. list-table::
   :header-rows: 1

   * - Term
     - 120 MHz net
     - 150 MHz net
     - Traced from
   * - write enable of ``EVENTS``
     - ``_20079_``
     - ``_20004_``
     - the NAND with ``wdata_q[1]`` ahead of ``events[1]``
   * - write enable of ``IRQ_ENABLE``
     - ``_20084_``
     - ``_20009_``
     - the select of ``irq_enable[1]``
   * - error term
     - ``_19320_`` and ``_19316_`` both low
     - ``_19290_`` and ``_19277_`` both high
     - ``ans_resp[1]``: at 120 MHz the new value (inverted) and the inverted load enable, at 150 MHz the D pin and the load enable
   * - old interrupt term, inverted
     - ``_24423_``
     - ``_24334_``
     - the AOI of bits 1:0 ahead of ``irq_pending``
   * - old read bit 2, inverted
     - ``_19763_``
     - ``_19702_``
     - the AOI ahead of ``ans_rdata[2]``
   * - check state
     - ``_01588_`` (high)
     - ``_17569_`` (low)
     - the state decode of ``ans_resp``
   * - address bits 2:0 of the word
     - ``net2824``, ``net2825``, ``net2826``, ``net2827``, ``u_bridge.addr_q[2]``
     - ``net2737``, ``_01159_``, ``net2741``, ``net2746``, ``u_bridge.addr_q[1]``
     - buffered and inverted copies of ``addr_q``
   * - capture of ``IDCODE``
     - ``_21750_``
     - ``_21706_``
     - the term that sets bit 27 of ``dr_shift`` in Capture-DR

The read term uses the fact that words 3 (``EVENTS``) and 4
(``IRQ_ENABLE``) are the only words whose address bits 0 and 1 are equal and
differ from bit 2, with address bit 1 selecting the register. The new
``D`` of ``irq_pending``, ``ans_rdata[2]`` and ``dr_shift[28]`` comes from a
spare. The old inverters ahead of ``irq_pending`` and ``ans_rdata[2]`` keep
their inputs and lose their loads, and the old ``dr_shift[28]`` term becomes
the multiplexer's input.

Spare cells of the fix
~~~~~~~~~~~~~~~~~~~~~~

Islands 28 (1,211, 1,228 um) and 39 (1,216, 1,495 um) lie below and above
the bridge's registers, and island 13 (635, 639 um) beside the TAP's data
register. The gates fit the two bridge islands in both grades.

.. list-table::
   :header-rows: 1

   * - Function
     - 120 MHz
     - 150 MHz
   * - ``events[2]``
     - ``spare_28_sdfrbp_0``; ``spare_28_a21oi_0`` keeps the bit unless cleared, ``spare_28_inv_0`` inverts it, ``spare_28_o21ai_0`` adds the error term
     - ``spare_28_sdfrbp_0``; ``spare_28_a21oi_0`` and ``spare_28_inv_0`` as at 120 MHz, ``spare_28_nand2_0`` forms the error term, ``spare_28_o21ai_0`` (one input on its tie) joins them
   * - ``irq_enable[2]``
     - ``spare_39_sdfrbp_0``, with ``spare_39_mux2_0`` ahead
     - the same
   * - ``irq_pending``
     - ``spare_39_nor2_0`` on both bit 2 flip-flops' ``Q_N``, ``spare_39_inv_0``, ``spare_39_a21oi_0`` (``B1`` on its tie) with the old term
     - the same
   * - read bit 2
     - ``spare_28_mux2_0`` selects the bit, ``spare_28_xor2_0`` and ``spare_39_xor2_0`` decode the words, ``spare_28_nand2_0`` and ``spare_39_nand2_0`` join them with the check state, ``spare_39_o21ai_0`` adds the term to the old bit
     - ``spare_28_mux2_0``, ``spare_28_xor2_0``, ``spare_39_xor2_0``, ``spare_28_nor2_0`` joins the word decodes, ``spare_39_nand2_0`` adds the bit, ``spare_39_o21ai_0`` adds the check state and the old bit
   * - ``IDCODE`` bit 28
     - ``spare_13_mux2_0``, ``A1`` on ``spare_13_high_0``
     - the same
   * - clock of the flip-flops
     - the leaves in the map
     - ``spare_28_buf_0`` and ``spare_39_buf_0``, below
   * - spares used
     - 16 of 41 islands' 574
     - 19

The two bridge islands lie about 270 um apart, and each is 100 to 260 um
from the registers that it serves. After routing, 14 of the changed nets at
120 MHz and 20 at 150 MHz are longer than 200 um, counting every branch. The
new nets are at most 309 um long (``u_bridge.irq_enable[2]`` at 150 MHz).
The longest changed nets are existing ones that gained a branch to an island,
``net2827`` at 120 MHz (1,277 um in all) and ``_17569_`` at 150 MHz (958 um).
The three islands hold three ``buf_8`` cells, far fewer than the long nets,
so none is buffered. Instead the fix stage checks every slew, capacitance and
fanout limit after routing (no violation in either grade) and times every new
path. At 150 MHz two of the ``buf_8`` cells serve as clock buffers.

Every net that the fix changes has at most 8 loads. The most loaded are
``_19316_`` at 120 MHz (7 loads before, 8 after), ``net12199`` (``scan_en``)
at 150 MHz and the clock leaves at 120 MHz, which go from 7 to 8.

Flip-flops and scan
~~~~~~~~~~~~~~~~~~~

Each spare flip-flop takes the core reset net and the ``scan_en`` net that
the map lists for its island, and its ``Q`` net is named after the register
(``u_bridge.events[2]``, ``u_bridge.irq_enable[2]``). A spare is spliced
into a chain link of ``clk_core``: the first flop's ``Q`` drives the spare's
``SCD`` and the spare's ``Q`` drives the second flop's ``SCD``. The second
flip-flop must share the spare's leaf or be clocked no later than the spare
in scan_shift at the fast corner. The second spare's nets and link are taken
after the first is wired, so the two never share a link or push a net past 8
loads.

At 120 MHz both islands offer a flip-flop on an ungated leaf with 7 loads,
and the links are those of the map, with the second flop on the spare's own
leaf.

At 150 MHz no island within 500 um of the bridge has an ungated ``clk_core``
leaf with a free load. Island 28's ``buf_8`` therefore starts a leaf of its
own from ``clknet_7_31__f_clk_core``, a level 7 net of the tree with 6 loads,
and island 39's ``buf_8`` is a second stage from it. A spare on a single
``buf_8`` is clocked about 10 to 30 ps ahead of the flops on the neighbouring
leaves (buffers with 8 loads), which would break the rule above. The second
stage puts ``spare_39_sdfrbp_0`` after ``irq_pending``, and for
``spare_28_sdfrbp_0`` the link was chosen whose second flop is clocked
earliest near the island.

.. list-table::
   :header-rows: 1

   * - Grade
     - Spare
     - Link
     - Clocks in scan_shift, fast corner
   * - 120 MHz
     - ``spare_28_sdfrbp_0``
     - ``u_scheduler.job_entries[23]`` to ``u_packer.next_job[41]``, chain 3
     - same leaf ``clknet_leaf_129_clk_core``
   * - 120 MHz
     - ``spare_39_sdfrbp_0``
     - ``u_bridge.addr_q[3]`` to ``u_bridge.irq_pending``, chain 3
     - same leaf ``clknet_leaf_376_clk_core``
   * - 150 MHz
     - ``spare_28_sdfrbp_0``
     - ``u_scheduler.job_entries[111]`` to ``u_scheduler.job_entries[112]``, chain 3
     - spare 0.7259 ns, second flop 0.7142 ns
   * - 150 MHz
     - ``spare_39_sdfrbp_0``
     - ``u_scheduler.u_tick_sync.q`` to ``u_bridge.irq_pending``, chain 3
     - spare 0.7807 ns, second flop 0.7122 ns

Chain 3 grows from 889 to 891 elements in both grades, lockup latches
included, and the chains stay within 888 to 891. The fix stage writes the
chain definition again, and the views' chain file, the scan shift runs and
the capture check read it.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - the fix uses only spares in place
   * - ``nets_rerouted``
     - at most 110
     - the nets that the fix changes, 53 at 120 MHz (18 of them new) and 55 at 150 MHz (21 new), and one neighbour for each of them, since the router may move a wire to reach a new pin

Timing
~~~~~~

The fix stage times every mode at both corners before and after the change
on its own extraction. The target is the slack of every unchanged endpoint
within 5 ps of release 1.4. The stage checks each mode's, corner's and
check's worst slack of the unchanged endpoints against it, and that holds,
but single endpoints lose more where a source net of the fix now runs
unbuffered to an island, for example ``irq_enable[1:0]`` behind their write
enable (about 750 ps at 120 MHz), so the target is not met for them. The longest new path
ends at ``ans_rdata[2]``, from the address and state registers through the
read term. At 150 MHz and the slow corner it has 0.80 ns of slack on the
stage's extraction, and at 120 MHz 1.69 ns.

Square derivative (release 2.0)
-------------------------------

The square derivative places the engine of release 1.5 on a new die for an
interface chip that offers it a square slot of 1,998 by 1,998 um, about the
area of the 3:2 outline. The function is that of release 1.5. Every mask is
new, so the derivative is laid out from synthesis on a floorplan of its own,
with the spare cells in its base layers from placement on. It is built at
120 MHz only. For this die the slot is the outline target in place of the
rectangle near 3:2; the die area stays under the same limit, and every other
target is that of the 3:2 die. The 3:2 releases keep their outline and are
built as released.

Sources
~~~~~~~

The derivative's RTL, testbench and model are copies of the frozen sources
with the patches of ``eco/status``, ``eco/access_error`` and ``eco/square``
applied in turn (``make square-sources SQUARE=1``). ``eco/square`` sets
``IDCODE`` to ``0x0B511001`` in the RTL and in the testbench's own expected
value: part number ``0xB511`` at version 0. The part number changes because
the scan chains follow the new placement, so the derivative's pattern set
differs from that of release 1.5, and a tester must tell the dies apart by
``IDCODE`` alone. ``ID`` stays ``0x52425301``, because software sees the same
function.

The netlist comes from the released synthesis script with the released sizing
parameter. Synthesis counts 31,728 cells with the 13 macros, against 31,218
for release 1.5's RTL by the same script, and 29,255 cells without buffers,
ties and macros (28,887 for release 1.5). The sign-off's ``synth_cells``
counts standard cells without the macros and gives 31,715 for the same
netlist, which is the figure of the results table in Release notes of
rbs_top (Targets and results).

Outline
~~~~~~~

With the released margins of 9.6 um east and west and 18.9 um north and
south, the widest core that fits the slot is (1,998 - 19.2) / 0.48 = 4,122.5
sites and (1,998 - 37.8) / 3.78 = 518.6 rows. Rounding to the nearest site
and row would pass the slot, so both are rounded down.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 4,122 sites by 518 rows, 1,978.56 by 1,958.04 um (3,874,101 um2)
   * - Die
     - 1,997.76 by 1,995.84 um (3,987,209 um2), 1.001:1
   * - Macros
     - 1,354,734 um2, 35.0% of the core
   * - Utilization with release 1.5's routed cells
     - 56.3% (810,821 um2 of cells and the islands)

Against the 3:2 core the square one is 430 um narrower and 352 um taller.
The released arrangement fits it, but leaves a central logic column of about
470 um between the signal-value stack and the descriptors, and an unused
corner of 0.23 mm2 above the signal values. The arrangement below is derived
again from the data flow instead.

Macro arrangement
~~~~~~~~~~~~~~~~~

Updates enter on the west edge at the signal values, frames leave on the
east edge from the egress buffer, and configuration, TAP and scan pins stay on
the north edge. The layouts stay in the south row beside the packer. The
square's extra height takes the scheduler's memories: heads, links and
descriptors stand in one row along the north edge, pins south, above the
signal values and the centre, where the scheduler and event queue sit below
them. The east edge then keeps the egress buffer alone, and the centre is one
region about 524 um wide beside the egress buffer and 1,274 um wide above and
below it, with the slots in the middle.

.. list-table:: Macro placement (die coordinates of the lower left corner)
   :header-rows: 1
   :widths: 22 48 30

   * - Macros
     - Place (um)
     - Orientation
   * - L0 to L3
     - y 37.80, x 28.80, 475.20, 921.60, 1,368.00
     - MX, pins north
   * - V0, V1
     - x 28.80, V0 y 370.44, V1 y 706.86
     - V0 MX, V1 R0, pins facing
   * - V2, V3
     - x 28.80, V2 y 1,088.64, V3 y 1,421.28
     - V2 MX, V3 R0, pins facing
   * - H, K, D
     - y 1,765.26, H x 28.80, K x 295.20, D x 561.60
     - R0, pins south
   * - E0, E1
     - x 1,238.40, E0 y 910.98, E1 y 1,175.58
     - E0 MX, E1 R0, pins facing

.. list-table:: Channels
   :header-rows: 1
   :widths: 30 14 56

   * - Channel
     - Width (um)
     - Derivation
   * - Layouts to V0
     - 141.3
     - As built in the 3:2 layout, where it read 12% to 34% Metal3 usage
   * - V0 to V1, V2 to V3
     - 116.7, 112.9
     - Built 97.75 um wide at 3:2, where the lower one read 58.8% Metal3 usage in run 013. 115 um brings the same demand to about 50%
   * - Update corridor, V1 to V2
     - 162.0
     - As built, for the update pins and the ingress logic
   * - V3 to H, K, D
     - 123.0
     - The rest of the west column's height. It holds the read registers of H, K and D and faces only their pins
   * - E0 to E1
     - 127.6
     - As built
   * - East of E0 and E1
     - 46.9
     - The egress channel's wires run down it to the egress pins. At 18 um and 25 um it ended up to two Metal2 tracks over capacity

The west column reaches 20 + 191.34 + 141.3 + 4 x 219.77 + 115 + 162 + 115 +
123.0 + 191.34 + 20 = 1,958 um, the core's height, so the north row closes
it. Each macro edge is snapped to the global router's 7.2 um gcells and to
the rows, which gives the built widths in the table.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Span (um)
   * - West
     - Update stream (66 pins)
     - The corridor, y 936 to 1,078
   * - East
     - Egress stream (79 pins)
     - Below E0, y 39 to 901
   * - North
     - AXI4-Lite and ``irq``, TAP, clocks, resets and ``tick`` (127), scan (16 in chain order)
     - The free edge east of D, x 1,358 to 1,968

Power grid
~~~~~~~~~~

The grid keeps the released scheme: six TopMetal1 pins for each supply on the
north and south edges, vertical TopMetal1 straps 8 um wide at a 60 um pitch
for each supply, horizontal Metal5 straps, and Metal1 rails. A strap fed
from both ends drops in proportion to the current it carries, which grows
with the pitch and its length, times its resistance, which grows with its
length, so the drop scales with the pitch times the square of the core's
height. With the same pitch the taller core gives (1,958.04 / 1,606.50)^2 =
1.49 times the 3:2 drop, about 0.34% against the limit of 1.6%. A wider
pitch would save TopMetal1 but take the layer below the kit's least density
of 25%, so the pitch stays at 60 um. Sign-off measured 0.253% (3.03 mV) at
71.0 mW (runs/023), below the estimate, because the workload's current is
not spread evenly and the Metal5 mesh shares it between straps.

Spare cells in the base
~~~~~~~~~~~~~~~~~~~~~~~

The derivative carries the island of release 1.4 (Spare cells, Island): the
same 14 cells, ties and names, within the same budget of 0.25% of the core
and the same bound of 360 um from any logic cell to its nearest island. The
islands are part of the base layers from placement on instead of an ECO in
fill. ``flow/islands.tcl`` places them during the placement stage, after the
first global placement and the stitching of the scan chains and before
legalization, so that legalization, the clock tree builder and the router
see them.

- Stitching gathers every ``sg13g2_sdfrbp_1``, so islands placed earlier would
  put their flip-flops on the chains with clock and scan enable tied low.
  Stitching and the chain checks also leave out ``spare_*`` by name.
- The island cells are fixed at their points, on two rows of 26.88 um, clear
  of macros, halos and the rows that each macro's read registers take at its
  pin edge. Legalization places the logic around them.
- The gates, tie cells and tie nets are kept from optimization. The
  flip-flop is not, because a kept flip-flop stops the clock tree builder.
  Its clock is a tie net, so the tree builder leaves it alone, and the tree
  stage's step that buffers bare clock nets skips ``spare_*``.

Points
^^^^^^

A channel is any gap of at most 200 um between two stacked macros that holds
rows. Unlike release 1.4, a channel that no macro's pins face takes islands
too: at a pitch of 250 um the grid missed the update corridor between the
signal-value pairs, 436 um from the nearest island. Islands are spread along
each channel's centre line about 180 um apart.

.. list-table::
   :header-rows: 1

   * - Channel
     - y (um)
     - Islands
     - Spacing (um)
   * - Layouts below ``u_value0``
     - 229.14 to 370.44
     - 4
     - 171.37
   * - ``u_value0`` below ``u_value1``
     - 590.21 to 706.86
     - 4
     - 171.37
   * - Update corridor, ``u_value1`` below ``u_value2``
     - 926.63 to 1,088.64
     - 4
     - 171.37
   * - ``u_value2`` below ``u_value3``
     - 1,308.41 to 1,421.28
     - 4
     - 171.37
   * - ``u_value3`` below ``u_heads``, ``u_links``, ``u_desc``
     - 1,641.05 to 1,765.26
     - 4
     - 171.37
   * - ``u_egress0`` below ``u_egress1``
     - 1,047.95 to 1,175.58
     - 4
     - 175.71

The budget is 0.0025 x 3,874,101 um2 = 9,685 um2, or 48 islands of
197.77 um2. The channels take 24. The grid is centred on the core, its points
dropped as in release 1.4, and its pitch is the finest multiple of 10 um from
200 um whose islands fit the budget with the channels': 270 um gives 26 grid
points, 280 um gives 20. At 280 um the read registers of ``u_layout3`` lie
554 um from the nearest point, because the grid's points beside the south
row fall on the layout macros or have no logic within half a pitch. So the
remaining islands go where they are needed: while the budget allows, a point
is added at the logic cell or pin farthest from every point, as long as that
lies over 300 um away. Pins count, because the tree stage puts a buffer
beside each of them. This gives 4 points: the east end of the south row, the
north-east corner beside the scan pins, and the pin edges of ``u_layout2``
and ``u_desc``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Islands
     - 48: 24 in channels, 20 on the 280 um grid, 4 added for cover
   * - Cells
     - 672, tie cells included, 624 of them kept from optimization
   * - Tie nets
     - 192
   * - Area
     - 9,493 um2, 0.245% of the core
   * - Largest distance from a logic cell to its nearest island
     - 309.4 um on the final layout, at a read register of ``u_layout2`` (island 08)

Clock leaves for the islands
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A spare flip-flop that a fix uses needs a free load on an ungated clock leaf
nearby (Spare cells, Spare cells). The tree builder fills its leaves to 8
loads, and the channel islands stand among read registers behind the read
clock gates, so in release 1.4 only 33 of 41 islands offered a flip-flop at
120 MHz, none on ``clk_cfg``. After the trees are built, and before the
timing repairs, the tree stage (``flow/island_leaves.tcl``) therefore gives
each island that lacks one a leaf by the spare cell map's own rule: an
ungated net of the tree, with an even number of inversions from the root, that
drives flop clock pins, has at most 7 loads and has a pin within 150 um of
the island.

For such an island the nearest ungated leaf with at least two flop clock pins
is split. A clock buffer of the leaf driver's master is placed at the island,
with its input on the driver's input net beside the driver, so that the
insertion delay stays matched, or on the leaf itself where the driver's input
net has no free load. It takes the leaf's sinks nearest the island, at least
one flop clock pin among them, about half the leaf, so that every net keeps to
8 loads and the new leaf to 7. The two islands nearest the centroid of the
``clk_cfg`` registers are named for ``clk_cfg`` and get the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``clk_core`` leaves split
     - 12, at islands 01, 02, 06, 08, 15, 16, 17, 21, 32, 45, 46 and 47; two of them (46 and 47) on the leaf, the rest beside the driver
   * - ``clk_cfg`` leaves split
     - 2, at the named islands 45 and 39
   * - Islands that offer a flip-flop
     - 48 of 48 on ``clk_core``, the named two on ``clk_cfg``
   * - Farthest leaf split
     - 455 um from its island (island 01, at the east end of the south row, whose nearby leaves are behind the read clock gates of ``u_layout3``)

The sinks that move to a new leaf keep their flops where they are, so a split
made far from the island leaves a long clock wire from the island to them.
The timing repairs after the split see it, and every mode still closes.

The spare cell map is made for the derivative as for release 1.4, and its
check now also fails on an island that offers no flip-flop on ``clk_core``, or
a named island with none on ``clk_cfg``. With island 02 left without its leaf
(``ISLAND_LEAVES_SKIP=02``), the map stops with ``spare_map: FAIL island 02
offers no flip-flop on clk_core``.

Equivalence
^^^^^^^^^^^

The project's equivalence run (``make equivalence SQUARE=1``) compares the
placed netlist, islands included, with the RTL and proves it equal with
``scan_en`` at 0. The islands' outputs are open and their inputs tied, so they
change no output of the block.

Test and sign-off
~~~~~~~~~~~~~~~~~

Every target of the requirements holds for the derivative as for the 3:2
die, except the outline, which is the slot's. The scan chains are stitched by
placement as before, 8 chains within 8 flops with lockup latches where a
chain crosses between the trees, and the spare flip-flops stay off them. The
MBIST check of the routed netlist expects ``0x0B511001``. The sign-off
configuration ``rbs_top-120-square`` (``signoff/rbs_top_square.toml``)
includes the locked limits and the shared settings, takes the derivative's
netlist and layout, bounds ``die_width_um`` and ``die_height_um`` at 1,998 um
and has a faults file of its own, aimed at the derivative's sources: the
faults of releases 1.3 and 1.5, and two ``IDCODE`` faults that plant release
1.5's code (``0x1B510001``) and the part number of releases 1.0 to 1.4
(``0x0B510001``).

Square derivative in two grades (release 2.1)
---------------------------------------------

Release 2.1 builds the square derivative in both grades, at 120 MHz and at
150 MHz. The function is that of release 1.5, and the outline, macro
arrangement, pin edges and power grid are those of release 2.0. Two things
change in the layout. Every spare flip-flop is a sink of a clock tree from
placement on, in place of the leaves that release 2.0 split for the islands
after the trees were built, and the TAP's reset in the scan modes is planned
at placement as a buffered trunk and tree. Each grade is a layout of its
own, with its own scan chains and ``IDCODE``. Release 2.0 stays buildable as
released.

Why the leaves change
~~~~~~~~~~~~~~~~~~~~~

In release 2.0 the tree stage split 12 ``clk_core`` leaves after the trees
were built, at islands whose nearest ungated leaf lay 97 to 455 um away
(Square derivative (release 2.0), Clock leaves for the islands). The buffer
at the island took about half of each leaf's sinks. Those sinks stayed where
they were and hung on a wire out to the island and back. The ``clk_core``
insertion spread at the slow corner grew from 0.365 ns in release 1.5 to
0.515 ns on the final layout of release 2.0, and on the tree stage's layout
it was 1.093 ns with the splits against 0.628 ns without (runs/023). A spare
flip-flop connected to such a leaf would also see an arrival that no figure
of the map gives, because the map gives the arrival at the leaf's flop clock
pin nearest the island.

Release 2.1 splits no leaf after the trees. Each island's flip-flop is on its
clock from placement on, so the tree builder puts it in a leaf and balances
it with the design's registers, and no design sink moves onto a leaf made
for an island. On the final layouts the ``clk_core`` spread at the slow
corner is 0.262 ns at 120 MHz, against 0.365 ns for release 1.5, and
0.639 ns at 150 MHz, against 0.641 ns for the 3:2 die's 150 MHz grade, whose
delay cells ahead of the read clock gates set most of it (clock report,
runs/024).

Spare flip-flops as clock sinks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The islands are those of release 2.0, with the same rule for their points,
the same 14 cells and names, and the same place in the flow, after the
first global placement and the stitching of the scan chains (Square
derivative (release 2.0), Spare cells in the base). Before legalization the
island stage moves the clock pin of each island's flip-flop
(``spare_NN_sdfrbp_0``) from its tie net onto ``clk_core``. ``D``, ``SCD``
and ``SCE`` stay on ``low_2``, ``RESET_B`` on ``high_0`` and ``Q`` open, so
the flip-flop takes 0 at every edge and drives nothing.

The two islands nearest the centroid of the ``clk_cfg`` registers, which are
those of the configuration bridge, carry a second flip-flop
(``spare_NN_sdfrbp_1``) on ``clk_cfg``. The stage places it on free sites
beside the island, with ``D`` and ``SCD`` on ``low_2``, ``SCE`` on ``low_1``
and ``RESET_B`` on ``high_0``. These are islands 45 and 39 in both grades,
the two that had ``clk_cfg`` leaves in release 2.0. The stage's report names
them, and the spare cell map takes the names from it. With the first
flip-flop's clock pin moved, ``low_2`` has 6 loads, so the second flip-flop's
``D`` and ``SCD`` bring it to 8 and its ``SCE`` brings ``low_1`` from 7 to 8.
Every tie net keeps to the fanout limit of 8.

.. list-table:: Loads of the tie nets
   :header-rows: 1

   * - Tie net
     - Release 2.0
     - Release 2.1
     - Release 2.1, islands 45 and 39
   * - ``low_0``
     - 8
     - 8
     - 8
   * - ``low_1``
     - 7
     - 7
     - 8
   * - ``low_2``
     - 7
     - 6
     - 8
   * - ``high_0``
     - 1
     - 1
     - 2

The islands cover 48 x 197.77 = 9,493 um2 and the two flip-flops
2 x 68.95 = 138 um2, 9,631 um2 in all (0.249% of the core), within the
budget of 9,685 um2. The island stage stops if the budget or the 8 loads of
a tie net is exceeded.

As in release 2.0 the gates, tie cells and tie nets are kept from
optimization and the flip-flops are not, because a kept flip-flop stops the
tree builder. A flip-flop with its output open could then be removed by a
repair without notice. The island stage therefore records in the database
the number of spare flip-flops that it put on clock nets, 50 (48 on
``clk_core`` and 2 on ``clk_cfg``). Placement, the tree stage, global and
detailed routing, the observation stage, the timing ECO and the final stage
each count the spare flip-flops whose clock pin is on a clock net before they
write their database, and stop on a difference. The tree stage's step that
split leaves for the islands (``flow/island_leaves.tcl``) does not run. The
spare flip-flops stay off the scan chains as in release 2.0, and they add
50 clock pins and no data path.

The spare cell map gives, for each island and clock, the leaf that the
island's own flip-flop sits on, with its load count, at most 8 with the
flip-flop, and the arrival at that flip-flop's clock pin at the slow and the
fast corner in mode func. The clock pin of a spare flip-flop does not count
as taken into use. The map's check fails on a spare flip-flop that is not
clocked by an ungated leaf of a clock port, on an island that offers no
flip-flop on ``clk_core``, and on a named island without one on ``clk_cfg``.
``SPARE_CLOCK_PLANT=tied`` leaves island 00's flip-flop on its tie net, and
``SPARE_CLOCK_PLANT=cfg_core`` puts island 45's second flip-flop on
``clk_core``, each to see the check fail.

A fix in metal that uses a spare flip-flop wires its ``D``, ``RESET_B``,
``SCD`` and ``SCE`` and leaves the clock as it is, because the flip-flop is
already balanced on its leaf.

The 150 MHz grade on the square
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 150 MHz grade takes the settings with which the 3:2 die's 150 MHz grade
was released:

- ``clk_core`` at 6.666 ns and ``clk_cfg`` at 13.332 ns, with bounds of
  6.4 ns and 3.2 ns (Clocks, Speed grades)
- delay cells ahead of an SRAM read clock gate where the tree gives its read
  registers too little lead (Clocks, SRAM clocks at 150 MHz)
- no scan chain that starts or ends on a flop behind an SRAM read clock gate
  (Production test, Scan)
- synthesis at 6.666 ns with ``NUM_SLOTS`` at 5

The floorplan of release 2.0 was derived at 120 MHz and is kept. It is
changed for the 150 MHz grade only where that grade's global placement or
global route shows a cause, judged as the arrangements of release 2.0 were
(runs/023). The islands follow the same rule and budget in both grades.
At 150 MHz the global route showed no such cause, and the floorplan is
release 2.0's unchanged (runs/024).

At 120 MHz the route stage's gate stopped on release 2.0's floorplan with
two vertical gcell edges a track over capacity beside the south-east corner
of ``u_value1``, at the east mouth of the channel between ``u_value0`` and
``u_value1``, where the repairs had filled the mouth with logic. The
floorplan of that grade therefore holds the logic within 80 um east of each
channel between stacked signal-value macros, and 40 um above and below it,
to 40% density with partial placement blockages (``MOUTH_DENSITY``). The
macros, channels and pins are unchanged, and the gate then passed with no
overflow.

The grid of release 2.0 dropped 0.253% at 71.0 mW (runs/023). The 150 MHz
grade draws 88.9 mW over the peak workload through the same grid, and its
static drop is 0.302% (3.62 mV), against the limit of 1.6% (runs/024).

The TAP's reset in the scan modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the scan modes the TAP's reset synchronizer passes ``trst_n`` straight
through, selected by ``test_mode``, and that net clears every TAP flop. It
has 180 reset loads, the 148 bits of ``dr_shift`` among them, and its
recovery check has the bound of half a core period, 4.0 ns at 120 MHz and
3.2 ns at 150 MHz (Clocks, Speed grades). The 146 result bits that
``MBIST_STATUS`` captures come mostly from the collars, which spread from
about x 315 to 1,475 um and y 287 to 1,973 um, and they pull ``dr_shift``
towards them, about 2.2 mm from the TAP pins on the north edge. In release
2.0 the repair buffered the net as a chain 16 buffers deep, and the recovery
check of ``u_tap.dr_shift[16]`` used 3.1 ns of its 4.0 ns bound (+0.901 ns,
runs/023). That would leave 0.1 ns against the 3.2 ns of the 150 MHz grade.
Drawing ``dr_shift`` to the pins would stretch the paths from the collars to
3 to 3.5 mm instead.

Release 2.1 plans the net at placement, after the islands and before long
nets are buffered (``flow/tap_reset.tcl``):

1. The buffers that timing-driven placement put on the net are taken out,
   so that every load hangs on the output of the test-mode selection.
2. A tree is built over the loads by quartering them until eight or fewer
   remain. A group is halved along the longer side of its spread, and each
   half again. Each group of eight or fewer gets a ``buf_8`` at the centre
   of its loads, and each larger group a ``buf_16`` at the centre of its
   quarters' buffers.
3. A trunk of ``buf_8`` runs from the selection to the tree's root, with one
   buffer at the selection and at least one every 400 um, a length that a
   ``buf_8`` drives well within the slew limit at the slow corner.

The 180 loads quarter to groups of 45, then of 11 or 12, then of five or
six, so the tree holds 53 buffers four stages deep, and no stage drives more
than eight pins. A first tree that halved the loads, with ``buf_4`` and
``buf_8`` stages, was six stages deep, and its path at placement arrived at
2.88 ns against a required 2.95 ns at 150 MHz. The trunk, the tree
and their nets are kept from optimization, so that no repair takes them apart
or turns them into a chain again, and the tree stage's rebuild of deep
repeater trees leaves a tree with kept stages alone.

``make tap-paths TAP_STAGE=place SQUARE=2 GRADE=120`` (or ``GRADE=150``)
reports, on a stage's database at the slow corner, the worst recovery path
from ``trst_n`` to the TAP's flops in scan_shift and the worst path from the
collars into the TAP in mbist. Before the trees the clocks are ideal and
wires are estimated from placement. The collar paths have the bound of one
core period, 8.0 ns at 120 MHz and 6.4 ns at 150 MHz. In both grades the
plan is judged at placement against the bounds of the 150 MHz grade, 3.2 ns
for ``trst_n`` and 6.4 ns for the collar paths. At placement the ``trst_n``
path arrives at 2.24 ns at 120 MHz and 2.19 ns at 150 MHz, against a
required 2.95 ns under the 150 MHz bound, where the repair's chain arrived at
4.31 ns. The collar paths arrive at 2.10 ns and 2.31 ns (runs/024).

IDCODE of each die
~~~~~~~~~~~~~~~~~~

Every layout has scan chains of its own, stitched by its own placement, and
with them a pattern set of its own. A tester that reaches the block only
through the TAP and the scan pins chooses the pattern set by ``IDCODE``, so
each square layout has its own code.

.. list-table::
   :header-rows: 1

   * - Die
     - ``IDCODE``
     - Part number
     - Version
   * - Square, release 2.0, 120 MHz
     - ``0x0B511001``
     - ``0xB511``
     - 0
   * - Square, release 2.1, 120 MHz
     - ``0x1B511001``
     - ``0xB511``
     - 1
   * - Square, release 2.1, 150 MHz
     - ``0x0B512001``
     - ``0xB512``
     - 0

The 120 MHz die of release 2.1 is the part of release 2.0 with changed
chains, so it keeps part number ``0xB511`` and takes version 1, as release
1.5 did on the 3:2 die. Its code differs from release 2.0's in the version
alone. The 150 MHz grade is a part of its own, with part number ``0xB512``.
The grades of the 3:2 die share their code although their chains differ
(Interface of rbs_top, Test access port), which the square dies avoid. The
code is part of the RTL, so it is fixed before synthesis. ``ID`` stays
``0x52425301`` on every die.

Sources, names and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make square-sources SQUARE=2 GRADE=120`` applies the patches of
``eco/status``, ``eco/access_error`` and ``eco/square_v1`` in turn to copies
of the frozen sources, and ``GRADE=150`` applies ``eco/square_150`` in place
of ``eco/square_v1``. Each last patch sets ``IDCODE`` in the RTL and in the
testbench's own expected value. Every release and grade has its own make
selection, sources, design file, build folder, sign-off configuration and
records, so that a build of one never overwrites another's netlist or meets
another's recorded figures, and two grades can be built side by side.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Item
     - Release 2.0
     - Release 2.1, 120 MHz
     - Release 2.1, 150 MHz
   * - Make selection
     - ``SQUARE=1``
     - ``SQUARE=2 GRADE=120``
     - ``SQUARE=2 GRADE=150``
   * - Sources
     - ``build/square_sources``
     - ``build/square_v1_sources``
     - ``build/square_150_sources``
   * - Design file
     - ``designs/rbs_top_square_120.json``
     - ``designs/rbs_top_square_v1_120.json``
     - ``designs/rbs_top_square_150.json``
   * - Build folder
     - ``build/rbs_top_120_square``
     - ``build/rbs_top_120_square_v1``
     - ``build/rbs_top_150_square``
   * - Sign-off configuration
     - ``rbs_top-120-square``
     - ``rbs_top-120-square-v1``
     - ``rbs_top-150-square``
   * - Configuration file
     - ``signoff/rbs_top_square.toml``
     - ``signoff/rbs_top_square_v1.toml``
     - ``signoff/rbs_top_square_150.toml``
   * - ``IDCODE``
     - ``0x0B511001``
     - ``0x1B511001``
     - ``0x0B512001``

Each netlist comes from the released synthesis script at its grade's period
with ``NUM_SLOTS`` at 5. At commit ``fff3313`` synthesis counts 31,117 cells
at 120 MHz (28,770 without buffers, ties and macros) and 31,071 at 150 MHz
(28,936), against 31,728 (29,255) for release 2.0 and 31,034 (28,816) for the
3:2 die's 150 MHz release netlist (runs/016). These counts include the 13
macros, and the sign-off's ``synth_cells`` is 13 lower for each.

Every target of the requirements applies to both grades as to release 2.0,
with the slot as the outline target. The MBIST check of each routed netlist
expects the grade's code. Each configuration has a faults file of its own,
aimed at its own sources: the faults of releases 1.3 and 1.5, and
``IDCODE`` faults that plant release 2.0's code (``0x0B511001``), release
1.5's (``0x1B510001``) and the other grade's. A fault that plants only the
other grade's code would differ in the part number and miss a die that
answers with release 2.0's code, which differs in the version alone.

TAP reset, egress rate and partial write fixes (releases 1.6 and 2.2)
---------------------------------------------------------------------

Three checks of the testbench fail on the RTL of every earlier release, and
releases 1.6 (the 3:2 die) and 2.2 (the square) fix all three in both grades.
Each is laid out from synthesis, so the function of release 1.5 and the
three fixes reach both dies in one layout each.

Faults
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Seen on releases 1.2 to 2.1
     - Cause
   * - ``test=resets``, TAP reset with ``tck`` stopped in Shift-DR
     - The scan after the reset reads ``00000000`` instead of ``IDCODE``
     - The TAP's synchronizer asserted its reset only on ``tck`` edges, so a reset with ``tck`` stopped never reached the TAP
   * - ``test=e2e``, frames of P = L + 1
     - 32 frames of 2 placements and 8 bytes take 80 cycles instead of 64, and the stream idles after every four beats
     - A word takes five cycles from its read request to the output register, and four read-ahead entries covered only four of them
   * - ``test=collisions``, partial write while the packer reads its word at every edge
     - The write is answered after 1,102 cycles, against 60 allowed
     - Nothing gave the write a free edge, so it waited for as long as the walk kept reading that word

The peak workload uses half of the egress stream (P = 4, L = 1), which is why
``test=workload`` measured one placement a cycle on every earlier release.

Logic
~~~~~

* ``rbs_reset_sync`` takes ``ASYNC_ASSERT``. The TAP's instance sets it, so
  its three flops clear from ``trst_n`` itself and release on ``tck``. The
  core and configuration resets keep their synchronous assertion, which
  keeps the memories safe.
* ``rbs_egress`` keeps eight read-ahead entries with three-bit indices.
* ``rbs_upd_ingress`` raises ``sig_b_hold`` at the first edge at which a
  partial write in its port stage meets a packer read of its word, and the
  packer issues no placement in that cycle, as for a layout access. The gap
  reaches the signal port four edges later at the latest, and the write
  takes it. A write that meets fewer reads in a row costs the packer the
  same one cycle.

The hold is a new path from the port stage's compare through the packer's
issue. ``trst_n`` now also reaches the clear pins of the synchronizer's
flops in func and mbist, where the half-period bound on ``trst_n`` holds it
as it did the first flop's data pin.

Layout
~~~~~~

Both dies are laid out from synthesis with the flow of release 2.1: the
islands placed after the scan chains are stitched, every spare flip-flop a
sink of its clock tree, and the TAP's test-mode reset as a buffered trunk.
The 3:2 die takes these from the square, with its own floorplan. Where
global routing left a gcell edge a track over capacity, one setting of the
build clears it:

* on the 3:2 die at 120 MHz, partial placement blockages hold the logic to
  40% density over 120 x 40 um in front of each egress macro's address,
  enable and clock pins, where repair buffers and the macro's clock buffer
  crowded them (``EGRESS_PIN_SCREEN``);
* on the square at 120 MHz, the east mouths of the signal-value channels
  are held to 40% as in release 2.1 (``MOUTH_DENSITY``);
* on the square at 150 MHz, global routing keeps 0.25 of the Metal2 tracks
  back for pin access instead of 0.3 (``METAL2_RESERVE``). A 40% mouth
  screen there cleared the edge beside ``u_value1`` but cost 0.3 ns at its
  port-A reads, and lighter screens moved the edge up the macro's side.

The route stage of these releases also retries the tree stage's delay of the
SRAM read registers on the repaired global routes when setup still fails
there (``READ_DELAYS_ON_ROUTES``). None of the four layouts needed it.

At 150 MHz on the square, one chain began with six descriptor read
registers and then its ``clk_cfg`` group, so no ``clk_core`` unit on the near
side of the group was clear of the read gates. Stitching then takes the
nearest clear unit from the far side of the group, which keeps the
crossings and lockup latches as they are.

Sources, names and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make fixes-sources`` applies the patches of ``eco/status``,
``eco/access_error``, ``eco/fixes`` and the selection's ``IDCODE`` patch in
turn. Each layout has changed chains, so each takes a code of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Item
     - 1.6, 120 MHz
     - 1.6, 150 MHz
     - 2.2, 120 MHz
     - 2.2, 150 MHz
   * - Make selection
     - ``FIXES=1 GRADE=120``
     - ``FIXES=1 GRADE=150``
     - ``SQUARE=2 FIXES=1 GRADE=120``
     - ``SQUARE=2 FIXES=1 GRADE=150``
   * - Sources
     - ``build/fixes_120_sources``
     - ``build/fixes_150_sources``
     - ``build/square_v2_sources``
     - ``build/square_150_v1_sources``
   * - Build folder
     - ``build/rbs_top_120_fixes``
     - ``build/rbs_top_150_fixes``
     - ``build/rbs_top_120_square_fixes``
     - ``build/rbs_top_150_square_fixes``
   * - Sign-off configuration
     - ``rbs_top-120-fixes``
     - ``rbs_top-150-fixes``
     - ``rbs_top-120-square-fixes``
     - ``rbs_top-150-square-fixes``
   * - Configuration file
     - ``signoff/rbs_top_fixes_120.toml``
     - ``signoff/rbs_top_fixes_150.toml``
     - ``signoff/rbs_top_square_v2.toml``
     - ``signoff/rbs_top_square_150_v1.toml``
   * - ``IDCODE``
     - ``0x2B510001``
     - ``0x3B510001``
     - ``0x2B511001``
     - ``0x1B512001``

Synthesis counts 31,626 and 31,553 cells on the 3:2 die and 32,237 and
31,513 on the square, at 120 and 150 MHz, with the 13 macros (31,117 and
31,071 for release 2.1). Each configuration has a faults file of its own with
the faults of release 2.1, ``IDCODE`` faults of the code it replaces and the
other grade's, and three faults that each undo one fix and fail its check.

Choosing NUM_SLOTS
------------------

``NUM_SLOTS`` is the sizing parameter, planned at 4 and accepted from 3 to 6.
The cells are counted at synthesis, and ``NUM_SLOTS`` is set to the value
whose count comes nearest 32,000 among the values that sustain the peak
workload's rate (see `Sustained rate`_). With ``P = 4`` and ``L = 1`` every
accepted value sustains it, since a slot is held only ``P + L`` cycles.

.. list-table::
   :header-rows: 1

   * - NUM_SLOTS
     - Standard cells after synthesis
     - Of which logic cells (no buffers or ties)
     - Registers
   * - 4
     - 28,589
     - 26,320
     - 6,739
   * - 5
     - 30,974
     - 28,726
     - 7,286
   * - 6
     - 33,426
     - 30,825
     - 7,822

A slot costs about 2,400 cells, more than the 1,800 first estimated, mostly in
the masked merge of every bit and the read multiplexer. Five slots come
nearest to 32,000, so ``NUM_SLOTS`` is 5. The counts come from synthesis at
the slow corner, before scan insertion, of the RTL at commits ``ab6a25f``
(four slots) and ``3721c7b`` (five and six), and are recorded in the run
table.
