ADC receive path
----------------

Each of the two quad ADCs has its own receive path. It captures the ten LVDS
pairs of the ADC in the ADC's own 112 MHz domain, cuts the serial lanes into
7-bit words, aligns them to the frame lane, assembles four 14-bit samples per
word time and crosses them into ``clk_sample`` through a 16-slot FIFO. On the
``clk_sample`` side every probe receives one 16-bit sample word per cycle (see
"ADC sample" under Formats). Probes 0 to 3 are channels 0 to 3 of the left ADC
and probes 4 to 7 are channels 0 to 3 of the right ADC.

The ADC clocks are locked to the sample clock. Seven cycles of the 112 MHz
clock carry 28 bits per lane, which are four words, and last exactly as long as
four cycles of ``clk_sample``. Every rule below that depends on a rate depends
on this ratio.

Capture
~~~~~~~

The bit clock (224 MHz DDR) drives ``ECLKSYNCB`` as the edge clock, and
``CLKDIVF`` divides it by two into the domain clock ``clk_adc`` (112 MHz). Each
of the nine serial lanes passes through ``DELAYF`` into ``IDDRX2F``, which
delivers four bits per ``clk_adc`` cycle. ``Q0`` is the earliest of the four.
Lane numbers are those of the pins: lane ``2c`` is lane A of channel ``c``
(sample bits 13 to 7), lane ``2c + 1`` is lane B (bits 6 to 0), and lane 8 is
the frame lane. Every lane of an ADC takes its word boundary from the frame
lane, so the skew between lanes must stay below one bit (2.23 ns) after the
``DELAYF`` settings. A bit slip of one data lane alone leaves the frame lane
intact, and only the lane check finds it (see "Run-time lane check").

Each ``DELAYF`` delays its lane by its tap count (0 to 127) times the tap
step, which is among the assumed figures of the clock plan. The ADC budget of
the clock plan derives which lane skews the taps can take up. The host sets
the taps through the ``DELAYn`` registers and finds them by the training that
the interface specification describes.

Gearbox
~~~~~~~

Each lane keeps a 20-bit history ``H``, into which the four new bits are
shifted every cycle with ``Q0`` as the oldest of them. One depth counter ``d``
per ADC counts the bits of the history that lie at or after the start of the
next word window. Position 0 of ``H`` is the newest bit. In cycle ``n``:

* a slot is emitted when ``d(n) >= 14``, and its window is the 14 bits of
  ``H(n)`` from position ``d(n) - 1`` (oldest) down to ``d(n) - 14``,
* ``d(n + 1) = d(n) + 4 - 7 e(n) - s(n)``, where ``e(n)`` is 1 when a slot is
  emitted and ``s(n)`` is the rebase shift of the aligner (0 except in the
  cycle after an alignment is accepted).

``d`` is 0 after a reset of the ADC domain. In steady state ``d`` runs through
11 to 17, four slots leave in every seven cycles, and the four slots of the
pattern are emitted at depths 14, 15, 16 and 17. A rebase shift lies in -3 to
3, so ``d`` never exceeds 20 and the window always fits in the history.

Within a window, the word at offset ``o`` (0 to 7) is window bits ``13 - o``
down to ``7 - o``, most significant bit first. The eight offsets cover every
phase of the 7-bit frame word, so the frame lane of a working ADC shows the
pattern at least once in every window.

The frame window of the slot is checked one cycle after it is cut, with the
active target offset ``t`` of that cycle. The data words are cut straight from
the history at offset ``t`` as it was one cycle before the window is cut. The
two differ only in the slots cut in the cycle after an acceptance, which are
not checked (see below).

Frame alignment
~~~~~~~~~~~~~~~

For each slot the aligner computes ``match(o)``, which is 1 when the frame
word at offset ``o`` is ``1111000``. The data words and the frame check use
the active target offset ``t`` (0 to 7, 3 after reset). The register value of
the target is copied to ``t`` whenever an alignment is accepted.

The aligner is in one of two states. In the search state it takes the lowest
offset ``o`` with ``match(o)`` as the candidate of the slot, and it accepts a
candidate that is the same on four consecutive slots. A slot without a match
restarts the count. When candidate ``o`` is accepted with target ``t'``, the
rebase shift is ``s = o - t'`` reduced modulo 7 into -3 to 3, and the aligner
enters the locked state. A nonzero shift is applied to ``d`` in the next
cycle, which moves the window so that the frame word lies at offset ``t'``.
The next four slots are not checked, because they were cut before the shift.

In the locked state a slot is good when ``match(t)`` is 1. Four consecutive
bad slots are a frame loss, which returns the aligner to the search state. A
retrain request from the registers, or a target offset in the registers that
differs from ``t``, returns it to the search state as well, without counting a
frame loss. After a reset of the ADC domain the aligner starts in the search
state.

The aligner counts frame losses and accepted alignments (trainings) modulo
256, and the register block accumulates both into 16-bit counters.

A lost alignment is retrained within about 16 slots (28 cycles of
``clk_adc``) once the frame lane is clean again: four bad slots, four slots to
accept and the slots in the pipeline. With the FIFO restart that follows, the
probe words carry clean samples again within 60 cycles of ``clk_sample``,
which is far inside the shortest pulse interval of 5,120 cycles.

Sample assembly
~~~~~~~~~~~~~~~

Channel ``c`` of a slot is ``{word(2c), word(2c + 1)}``. A slot leaves the
aligner when the next slot has been checked, and its frame-error flag is set
when the frame word of either slot is wrong. A slot cut across a bit slip can
show a good frame word of its own, but the slot after it cannot.

Slots are written into the FIFO from the first slot after the settle of the
first accepted alignment since the reset of the ADC domain. Later slots are
written in every state, with their flags. Every slot emitted at depth 14 (one
slot in four, whose window ended exactly at a ``clk_adc`` edge) carries a
marker, which the FIFO uses to start.

Slip rule
~~~~~~~~~

A slip is any event after which the slot sequence can be shifted against the
samples of the other ADC. Each of the following is a slip and restarts the
FIFO:

* an accepted alignment that moves the word, which is one with a nonzero
  rebase shift or with a new target offset, after the first alignment since
  the reset of the ADC domain,
* a change of the fill sum by 3 or more (see "Fill check"),
* a start at which the fill sum has not grown by 4 per cycle since the first
  written window (see "Fill check"),
* a fill level of 0 or of 14 or more while the FIFO is reading,
* a restart request from the registers,
* a reset of either side of the FIFO.

Every accepted alignment that moves the word is a slip, whatever the size of
the move. A window that merely moved by up to three bits would keep the slot
numbering, but the same window position also results when whole words are
lost together with a few bits. For example, a lane trained at offset 3 that
loses four bits to a two-cycle bit-clock dropout shows sample ``k + 1`` at
offset 6 of slot ``k``, and an aligner that tolerated a three-bit move would
shift every later gate by one sample without a flag. A target change from 0
to 7 (or back) leaves the window where it is, since both offsets match the
frame, but moves the word by a whole sample, so it is a slip as well. An
alignment accepted at the offset and target it already had (a frame loss
caused by errors on the frame lane alone) moves nothing and is not a slip.

A bit-clock dropout of a multiple of seven bits (for example 28 bits) loses
whole slots and leaves the frame alignment unchanged. Only the fill check
detects it.

Sample FIFO
~~~~~~~~~~~

The FIFO holds 16 slots of 57 bits (the frame-error flag and four samples) in
distributed RAM, with Gray-coded pointers synchronized by two flip-flops on
each side. The read side in ``clk_sample`` controls every start.

A start runs through a flush handshake. The read side raises a flush request.
The write side clears its pointer and holds it at 0 while the synchronized
request is high, and it acknowledges the request after it has held it for 16
of its own cycles. A slot cut across a bit-clock dropout leaves the aligner
within those 16 cycles after the clock returns, so it is never written after
a restart. When the read side sees the acknowledge, it drops the request and
waits for the acknowledge to fall. The write side then writes from the first
marked slot onward, and the read side starts reading in the first cycle in
which the fill level is 10 or more. It then reads one slot in every cycle.

While the FIFO is not reading, every probe word is ``0x8000`` (slip set, no
frame error, sample 0) and ``started`` is low. The first word read after a
start carries the slip flag as well. A word with the slip flag promises
nothing about its sample. Every other word carries the slot's frame-error
flag and samples, with the slip flag clear.

The sample-phase count of the ADC (4 bits, wrapping) increments at every start
except the first after a reset of ``clk_sample``, and in the same cycle the
slip event is raised for one cycle. The count therefore changes exactly when
the sample phase of the ADC can have changed.

Fill check
~~~~~~~~~~

The read side registers the fill level (synchronized write pointer minus read
pointer) every cycle and sums the last four registered levels. Because seven
``clk_adc`` cycles last exactly four ``clk_sample`` cycles, this sum covers
every phase of the 7:4 pattern and is constant while no slot is lost. The sum
is checked in every cycle, which is more often than once per pulse.

The reference is taken from the four levels registered up to and including
the start cycle, while the read pointer is still at 0. Their sum plus 10 is
the sum that the same write pattern gives once one slot is read in every
cycle, because the reads of the four phases take 1, 2, 3 and 4 slots off
those levels. The check is armed six cycles after the start, with the first
sum of levels that were all registered while reading. From then on, a sum
that differs from the reference by 3 or more is a slip, so a slot lost at any
time after the start is found, and the latency stays as given under
"Latency". The reference follows slow phase drift: at the end of every window of 4,096 cycles, it is
raised by one when every sum of the window was above it, and lowered by one
when every sum was below it.

A slot lost while the FIFO fills would only delay the start, so the slots
written before it would be read late. The start is therefore checked too.
While the FIFO is not reading, the first sum whose oldest level is not 0
(the first written window) is kept. Steady writing raises the sum by exactly
4 in every cycle, so two cycles after the start, when the sum covers the last
four fill levels, it must exceed the first written window by 4 per cycle
between the two windows. A difference of 2 or more is a slip, and so is a
start with no written window or one more than 14 cycles after it. A single
slot lost in the second cycle after the first write moves the difference by
one only and is not found, and the one or two slots written before it are
read a sample late, the first of them with the slip flag.

A write edge that falls on the sampling edge of the pointer synchronizer can be
seen in either of two ``clk_sample`` cycles, so one phase of the pattern reads
``N`` on one pulse and ``N - 1`` on another, with no slot lost. This moves the
sum by one. A lost or gained slot moves every phase by one and the sum by four.
Only one write edge at a time can be marginal, because the spacing of the two
edge patterns is a multiple of one bit time (2.23 ns) plus a fixed offset.
Drift that carries a write edge across a read edge moves the sum by one more,
which the tracking removes within two windows. Drift faster than one bit time
per two windows (about 17 ps/µs) can be reported as a slip. A check of one
phase alone would report the marginal edge as a slip, and since a restart
moves neither clock, the slip would recur on every pulse.

Latency
~~~~~~~

Because the write side starts on a marked slot, the time from the pins to the
probe words depends only on the arrival time of the ADC words against
``clk_sample`` and on the active target offset ``t``, never on the history of
restarts. Let ``A`` be the delay from the sampling instant of sample ``k`` to
the start of the first bit of its word at the pins, which is half a bit period
before the bit-clock edge in the middle of that bit. The word at offset ``t``
ends ``7 - t`` bits before its window does, so a marked window ends
``A + (14 - t)`` bit periods after the sampling instant. The tenth slot from
the marked one is written 92.5 bit periods later (23 ``clk_adc`` cycles and
half a bit, counted with ``IDDRX2F`` handing over four bits at the
``clk_adc`` edge half a bit after the last of them, as the testbench model
does). The read side needs two synchronizer cycles, one cycle to start and
one output register, so sample ``k`` is on the probe words from the fourth
``clk_sample`` edge after the instant

    ``A + (106.5 - t)`` bit periods after its sampling instant.

Every later sample follows one cycle behind the one before it. One bit period
is 1/7 of a sample period (2.232 ns).

An offset step moves this instant by one bit period, so the eight offsets
span exactly one sample period and give two latencies one cycle apart. Offsets
0 and 7 differ by exactly one cycle for every arrival time. Where the step
falls depends on the arrival time. In the testbench the ``clk_sample`` edges
coincide with the sampling instants, and the latency is 19 sample periods when
``A`` lies at least ``t - 1.5`` bit periods after the sampling instant and 18
sample periods otherwise (down to ``t - 8.5`` bit periods). The testbench
delay is 3.0 ns plus the phase of its ADC model, which drifts within 0.70 to
1.15 ns, so ``A`` lies 3.70 to 4.15 ns after the sampling instant.

``A`` is taken from the bit clock and not from the edges of a data lane. A
``DELAYF`` setting that keeps the frame lane in the bit that the clock centres
leaves the latency as stated. Each whole bit by which the skew and delay of
the frame lane make it sample a later bit adds one bit period to ``A``, and
each earlier bit takes one off.

======  ==============================  ======================  =============
Offset  Instant less ``A``              Latency is 19 periods   Testbench
                                        when ``A`` is at least  latency
======  ==============================  ======================  =============
0       237.7 ns (15.21 periods)        \-3.35 ns               19
1       235.5 ns (15.07 periods)        \-1.12 ns               19
2       233.3 ns (14.93 periods)        1.12 ns                 19
3       231.0 ns (14.79 periods)        3.35 ns                 19
4       228.8 ns (14.64 periods)        5.58 ns                 18
5       226.6 ns (14.50 periods)        7.81 ns                 18
6       224.3 ns (14.36 periods)        10.04 ns                18
7       222.1 ns (14.21 periods)        12.28 ns                18
======  ==============================  ======================  =============

At offset 3, the testbench arrival clears the step by 0.35 ns. Every start
with the same offset and arrival time reproduces the latency exactly, unless
the instant falls in the setup and hold window of the pointer synchronizer,
where either of the two cycles can result. Every start after the first since
a reset of ``clk_sample`` increments the sample-phase count, so a change of
latency is always flagged. The count says only that the latency can have
changed, and the rule above gives its new value.

The two ADCs start by the same rule, so their probe words agree within one
sample when their words reach the pins within one sample period (15.6 ns) of
each other and both use the same target offset.

Resets
~~~~~~

The ADC domain has its own reset, which is asserted asynchronously and
released on ``clk_adc``. It is held while the bit clock is absent. The FIFO,
the control handshake and the status handshake are each held in reset while
either ``clk_adc`` or ``clk_sample`` is in reset, and released on each side
by its own synchronizer.

* A reset of the ADC domain alone clears the gearbox and the aligner and
  returns every tap to 0. The aligner trains again from the search state once
  every tap is back on its target (see below). The FIFO stops reading and
  restarts through the flush handshake once the first alignment has settled.
  The restart counts as a slip, and the register counters keep their values.
* A reset of ``clk_sample`` alone clears the registers other than the tap
  targets, the counters, the sample-phase count and the read side, and
  restarts the FIFO. The taps do not move, and the aligner keeps its
  alignment unless the reset changes the target offset. The write side is
  held in reset until the read side is out of it, so no slot is written that
  the read side could misnumber.
* The control and status handshakes reload their last-seen event counts and
  the retrain toggle from the first word delivered after a reset of either
  side, so a reset is never seen as a retrain, a frame loss or a training.

Control and status crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Settings reach the ADC domain, and status returns to ``clk_sample``, through
two four-phase handshakes that run continuously. Each transfer carries the
whole control word (retrain toggle, target offset, nine ``DELAYF`` tap
targets) or the whole status word (aligner state, accepted offset, event
counts, taps and ``DELAYF`` limit flags). A setting reaches the ADC domain
within about 20 cycles of ``clk_sample``.

The ADC domain moves each ``DELAYF`` one tap at a time toward its target, with
one ``MOVE`` pulse in every four cycles of ``clk_adc`` (``DIRECTION`` 1 lowers
the delay). Until the first control word after a reset of either side has
arrived, the taps hold, because the crossing presents every target as 0
before it. A reset of the ADC domain loads every tap with 0, after which the
taps are moved back to their targets.

After a reset of the ADC domain the frame search is held, as by a retrain
request, until the first control word has arrived and every tap is on its
target. A data lane whose delay is still moving when the frame is accepted
can settle one bit away from the frame lane, and its words would then be
wrong without a frame error. The hold lasts at most 127 steps (4.5 µs), so a
retrain after the reset still ends well inside the shortest pulse interval. Taps that the host moves later do not hold the
search, and the host must not move a tap across the edge of its eye while the
probe words are in use.

Constants
~~~~~~~~~

========================================  =========================
Figure                                    Value
========================================  =========================
history per lane                          20 bits
word window                               14 bits, offsets 0 to 7
target offset after reset                 3
bad slots for a frame loss                4
equal candidates for acceptance           4
slots not checked after an acceptance     4
FIFO depth                                16 slots
write cycles before a flush acknowledge   16
start level                               10 slots
offset of the reference on the fill sum   10
cycles from start to arming               6
start check threshold                     2
slip threshold on the fill sum            3
tracking window                           4,096 cycles
empty and near-full levels                0 and 14
========================================  =========================

ADC serial control
------------------

Both ADCs are set up through one three-wire serial port, which the
``adc_serial_control`` unit drives in ``clk_sample``. The clock
``adc_spi_sclk`` and the data line ``adc_spi_sdio`` are shared, and each ADC
has its own chip select (``adc_spi_cs_n[0]`` for the left ADC, ``[1]`` for
the right). You send one frame at a time through the registers. The unit also
sends the two frames of each lane check itself, at fixed cycles of the pulse
(see "Run-time lane check").

The project does not tie the design to one ADC part. It assumes a quad 14-bit
ADC with two-lane serial LVDS output and a serial port of the common kind, in
which a 16-bit instruction is followed by one data byte. The device figures
that the unit or its budget depends on are in the table below, and each must be
confirmed against the data sheet of the part on the board before release.

Assumed ADC figures
~~~~~~~~~~~~~~~~~~~

=========================================  ====================================================
Figure                                     Assumed value
=========================================  ====================================================
SCLK frequency, maximum                    25 MHz
SDIO setup and hold to SCLK rising         2 ns, 2 ns
CSB setup and hold to SCLK rising          2 ns, 2 ns
SCLK high and low time, minimum            10 ns
SCLK falling to SDIO valid (read)          10 ns maximum
serial port supply                         3.3 V, so bank 4 drives it directly
instruction word                           16 bits, most significant first: read flag (bit
                                           15, 1 reads), length (bits 14:13, 00 for one
                                           byte), register address (bits 12:0)
data                                       8 bits after the instruction, most significant first
a frame cut short by CSB rising            discarded by the ADC
soft reset                                 register 0x00, write 0x3C, done within 1 ms
chip ID                                    register 0x01, read only
test mode                                  register 0x0D, 0x00 normal data, 0x08 user pattern
                                           (patterns 1 and 2 sent alternately)
output format                              register 0x14, 0x01 two's complement
output lanes                               register 0x21, 0x03 two lanes, 14 bits, one frame
                                           clock per sample
device update                              register 0xFF, write 0x01 to apply 0x14 and 0x21
user patterns 1 and 2                      registers 0x19 and 0x1A (pattern 1, low and high
                                           byte), 0x1B and 0x1C (pattern 2). The 14 upper bits
                                           of the 16-bit pattern are sent as written, whatever
                                           the output format.
test mode latency                          the new mode is at the output pins within 64 sample
                                           periods after CSB rises, in both directions
test mode side effects                     none on the bit clock, the frame clock, the
                                           channel selection or the sampling
serial port ready after power-up           within 1 ms
SDIO released after CSB rises (read)       within 40 ns
a read with length field other than 00     the ADC drives further bytes until CSB rises
output after power-up and after a soft     normal data, LVDS outputs with the bit and frame
reset                                      clocks running
=========================================  ====================================================

Frame
~~~~~

``adc_spi_sclk`` runs at 8 MHz, one eighth of ``clk_sample``, and only
during a frame. This is well below the assumed limit, so the three-wire
turnaround needs no fine timing. All four pins are registered in its I/O cell in
``clk_sample``. Cycles below are counted from cycle 0 of the frame, the first
cycle in which the chip select register is low, and they name the cycle that
begins at a clock edge, so a pin follows its register by the clock-to-pad
delay. A cycle of the pulse is the cycle in which ``sample_count`` of the pulse
timer has that value. A frame that the unit starts in cycle ``c`` of the pulse
has its cycle 0 at the pins in cycle ``c + 4``, because the unit registers the
timer and its own outputs before the I/O cells.

* The selected chip selects are low in cycles 0 to 199. Every other cycle of
  the frame, and every cycle between frames, has both high.
* ``adc_spi_sclk`` rises at cycle ``4 + 8 i`` and falls at cycle ``8 + 8 i``
  for ``i`` = 0 to 23, and is low otherwise.
* Bit ``23 - i`` of the 24-bit frame word is driven on ``adc_spi_sdio`` from
  cycle ``8 i``. The frame word is the instruction in bits 23:8 and the data
  byte in bits 7:0.
* In a write, ``adc_spi_sdio`` is driven from cycle 0 to cycle 199 and
  released from cycle 200.
* In a read, ``adc_spi_sdio`` is driven from cycle 0 to cycle 125 and
  released from cycle 126. The ADC drives the data byte from the falling edge
  at cycle 128. The input register of ``adc_spi_sdio`` takes data bit
  ``7 - j`` at the clock edge that begins cycle ``132 + 8 j``, for ``j`` = 0
  to 7.
* The next frame starts no earlier than cycle 208, so one frame occupies the
  port for 208 cycles (3.25 µs).

The port has no clock of its own, so its budget is written against
``clk_sample`` with the FPGA figures of the clock plan ("I/O registers and
timing budgets") and the assumed ADC figures. ``adc_spi_sdio`` changes at the
same edge as the falling ``adc_spi_sclk``, half an SCLK period (62.5 ns)
before the rising edge that samples it, and it holds for another 62.5 ns.
With ±0.5 ns of skew at each end, the write setup and hold margins are both
62.5 - 1.0 - 2 = 59.5 ns. In a read, the falling edge is at the ADC at most
5.0 + 0.5 = 5.5 ns after its clock edge, and the data bit is back at the FPGA
pin by 5.5 + 10 + 0.5 = 16 ns. It is taken 62.5 ns after that edge, a setup
margin of 62.5 - 16 - 1.0 = 45.5 ns. The bit does not change before the next
falling edge, which comes 62.5 ns after the sampling edge, so the hold margin
exceeds 60 ns. The FPGA releases ``adc_spi_sdio`` 2 cycles (31 ns) before
the falling edge from which the ADC drives it, so the two do not drive it at
once. At the end of a read the ADC releases the line within 40 ns of CSB
rising at cycle 200, and the next frame drives it from its cycle 0, at least
8 cycles (125 ns) later, a margin of 125 - 40 - 1.0 = 84 ns.

Host frames
~~~~~~~~~~~

A write to ``SPI_COMMAND`` queues one frame with its chip select mask, read
flag, register address and data byte. The unit sends it when the port is
free and, while a lane check is enabled, only in a cycle ``c`` in which no
check frame of this pulse or of the next one starts in cycles ``c`` to
``c + 207``. The on frame of the next pulse is taken at cycle ``P + s`` with
the settings in force, and in mode 2 only when the next pulse ends an
interval. A legal window leaves at least 480 cycles between its two frames,
so a command waits at most one pulse. ``SPI_STATUS`` shows a queued or
running frame as busy, and after a read it holds the byte received. A write may select both ADCs at once, and
the same byte is then written into both. The unit refuses a command, sends
nothing and sets the refused flag when the chip select mask is 0, when a read
selects both ADCs (both would drive ``adc_spi_sdio``), when the length field
(bits 22:21) is not 00, because the ADC would then drive more bytes, or when a
host frame is already queued or running.

After a reset of ``clk_sample`` the unit first sends the restore frame, which
is the reset value of ``CHECK_OFF`` written to both ADCs. It is queued from the
end of the reset, so ``busy`` is set, and it starts 1,024 cycles later. One
host command can be queued behind it and is sent after it. A second command
in that time is refused.
The restore frame returns both ADCs to normal data in case the reset came
between the two frames of a lane check.

Setting up the ADCs
~~~~~~~~~~~~~~~~~~~

You set up both ADCs after power-up, after a restart of the monitor and
after the ADCs have lost power. With the assumed register map, the sequence is:

#. Write 0x3C to register 0x00 of both ADCs (soft reset) and wait 1 ms.
#. Read register 0x01 of each ADC and compare the chip ID with the part you
   expect.
#. Write 0x01 to register 0x14 and 0x03 to register 0x21, then 0x01 to
   register 0xFF of both ADCs.
#. Write the user pattern of the lane check into patterns 1 and 2 (registers
   0x19 to 0x1C), shifted left by two bits, so that both patterns send the
   value of ``CHECK_PATTERN``.
#. Set the lane check to continuous mode, wait until ``PULSE`` has advanced
   by two, then write 0x08 to register 0x0D and train the data lanes (see
   "Lane training" below).
#. Write 0x00 to register 0x0D, and set the lane check to the mode you run
   with.

The frame aligner trains on the frame lane whatever the data lanes carry, so
the FIFO starts and the probes receive words during the whole sequence,
provided the ADC sends normal data with its clocks running after power-up and
after a soft reset, as assumed.
Continuous mode marks them all with the frame-error flag until you
leave it.

Run-time lane check
-------------------

Every lane of an ADC takes its word boundary from the frame lane. When the
skew of one data lane drifts past half a bit, that lane alone moves by one
bit against its partner, and the samples of its channel are wrong while the
frame lane still shows a clean pattern. The data cannot show the slip. Lane A
carries the sign and the six bits below it, which for any signal smaller than
1/64 of full scale are all equal, so a rotated lane A word is the same word.
Lane B carries the low bits, which are noise to the receiver. Neither lane
has a property that a wrong word violates every time, so a check of the data
against itself, or of lane A against lane B, would miss slips or raise false
faults.

The lane check therefore switches both ADCs to a fixed test pattern for part
of a pulse that no gate uses, compares each lane with the pattern, and
switches them back. It costs no data as long as you place its window outside
the samples that the gates use (see "Placing the window"). The pattern is one
constant 14-bit sample. A 7-bit lane word other than ``0000000`` and
``1111111`` differs from all six of its rotations, because 7 is prime, so a
lane that has moved by 1 to 6 bits shows a wrong word in every sample of the
pattern, and the rotation it shows gives the size and direction of the move.

Check in a pulse
~~~~~~~~~~~~~~~~

The check settings are a mode, an ADC mask, a window start ``s`` and end
``e`` (cycles of the pulse), the pattern ``p`` (14 bits), and the frame words
``CHECK_ON`` and ``CHECK_OFF``. They are taken at each fire and hold for that
pulse. In mode 1 every pulse is checked, and in mode 2 only the last pulse of
each interval (pulse number ``32 m + 31``). In a pulse that is checked:

1. At cycle ``s``, the unit sends the frame ``CHECK_ON`` to the ADCs in the
   mask, which turns on the user pattern.
2. The probe words of cycles ``s + 336`` to ``e - 145`` are compared with the
   pattern. Lane ``2 c`` is compared as bits 13:7 of channel ``c`` with bits
   13:7 of ``p``, and lane ``2 c + 1`` as bits 6:0 with bits 6:0 of ``p``.
3. At cycle ``e - 336``, the unit sends ``CHECK_OFF`` to the same ADCs.
4. The result takes effect on the probe words from cycle ``e - 128``.

A mismatched word also counts in the lane's error counter, whatever its
flags, so the counters count the mismatches of a void check as well.

The margins follow from the frame timing, the assumed test mode latency of 64
sample periods, and the 17.2 to 19.2 periods that a word takes from the pins
to the probe words (see "Latency"), with room to spare. The frames reach the
pins four cycles after the cycles named (see "Frame"). The chip selects of the
on frame rise at ``s + 204``, so pattern words reach the probe words by
``s + 204 + 64 + 20 = s + 288``, before ``s + 336``. The ADC cannot leave the
pattern before the last rising SCLK edge of the off frame at ``e - 144``, so
pattern words last at least until ``e - 127``, after ``e - 145``. The chip
selects of the off frame rise at ``e - 132``, so normal data is back on the
probe words by ``e - 132 + 64 + 20 = e - 48``, inside the pulse.

A lane fails the check when any compared word differs from the pattern in
that lane. A check passes when all lanes of the ADC pass. For a lane that
fails, the first word that differs gives the rotation ``r``: 1 to 6 when the
word equals the expected lane word rotated right by ``r`` bits (its last
``r`` bits moved to the front), which is a lane ``r`` bits late against the
frame lane (6 is one bit early), and 7 when no rotation matches, which is a
bit error rather than a slip.

Lane fault
~~~~~~~~~~

A lane that fails a check is at fault. From cycle ``e - 128`` of that pulse,
every probe word of a channel with a lane at fault carries the frame-error
flag, so each of its pulses shows frame loss in its status word and is
invalid. The other channels of the ADC are not touched. The flag is set in
the FIFO's output register that carries the word, so the lane check adds no
latency. A later check in which the lane passes clears its fault from cycle
``e - 128`` of that pulse.
The clear bit of ``CHECK_CONTROL`` and a reset of ``clk_sample`` also clear
it. A void or skipped check leaves the faults as they are. The receiver does not
correct a slipped lane itself. You correct it by moving the lane's
``DELAYn`` tap by about one bit time in the direction that the rotation
gives, or by training the lanes again.

Continuous mode
~~~~~~~~~~~~~~~

In mode 3 the unit sends no check frames. Each probe word with ``started``
high and the slip flag clear is compared with the pattern, and a mismatch
counts in the lane's error counter. All probe words of the ADCs in the mask
carry the frame-error flag, because the words are the test
pattern that you have turned on yourself, and no pulse made from them must
count as valid. The flag follows the mode taken at the fire two cycles late,
so it runs from cycle 2 of the first pulse in mode 3 to cycle 1 of the first
pulse after it, and that pulse is invalid as well. Faults are neither set nor cleared in this mode.

Lane training
~~~~~~~~~~~~~

Set continuous mode first and turn the pattern on only after ``PULSE`` has
advanced by two, so that no off frame of a check can turn the pattern off
again. With the pattern on and the check in continuous mode, you train each data
lane by moving its ``DELAYn`` tap over its range in steps, clearing the
counters at each step, waiting at least 100 µs, and reading the lane's error
counter. The counter stays at 0 only at taps where the lane samples its own
bits in the same word as the frame lane, because a neighbouring bit shows a
rotated word. Set the tap to the middle of the longest run of such taps.

Skipped and void checks
~~~~~~~~~~~~~~~~~~~~~~~

The unit decides at cycle ``s`` for each ADC in the mask. A check that falls
due is skipped for an ADC when any of the following holds for it, and the
frames go only to the ADCs that are not skipped:

* ``e`` is greater than the active pulse interval, or ``e - s`` is less
  than 1,024,
* a front end of the ADC has not yet made its last gate of the pulse
  (``gates_done`` is low),
* the ADC is not aligned, or its FIFO is not reading,
* a host frame or the restore frame is still running, which can happen only
  in the first pulse after a reset or a change of the check settings or of
  ``PRI``.

The first two and the last condition skip both ADCs. A skipped check sets the
frame-error flag on every channel of the skipped ADC from cycle
``min(e, P) - 128`` (``P - 128`` when ``e`` is below 1,024) to the end of the
pulse, as a failed check does, without setting a fault. An unchecked pulse is
therefore never valid in modes 1 and 2, and settings with no legal window
need mode 0.

A check whose frames were sent is void when a compared word of the ADC has
the slip flag, the frame-error flag from the frame lane, or ``started`` low.
The off frame of a check whose on frame was sent is always sent, even when the
mode has changed in the meantime. Skipped and void checks are counted apart
from the checks made, and neither passes nor fails. A void check flags no
channel beyond the words that made it void.

Placing the window
~~~~~~~~~~~~~~~~~~

The hardware refuses only a window that does not fit the pulse and a start
before the last gate. It cannot see the filter history that the next pulse's
first gate reaches back into, so the end of the window is your choice. For
each probe of the ADCs in the mask, with its gate spacing ``D``, gate delay
``gd`` and filter span ``W = N_1 + (N_2 - 1) K_1 + (N_3 - 1) K_1 K_2 +
(N_4 - 1) K_1 K_2 K_3``, a window that costs no data must have

    ``s ≥ (gd + 64) D + 23``   and   ``e ≤ P + min(0, (gd + 1) D - W)``

and ``e - s ≥ 1,024``. The first rule is the one that ``gates_done`` checks.
For example, at ``P`` = 5,120 with ``D`` = 16, ``gd`` = 20 and ``W`` = 48, the
window can be ``s`` = 1,367, ``e`` = 5,120. A
window that breaks the second rule puts pattern samples into the first gates
of the next pulse, and those gates are not flagged. When the settings of a
probe leave no legal window of 1,024 cycles, for example 64 gates at
``D`` = 79 in the shortest interval, the lane check cannot run without losing
data, and a single-lane slip on that ADC is not detected.

The pattern must not be -8,192 or 8,191, or every checked pulse shows
saturation, and neither of its lane words may be ``0000000`` or ``1111111``,
which no rotation changes.

Limits
~~~~~~

* A slip is found at the next check, so it is reported within one pulse in
  mode 1 and within one interval in mode 2.
* In mode 1, every pulse whose gates can hold slipped samples is flagged. A
  slip before the end of the compare range of pulse ``n`` fails the check of
  pulse ``n``. A slip after it fails the check of pulse ``n + 1``, and the
  gates of pulse ``n`` were made before the slip.
* A check skipped in mode 2 flags the last pulse of its interval, so no
  spectrum that contains the interval is valid.
* In mode 2, the records of up to 31 pulses before the failing check keep
  their valid bit. Each spectrum that contains any of them also contains the
  flagged last pulse of the interval, because spectra are made from whole
  intervals, so no spectrum, estimator result, event or flow is made from
  them. Their gate records still reach the notch trackers, the interval echo
  power, the audio and the capture ring unflagged.
* A move of one lane by a whole word (7 bits) is not seen, because the
  pattern is the same in every sample. The shared word window and the
  ``DELAYF`` range do not allow such a move.
* The test mode latency and its side effects are assumed figures. A longer
  latency makes good lanes fail, which flags good data but does
  not pass bad data.
* Checks run only while the frame is aligned and the FIFO is reading. A slip
  that comes together with a frame loss is handled by the frame aligner and
  the slip rule.

Verification
~~~~~~~~~~~~

The unit testbench of the serial control and the lane check drives the
receiver with the ADC lane model extended by a serial port model that
decodes frames, holds the assumed registers and switches the lane data to the
user pattern with a settable latency up to the assumed 64 sample periods. It
must make the checks below. The top-level bench adds the last two.

==================================  ================================================  ================================================
Check                               Stimulus                                          Expected result
==================================  ================================================  ================================================
write frame at the pins             ``SPI_COMMAND`` writes to each ADC and to both    chip selects, clock edges and data bits in the
                                                                                      cycles of "Frame", register and byte decoded by
                                                                                      the model, next frame no earlier than cycle 208
read frame                          read of register 0x01 of each ADC                 ``adc_spi_sdio`` released from cycle 126, byte
                                                                                      in ``SPI_STATUS`` equals the model's
refused commands                    mask 0, read with mask 3, a command while one is  no frame, refused flag set, the running frame
                                    queued                                            unchanged
restore after reset                 reset of ``clk_sample`` in a frame, between the   chip selects high and clock low during the
                                    on and off frames, and a command and a            reset, the restore frame to both ADCs 1,024
                                    ``CHECK_CONTROL`` write in the first cycle after  cycles after it, the command after the restore,
                                    it                                                the check settings from the next fire
clean check, modes 1 and 2          aligned lanes, legal window                       frames at ``s`` and ``e - 336`` of each checked
                                                                                      pulse only, check count up, no fault
one-bit slip of each lane           each lane 1 bit late and 1 bit early in turn      that lane fails with ``r`` = 1 or 6, only its
                                                                                      channel carries the frame-error flag from cycle
                                                                                      ``e - 128``, fail count and ``ERRORS`` bit set
every rotation                      one lane moved by 2 to 5 bits, and a pattern      ``r`` = 2 to 5, and 7 for the flipped bit
                                    with one flipped bit
fault cleared                       slipped lane restored                             next check passes, frame-error flag absent
                                                                                      from cycle ``e - 128`` of that pulse
skipped checks                      ``e`` above ``P``, ``e - s`` of 1,023, a gate     no frame sent, skip count up, faults unchanged
                                    delay that ends the gates after ``s``, FIFO
                                    restart at ``s``
void check                          slip flag and frame error inside the compare      off frame still sent, skip count up, no fault
                                    range, and a reset of the ADC domain there
host frame against the schedule     command written at every cycle from ``s - 300``   no host frame overlaps a check frame, command
                                    to ``s``                                          sent after the on frame
continuous mode                     pattern on, one lane slipped, tap sweep           only that lane's counter counts, every probe
                                                                                      word of the ADC flagged, no check frames
latency bound                       model latency 0 and 64 sample periods             clean checks pass at both
mode 2 at the top level             one lane slipped in the middle of an interval     the last pulse of the interval shows frame loss,
                                                                                      no spectrum that contains a pulse of the interval
                                                                                      is valid, the flow carries the hold flag
window at the top level             mode 1 with a legal window, data path compare     every gate record equals the model, which sees
                                                                                      no pattern
==================================  ================================================  ================================================
