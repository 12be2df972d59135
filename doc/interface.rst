Flow monitor interface
======================

You reach the monitor through its pins and through the host link. This
document gives every top-level port, the register map, the host command
protocol and the outcome wherever two requests can meet on one address or
resource. The processing that produces each result is in the flow monitor
specification.

Host command protocol
---------------------

The host link is a 32-bit synchronous FIFO bridge clocked by its own 100 MHz
``usb_clk``. The host sends 32-bit words. Every command starts with a command
word and gets exactly one response header, followed by the data words that the
command returns.

Command word
~~~~~~~~~~~~

=======  ===============================================================
Bits     Field
=======  ===============================================================
31:28    opcode
27:20    count minus one (1 to 256 words)
19:0     word address
=======  ===============================================================

======  ================  ===================================================
Code    Command           Words
======  ================  ===================================================
0x1     write             ``count`` data words follow the command word
0x2     read              the response carries ``count`` data words
0x3     capture read      the response carries ``count`` words of the capture
                          download stream (the address is ignored)
0x4     flash             SPI flash access, see the flash section
======  ================  ===================================================

A write or read of ``count`` words touches addresses ``address`` to
``address + count - 1`` in order.

Response header
~~~~~~~~~~~~~~~

=======  ===============================================================
Bits     Field
=======  ===============================================================
31:28    0xA
27:24    opcode of the command
23:16    status: 0 done, 1 unknown opcode, 2 address not mapped,
         3 register bus timeout or ``clk_sample`` in reset, 4 capture
         stream empty, 5 flash busy, 6 flash access refused
15:0     number of data words that follow
=======  ===============================================================

A command with an unknown opcode is answered with status 1 and no data, and the
next word is taken as a command word. A read of an unmapped address returns
status 2 and still returns ``count`` words, with 0 in the unmapped ones.

A capture read returns fewer than ``count`` words, with status 4, when the
capture download stream stays empty for 64 cycles of ``usb_clk``. The header
gives the number of words that follow.

Register bus
------------

Inside the monitor the host bridge masters one register bus in the
``clk_sample`` domain. The bus is crossed from ``clk_usb`` by a four-phase
handshake with the address and data held stable. Every unit decodes its own
range and answers every access exactly once.

==============  ====  ===========================================================
Signal          Bits  Meaning
==============  ====  ===========================================================
``reg_stb``     1     one-cycle access strobe, already decoded for the unit
``reg_we``      1     write when set
``reg_addr``    20    word address
``reg_wdata``   32    write data
``reg_ack``     1     one-cycle answer, exactly once per strobe, any later cycle
``reg_rdata``   32    read data, valid with ``reg_ack``
==============  ====  ===========================================================

The bridge gives up on an access that is not answered within 262,144 cycles
and reports status 3. An answer in the cycle in which the wait ends is still
taken. An access made while the ``clk_sample`` side of the crossing is in
reset is answered at once with status 3 and zero data.

The decoder holds one access at a time and takes the next only after it has
answered, so two accesses never meet on the bus. Each unit's strobe and answer
pass through a register slice near the unit, which adds a cycle each way.
The answer times that the unit sections give are counted at the unit's own
register port.

Most units take the bus through a two-stage register slice next to the unit.
The eight probes take it through two chains of register hops instead, one for
probes 0 to 3 and one for probes 4 to 7, which start at the decoder. Only the
probes' own registers enter the chains: offsets 0x00 to 0x2F of each probe's
range and the burst programs at 0x30000 to 0x31FFF. The decoder strobes the
other offsets of a probe's range to the shared unit that owns them, and
nothing else. Each hop registers the access on its way to the next hop and
to its own probe, and merges its probe's answer with the answer coming back
from further down the chain in one registered stage. Every hop carries every
access of its chain on, and compares the address with its own probe's
offsets (``reg_addr[19:8]`` for the receiver and sequencer settings,
``reg_addr[19:10]`` for a burst program), so the front end and the sequencer
still receive a strobe that is decoded for them. For probe ``k`` at position
``j = k mod 4`` of its chain, the strobe reaches the probe ``j + 1`` cycles
after the decoder's, and the answer reaches the decoder ``2 (j + 1)`` cycles
plus the probe's own answer time after the decoder's strobe. The reset of
``clk_sample`` clears the strobe and answer bits of every hop, and the
address and data fields need no reset.

The active frequency word and gate spacing of every probe reach the clutter
notch and the profile fit the same way. One phase counter loads every hop of
a second pair of chains in one common cycle, every fourth cycle and in every
cycle while the reset of ``clk_sample`` is asserted, with its probe's word
(valid bit, probe number, spacing and frequency). In the other cycles each hop
takes the word of the hop before it. A table next to each reader keeps the
last valid word of every probe, and the reset of ``clk_sample`` sets every
entry to the front end's reset word. An entry is rewritten once in every four
cycles and equals its front end's output once the output has held for eight
cycles. The readers take the words at least a pulse (the notch) or 65 cycles
after the interval start (the profile fit) after a mode load, and the front
end settles the spacing within 32 cycles of a load, so every read sees the
settled word. The top-level testbench asserts both bounds in every cycle.

Address map
-----------

===================  ==========================================================
Addresses            Contents
===================  ==========================================================
0x00000 to 0x000FF   global control and status, except the pulse timer
0x00010 to 0x0001F   pulse timer
0x00100 to 0x001FF   ADC deserializers, frame alignment, serial control and
                     lane check
0x00200 to 0x002FF   capture ring and SDRAM
0x00300 to 0x003FF   event detector and audio, global part
0x01000 to 0x017FF   per-probe settings, probe ``k`` at ``0x01000 + 0x100 k``
0x10000 to 0x1FFFF   spectra bank, ``slot * 128 + bin`` (read only)
0x20000 to 0x20FFF   estimator results (read only)
0x21000 to 0x21FFF   wall, fit and flow results (read only)
0x22000 to 0x22FFF   interval echo power (read only)
0x30000 to 0x31FFF   transmit burst programs, probe ``k`` at ``0x30000 + 0x400 k``
===================  ==========================================================

Every other address is not mapped. The decoder answers it itself with zero
data and status 2, and counts it in ``UNMAPPED``. An address inside a range
that holds no register is answered by its unit, reads as 0, ignores writes
and gives status 0.

Within a probe's range the settings are grouped by unit.

==========  ==================================================
Offset      Unit
==========  ==================================================
0x00        receive front end
0x20        transmit sequencer
0x30        clutter notch and wall trackers
0x40        spectra store and estimator
0x50        profile fit and flow integrator
0x60        event detector and audio (to 0x7F)
0x80        not mapped (to 0xFF)
==========  ==================================================

Where requests meet
-------------------

The table lists every point where two requests can meet on one address,
register or shared resource, with the outcome or the rule that makes the
order free. The unit sections give the cycle-exact cases.

=============================  ===============================================  ==============================================
Point                          Requests that meet                               Outcome
=============================  ===============================================  ==============================================
host command parser            commands of the host                             one at a time in the order received
register bus                   accesses of one command                          one at a time, in address order
register crossing              an access and a reset of ``clk_usb`` or          answered with status 3, or lost with its
                               ``clk_sample``                                   command on a ``clk_usb`` reset (host side)
``RESET``                      a write while an earlier pulse waits or runs     ignored
``ERRORS``                     a flag set and cleared in the same cycle         the flag stays set
``APPLY``, ``PRI`` and the     a write and the interval boundary                loaded at that boundary when strobed up to the
mode shadows                                                                    last cycle of pulse ``32 m - 1``, at the next
                                                                                one when strobed in the fire cycle (pulse
                                                                                timer)
``FREQ_SELECT``                a switch and a ``PRI`` change at one boundary    one mode load of the probe, and a mode change
                                                                                of every other probe, because the ``PRI`` write
                                                                                loads every probe (frequency switch)
``FREQ_SELECT``                switches of two probes                           each probe loads at its own boundary, and no
                                                                                word of one probe changes with the other's
                                                                                switch (frequency switch)
burst program                  a host write and the sequencer's fetch of the    the word played is undefined (transmit
                               same word                                        sequencer)
ADC ``CONTROL``, ``DELAYn``    a request and a search, restart or tap move in   merged or redirected as the ADC registers
                               progress                                         state
notch, spectra store,          a shadow write and the boundary copy             the write waits for the copy or misses it, as
profile fit, event and audio                                                    each unit section states
settings
spectra bank and results       a host read and a pass                           the read waits for the end of the pass
profile fit result block       a read and the publication of a new block        the read of word 0 fixes the bank for words 1
                                                                                to 8
echo power window              a read and the change of block                   old or new block, read the interval number
                                                                                around the words
capture control                a trigger and a release in one round             taken in the order they reach the ring
SDRAM                          refresh, tile writes, window reads, download     one burst at a time, refresh first, then tile
                                                                                writes, windows and the download
download FIFO                  a ``clk_usb`` reset during a download            the stream restarts, counted in 0x00200
flash                          a program or erase while the flash is busy       refused with status 5, nothing sent
I2S frame                      a frame start before the answer to its request   the frame is sent as zeros and counted as
                                                                                missed (``ERRORS`` bit 2)
USB data bus                   the FPGA and the FIFO chip driving               never, at least one idle cycle each way (interface
                                                                                timing budgets)
=============================  ===============================================  ==============================================

.. include:: interface/ports.rst
.. include:: interface/host.rst
.. include:: interface/adc.rst
.. include:: interface/front_end.rst
.. include:: interface/clutter_notch.rst
.. include:: interface/spectra.rst
.. include:: interface/capture.rst
.. include:: interface/profile_fit.rst
