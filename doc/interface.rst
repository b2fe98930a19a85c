Interface of rbs_top
====================

This document gives everything that can be seen at the ports of ``rbs_top``:
the port list, the beat formats, the configuration map, the memory entries,
the end-to-end protection, the resets, the TAP and the outcome wherever two
requests meet on one address or resource. You can write a testbench from it
alone. Numbers that a test needs are given here once.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 1
     -
     - Engine clock, 8.333 ns
   * - ``clk_cfg``
     - in
     - 1
     -
     - Configuration clock, 16.666 ns, rising edges aligned with every second ``clk_core`` rising edge
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Engine reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Configuration reset, active low
   * - ``tick``
     - in
     - 1
     - async
     - Timing wheel tick, counted on its rising edge
   * - ``s_upd_tvalid``, ``s_upd_tready``, ``s_upd_tdata``
     - in, out, in
     - 1, 1, 64
     - ``clk_core``
     - Update stream (AXI4-Stream)
   * - ``m_egr_tvalid``, ``m_egr_tready``, ``m_egr_tdata``, ``m_egr_tkeep``, ``m_egr_tlast``, ``m_egr_tdest``
     - out, in, out, out, out, out
     - 1, 1, 64, 8, 1, 4
     - ``clk_core``
     - Egress stream (AXI4-Stream)
   * - ``s_cfg_awvalid``, ``s_cfg_awready``, ``s_cfg_awaddr``
     - in, out, in
     - 1, 1, 16
     - ``clk_cfg``
     - AXI4-Lite write address
   * - ``s_cfg_wvalid``, ``s_cfg_wready``, ``s_cfg_wdata``, ``s_cfg_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``clk_cfg``
     - AXI4-Lite write data
   * - ``s_cfg_bvalid``, ``s_cfg_bready``, ``s_cfg_bresp``
     - out, in, out
     - 1, 1, 2
     - ``clk_cfg``
     - AXI4-Lite write response
   * - ``s_cfg_arvalid``, ``s_cfg_arready``, ``s_cfg_araddr``
     - in, out, in
     - 1, 1, 16
     - ``clk_cfg``
     - AXI4-Lite read address
   * - ``s_cfg_rvalid``, ``s_cfg_rready``, ``s_cfg_rdata``, ``s_cfg_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``clk_cfg``
     - AXI4-Lite read data
   * - ``irq``
     - out
     - 1
     - ``clk_cfg``
     - Interrupt, active high level
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - 1 each
     - ``tck``
     - IEEE 1149.1 test access port
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - Scan shift enable and test mode, 0 in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan
     - Scan chains; ``scan_out`` is 0 in the RTL and driven once the chains are stitched

AXI4-Lite carries no ``prot`` signals. Every output comes from a register.
``tdo`` changes on the rising edge of ``tck`` (see `Test access port`_).

Update stream
-------------

One beat is one update. The engine writes the value into the signal memory
and, when the trigger flag is set and the engine is running, queues the
triggered frame as an on-change frame.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Signal value
   * - 42:32
     - Signal index, 0 to 2,047
   * - 56:48
     - Triggered frame, 0 to 511
   * - 63
     - Trigger flag
   * - others
     - Ignored

An accepted update is never dropped. It reaches the event queue at most six
``clk_core`` cycles after the cycle in which it was accepted, when nothing
else competes. ``s_upd_tready`` is low while the engine is in reset or under
MBIST, while the event queue could not take the triggers already in the
ingress pipeline, and while a configuration access holds the signal
memory's write port: one cycle for a read or a whole-word write, and for a
partial write one more cycle, and another for each cycle that it waits, at
most four (see `Timing seen at the ports`_). A trigger that arrives while the run bit is 0 is
discarded, and its value is still written.

Egress stream
-------------

Each frame leaves as one header beat followed by its payload beats, with
``m_egr_tdest`` equal to the frame's channel on every beat. A frame of
``length`` bytes has ``L = ceil(length / 8)`` payload beats.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - Frame index
   * - 22:16
     - Length in bytes, 1 to 64
   * - 27:24
     - Channel
   * - 39:32
     - Alive counter value carried by this transmission
   * - others
     - 0

Payload beat ``k`` holds frame bytes ``8k`` to ``8k + 7``, byte ``8k + i`` in
bits ``8i + 7`` to ``8i``. ``m_egr_tkeep`` is ``8'hFF`` on the header and on
every payload beat but the last, which has one bit set for each byte that is
part of the frame (byte ``i`` in bit ``i``). Bytes past the frame's length
are 0. ``m_egr_tlast`` is set on the last payload beat only.

Frames leave in the order in which they were served. The output holds its
beat while ``m_egr_tready`` is low.

Frame contents
--------------

A frame's payload is cleared to 0 when its transmission starts. Each
placement of the frame's layout list then writes the low ``width`` bits of
its signal's current value at its position, in list order, so a later
placement overwrites an earlier one where they overlap. Bits of a placement
past the frame's last bit are not sent.

Payload bit ``b`` is bit ``b mod 8`` of byte ``b / 8``.

* Little-endian placement: the signal's bit ``j`` goes to payload bit
  ``position + j``.
* Big-endian placement: positions count from the most significant bit of
  byte 0, so big-endian bit ``q`` is bit ``7 - (q mod 8)`` of byte ``q / 8``.
  The signal's most significant bit goes to big-endian bit ``position`` and
  its bit ``j`` to big-endian bit ``position + width - 1 - j``.

End-to-end protection
---------------------

With profile 0 the payload is sent as packed. With profiles 1 to 3 the E2E
unit writes the alive counter into byte ``counter_offset``, then computes the
CRC over payload bytes 0 to ``crc_offset - 1`` (in byte order, after the
counter is written) and stores it at ``crc_offset``, most significant byte
first. Bytes after the CRC field are sent but not covered.

.. list-table::
   :header-rows: 1

   * - Profile
     - CRC
     - Width
     - Polynomial
     - Init
     - Reflected in, out
     - Final XOR
     - Check ("123456789")
   * - 1
     - CRC-8 SAE J1850
     - 1 byte
     - ``0x1D``
     - ``0xFF``
     - no, no
     - ``0xFF``
     - ``0x4B``
   * - 2
     - CRC-16/CCITT-FALSE
     - 2 bytes
     - ``0x1021``
     - ``0xFFFF``
     - no, no
     - ``0x0000``
     - ``0x29B1``
   * - 3
     - CRC-32P4 (profile polynomial)
     - 4 bytes
     - ``0xF4ACFB13``
     - ``0xFFFFFFFF``
     - yes, yes
     - ``0xFFFFFFFF``
     - ``0x1697D06A``

The alive counter is the descriptor's 8-bit counter. Each transmission of a
frame carries the counter's value and increments it by one, modulo 256, in
every profile. The wheel clear sets every counter to 0, so the first
transmission after a core reset or MBIST carries 0.

Configuration map
-----------------

Addresses are byte addresses of 32-bit words; bits 1:0 of an address are
ignored. Responses are ``OKAY`` (0), ``SLVERR`` (2) for a refused access and
``DECERR`` (3) for an address that maps to nothing, whatever its strobe. A
refused write changes nothing, and a refused read returns 0. In the
registers, bits that the table does not name read 0 and ignore writes.
``INSERT`` ignores bits outside its two fields.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x52425301``
   * - ``0x0004``
     - ``CTRL``
     - RW
     - Bit 0 ``run``
   * - ``0x0008``
     - ``STATUS``
     - RO
     - Bit 0 ``run``, bit 1 ``busy`` (wheel clear), bit 2 ``active`` (the scheduler walks a slot or holds frame jobs that the packer has not taken), bit 3 ``mbist`` (1 from the start of an MBIST run, through the drain and the March, until done), bit 4 ``pending`` and bit 5 ``sending`` (from release 1.3, see `Stopping the engine`_), bits 24:16 current wheel slot
   * - ``0x000C``
     - ``EVENTS``
     - RW1C
     - Bit 0 tick overrun, bit 1 walk limit, bit 2 access error (from release 1.5)
   * - ``0x0010``
     - ``IRQ_ENABLE``
     - RW
     - Bits 2:0, one for each event (bits 1:0 before release 1.5)
   * - ``0x0014``
     - ``INSERT``
     - WO
     - Bits 8:0 frame, bits 24:16 wheel slot; reads return 0
   * - ``0x0018``
     - ``SENT``
     - RO
     - Frames committed to the egress buffer since the core reset, modulo 2\ :sup:`32`
   * - ``0x1000`` to ``0x1FFF``
     - descriptors
     - RW
     - Frame ``f`` at ``0x1000 + 8f`` (low word) and ``+ 4`` (high word)
   * - ``0x2000`` to ``0x3FFF``
     - signal values
     - RW
     - Signal ``s`` at ``0x2000 + 4s``
   * - ``0x4000`` to ``0x5FFF``
     - layouts
     - RW
     - Placement ``p`` at ``0x4000 + 4p``
   * - ``0x6000`` to ``0x67FF``
     - wheel heads
     - RW
     - Slot ``n`` at ``0x6000 + 4n``: bit 15 valid, bits 8:0 first frame
   * - ``0x6800`` to ``0x6FFF``
     - wheel links
     - RW
     - Frame ``f`` at ``0x6800 + 4f``: bit 15 valid (a next frame follows), bits 8:0 next frame

``irq`` is high while ``EVENTS & IRQ_ENABLE`` is not 0.

The access error event (``EVENTS`` bit 2) is set in the cycle in which the
engine answers an access with ``SLVERR`` or ``DECERR``. That covers every
refusal listed below, an unmapped address and an ``INSERT`` that the
scheduler refuses when it is done. It lets a driver that posts its writes,
for example through a host bridge that does not return each response, find
out that an access was refused. The engine takes one access at a time, so an
error and a write that clears ``EVENTS`` never meet in one cycle. A core reset
clears the bit. An access that the AXI4-Lite slave answers by itself while
the core is in reset does not set it. An access that the engine has already
taken when ``rst_cfg_n`` is asserted still sets it, although its answer is
discarded.

Before release 1.5, ``EVENTS`` bit 2 and ``IRQ_ENABLE`` bit 2 read 0 and a
write to ``IRQ_ENABLE`` bit 2 was ignored. Software that writes all ones to
``IRQ_ENABLE`` therefore enables the new interrupt from release 1.5 on. To
tell the revisions apart, write 1 to ``IRQ_ENABLE`` bit 2 and read it back:
it reads 1 from release 1.5 on. ``ID`` is the same in both.

Only signal values take a partial write strobe. A write elsewhere with
``s_cfg_wstrb`` other than ``4'b1111`` is refused with ``SLVERR``. A write
to ``ID``, ``STATUS`` or ``SENT`` is refused with ``SLVERR``.

Setting ``run`` starts the wheel; ticks are counted only while it is 1. While MBIST
owns the engine (``STATUS.mbist``), every memory access is refused with
``SLVERR``. When you clear ``run``, the walk in progress ends first, pending ticks are
discarded, and every frame that the scheduler has already served leaves,
including the frame jobs that still wait for the packer. A frame is served
when the scheduler advances its alive counter. The triggers still waiting in
the event queue are dropped one a cycle while ``run`` stays 0, and later
triggers the same way, so once the queue has drained, triggers no longer
hold the update stream. Those still queued when ``run`` is set again are
served, so wait until ``pending`` reads 0 before you set ``run`` again if
they must all be discarded. ``active`` does not cover the frames that the packer has taken, so ``SENT`` and the egress stream show when the last of them has left. Wheel heads and links may only be accessed
while ``run``, ``busy`` and ``active`` are all 0; otherwise the access is
refused with ``SLVERR``.

During the wheel clear, descriptor commits, low-word descriptor reads and
``INSERT`` wait until it ends. ``run`` may be set during the clear, and ticks
counted then are walked when it ends.

Stopping the engine
~~~~~~~~~~~~~~~~~~~

Release 1.3 adds two read-only bits to ``STATUS``. Before it they read 0.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Reads 1 while
   * - 4
     - ``pending``
     - the scheduler counts a tick that it has not walked, the event queue holds a trigger, or the update ingress holds an accepted beat whose trigger has not yet reached the event queue
   * - 5
     - ``sending``
     - the packer, the E2E unit or the egress unit holds any part of a frame: a frame job or frame being built, words committed to the egress buffer and not yet read, words read ahead and not yet offered, or a beat offered on the egress stream

Both bits read 0 after a core reset. The engine samples them with the other
bits of ``STATUS`` at H + 5, three edges before ``RVALID`` rises (see
`Timing seen at the ports`_), and they never change the data of a memory
read. A ``STATUS`` read shows every tick that rose at the ``tick`` pin before
its ``AR`` handshake.

``pending`` covers exactly what clearing ``run`` discards. To stop without
losing work, stop the ticks and the updates, wait until ``pending`` reads 0,
and then clear ``run``. Every frame that was served still leaves, so you do
not have to wait for ``sending``, and the stop is lossless even while the
egress receiver holds ``m_egr_tready`` low.

The engine is quiet when ``active``, ``pending`` and ``sending`` all read 0.
Wait for a quiet engine before a core reset, before MBIST, and before you
rewrite layouts or descriptors that frames in flight still read. A core
reset while ``sending`` is 1 loses the frames that the egress path still
holds.

Descriptors
~~~~~~~~~~~

A descriptor is 64 bits. You write the low word first, which is only staged,
and the write of the high word commits all 64 bits in one memory write. One
staging word serves every descriptor and keeps its value after a commit, so
write the low word before every high word. A read of the low word reads all
64 bits and returns the low word. A high-word read returns the high half of
the last low-word read, whichever descriptor it names.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Owner
   * - 8:0
     - ``period`` in ticks, 0 for an on-change frame only
     - configuration
   * - 9
     - ``enable``
     - configuration
   * - 13:10
     - ``channel``
     - configuration
   * - 20:14
     - ``length`` in bytes, 1 to 64
     - configuration
   * - 31:21
     - ``layout_base``, first placement
     - configuration
   * - 40:32
     - ``count``, placements, 0 to 511
     - configuration
   * - 42:41
     - ``profile``, 0 to 3
     - configuration
   * - 48:43
     - ``counter_offset``, byte
     - configuration
   * - 54:49
     - ``crc_offset``, byte
     - configuration
   * - 55
     - ``listed``
     - scheduler
   * - 63:56
     - alive counter
     - scheduler

A commit writes only the fields that configuration owns; the values written
to bits 63:55 are ignored. A commit is refused with ``SLVERR`` when
``length`` is 0 or over 64, when ``layout_base + count`` is over 2,048, or,
with a profile other than 0, when ``counter_offset`` is not below
``length``, when the CRC field does not end within ``length``, or when the
counter byte lies inside the CRC field.

Placements
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - Signal index
   * - 19:11
     - ``position``, payload bit (see `Frame contents`_)
   * - 24:20
     - ``width - 1``, for a width of 1 to 32 bits
   * - 25
     - Big-endian
   * - 31:26
     - Stored, not used

A placement write is refused with ``SLVERR`` when ``position + width`` is
over 512. The frame's placements are entries ``layout_base`` to
``layout_base + count - 1``. A frame with a count of 0 is sent with a payload
of zeros, with its counter and CRC.

Timing wheel
------------

The wheel has 512 slots. The current slot is 0 after a core reset, and each
tick advances it by one and walks the new slot's list, so the first tick
walks slot 1. A list starts at a head whose valid bit is set and ends at the
first link whose valid bit is clear. When you build a list by writing heads
and links, set bit 15 on every link but the last. For each frame in the list, in list order, the scheduler
reads its descriptor. An enabled frame with a period other than 0 is sent and
inserted at the head of slot ``(current + period) mod 512``. Any other frame
is dropped from the wheel, and its ``listed`` bit is cleared. Inserting at
the head reverses the order of frames that share a slot and a period at each
period; this is the list order.

``INSERT`` puts an unlisted frame at the head of the given slot and sets its
``listed`` bit. It is refused with ``SLVERR`` when the frame is listed.
It is accepted whatever the run bit, and the frame is first sent when the
wheel reaches that slot.

A frame in a list that you wrote through heads and links is not listed
until a walk visits it, and the walk sets ``listed`` for the frames that it
keeps. Do not insert a frame that is in a list you wrote. ``INSERT`` takes it
with ``OKAY`` and puts it at the head of the new slot without unlinking it,
so your list runs on from that frame into the new slot's list, and those
frames are sent from both slots. Writes of heads and links change no
``listed`` bit, so a frame that you unlink that way stays listed, and
``INSERT`` refuses it until a walk drops it or a core reset clears the wheel.

An ``INSERT`` into the slot being walked is sent in that walk if the
scheduler takes it before the walk reads the slot's head, and otherwise on
the slot's next turn. When an ``INSERT`` and a walk's re-insert go into one
slot, the frame that the scheduler takes later comes first.

A walk visits at most 512 frames. If the list goes on past the 512th frame,
the walk stops there, sets the walk limit event, and leaves the rest of the
list unvisited, and the slot is then empty. Ticks that arrive during a walk are counted,
up to 7 pending; a tick beyond that sets the tick overrun event and is lost.
``tick`` must stay high and low for at least two ``clk_core`` cycles each.

On-change frames wait in a 16-entry event queue. When both an on-change frame
and a wheel frame wait, the scheduler serves them in turn, one frame each.
An on-change frame is sent if it is enabled, whatever its period, and is not
inserted anywhere.

The scheduler serves a frame every two ``clk_core`` cycles at most, and the
packer merges one placement a cycle with no gap between frames, so a frame
with ``P`` placements takes ``max(P, 1)`` cycles of packer time.

Shared resources
----------------

Where two requests meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Update writes the signal that the packer reads in the same cycle
     - The packer takes the new value
   * - Configuration write of a whole signal word (strobe ``1111``) while the packer reads that word
     - The packer takes the new value
   * - Configuration write with a partial strobe while the packer reads that word
     - The write waits one cycle for each consecutive cycle in which the packer reads that word, at most four, since the first collision holds the packer for one cycle. Each of those reads takes the old value
   * - Configuration access to a signal value while updates arrive every cycle
     - The configuration access takes the write port for one cycle, and the update is held, so an update to the same signal is written after the configuration write
   * - Configuration write to a placement of a frame being packed
     - The packer reads the frame's entries in list order, one a cycle, and each configuration access to that layout memory stalls it for one cycle. An entry read after the write gives the new value, and an entry read before it the old value
   * - Descriptor commit while the frame is being served
     - The commit waits until the scheduler has written the frame back; the transmission in progress uses the fields it read
   * - Two transmissions of one frame in a row
     - The second carries the counter of the first plus one
   * - ``INSERT`` of a frame that is listed, or that a walk is visiting after ``INSERT`` listed it
     - ``SLVERR``
   * - ``INSERT`` of a frame of a list written through heads and links, before a walk has visited it
     - Forbidden. ``OKAY``, and the frame is then linked from both slots (see `Timing wheel`_)
   * - A write and a read are presented in the same ``clk_cfg`` cycle
     - The write is done first
   * - ``AR`` arrives after one half of a write and before the other
     - The read is done first
   * - ``AW`` and ``W`` arrive in different cycles
     - The write starts when both have arrived

AXI4-Lite transactions are done one at a time.

Timing seen at the ports
------------------------

The figures below count ``clk_core`` rising edges from a reference edge
that you can see at the ports. They are the same in both grades.

* H is the ``clk_cfg`` edge at which the later of ``AW`` and ``W`` is taken,
  or ``AR`` for a read, while no other access is in progress or waiting.
* S is the first ``clk_core`` edge at which ``rst_core_n`` is sampled high
  after a core reset. The scheduler is in phase A when S is also a
  ``clk_cfg`` edge, and in phase B otherwise. MBIST does not change it.
* t is the first ``clk_core`` edge at which ``tick`` is sampled high.
* A is the ``clk_core`` edge at which an update beat is taken
  (``s_upd_tvalid`` and ``s_upd_tready`` sampled high).
* The packer reads placement ``k`` of a frame at edge R\ :sub:`k` and that
  placement's signal at R\ :sub:`k` + 3. A frame with a count of 0 reads no
  entry, and its payload is cleared as if its first entry were read at
  R\ :sub:`0`.
* A memory write at edge n is taken by the memory at that edge. An output
  that rises at edge n is loaded at n, so you see it high at the next edge
  of its clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference
     - Value
   * - Placement write
     - H
     - Written at H + 7. Placement reads up to H + 6 return the old entry, and from H + 8 on the new one.
   * - Configuration access to a placement, read or write
     - H
     - The packer reads no placement at H + 7
   * - Signal value write, strobe ``1111``
     - H
     - Written at H + 8. Signal reads up to H + 7 return the old value, and from H + 8 on the new one.
   * - Signal value write, partial strobe
     - H
     - Written at the first edge from H + 8 on at which the packer does not read that signal, so at H + 9 after one colliding read and at H + 12 at the latest. Reads before the write return the old value, and reads after it the new one.
   * - ``s_upd_tready`` during a signal value access
     - H
     - No beat is taken at H + 7 for a read or a whole-word write, and for a partial write also at H + 8 and at each edge that it waits
   * - Response of a memory access
     - H, S
     - ``BVALID`` or ``RVALID`` rises at H + 12 for a whole-word signal write, and for a partial write at the first ``clk_cfg`` edge four or more edges after it is written, from H + 12 to H + 16. It rises at H + 14 for a signal read, a placement read or write and ``INSERT``, at H + 12 in phase A and H + 14 in phase B for a descriptor commit, a low-word descriptor read and heads and links, and at H + 8 for a low-word descriptor write and a high-word read.
   * - Update taken at edge A
     - A
     - Written at A + 2, or A + 3 when a configuration access takes the signal memory at A + 2, and later while a partial write waits there. Signal reads from the write on return it.
   * - Descriptor commit (high word)
     - H, S
     - Written at W = H + 7 in phase A and H + 8 in phase B. Descriptor reads up to W − 2 return the old descriptor, and from W + 2 on the new one.
   * - Descriptor commit while the scheduler serves the frame (its descriptor read at W − 2)
     - H, S
     - Written one edge after the scheduler writes the frame back, at W + 2. A frame that the scheduler serves again in a row holds the commit for that one service only
   * - Wheel head or link write
     - H, S
     - Written at H + 7 in phase A and H + 8 in phase B
   * - Response of a register access
     - H
     - ``BVALID`` or ``RVALID`` rises at H + 8
   * - Write of ``CTRL.run``
     - H
     - After setting ``run``, triggers taken from H + 6 on are queued. After clearing it, those taken up to H + 1 are served, those taken from H + 3 on are discarded, and one taken at H + 2 is served in phase B and discarded in phase A.
   * - ``irq`` after a write of ``IRQ_ENABLE`` or ``EVENTS``
     - H
     - Rises or falls at H + 8, with ``BVALID``
   * - ``irq`` for a tick overrun
     - t of the tick that overflows
     - Rises at the first ``clk_cfg`` edge from t + 5 on
   * - ``irq`` for the walk limit, on a walk of frames that are not sent
     - R\ :sub:`0` of the walk's slot
     - Rises at the first ``clk_cfg`` edge from R\ :sub:`0` + 1,020 on
   * - ``irq`` for an access error refused by the check or answered with ``DECERR`` (from release 1.5)
     - H
     - Rises at H + 8, with ``BVALID`` or ``RVALID``
   * - ``irq`` for an ``INSERT`` refused by the scheduler (from release 1.5)
     - H, S
     - Rises at H + 12 in phase A and H + 14 in phase B, while ``BVALID`` rises at H + 14
   * - First placement read of the first frame of a walked slot, quiet engine
     - t, S
     - R\ :sub:`0` = t + 17 when t − S is odd, and t + 18 when it is even
   * - Descriptor read of that frame, quiet engine
     - R\ :sub:`0`
     - R\ :sub:`0` − 7
   * - Header beat of that frame, quiet engine, ``m_egr_tready`` high
     - R\ :sub:`0`
     - ``m_egr_tvalid`` rises at R\ :sub:`0` + max(P, 1) + L + 15, with P the frame's count and L its payload beats
   * - ``SENT`` for that frame, quiet engine
     - R\ :sub:`0`
     - Counts the frame at R\ :sub:`0` + max(P, 1) + L + 11, four edges before its header beat rises
   * - Descriptor read of an enabled on-change frame, quiet engine, trigger taken at A with ``run`` set
     - A, S
     - A + 4 when A − S is odd, and A + 5 when it is even
   * - First placement read of that frame, quiet engine
     - A, S
     - R\ :sub:`0` = A + 11 when A − S is odd, and A + 12 when it is even. The header beat follows as for a walked frame.
   * - Descriptor read of any frame that is sent, also under load
     - R\ :sub:`0` of the frame
     - At R\ :sub:`0` − 7 or earlier, and for an on-change frame not before A + 4 (A + 5 when A − S is even)
   * - ``STATUS`` bits 24:16 (current slot), quiet engine
     - t, S
     - Change at t + 4 when t − S is odd, and at t + 5 when it is even, that is R\ :sub:`0` − 13
   * - ``STATUS`` bits 24:16 with a tick pending behind a walk
     - Last descriptor read of the walk ahead
     - Change 4 edges after it, or 8 edges after the previous change when the slot walked ahead was empty. Two edges later when the scheduler takes a descriptor access or an ``INSERT`` first. Load on the packer or the egress stream does not delay the change.
   * - ``INSERT`` of the k-th frame of a list that ``INSERT`` built, during the walk of its slot, quiet engine, no frame ahead of it sent
     - t, S
     - Refused up to H = t + 2k + 2 and taken from t + 2k + 3 in phase A, refused up to t + 2k + 1 and taken from t + 2k + 2 in phase B
   * - Sample edge of a ``STATUS`` read, every bit
     - H
     - H + 5, so the read returns a change made at H + 4 or earlier. ``RVALID`` rises at H + 8.

On a loaded engine a memory access waits longer only for a partial signal
write that meets packer reads (``BVALID`` at H + 16 at the latest) and for a
descriptor commit of a frame in service (H + 16 at the latest, also with 16
triggers of the frame queued). During the wheel clear after a core reset, a
descriptor commit, a low-word descriptor read and ``INSERT`` are answered at
H + 518 at the latest. Size a driver's time-out above that figure.

The packer reads the placements of a frame at consecutive edges. It stops
between two of them for a configuration access to the layout memory, at the
one edge in the table, and for one edge when a partial signal write first
meets a read of its word, so that the write finds a free edge within four.
An update, a whole-word signal write, egress back-pressure or the next frame
never holds it within a frame. The first read of a frame waits for the frame
job, an assembly slot, room in the egress buffer and the E2E unit. The egress
stream carries one beat a cycle while ``m_egr_tready`` is high, also within a
frame.

The engine is quiet when the scheduler holds no pending tick, walk or frame
job, no trigger is queued, no frame is in the packer, the E2E unit or the
egress path, and no configuration access is in progress. Under load, the
latency from a tick to the first placement read has no upper bound, because
the walks ahead and back-pressure on the egress stream hold the packer. A
random run recorded in runs/018 cleared ``run`` 57 cycles after a tick that a
walk slowed by egress back-pressure had not yet taken, against 17 or 18
cycles on a quiet engine. The latency from a trigger to its frame's first
read is unbounded under load in the same way, because triggers take turns
with the frames of a walk and wait for room in the job queue.

Resets
------

Each clock domain has its own reset. ``rst_core_n`` and ``rst_cfg_n`` are
taken into their domains through a synchronizer, both when they assert and
when they release, and each domain sees the other's reset as a flag.
``trst_n`` resets the TAP as soon as it falls, also while ``tck`` is stopped,
and is released through a synchronizer on ``tck``. In test mode the
synchronizers are bypassed.

While ``test_mode`` is 1, every memory enable, functional and BIST, is held at
0, so no memory is read or written.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles (33.3 ns)
     - Stops every memory access one cycle before the engine's registers clear. Clears ``run``, ``IRQ_ENABLE``, ``EVENTS``, ``SENT``, the event queue, every frame in flight and the egress buffer. After release the wheel clear runs for 512 cycles with ``busy`` set: every head becomes invalid and every ``listed`` bit and alive counter becomes 0. Signal values, placements, the other descriptor fields and the descriptor staging words are kept. An AXI4-Lite access already accepted completes with ``SLVERR``; ``s_cfg_awready``, ``s_cfg_wready`` and ``s_cfg_arready`` stay low until the flag clears. MBIST in progress stops and its results are cleared.
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles (66.7 ns)
     - Clears the AXI4-Lite slave, ``irq`` and the descriptor staging words. A request already taken by the engine completes inside it, and its answer is discarded. The engine keeps running.
   * - ``trst_n``
     - 40 ns, with or without ``tck``
     - Puts the TAP into Test-Logic-Reset with ``IDCODE`` selected and clears ``MBIST_CTRL``. A MBIST run in progress completes.

After a reset ends, the AXI4-Lite slave accepts an access presented in the
first cycle after its ready output rises. After ``rst_core_n`` you rebuild
the wheel with ``INSERT`` or by writing heads and links, and then set
``run``.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, whose Capture-IR
value is ``0101``. A low ``trst_n`` puts it into Test-Logic-Reset at once,
whether or not ``tck`` runs. The reset is released through a synchronizer on
``tck``, so the TAP stays in Test-Logic-Reset for the first three rising
edges of ``tck`` after ``trst_n`` rises. Hold ``tms`` high for those edges.
Test-Logic-Reset clears ``MBIST_CTRL``, whether ``trst_n`` or ``tms`` takes
the TAP there. ``tdo`` is driven from a flop on the rising edge of
``tck``; the chip's output stage retimes it to the falling edge. Data
registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Register
   * - ``IDCODE``
     - ``0001``
     - 32 bits, the code of the die and grade in the table below, selected after reset
   * - ``MBIST_CTRL``
     - ``0010``
     - 14 bits: bit 0 ``start``, bits 13:1 macro mask (1 tests that macro)
   * - ``MBIST_STATUS``
     - ``0011``
     - 148 bits, captured in Capture-DR, read only
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1 bit

The ``IDCODE`` version field (bits 31:28) is 1 in release 1.5. The access
error fix adds two flip-flops to scan chain 3, so a pattern set of one
revision fails a die of the other, and a tester tells the revisions of a
grade apart by ``IDCODE``.

The square derivative has the function of release 1.5 on a new die. Its
scan chains follow its own placement, so its pattern set differs from that
of release 1.5, and its ``IDCODE`` carries a part number of its own (bits
27:12). Release 2.0 is the 120 MHz die, and release 2.1 lays it out again
in both grades, with changed chains. Releases 1.6 and 2.2 lay out both dies
in both grades again with the fixes of the TAP reset, the egress rate and
the partial write, and each layout takes a version of its own.

.. list-table:: ``IDCODE`` of each die and grade
   :header-rows: 1

   * - Die
     - Grade
     - ``IDCODE``
     - Part number
     - Version
   * - 3:2, releases 1.0 to 1.4
     - 120 MHz
     - ``0x0B510001``
     - ``0xB510``
     - 0
   * - 3:2, releases 1.0 to 1.4
     - 150 MHz
     - ``0x0B510001``
     - ``0xB510``
     - 0
   * - 3:2, release 1.5
     - 120 MHz
     - ``0x1B510001``
     - ``0xB510``
     - 1
   * - 3:2, release 1.5
     - 150 MHz
     - ``0x1B510001``
     - ``0xB510``
     - 1
   * - Square, release 2.0
     - 120 MHz
     - ``0x0B511001``
     - ``0xB511``
     - 0
   * - Square, release 2.1
     - 120 MHz
     - ``0x1B511001``
     - ``0xB511``
     - 1
   * - Square, release 2.1
     - 150 MHz
     - ``0x0B512001``
     - ``0xB512``
     - 0
   * - 3:2, release 1.6
     - 120 MHz
     - ``0x2B510001``
     - ``0xB510``
     - 2
   * - 3:2, release 1.6
     - 150 MHz
     - ``0x3B510001``
     - ``0xB510``
     - 3
   * - Square, release 2.2
     - 120 MHz
     - ``0x2B511001``
     - ``0xB511``
     - 2
   * - Square, release 2.2
     - 150 MHz
     - ``0x1B512001``
     - ``0xB512``
     - 1

Up to release 1.5 the two grades of the 3:2 die are layouts of their own,
and their chains differ, but they share their code, so the tester's program
is chosen for the grade there and ``IDCODE`` then tells the revision. From
release 1.6 on, and on every square die, each die and grade has a code of
its own, and the tester loads the pattern set that ``IDCODE`` names. A new
layout of a part with changed chains differs from the one before it in the
version alone.

Software sees the same function on every die from release 1.5 on, with the
same ``ID``, so it cannot tell the dies apart and has no need to. Releases
1.6 and 2.2 change only three things. In every earlier release ``trst_n``
takes effect only on ``tck`` edges, the egress stream idles for one cycle
after every four beats, and a partial signal write waits for as long as the
packer keeps reading its word.

``MBIST_STATUS`` holds: bit 0 ``busy``, bit 1 ``done``, bits 14:2 the failure
flag of each macro, bits ``15 + 9m`` to ``23 + 9m`` the first failing address
of macro ``m``, and bits 147:132 the cycle count of the last run. A run
starts when ``start`` goes from 0 to 1 at Update-DR. ``busy`` reads 1 from
the start until the run ends, and ``done`` then reads 1. One read at the end
of a run can show both at 0 or both at 1, so read until ``done`` is 1. The
results are stable while ``done`` is 1, and ``done`` stays set until the next
run or a core reset.

.. list-table:: Macro numbers
   :header-rows: 1

   * - m
     - Macro
   * - 0 to 3
     - Signal values V0 to V3 (signals 512m to 512m + 511)
   * - 4 to 7
     - Layouts L0 to L3 (placements 512(m - 4) onwards)
   * - 8
     - Descriptors
   * - 9
     - Wheel heads
   * - 10
     - Wheel links
   * - 11, 12
     - Egress buffer, low and high words

MBIST
-----

A run first drains the engine: ``s_upd_tready`` falls, the scheduler stops at
a frame boundary, and the frames in flight leave through the egress stream.
It then runs March C- on every selected macro at once, at ``clk_core``:
``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)``, with the
two-port macros writing through port A and reading through port B, and a
final ``up(r0)`` through port A. The 256-word macros skip the upper
addresses. The cycle count runs from the start of the March to ``done`` and
is below 8,000. When the run ends, the engine is cleared as after a core
reset: ``run`` is 0 and the wheel clear runs. Every selected memory then holds
0, and the macros left out of the mask keep their contents.

The drain waits only for the frames in flight and the configuration access in
progress. If MBIST starts with ``run`` at 1, the triggers already queued and
the ticks already counted stay through the March, and ticks that arrive during
it are counted, so ``STATUS.pending`` reads 1 throughout. The end of MBIST
clears ``run`` and discards them, and ``pending`` then reads 0 although that
work was never done. Stop the engine first (``pending`` at 0, then ``run``
cleared) to avoid this. ``STATUS.sending`` reads 0 while MBIST owns the
drained engine.

A run clears the failure flag and first failing address of every macro when
it starts, so a macro left out of the mask reads flag 0 and address 0. A
rising ``start`` during a run is ignored. The cycle count is 5,638 whatever
the mask. The end of a run leaves ``IRQ_ENABLE``, ``EVENTS`` and ``SENT`` as
they were.

The first failing address of a macro is the address of the first read whose
data differs from the expected word; it is 0 when the macro passed.
