Transmit sequencers
-------------------

Each probe has a transmit sequencer that plays a burst program at every fire,
one 14-bit DAC word per cycle of ``clk_sample``, as the arbitrary waveform
generator of section 2.1 ("Arbitrary waveform generator") of the reference
paper. Every sequencer starts in the same cycle, so all probes transmit on the
same sample count.

Program memory
~~~~~~~~~~~~~~

The program is held in one block RAM of two banks of 512 words of 18 bits.
The bank is chosen by the probe's active frequency select, so bank 0 belongs
to ``FREQ0`` and bank 1 to ``FREQ1``.

The word type is in bits 17:16.

=======  ========  ==============================================================
Type     Word      Meaning
=======  ========  ==============================================================
00       SAMPLE    bits 13:0 are the DAC word for one cycle (two's complement)
01       LOOP      bits 15:7 are the body length ``L``, bits 6:0 the repeat
                   count ``R``. The body is the ``L`` words after this one and
                   is played ``R + 1`` times.
10       END       the DAC word is 0 until the next fire
11       END       as ``10``
=======  ========  ==============================================================

The cycle of a LOOP word repeats the previous DAC word. A legal program keeps
``L`` between 3 and 510, keeps its loop bodies inside the bank, and has no
LOOP inside a loop body. A program without an END plays on, wrapping from word
511 to word 0 of the same bank, until the next fire.

Fetch rule
~~~~~~~~~~

The sequencer fetches one word per cycle, and each word fetched reaches the
decoder two cycles later. Because of this, a LOOP word at address ``a``
takes effect from the fetch of ``a + 3`` on. It sets the loop start to
``a + 1``, the loop end to ``a + L`` and the count to ``R``. Afterwards, when
the fetch address equals the loop end and the count is not 0, the next fetch
is at the loop start and the count decrements. A later LOOP word replaces all
three values. These rules also define what an illegal program plays, and the
model follows them.

Timing
~~~~~~

At every fire the sequencer drops any word in flight. It takes the active
frequency select and enable at the clock edge that ends cycle 1 of the pulse,
one edge after a boundary loads them, so the burst of a boundary pulse already
uses the values loaded at its own fire. It reads word 0 of the selected bank
from the program RAM at the edge that ends cycle 2, and word 0 is on
``dac_data`` in cycle 5 of the pulse. Cycles 0 to 4 carry the end of the previous burst in
cycles 0 to 2 and 0 in cycles 3 and 4. A burst that is still playing at the
next fire is cut there. The DAC pins take ``dac_data`` through their I/O-cell
registers one cycle later, so word 0 of every enabled probe is on
``dac0_data`` to ``dac7_data`` in cycle 6 of the same pulse.

While the enable is 0 the DAC word is 0. The enable and the frequency select
are mode settings and load at an interval boundary, so the first burst from
the other bank is that of the boundary pulse itself (see the frequency
switch section). The sequencer keeps no copy of the select. It takes the
front end's active select, so the bank and the DDS word always change at the
same fire. The program RAM is not a
mode setting, and a host write reaches it at once.

A reset of ``clk_sample`` sets the DAC word to 0 and the enable to 0. The
program RAM keeps its contents, so after a reset you only need to set the
enable and apply it.
