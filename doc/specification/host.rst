Host side
---------

The host side contains the USB bridge and its command parser in ``clk_usb``,
the register bus crossing and decoder, the global registers, the event detector
and the audio path in ``clk_sample``, the I2S master in ``clk_audio``, and the
flash programmer in ``clk_usb``. The register map, the host protocol and the
flash command are in the interface document.

USB bridge
~~~~~~~~~~

The bridge talks to the FIFO chip in its 245 synchronous mode. A word is
moved on a rising edge of ``usb_clk`` at which both strobes are low:
``usb_rd_n`` and ``usb_rxf_n`` for a word from the host, ``usb_wr_n`` and
``usb_txe_n`` for a word to the host. Every pin passes through its I/O cell
register and one more register in the bridge. A strobe that the bridge sets
at one edge therefore meets the chip two edges later, and the flag and data of
that edge reach the bridge's logic two edges after that. The bridge asserts
``usb_rd_n`` or ``usb_wr_n`` for one cycle, waits three cycles, and then
judges the transfer by the sampled flag. It either moves on or offers the same
word again, so exactly one word is in flight at a time and a flag change can
never lose or repeat a word. The strobes are not streamed, because a flag
that rises for a single cycle would let the chip refuse one word and take the
next. The bridge moves at most one word every four
cycles in each direction (100 MB/s at 100 MHz). The parser feeds a response
at one word every five cycles (80 MB/s), because each word waits out the
three-cycle latency of the response buffer, and a 256-word capture read takes
about 1,550 cycles with its copy phase, which is 66 MB/s against the 40 MB/s
of the capture download.

The bridge drives ``usb_data`` and ``usb_be`` only while it writes, with
``usb_be`` at ``1111``. Before a read it releases the bus for one cycle, then
asserts ``usb_oe_n`` for one cycle before the first ``usb_rd_n``. The byte
enables of received words are ignored. ``usb_siwu_n`` and ``usb_reset_n`` are
held high, and ``usb_wakeup_n`` and ``usb_gpio`` are never driven.

The parser reads one command at a time. A write or flash command is answered
after its last data word has been taken, and a read, capture read or flash
read collects its data into a 256-word response buffer before the header is
sent, because the header carries the final status. The response goes out while
``usb_txe_n`` allows, and a host that stops reading simply holds the bridge.
When several words of one command fail, the header carries the highest status
code among them. Every access of a command is made, even after a timeout, and
addresses wrap at 20 bits.

Register bus crossing
~~~~~~~~~~~~~~~~~~~~~

Each access crosses from ``clk_usb`` to ``clk_sample`` by a four-phase
handshake. The ``clk_usb`` side sets the address, write flag and data, then
raises its request. The ``clk_sample`` side starts the access on the
synchronized request, raises its acknowledge with the read data and the
outcome, and holds them until the request falls. The address, data and
answer are held stable for the whole handshake, so they cross without
synchronizers.

The decoder gives the strobe to exactly one unit (see the address map) and
waits for its ``reg_ack``. It answers an address outside every range itself, at
once, with zero data and the outcome "not mapped". It gives up after 262,144
cycles of ``clk_sample`` with the outcome "timeout" and then drops the late
answer if it comes before the next strobe. A unit must answer before that
bound, because the decoder cannot tell a late answer from an answer to the
next access.

The timeout counts cycles of ``clk_sample``, which stop when the board clock
stops. An access that waits at that moment is answered with status 3 only
once ``clk_sample`` is in reset, within one ``clk_usb`` cycle of the sample
PLL dropping its lock output, so the time that the PLL takes to report the
loss bounds the wait. The PLL model of the testbench drops the lock within
130 ns of the last input edge, and in the top-level testbench the answer
reaches the host 0.17 to 0.25 µs after the stop. No figure for the device was
found in the documents read. A PLL whose lock output keeps its last level
while its input clock is stopped would leave the access waiting until the
board clock returns, so a host time-out must allow for that.

Global registers
~~~~~~~~~~~~~~~~

A software reset of a domain is a 16-cycle pulse from the global registers to
the reset controller of the top level, started 256 cycles of ``clk_sample``
after the write is answered. The delay lets the response leave before a reset
of ``clk_sample`` or ``clk_usb`` cuts the link. The sticky error flags are set
by one-cycle strobes and cleared by writing ones.

Reset behaviour
~~~~~~~~~~~~~~~

Both halves of the register crossing are held in reset while either
``clk_usb`` or ``clk_sample`` is in reset, by ``crossing_reset``. The decoder,
the units and the event and audio logic are reset by ``clk_sample`` alone. No
transfer is accepted by a side while the logic behind it is in reset.

==========================  ===================================================
Reset                       Effect on the host side
==========================  ===================================================
``clk_usb`` alone           The bridge, parser and flash programmer restart in
                            their idle state. A command in flight is lost with
                            its partial response. An access already strobed in
                            ``clk_sample`` completes there and its answer is
                            dropped, so a write in flight may or may not take
                            effect. A flash program or erase already sent to
                            the flash runs to its end. A restart that has not
                            yet pulsed is abandoned, and ``reconfig_n`` stays
                            released. Nothing in ``clk_sample`` is disturbed.
``clk_sample`` alone        Registers and the audio history return to their
                            reset values, and every probe of the event
                            detector goes back to RELOAD.
                            The ``clk_usb`` half of the crossing reports
                            not-ready, and an access that is waiting or issued
                            during the reset is answered with status 3 and zero
                            read data. The rest of the command is then carried
                            out normally. The I2S master plays zero frames.
                            A request made or answered while the audio
                            crossing is in reset is lost, as after a reset of
                            ``clk_audio``, and the frame that it served is
                            reported as missed (``ERRORS`` bit 2) once
                            ``clk_sample`` is out of reset. A reset longer
                            than one frame (20.8 µs), such as the one that
                            follows a longer stop of the board clock,
                            therefore always sets the bit, within one frame of
                            its end. The 16-cycle reset of ``RESET`` bit 0
                            sets it only when it falls between a request and
                            its answer.
``clk_audio`` alone         The I2S master restarts a frame from the left
                            channel. Requests in flight are abandoned and the
                            toggle receivers reload, so no request or answer
                            is invented. The request of the first frame after
                            the release is made while the audio crossing is
                            still in reset and is lost. The first two frames
                            are therefore zero frames, and the second is
                            reported as missed (``ERRORS`` bit 2).
==========================  ===================================================

Model check of the crossing
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The handshake and its resets are model-checked in Murphi
(``murphi/register_crossing.m``, run by ``make model``). The model keeps one
access in flight, gives every synchronizer a delay of any length, resets each
domain twice at any point, and lets a unit either answer or stay silent until
the decoder times out. It checks that every access is answered once, with its
own answer or a timeout, that the held address is read only while the request
stands, that no access is started twice, and that nothing deadlocks. It leaves
out data values, the USB side of the bridge and the length of the timeout. The
full model explores 97,391 states in about a second.

Four rules are needed, and switching any one off in the model gives its
failure:

* The ``clk_sample`` half starts an access only when the decoder is idle,
  otherwise the answer of an access abandoned by a reset would be taken for
  the next one.
* An access caught by a crossing reset is answered with a timeout, otherwise
  the parser waits for ever.
* The ``clk_usb`` half takes a new access only after the acknowledge has fallen,
  otherwise the new access gets the answer of the old one.
* An access taken while the crossing is in reset is refused at once, because
  the reset can end before the next cycle would catch it. The model found this
  case, and the first RTL hung the parser on it. The bridge co-simulation now
  sweeps the length of a ``clk_sample`` reset over 24 values during a read to
  cover it.

After a reset of ``clk_usb`` the host cannot know where the parser stands. To
resynchronise, it sends 257 zero words. Opcode 0 is unknown, so every zero word
that the parser takes as a command word is answered with the header
``0xA0010000``. At most 256 of them can be taken as data of an unfinished
write, so the stream always ends with at least one such header. The host reads
until the responses stop and takes the last of these headers as the point of
synchronisation.

Event detector
~~~~~~~~~~~~~~

The detector looks for the transient rise in Doppler power of an embolus, as
in section 3.1 of "Embedded System for Real-Time Digital Processing of Medical
Ultrasound Doppler Signals". It takes the estimator stream (``est_*``), all 512
slots of each interval in slot order, and keeps an idle level ``L`` for every
slot in one block RAM. Bit 0 of ``est_flags`` is the spectrum valid bit. An
invalid result, and a result of a probe that is masked off, changes nothing.

For a valid result of power ``P`` (32 bits unsigned) in a slot with idle level
``L`` (32 bits unsigned), with the settings ``T`` (threshold ratio, 8 bits, in
sixteenths), ``Pmin`` (32 bits) and ``k`` (idle shift, 0 to 15):

* ``hit = (P > Pmin) and (16 P > L T)``, compared as unsigned 40-bit numbers.
* Tracking: ``L = L + ((P - L) >> k)`` with ``P - L`` as a signed 33-bit
  number.
* Loading: ``L = P``.

Each probe is in one of three states, and its result block of 64 slots is
handled as follows.

=========  ================================================================
State      Slot handling
=========  ================================================================
RELOAD     A valid result of interval ``m`` at or after the probe's change
           interval ``c`` loads ``L``. Older results are ignored.
IDLE       A hit is counted. ``L`` is tracked if the probe was quiet in its
           last valid interval (fewer than ``Gmin`` hits), otherwise only in
           slots that do not hit.
EVENT      A hit is counted. ``L`` is left unchanged.
=========  ================================================================

When slot 511 of interval ``m`` has been handled, every probe with a valid
block is decided, with the settings ``Gmin`` (minimum gates), ``Gmax``
(maximum gates), ``A`` (artifact probes) and ``Lmax`` (maximum length in
intervals):

1. A RELOAD probe whose block loaded all 64 levels goes to IDLE and is quiet,
   with its rise length at 0. A block that was cut by a reset or held an
   invalid result does not arm the probe.
2. An IDLE probe rises when it has at least ``Gmin`` hits, and is a candidate
   when it also has at most ``Gmax``. When fewer than ``A`` probes rise and at
   least one is a candidate, the detector triggers a capture once. Every
   candidate goes to EVENT, the event counter increments, and the lowest
   candidate is recorded as the last event with its hit mask and ``m``. When
   ``A`` or more probes rise, the artifact counter increments and nothing is
   triggered. An IDLE probe is quiet after the interval if it did not rise.
   Only IDLE probes rise, so a probe in RELOAD after a mode change takes no
   part in the artifact decision. A movement that raises ``A`` probes, one of
   them reloading, is therefore decided as ``A - 1`` rises, and its candidates
   trigger a capture. The model decides the same way.
   With the trigger enable (``EVENT_ENABLE``) at 0 the detector decides in the
   same way but triggers nothing. Its candidates then stay in IDLE and are not
   quiet, so their hit gates are not tracked, and the event counter and the
   last event keep their values. Artifacts, rise lengths and forced ends go on
   as with the enable set, and a rise that began while the enable was 0 can
   trigger at a later decision with the enable set.
3. An EVENT probe with no hit goes back to IDLE and is quiet.
4. The rise length of a probe counts the consecutive valid intervals in which
   it rose in IDLE or had a hit in EVENT, and returns to 0 otherwise. When it
   reaches ``Lmax``, the probe goes to RELOAD with ``c = m + 1``, its event
   ends, and the forced-end counter increments.

An interval whose result for slot 511 never arrives is not decided, and the
partial counts are dropped at the next slot 0 of each probe. The trigger is a
one-cycle strobe, which the capture ring takes by toggle. A
mode load of a probe (``mode_load`` with ``interval_start`` at pulse
``32 c``) puts it in RELOAD with change interval ``c`` at once, which ends any
event on it. After a reset every probe is in RELOAD with ``c = 0``, so no idle
level is used before it has been loaded. The block RAM is not cleared.

A lasting rise
^^^^^^^^^^^^^^

A step in Doppler power that lasts, such as a gate delay moved by three gate
spacings so that three tissue gates now lie in the lumen, must never leave the
detector stuck. With the rules above, a mode change reloads the idle levels of
the probe from its first clean spectrum, so the step is absorbed without a
capture. A step that comes without a mode change (a vessel or probe that
moves) is taken as an event or an artifact, and after ``Lmax`` intervals the
probe reloads its idle levels from the present power and is armed again one
interval later. A lone hit gate in a quiet probe keeps tracking, so it cannot
hold a hit for ever either.

Audio
~~~~~

Each probe plays one gate (its audio gate setting) as stereo sound, forward
flow on the left channel and reverse flow on the right, split by a Hilbert
filter as in section 2.4 of the paper named above. The audio path takes from
the notched record stream the record of slot ``64 p + gate`` for every probe
``p``. Invalid records arrive as zero I/Q and are used as they are.

Direction split
^^^^^^^^^^^^^^^

For each probe, the samples ``I(m)`` and ``Q(m)`` of pulse ``m`` (16 bits
signed, zero before the first record after a reset) give

* ``H(m) = sum over k = 0..126 of c(k - 63) Q(m - k)``, a 40-bit sum,
* ``F(m) = sat(((I(m - 63) << 17) - H(m) + r) >> (18 - s), 16)``, forward,
* ``R(m) = sat(((I(m - 63) << 17) + H(m) + r) >> (18 - s), 16)``, reverse,

where ``s`` is the audio shift (0 to 15) and ``r = 1 << (17 - s)``. At
``s = 0`` a tone at a positive Doppler frequency comes out on the left channel
with its own amplitude. The coefficient ``c(n)`` is zero for even ``n`` and
``c(-n) = -c(n)``. For odd ``n`` it is the ideal Hilbert response
``2 / (pi n)`` times the Blackman window
``0.42 - 0.5 cos(2 pi k / 126) + 0.08 cos(4 pi k / 126)`` at ``k = n + 63``,
times ``2**17``, rounded to the nearest integer. The values are fixed by this
table.

====  ======  ====  ======  ====  ======  ====  ======
n     c(n)    n     c(n)    n     c(n)    n     c(n)
====  ======  ====  ======  ====  ======  ====  ======
1     83358   17    3637    33    767     49    87
3     27560   19    3014    35    615     51    59
5     16268   21    2503    37    488     53    38
7     11338   23    2078    39    382     55    23
9     8533    25    1721    41    296     57    12
11    6699    27    1419    43    225     59    5
13    5393    29    1164    45    168     61    1
15    4409    31    949     47    122     63    0
====  ======  ====  ======  ====  ======  ====  ======

The rejection of the opposite direction is at least 75 dB between 2.5% and
47.5% of the pulse rate on either side.

Stamped interpolation
^^^^^^^^^^^^^^^^^^^^^

Each probe keeps three output pairs per channel: ``next`` (the newest filter
output), ``last`` and ``previous``. At every fire, ``previous`` takes ``last``
and ``last`` takes ``next``. Within a pulse the pair is therefore fixed, and
the record of pulse ``n`` is heard from the fire of pulse ``n + 2``. Every
record must reach the audio path at least 800 cycles before that fire, which
holds when the slot order of the collector is kept.

The I2S master sends one request per 48 kHz frame. The request is stamped in
``clk_sample`` with ``sample_count`` and ``pulse_number`` at the cycle in which
it is served, and the stamp is published on ``stamp_valid``, ``stamp`` and
``stamp_pulse`` of ``audio_output`` for the testbench to log. A fire always
takes effect before a request served in the same cycle. With the active pulse
interval ``PRI`` (16 bits), the fraction is

* ``f = min(floor(stamp * 65536 / PRI), 65535)``, and for each of the sixteen
  channels, with ``d = last - previous`` (17 bits signed),
* ``out = previous + ((d f + 32768) >> 16)``.

The result lies between ``previous`` and ``last``, so it needs no saturation.
A free-running audio clock therefore never drops or repeats a sample: it only
moves the instant at which the same continuous line is read.

Muting while the notch settles
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After a mode change or a reset the notch restarts from clear state, and its
first outputs carry the wall clutter at up to full scale for about ``S``
pulses, which would be heard as a loud burst at every frequency switch. Each
probe therefore has a mute count ``M`` of 8 bits, as wide as the notch's
``SETTLING`` register, so it holds every ``S`` that the register accepts. A
reset of ``clk_sample`` sets ``M`` to 0 and marks the next record of every
probe as its first. For the record of the probe's audio gate, in order:

1. If its status has the settings change bit (5) set, or it is the first
   record of the probe after a reset, ``M`` is set to the probe's working
   settling count ``S`` (``settling_count`` of the clutter notch), and the
   record is taken as zero I/Q.
2. Otherwise, if ``M > 0``, the record is taken as zero I/Q and ``M``
   decrements.
3. Otherwise the record is taken as it is.

The records of pulses ``c`` to ``c + S`` of a mode change at pulse ``c`` are
therefore muted, which is exactly the pulses that the validity rule of the
spectra store treats as unsettled. After a reset the first ``S + 1`` records
of every probe are muted in the same way. The mute acts on the filter input,
so the records before ``c`` fade out of the filter history over its 127 taps.

I2S master
^^^^^^^^^^

``clk_audio`` (12.288 MHz) is divided by 4 for the bit clock and by 256 for the
frame. Every output is registered. Each data line carries its probe in the I2S
format: the word clock is low for the left slot, the slots are 32 bits long,
and the 16-bit sample starts, most significant bit first, one bit clock after
the word clock changes. Data and word clock change on the falling edge of the
bit clock. At the start of a frame the master loads the answer to the last
request into its output words and sends the next request. A frame whose answer has not arrived is sent as zeros and reported as
a missed frame.

The sixteen answer words are written in ``clk_sample`` before the answer
toggle flips and are read in ``clk_audio`` after the toggle has been
synchronized. They are never written between a request and its answer, so no
word is read while it changes.

Flash programmer
~~~~~~~~~~~~~~~~

The flash is a 128 Mbit SPI NOR flash with 256-byte pages and 4 KiB sectors,
on bank 8. After configuration its clock reaches the pin only through the
``USRMCLK`` primitive, which the top level instantiates with ``USRMCLKTS`` low
and ``spi_clock`` on ``USRMCLKI``. The programmer runs in ``clk_usb`` and makes
a 25 MHz SPI mode-0 clock (four ``clk_usb`` cycles per bit). It changes
``spi_mosi`` one ``clk_usb`` cycle before each rising edge and samples
``spi_miso`` one ``clk_usb`` cycle after it. The clock stays low for two more
cycles after every byte, so a byte takes 34 cycles and the select lasts 34, 68
and 136 cycles for one, two and four bytes. In a page program the pause after
every fourth data byte is six cycles, while the next word is read from the
response buffer.

==================  ===========================  ================================
Addresses           Contents                     Access through the flash command
==================  ===========================  ================================
0x000000-0x3FFFFF   fallback image, next boot    read only
                    address 0x400000
0x400000-0x7FFFFF   update image, next boot      read, program, erase
                    address 0x400000
0x800000-0xFFEFFF   free                         read, program, erase
0xFFF000-0xFFFFFF   jump table in the last 256   read only
                    bytes, naming address 0 as
                    the golden image
==================  ===========================  ================================

``ecpmulti`` cannot make this image, because it points its last image back
to address 0 and refuses address 0 as the golden image (``runs/flash_layout.md``).
``make flash-image`` must therefore pack both images with ``ecppack --bootaddr
0x400000``, place them itself and write the jump table.

The programmer refuses any program or erase that touches the fallback image
or the last sector, before anything is sent to the flash, so a failed field
update can never damage the fallback or the jump table.

Every program and erase starts by reading the flash status. When the busy bit
is set, the command is refused with status 5. Otherwise the programmer sends
write enable and the command, and answers at once. You poll the status
sub-command until busy clears.

Restart and fallback
^^^^^^^^^^^^^^^^^^^^

The device loads the image at address 0 at power-up, so the monitor always
starts on the fallback image, which is a complete monitor. A field update is
written to the update region while the monitor runs, and the monitor then
restarts into it on the host's command. The fabric has no path to the
device's own configuration port, so the restart is made by the ``reconfig_n``
pin, which the board connects to ``PROGRAMN``. The only other ways to restart
the device are a power cycle and a refresh command on its JTAG or slave SPI
port, which the monitor's host cannot reach. On a ``PROGRAMN`` pulse the
device loads the image at the next boot address of the image that is
running, which is the update for both images. When an image fails to load,
the device loads the golden image named by the jump table, which is the
fallback.

The device behaviour below is taken from "LatticeECP3, LatticeECP2/M, ECP5
and ECP5-5G Dual Boot and Multiple Boot Feature" and from the open ECP5
bitstream tools, and has not been run on a board. All figures in the table
are assumed and must be confirmed on the board before release.

==========================================  ====================================================
Event                                       Device behaviour (assumed)
==========================================  ====================================================
power-up                                    loads the image at address 0 in master SPI mode
``PROGRAMN`` low for 55 ns or more while    clears the configuration, releases every user pin
an image runs                               and, when ``PROGRAMN`` rises, loads the image at the
                                            next boot address of the image that was running
an image fails to load (no preamble, CRC    reads the jump table in the last 256 bytes of the
error, wrong device ID), when the image     flash and loads the image it names
that was running enabled multiple boot
the image named by the jump table fails     configuration stops with ``DONE`` low, until the
                                            next power-up or ``PROGRAMN`` pulse
time of one load                            the image size in bits divided by the master SPI
                                            clock of 19.4 MHz that the flow sets, one bit per
                                            clock
fall-back time from ``PROGRAMN`` rising     a failed load of the update followed by a load of
to the fallback running                     the fallback, at most twice the time of one load of
                                            the larger image
user pins during configuration              released, held only by the board's resistors
==========================================  ====================================================

The fallback image cannot tell a power-up from a fall back after a failed
update, because nothing of the device's configuration state reaches the
fabric. A fallback that restarted into the update by itself would therefore
restart for ever on a bad update, so only the host starts a restart, and a
failed update leaves the monitor running on the fallback.

The programmer carries out the restart sub-command as follows. It is one
command of the flash command, so it cannot meet another flash command.

#. Bits 15:0 of the command word must be 0 and the address word must equal
   the restart key of the flash command. Anything else is refused with
   status 6.
#. The programmer reads the flash status. When the busy bit is set, the
   restart is refused with status 5, because a device that starts to load
   while the flash is programming or erasing reads no valid image, neither
   the update nor the fallback.
#. It reads the first 512 bytes of the update region. Unless they contain the
   bitstream preamble ``FF FF BD B3``, the restart is refused with status 6.
#. It answers with status 0 and no data words, and the parser takes no further
   command word.
#. Once the bridge has handed the response header to the FIFO chip, the
   programmer waits 1,024 cycles of ``clk_usb``. It then waits while the
   ADC serial control holds the restart with ``check_hold``, drives
   ``reconfig_n`` low for 128 cycles (1.28 µs) and then releases it.
   ``check_hold`` is high from 216 cycles of ``clk_sample`` before a lane
   check frame until its off frame has ended, or until the window start of a
   check that is skipped, and while the restore frame is sent.
   A restart that has not reached the pulse within 1,000,000 cycles (10 ms)
   of its answer, for example because ``usb_txe_n`` stays high, is abandoned,
   the restart-missed flag is set and the parser takes commands again. On the board the device takes
   the pulse earlier and releases the pin with every other user pin, so the
   pulse at the pin is shorter.
#. If the logic still runs 100,000 cycles (1 ms) after the release, the
   device has not restarted. The programmer sets the restart-missed flag of
   the read status sub-command, and the parser takes commands again.

``reconfig_n`` is open drain. Its tristate register in the I/O cell is in
``clk_usb``, drives 0 only during the pulse and is released in every other
cycle and throughout a reset of ``clk_usb``. It is never driven high, so a
programming cable can still pull ``PROGRAMN``. The board must hold
``PROGRAMN`` high with a pull-up, and because every user pin is released
while the device loads, it must also hold ``usb_wr_n``, ``usb_rd_n``,
``usb_oe_n`` and both ``adc_spi_cs_n`` high and keep the transmitters off,
as it does at power-up.

To update the monitor in the field, you:

#. Erase and program the update region with the update file that the flow
   packs for it (next boot address 0x400000), polling the status after each
   sector and page.
#. Read the region back and compare it with the file.
#. Clear ``TX_ENABLE`` of all probes, set ``CHECK_CONTROL.mode`` to 0, wait
   for the next interval boundary and until ``PULSE`` has advanced by two, so
   that no burst is cut and no ADC is left sending the user pattern. Then
   write a nonzero value to ``SCRATCH``.
#. Send the restart sub-command. Status 0 means the restart is under way.
#. Wait 100 ms, then resynchronise with 257 zero words as after a reset of
   ``clk_usb``, and repeat until ``ID`` reads 0x464C4D31 or the fall-back time
   of the table has passed. When ``ID`` does not read within the fall-back
   time, the update has failed without falling back, and only a power cycle
   returns the monitor to the fallback.
#. Read ``SCRATCH``. When it still holds your value, the device did not
   reload. Read the status sub-command, which shows the restart-missed flag,
   and repeat from step 4. When ``SCRATCH`` reads 0, read ``VERSION`` and
   ``IMAGE``. ``IMAGE`` at 1 and the ``VERSION`` of the update file mean the
   update runs. Otherwise the update failed to load and the fallback runs.
#. Set up the ADCs and all settings again, because all registers are at
   their reset values.

The SDRAM is not refreshed while the device loads, so read any frozen capture
before step 4.

After each power-up you make steps 3 to 7 without writing, so that the
monitor runs the update. After an update has failed, by either outcome of
step 5 or 6, you make no restart after power-up until a new file has been
written and read back, because the same update would fail again and leave the
monitor without a host. The flow builds the fallback with the top-level
parameter ``IMAGE_SLOT`` at 0 and each update with it at 1, which
``IMAGE`` reads back. You build an update with ``make synth IMAGE_SLOT=1`` in
a build folder of its own (``BUILD=build/update``), because the synthesis
stamp does not include the parameter. A fallback built before ``IMAGE`` existed reads 0 there
as well, because an unused global address reads 0.

The guard against an accidental restart is the whole 32-bit key in the
address word of one sub-command, after a command word whose low 16 bits must
be 0. No register write can restart the monitor, a restart cannot cut a
flash program or erase, and an update region without a bitstream is not
entered.

The testbench of the host side checks the logic's part with the SPI flash
model and a pin monitor on ``reconfig_n``. The device's part (the loading of
images, the jump table and the fall back) cannot be simulated with the
project's tools and stays unchecked until it is run on a board.

==================================  ================================================  ================================================
Check                               Stimulus                                          Expected result
==================================  ================================================  ================================================
accepted restart                    restart with the key, flash idle, preamble at     header with status 0 and no data,
                                    0x400100                                          ``reconfig_n`` released until 1,024 cycles
                                                                                      after the header is taken, low for exactly
                                                                                      128 cycles, then released
restart held                        ``check_hold`` high past the delay                no pulse until it falls, then the pulse
stalled header                      ``usb_txe_n`` high past 1,000,000 cycles after    no pulse, restart-missed flag set, commands
                                    a restart                                         taken after
missed restart                      the bench does not restart the logic              restart-missed flag in the next read status
                                                                                      word 100,000 cycles after the release, cleared
                                                                                      by that read, commands taken again
wrong key                           every key with one bit flipped, and 0             status 6, ``reconfig_n`` never driven
command word                        restart word with bit 0 set, then the key         status 6, no pulse, next command parsed
busy flash                          restart right after a sector erase                status 5, no pulse
no update image                     update region erased, and preamble at byte 509    status 6, no pulse, and an accepted restart
                                    (ends after byte 511) or at byte 508              for the preamble at byte 508
protected last sector               program and erase touching 0xFFF000 to            status 6, no SPI command seen by the flash
                                    0xFFFFFF, and at 0xFFEFFF                         model, and the write at 0xFFEFFF accepted
reset of ``clk_usb``                reset during the wait, during the pulse and in    ``reconfig_n`` released at once and never
                                    the first cycle after the pulse                   driven after the reset, commands taken
                                                                                      after resynchronisation
pin never driven high               whole run, four-state                             ``reconfig_n`` is 0 or released, never 1 or
                                                                                      unknown
image slot                          builds with ``IMAGE_SLOT`` 0 and 1                ``IMAGE`` reads 0 and 1
==================================  ================================================  ================================================

Integration
~~~~~~~~~~~

The host side is split into modules that the top level connects. Their port
lists are in the module headers, and the table gives what each one needs
beyond the usual clock, reset and register port.

=======================  ==============  =============================================
Module                   Domain          Connections
=======================  ==============  =============================================
``host_bridge``          ``clk_usb``     USB pins (registered in the I/O cells),
                                         capture FIFO read port, flash pins,
                                         ``reconfig_n``, and the
                                         ``bus_*`` side of the crossing in
                                         ``clk_sample`` with ``bus_ready``
``register_decoder``     ``clk_sample``  ``bus_*`` from the bridge, ``unit_stb``,
                                         ``unit_ack`` and ``unit_rdata`` of the nine
                                         units, ``timeout_strobe`` and
                                         ``unmapped_strobe`` to the global registers
``global_registers``     ``clk_sample``  ``status``, ``error_strobe`` and
                                         ``reset_request`` with the bit order of the
                                         interface document
``host_registers``       ``clk_sample``  register port of the event and audio unit,
                                         ``interval_start``, active settings out,
                                         counters and stamps in
``event_detector``       ``clk_sample``  ``est_*``, ``interval_start``, ``mode_load``,
                                         ``pulse_number``, the settings,
                                         ``capture_trigger`` to the capture toggle
``audio_output``         ``clk_sample``  ``fire``, ``sample_count``, ``pulse_number``,
                         and             the active ``pulse_interval``, ``notch_*``
                         ``clk_audio``   with ``notch_status``, ``settling_count``
                                         of the clutter notch, the audio settings,
                                         ``stamp_*`` out, and the I2S pins
                                         (registered in ``clk_audio``)
=======================  ==============  =============================================

Each module makes its own crossing resets from the two domain resets it is
given, so the top level passes plain domain resets to ``host_bridge`` and
``audio_output``.

Verification
~~~~~~~~~~~~

The model unit tests, three Verilator co-simulations, one test of the
top-level testbench and one Icarus run cover the host side.

=================================  ==========================================================
Test                               What it checks
=================================  ==========================================================
``test_host_protocol``             command and header encoding, the decoder map at every
                                   range edge, expected responses, flash protection
``test_event_detector``            hit and tracking arithmetic, transient, artifact,
                                   invalid spectra, the gate delay change without a
                                   capture, the forced end of a lasting rise, a lasting
                                   rise on every probe
``test_audio``                     coefficient table, direction rejection above 60 dB,
                                   rounding and saturation, the 100 ppm drift over 4 s
``cosim-host-bridge``              USB host model through the bridge, crossing, decoder,
                                   global, event and audio registers and stub units:
                                   random commands with
                                   flag gaps, bad opcodes, unmapped reads, a bus timeout, a
                                   stalled host, flash commands against the SPI flash
                                   model, resets of ``clk_usb`` and of ``clk_sample`` alone
                                   in mid-command with an access in the first cycle after,
                                   and a sweep of the ``clk_sample`` reset length
``cosim-event-detector``           every counter, state and idle level against the model
                                   after each of 400 random intervals, boundaries and mode
                                   loads inside result blocks, a threshold boundary and a
                                   reset in mid-block
``cosim-audio``                    2 s with the audio clock 100 ppm fast and 0.5 s with it
                                   100 ppm slow, every I2S frame equal to the model at its
                                   logged stamp, stamps 1,333
                                   cycles apart, resets of ``clk_audio`` and ``clk_sample``
                                   alone
``reset-check-host``               four-state Icarus run, no unknown control output after
                                   reset
top-level ``field_update``         through the USB pins of the whole design: read ID and
                                   status, erase, program and read back an update image at
                                   0x400000 with busy polling, a program refused while busy,
                                   writes into the fallback, a 65-word program and an
                                   unknown sub-command refused, every flash command
                                   compared with the ones its host command implies, and
                                   the flash model's strict checks
=================================  ==========================================================
