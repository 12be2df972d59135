Corner turn, SDRAM and capture ring
-----------------------------------

The corner turn sits between the notched record stream in ``clk_sample`` and
the SDRAM in ``clk_sdram``. A tile writer collects 16 pulses of all 512 slots
into one of two tile buffers. The SDRAM side writes each full tile into a ring
of 2,016 tile slots, reads eight tiles back gate by gate as FFT input windows,
and freezes part of the ring for a capture that the host downloads through
``clk_usb``. The SDRAM layout is the one of "Tile and SDRAM layout" above, and
the reordering is the corner turning of "Embedded System for Real-Time Digital
Processing of Medical Ultrasound Doppler Signals", section 2.3, done by the
SDRAM controller instead of DMA channels.

Tile collection
~~~~~~~~~~~~~~~

The writer keeps a pulse only from its slot 0 record on. At that record it uses
the buffer already held for the pulse's tile, or claims buffer ``t mod 2`` for
tile ``t = pulse >> 4`` if that buffer is free. A pulse that finds no buffer is
dropped whole. Every record of a kept pulse is written to its buffer at word
``slot * 16 + (pulse mod 16)``, which is also the order of the tile's SDRAM
columns, and the status of probe ``k`` is taken from the record of slot
``64 k``.

The tile is handed over after the record of slot 511 of pulse 15, or earlier
when a record of another tile arrives. The hand-over carries the tile sequence
number and a 16-bit mask of the kept pulses, held stable until the buffer comes
back. When the tile is written to SDRAM, every pulse outside the mask is
written as zero data, and its status words as ``{sequence half, 0x0010}``
(overrun set, valid clear). A kept pulse's status word is
``{sequence half, status[15:0]}`` exactly as the notch delivered it.

For every record of slot ``64 k`` that is dropped, the writer gives a one-cycle
overrun report to the spectrum validity logic in ``clk_sample``. Dropped pulses
are zero in SDRAM, so a spectrum that contains one must be treated as invalid.

==================  ====  ===================================================
Signal              Bits  Meaning
==================  ====  ===================================================
``overrun_valid``   1     one cycle per dropped probe and pulse
``overrun_probe``   3     probe of the dropped records
``overrun_pulse``   32    pulse number of the dropped records
==================  ====  ===================================================

The report comes two cycles after the dropped record. In normal operation no
pulse is dropped, because a tile write takes about 8,400 of the 128,000
``clk_sdram`` cycles of a tile period.

Ring and windows
~~~~~~~~~~~~~~~~

Each finished tile goes to the next ring slot. Consecutive tiles therefore sit
in consecutive banks, and the eight tiles of a window meet each bank twice. The
SDRAM side keeps a table of the last eight tiles, indexed by sequence number
modulo 8. A tile whose sequence number does not follow the previous one clears
the table first, so that an entry is always the newest tile of its index.

When tile ``2m + 1`` has been written and the seven tiles before it are in the
table, interval ``m`` is read as 512 windows in slot order. If any of the eight
tiles is missing (after an overrun of a whole tile or after a reset), interval
``m`` produces no windows at all and ``win_interval`` skips it. You must never
receive a window with a tile missing.

Each window holds tiles ``2m - 6`` to ``2m + 1``, oldest pulse first, and
leaves on ``win_*`` as 128 words in 128 consecutive ``clk_sample`` cycles, with
``win_index`` 0 to 127. Windows are separated by at least one idle cycle. A
window is read as eight 16-word bursts. For odd slots the bursts are read in
the tap order 4 to 7, then 0 to 3, so that four of the eight rows are still open
from the previous window. The read order does not change the window order.

A new interval that arrives before the last one is finished takes over at the
next window boundary, and the rest of the old interval is not read. The
reader starts no further window of the old interval once the new interval is
there, even when the SDRAM is free at that boundary. At 12.5 kHz
this does not happen, because an interval is read in about 1.1 ms of its
2.56 ms.

Capture
~~~~~~~

A trigger toggle from the event detector starts a capture if none is in
progress. The capture holds the ``pre`` tiles written before the trigger and the
``post`` tiles written after it, with

* ``pre = min(PRE_TILES, 1999, history)`` and
* ``post = max(1, min(POST_TILES, 2000 - pre))``,

where ``history`` is the number of tiles written in an unbroken sequence since
the last release, reset of either domain of the crossing, or sequence gap. A
capture therefore never holds a tile written before the last release or reset.
The tile being written when the trigger is taken is the first post-trigger
tile. The defaults (782 and 781) give 1,563 tiles, one second either side at
12.5 kHz.

The ring decides to take a trigger or a control request in one cycle and
updates its state with it in the next, so that the decision reads registered
flags only. A trigger is decided at the earliest five cycles after the last end
of a tile write or the last decided control request, and never from the grant
of the status burst that ends a tile write until that tile write has ended. A control request is decided only when no
tile write ends in that cycle or the next, and a trigger goes first when both
are due. No tile write can therefore end between a decision and its update, and
the model must count a trigger against the tiles finished when the ring takes
it.

Once the last post-trigger tile is written the capture is frozen. The writer
then continues in the rest of the ring and wraps back from the slot before the
capture to the first slot after it whose bank follows on. With ``F`` captured
tiles, it skips ``(4 - F mod 4) mod 4`` slots after the capture, so that the
partial ring it uses is a multiple of four slots long and the bank order of
consecutive tiles is kept through every wrap. The 16 slots that the limit of
2,000 leaves free cover the eight window tiles, the two tiles written while an
interval is read, and up to three skipped slots.

A trigger while a capture is in progress or frozen is counted as ignored. A
release returns the ring to normal operation at once, and the writer goes on
from where it is.

Capture download
~~~~~~~~~~~~~~~~

A frozen capture is downloaded as one stream of 32-bit words through the
download FIFO into ``clk_usb``. It starts with an eight-word header, followed by
each captured tile from the oldest, as its 128 status words and then its 8,192
data words in buffer order (``slot * 16 + pulse``).

====  ====================================================
Word  Header contents
====  ====================================================
0     ``0x43415054``
1     capture number since the last ``clk_sdram`` reset
2     sequence number of the first tile
3     pre-trigger tiles (``pre`` above)
4     post-trigger tiles (``post`` above)
5     sequence number of the first post-trigger tile
6     ring slot of the first tile
7     number of words after the header (``8,320`` per tile)
====  ====================================================

The stream is produced once per capture. It starts again from the header after
a reset of ``clk_usb``. A release stops it, and words already in the FIFO stay
there, so you should read the whole stream before you release the capture.

SDRAM controller
~~~~~~~~~~~~~~~~

The controller issues one command per ``clk_sdram`` cycle, with a burst length
of 1 and CAS latency 3 (mode word ``0x030``). A read or write of ``n`` words is
``n`` column commands in consecutive cycles. The arbiter offers one burst at a
time, tile writes first, then window reads, then the download. The offer waits
in a register. The controller takes it at the earliest one cycle after it
appears, because it compares the offered row with its bank's open row in that
cycle, and reports it taken one cycle later. Only then does the arbiter choose
the next burst, from request flags registered in the cycle before, so a tile
write, window or download is served at the earliest one cycle after it asks,
and a download burst one cycle after the staging buffer has become empty. Every
burst keeps the controller busy for at least 16 cycles, so these steps cost no
SDRAM cycle while work is waiting. Tile writes and downloads move one 512-word
row (or one 128-word status block) per burst.

A bank table holds the open row of every bank. A burst whose row is open starts
its column commands at once. This is the only bypass. Otherwise the bank is
precharged if another row is open, then activated. The commands wait only for
the figures below, counted by per-bank and global timers.

=====================  ======  =====================================================
Wait                   Cycles  Applies to
=====================  ======  =====================================================
tRCD                   2       column command after ACTIVE of its bank
tRP                    2       ACTIVE or REFRESH after PRECHARGE
tRAS                   5       PRECHARGE after ACTIVE of the bank
tRC                    7       ACTIVE after ACTIVE of the bank
tRRD                   2       ACTIVE after any ACTIVE
tRFC                   7       ACTIVE or REFRESH after REFRESH
tWR                    2       PRECHARGE after the last WRITE to the bank
read to write          5       WRITE after any READ, so that DQ turns round
write data             \-      WRITE until its word is in the eight-word prefetch
=====================  ======  =====================================================

Refresh is owed every 780 cycles (7.80 µs) and is served between bursts with a
PRECHARGE of all banks and one REFRESH. A refresh can wait behind one burst of
at most 518 cycles. After a reset the controller waits ``INIT_CYCLES`` (20,000,
200 µs) once after configuration, and 8 cycles after any later reset, then
sends PRECHARGE all, two REFRESH and the mode word.

The command, address, data and output-enable outputs are registers, and the
top level registers them again in the I/O cells. Read data must reach
``sdram_dq_in`` from an I/O-cell register exactly ``READ_LATENCY`` cycles
after the READ is on the controller outputs. The default of 5 is one cycle in
the output register, CAS latency 3, and one cycle in the input register.

The write data of a burst is read from the tile buffer through four
registers. The ring addresses the buffer one fetch ahead, so the address of
the next word is on its output in the cycle of each ``fetch`` (and the first
address of a burst in the cycle in which the controller reports it taken).
A register near the ring takes that address at the end of the cycle. Each of
the tile buffer's 32 block RAMs (16,384 words of one bit each) takes its own
copy of the registered address one cycle later, so that the placer can put
the copy beside its RAM wherever the RAM goes. The block RAM registers the
copy one more cycle later, and a fabric register beside the RAM takes the RAM
output one cycle after that. The status words of a tile pass their RAM and
two output registers, from the fetch index of the ``fetch`` cycle itself.

======  ===================================================================
Cycle   Tile word and status word fetched in cycle ``F``
======  ===================================================================
F - 1   tile address on the ring output, at the latest
F       tile address in the register near the ring, status address on the
        ring output
F + 1   tile address in the copy beside each RAM, status word out of its
        block RAM
F + 2   tile word out of each block RAM, status word in its first output
        register
F + 3   tile word in the fabric register beside each RAM, status word in its
        second output register
======  ===================================================================

The controller writes the word into its eight-entry prefetch queue at the end
of cycle ``F + 3``, when ``fetch_pipe[2]`` is set, so up to four fetches are in
flight and a burst takes one word per cycle. The long nets from the ring to
the 32 copies start at the register near the ring, not at the ring's address
multiplexer. With the earlier queue of four entries and a take two cycles
after the fetch, the controller fetched four words in every five cycles, and
a tile write took about 10,570 cycles instead of the 8,422 of the budget
below.

Bandwidth
~~~~~~~~~

The budget below counts ``clk_sdram`` cycles for one interval at 12.5 kHz
(2.56 ms, 256,000 cycles) with the access pattern above. A burst starts two
cycles after the previous one ends, and a row miss adds four cycles (PRECHARGE,
tRP, ACTIVE, tRCD).

=========================  =================================  ===========
Work per interval          Cycles                             Share
=========================  =================================  ===========
windows                    512 × (8 × 18 + 4 misses × 4)       81,920
tile writes                2 × (16 × 518 + 134)                16,844
download at 40 MB/s        3.08 tiles × 8,422                  25,914
refresh                    328 × 12                            3,936
total                                                         128,614 (50.2%)
=========================  =================================  ===========

The co-simulation at 12.5 kHz without a download (``TB_LOAD=1``) measures
the controller busy in 37.6% of its cycles. The idle cycle between bursts adds
about 1.8%, which agrees with the 40.1% that the table gives without the
download.

The load is 50.2% of the raw 400 MB/s, against the 43 to 46% of the plan. The
difference comes from the burst length of 1, which leaves no command slot to
open the next bank during a burst, and from the two-cycle gap between bursts.
Reading every window in tap order 0 to 7 would add 8,192 cycles (53.4%). Both
figures stay below the 70% (179,200 cycles) that the requirements allow. The
FFT takes 512 windows of 128 ``clk_sample`` cycles, about 1.05 ms, and the
SDRAM delivers a window in 1.6 µs, faster than the 2.0 µs in which it is
consumed.

Resets
~~~~~~

The tile handover, the trigger and the control handshake cross between
``clk_sample`` and ``clk_sdram``, and the download between ``clk_sdram`` and
``clk_usb``. Each crossing is held in reset on both sides until both domains
are out of reset, and every toggle receiver reloads its level during that time.

==============  ============================================  ============================================  ==============================================  ==================================
Reset alone     Ring and capture                              Tile buffers                                  FFT input buffer                                Download
==============  ============================================  ============================================  ==============================================  ==================================
``clk_sample``  Position, capture and counts kept. History    The tile in collection is lost, pulses        A window being streamed stops. Ready windows     Not affected.
                and table cleared, a tile write in progress   restart at 0, both buffers become free.       are dropped and counted.
                is aborted and its slot is used again.
``clk_sdram``   Ring restarts at slot 0. The capture, its     The writer keeps its tile, and holds its      A window being streamed finishes. Ready         FIFO cleared. A new capture is
                number and the ignored count are lost.        hand-overs until the crossing is out of       windows are dropped and counted. Windows        needed before words flow again.
                                                              reset. A tile whose write the reset cut is    start again after eight new tiles.
                                                              handed over again (below). With both
                                                              buffers held, later pulses are dropped,
                                                              reported and counted.
``clk_usb``     Not affected.                                 Not affected.                                 Not affected.                                   FIFO cleared. The stream starts
                                                                                                                                                            again from the header.
==============  ============================================  ============================================  ==============================================  ==================================

No tile that the writer has collected is lost to a reset of ``clk_sdram``
alone. The writer frees a buffer only when the written toggle of its tile
arrives, and a crossing reset frees none. Every tile that has been handed
over and not yet reported written when the crossing reset starts is handed
over again in the first ``clk_sample`` cycle after the crossing reset ends,
together with any hand-over held during the reset. The tile whose SDRAM write
the reset cut is therefore written whole at ring slot 0. The words that it had
already written at its old slot are never read, because the ring and its tile
table restart. A tile whose write ended less than a synchronizer delay before
the reset, so that its written toggle was lost with the reset, is written a
second time in the same way. No pulse of such a tile is reported as an
overrun, and the first interval read after the reset is the first whose eight
tiles start at or after it.

When two tiles are handed over in the same cycle and both toggles arrive
together, the ring writes the older one first, so the tile after the cut one
goes to slot 1. If the synchronizers take the two toggles a cycle apart, the
newer tile can be written first. The ring then sees a sequence gap and clears
its tile table, which delays the windows by one more interval and never mixes
tiles.

A window that has started always runs its 128 cycles through a reset of
``clk_sdram``. Its buffer cannot be refilled sooner, because a window needs a
whole tile write after the reset. No port accepts a transfer while its side is
in reset: the register port does not answer, ``capture_empty`` is held, and
records that arrive while both buffers are held are dropped and reported.

Model-check findings
~~~~~~~~~~~~~~~~~~~~

Two Murphi models in ``murphi/`` are run by ``make model``. The ring model
(``ring.m``) has six slots in two banks, one tile per interval, two tiles per
window and captures of at most two tiles. It covers the tile writer, the
controller's tile writes, the window reader, trigger, freeze, download,
release and a reset of each domain at any point. It leaves out the FFT input
buffer handshake, which is a two-buffer ping-pong tested in the RTL, and it
takes a reset as one atomic step, which holds because every reset lasts
longer than the synchronizers. It splits every trigger into a decision, which
fixes the capture bounds, and a later update, as the ring does. A release reads
nothing from the ring, so it stays one step, which a decided trigger holds
off.
The pipeline model (``sdram_pipeline.m``) has four banks of two rows, bursts of
one or two words and the real timing figures, and checks every command against
the device rules, the order of read data and a bound of 24 cycles on every
wait. It also keeps the issue flags of the operation's bank as the controller
does, and checks them against the bank table before every command.

Each design rule below was switched off once to see its counterexample.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Counterexample
     - Rule
     - RTL test
   * - Two consecutive tiles land in one bank when the writer wraps round a capture of odd length.
     - Skip ``(4 - F mod 4) mod 4`` slots after the capture.
     - Capture of 2 + 1 tiles, then 30 tiles of wrap with the bank order checked.
   * - A short sequence number finds an entry of an older tile after skipped tiles, and the window reads an overwritten slot.
     - Clear the tile table at every sequence gap.
     - ``clk_sample`` reset (sequence restarts) and ``clk_sdram`` held in reset for three tiles.
   * - After a reset of ``clk_sample`` the restarted writer claims the buffer that a tile write is still reading.
     - A crossing reset aborts the tile write in progress.
     - ``clk_sample`` reset during a tile write.
   * - A trigger just after a release freezes tiles written before it.
     - Clear the history at a release.
     - Trigger 1.5 tiles after a release, pre-trigger length 1, and the
       top-level ``capture`` test with a trigger 2.1 ms after a release.
   * - A capture of three of six slots lets the writer overwrite a tile that a window is still reading.
     - Limit captures to the ring less 16 slots.
     - Capture in the partial ring (above).
   * - A one-word burst and a row miss on the same bank precharge before tRAS.
     - PRECHARGE waits for tRAS.
     - Pipeline model only, because RTL bursts are 16 words or more.
   * - A WRITE right after a READ drives DQ while the device returns data.
     - WRITE waits 5 cycles after a READ.
     - Every window read followed by a tile write.
   * - A tile write ends between the decision on a trigger and its update, and
       the pre-trigger tiles no longer end at the last tile written.
     - No tile write ends between a decision and its update.
     - A trigger or control request applied in the cycle a tile write ends fails
       the co-simulation.
   * - The precharge flag of the operation's bank misses a WRITE and differs
       from the bank table.
     - The flags follow every command to the operation's bank.
     - Every SDRAM command checked against the pin model.
   * - A reset of ``clk_sdram`` during a tile write frees the tile's buffer,
       and the tile never reaches the SDRAM.
     - Hand every tile that the writer holds over again after the reset.
     - Top-level ``reset`` and ``soft_reset``: the cut tile written whole at
       slot 0.

At a reset of ``clk_sdram`` the ring model hands every tile that the writer
holds, other than the one being filled, over again, including a tile whose
written toggle the reset dropped. It takes the two hand-overs of one reset in
either order.

Clearing the table at a crossing reset found nothing on its own, since the
first tile after a reset always starts a new sequence and clears it. Two
decisions came from the co-simulation instead. A crossing reset used to drop
the writer's claim, so the tile was claimed again at the next pulse and its
earlier pulses were zeroed without a report. The writer now keeps its tile
through a crossing reset. A window with a missing tile used to reach the FFT as
zeros, so an interval now needs all eight tiles.
