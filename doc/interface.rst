Nyanza-PFB interface
====================

This is what a user of ``nyanza_pfb`` sees at its ports and registers. The
function and arithmetic behind the records are in the specification
(``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - core clock, 140.8 MHz (standard grade) or 160 MHz (fast grade)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - a sample is on ``in_i`` and ``in_q``
   * - ``in_i``, ``in_q``
     - in
     - 12
     - ``clk_core``
     - west
     - sample, two's complement
   * - ``out_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - a record is on ``out_record``
   * - ``out_record``
     - out
     - 48
     - ``clk_core``
     - east
     - ``{bin[7:0], fs[7:0], q[15:0], i[15:0]}``, ``fs`` with the band's
       offset
   * - ``hclk``
     - in
     - 1
     -
     - north
     - AHB clock, 96 MHz, asynchronous to ``clk_core``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - AHB reset, active low, released on an ``hclk`` edge
   * - ``ahb_*``
     - in/out
     -
     - ``hclk``
     - north
     - AHB-Lite slave
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - north
     - interrupt, active high level
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - west
     - scan shift enable and scan mode; 0 in operation
   * - ``scan_in``, ``scan_out``
     - in/out
     - 8
     -
     - west/east
     - scan chains

Every input is registered at its edge and every output comes from a
register. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are not used.

Sample stream
-------------

A sample is taken in every ``clk_core`` cycle with ``in_valid`` high. There is
no backpressure. Samples must be at least five cycles apart, and hops (128
samples) at least 704 cycles apart. The FM stream (one sample per 5.5 cycles)
meets both. Samples are captured only while ``CTRL.RUN`` is 1 and the
scanner has finished its start-up (see Sessions).

Records
-------

Each frame gives 256 records, two cycles apart, with ``out_valid`` high for one
cycle each. The records leave in FFT position order ``p = 0..255`` and carry
bin ``bitrev8(p)``: bins 0, 128, 64, 192, 32 and so on. The last record (bin
255) leaves exactly ``LATENCY`` cycles after the cycle in which ``in_valid``
carried the frame's hop-completing sample. ``LATENCY`` is the same in FM and
AM and in every frame.

Bin ``b`` covers the frequency ``b`` times the bin spacing above the centre,
and bins above 128 the negative frequencies ``(b - 256)`` times the spacing.
The spacing is 100 kHz at the FM rate and 9 kHz at the AM rate.

Sessions
--------

A write that changes ``CTRL.RUN`` from 0 to 1 starts a session. The scanner
waits until the last frame of any earlier session has left (at most
``LATENCY`` cycles), clears the detector state (256 cycles), and then
captures samples. A sample that reaches the port 300 or more ``clk_core``
cycles after the later of the write's completion and the last record of a
frame in flight is captured. A session started while the clear of a stopped
session still runs uses that clear and captures from its end. The first frame comes
from the session's 1,536th captured sample, and then one from every 128th
sample. Clearing ``RUN`` stops capture at once. A frame whose hop has
completed is finished, and no later hop starts a frame.

Registers
---------

Byte addresses; every register is 32 bits wide and only word accesses are
accepted.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``CTRL``
     - rw
     - 0
     - 0 ``RUN``; 1 ``MODE`` (0 FM, 1 AM); 7:4 ``SNAP_PERIOD``
   * - 0x0004
     - ``SHIFT_FM``
     - rw
     - 0
     - 3:0 ``ENV``; 7:4 ``DEV``; 11:8 ``NOISE``
   * - 0x0008
     - ``SHIFT_AM``
     - rw
     - 0
     - as ``SHIFT_FM``
   * - 0x000C
     - ``STATUS``
     - r, w1c
     - 0
     - 0 ``OVERRUN`` (sticky, write 1 to clear); 1 ``CAPTURING`` (read-only,
       release 1.4); 2 ``CLIPPED`` (sticky, write 1 to clear, release 3.1);
       31:16 ``FRAME_COUNT``
   * - 0x0010
     - ``IRQ_ENABLE``
     - rw
     - 0
     - 0 overrun; 1 frame done; 2 capture start (release 1.4)
   * - 0x0014
     - ``IRQ_STATUS``
     - r, w1c
     - 0
     - 0 overrun; 1 frame done; 2 capture start (release 1.4)
   * - 0x0018
     - ``LATENCY``
     - r
     - ``LATENCY``
     - 15:0 the latency in ``clk_core`` cycles
   * - 0x001C
     - ``SNAP_COUNT``
     - r
     - 0
     - 15:0 snapshots completed in this session
   * - 0x0020
     - ``FS_OFFSET``
     - rw
     - 0
     - 7:0 ``FM_OFFSET``; 15:8 ``AM_OFFSET``; each two's complement, in
       0.5 dB steps of ``fs``
   * - 0x1000 to 0x1BFC
     - ``COEF[i]``
     - rw
     - none
     - 13:0 tap ``h[i]``, ``i = (address - 0x1000) / 4``; reads sign-extend
   * - 0x2000 to 0x37FC
     - ``HISTORY[p]``
     - r
     - none
     - slot ``p``: 11:0 ``i``, 27:16 ``q``, each sign-extended to 16 bits
   * - 0x4000 to 0x5FFC
     - ``QUALITY[b][s]``
     - r
     - none
     - 15:0 snapshot slot ``s`` of bin ``b``, address ``0x4000 + 4 (8 b + s)``

Unused bits read as 0 and ignore writes. ``IRQ_STATUS`` bits are set by
their events whatever ``IRQ_ENABLE`` holds, and ``irq`` is high while any
bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. ``FRAME_COUNT`` counts frames whose
last record has left since the core reset, modulo 65,536.
``SNAP_COUNT`` returns to 0 when a session starts capturing; the newest snapshot is in slot
``(SNAP_COUNT - 1) mod 8``.

Counted from the hop as for ``LATENCY``, ``OVERRUN`` and ``IRQ_STATUS`` bit 0
are set at the end of cycle 2 of the overrun hop, ``IRQ_STATUS`` bit 1 and
``FRAME_COUNT`` change at the end of cycle 1,067, and ``SNAP_COUNT`` counts a
snapshot at the end of cycle 1,074. A ``QUALITY`` read whose address phase
starts after that returns the snapshot.

Capture status (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.CAPTURING`` is 1 from the first capturing cycle of a session until
``RUN`` is cleared or the core is reset, whether or not a sample arrives. It
is 0 before a session, while a session waits for the last frame of an
earlier one and clears the detector state, after ``RUN`` is cleared, and
while the core is in reset. A sample is captured in the cycle
after the one in which it is on the port, so a sample that ``in_valid``
carries in cycle ``t`` is captured if and only if ``CAPTURING`` is 1 in cycle
``t + 1``. The first captured sample of a session is therefore the first one
that ``in_valid`` carries from the cycle before ``CAPTURING`` first reads 1
on. It is sample number 0 of the session's count, which the first frame's
hop counts from.

``IRQ_STATUS`` bit 2 is set by the cycle in which ``CAPTURING`` goes from 0
to 1, once per session that reaches capture. A write to ``CTRL`` while a
session runs, with ``RUN`` still 1, sets nothing. A session that is stopped
before it captures sets nothing either. As for bits 0 and 1, a write of 1 to
bit 2 clears it, and an event in the same cycle as that write wins.
``IRQ_ENABLE`` bit 2 masks it like bits 0 and 1.

The bit is set at the end of the first capturing cycle and the core's
interrupt level one ``clk_core`` cycle later, two ``clk_core`` cycles after
that cycle begins (14.2 ns in the standard grade, 12.5 ns in the fast
grade). Two ``hclk`` registers then carry it to ``irq``. With
``IRQ_ENABLE`` bit 2 set, ``irq`` rises at the third, fourth or fifth
rising edge of ``hclk`` at the block's pins after the first capturing
``clk_core`` cycle begins there. With ideal clocks that is 2.36 to 4.36
``hclk`` periods after it in the standard grade and 2.20 to 4.20 periods in
the fast grade; the two clock trees' latencies in the layout move both ends
by up to 0.22 period.
The host that counts cycles from the first captured sample reads the
``hclk`` edge of ``irq`` and so knows that sample's cycle to within
two ``hclk`` periods; reading ``CAPTURING`` by polling gives the same to
within one access.

``rst_core_n`` clears ``CAPTURING``, ``IRQ_STATUS`` bit 2 and ``IRQ_ENABLE``
bit 2. ``hresetn`` alone clears none of them. In release 1.3 and earlier
these bits read 0 and ignore writes.

Clip status (release 3.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.CLIPPED`` tells the host's AGC that the filter bank clipped. A FIR
result is clipped when the round-and-saturate step of the FIR changed its
``I`` or its ``Q``, that is when ``(acc + 256) >> 9`` lies outside -32,768 to
32,767 (specification, section FIR). A result that reaches 32,767 or -32,768
without being clamped is not clipped. Saturation in the FFT, the odd-frame
correction and the field-strength clamp does not set the bit.

A clipped result sets ``CLIPPED`` at the end of the ``clk_core`` cycle in
which that result enters the FFT. Counted as for ``LATENCY``, from the cycle
in which ``in_valid`` carries the frame's hop-completing sample as cycle 0,
FIR result ``j`` of the frame (``j = 0..255``, bin ``255 - j``) enters the
FFT in cycle ``12 + 2 j``. The last one enters in cycle 522, so the clip of
any result of a frame is in the bit by the end of cycle 522. That is 545
cycles before the end of cycle 1,067, in which the frame's last record is at
the east port (3.87 us in the standard grade, 3.41 us in the fast grade).
The core samples a register read after the request has crossed, so a
``STATUS`` read whose address phase starts after the end of cycle 522
returns the frame's clip.

The bit then stays 1 until it is cleared. It covers every FIR result since
the last clear, whichever frame it belongs to. The next frame's first result
enters the FFT 12 cycles after its own hop, in cycle 716 when hops are 704
cycles apart, so a read near the last record can also carry a clip from the
first 176 results of the next frame. From cycle 523 until the next frame's
first result no result enters the FFT. A host that wants each frame's clip
on its own reads the bit and then clears it within that window, and loses
no clip between the two transfers. The window is 193 cycles at hops 704
cycles apart. ``IRQ_STATUS`` bit 1 of the frame is set near cycle 1,067, which
is cycle 363 of the next frame and after its first 176 results, so a host
that is woken by the frame-done event cannot use it to bound the window. It
counts cycles from the hop as it does for AGC steps (section Capture status),
or it takes the flag as "a clip since the last clear".

As for ``OVERRUN``, a write of 1 to bit 2 clears ``CLIPPED``, and a clipped
result in the same ``clk_core`` cycle as that write wins, so the bit stays
1. The two sticky bits are cleared separately. A write of 1 to bit 0 alone
leaves ``CLIPPED`` as it was, and a write of 1 to bit 2 alone leaves
``OVERRUN``.

``CLIPPED`` raises no interrupt and has no bit in ``IRQ_STATUS`` or
``IRQ_ENABLE``. Records, ``LATENCY`` (1,067 cycles), the frame period (704
cycles) and ``FRAME_COUNT`` are those of release 3.0, with or without clips.
Starting or stopping a session leaves the bit as it is. ``rst_core_n``
clears it, and ``hresetn`` alone does not. In release 3.0 and earlier bit 2
reads 0 and ignores writes.

A record and a snapshot carry the field strength with the offset of the
frame's band added and clamped to 0 to 255. A snapshot holds it in 15:8, the
multipath indicator in 7:4 and the noise indicator in 3:0. ``FS_OFFSET`` came
with release 1.2. In release 1.1 the address 0x0020 answers ERROR and the
field strength has no offset.

AHB-Lite
--------

The slave takes one transfer at a time. An address phase with ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans`` NONSEQ or SEQ starts a transfer. IDLE and
BUSY get a zero-wait OKAY. During the data phase ``ahb_hreadyout`` is low
until the access is done in the ``clk_core`` domain. From the ``hclk`` edge
that takes the address phase to the one that ends it, a data phase takes at
most 8 ``hclk`` periods and 17 ``clk_core`` periods: 19 ``hclk`` cycles in the
standard grade and 18 in the fast grade. A coefficient access that meets a
FIR pass takes up to 513 ``clk_core`` cycles longer: 369 and 326 ``hclk``
cycles in all. The bound holds the acknowledge of a previous transfer still
falling, three edges of its clock for each synchronizer, and the history
memory's wait for a cycle without FIR read or sample write.

An ERROR response is given for a size other than a word, an unaligned address, an address outside the
table, a write to a read-only register or window, and any transfer while the
core domain is in reset or not yet out of it (a data phase that ends more
than three ``hclk`` periods after ``rst_core_n`` falls, until the core is out
of reset). It takes three cycles: one wait state while the registered
address is decoded, then the two ERROR cycles. A transfer that was waiting
for the core when ``rst_core_n`` fell ends with the two ERROR cycles after
its wait states.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - host reads history while samples are written
     - the read returns the slot's content before or after the write; which
       one is free
   * - host reads quality while a snapshot is written
     - the read returns the old or the new snapshot of that slot; which one is
       free
   * - coefficient access during a FIR pass
     - the access waits until the pass has ended, then completes; the pass
       uses the coefficients it started with. A coefficient write that
       completes by cycle 514 of a hop is used by that hop's frame, and one
       that completes later from the next frame
   * - ``RUN`` cleared during a frame
     - the frame finishes with all its records; no later hop starts a frame
   * - ``RUN`` set again before the last frame has left
     - the new session starts after that frame, as described in Sessions
   * - ``MODE``, ``SNAP_PERIOD``, shifts or ``FS_OFFSET`` written near a hop
     - the sequencer takes the settings at the end of cycle 1, and the
       write reaches the core register about four ``hclk`` cycles before the
       AHB transfer completes; a write that completes by cycle 2 applies to
       the frame of this hop, one that completes after cycle 9 applies from
       the next frame, and in between either frame may take it
   * - ``SNAP_PERIOD`` changed within a session
     - the frames up to and including the next snapshot frame keep the old
       spacing, and the new period counts from that frame
   * - hop less than 704 cycles after the last frame start
     - overrun: no frame, ``STATUS.OVERRUN`` and ``IRQ_STATUS`` bit 0 set
   * - write of 1 to an ``IRQ_STATUS`` or ``STATUS.OVERRUN`` bit in the cycle
       its event occurs
     - the event wins; the bit stays set
   * - write of 1 to ``STATUS`` bit 2 in the ``clk_core`` cycle in which a
       clipped FIR result enters the FFT (release 3.1)
     - the set wins, and ``CLIPPED`` stays 1
   * - write to ``STATUS`` with bit 0 or bit 2 set alone
     - only that bit is cleared. ``OVERRUN`` and ``CLIPPED`` are cleared
       separately, and a write with both bits set clears both
   * - read of ``STATUS`` that the core samples in the ``clk_core`` cycle in
       which a clipped FIR result enters the FFT (release 3.1)
     - the read returns ``CLIPPED`` as it was before that cycle; a read
       sampled in the next cycle returns 1
   * - interrupt clear
     - ``irq`` falls a few ``hclk`` cycles after the write completes; the
       handler reads ``IRQ_STATUS`` back before it returns, and ``irq`` is
       low at the ``hclk`` edge that completes that read

Resets
------

Each reset must be held low for at least 100 ns, which covers the core
reset synchronizer and both sides of the host crossing. At power-up both
clocks must run while the resets are asserted, and ``hresetn`` must be low
before ``rst_core_n`` rises.

.. list-table::
   :header-rows: 1

   * - reset
     - its own domain
     - what the other domain sees
   * - ``rst_core_n``
     - all core logic, settings and counters return to their reset values;
       memory contents are kept
     - AHB transfers get ERROR until the core is out of reset; a transfer
       that was waiting for the core ends with ERROR, and may already have
       acted: a coefficient write granted just before the reset stays in the
       memory, which the reset keeps. A transfer whose address phase is taken
       3 ``clk_core`` periods and 2 ``hclk`` periods after ``rst_core_n``
       rises, or later, gets OKAY; 4 and 3 where the rise and the ready level
       meet the synchronizers' clock edges
   * - ``hresetn``
     - the AHB slave and its side of the crossing
     - a core access that was taken completes in the core and its answer is
       dropped, so a transfer whose data phase ``hresetn`` cuts may or may
       not have acted; settings in the core are kept; the first transfer
       after the reset may wait for that access, within the bound of a
       coefficient access that meets a FIR pass (section AHB-Lite).
       ``hresetn`` holds ``irq`` low, and ``irq`` follows the core's
       interrupt level again from the second ``hclk`` edge after ``hresetn``
       rises

Whether a transfer that ``hresetn`` cuts, or that ``rst_core_n`` answers with
ERROR, has acted in the core is free.
