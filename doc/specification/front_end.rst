Pulse timer and receive front ends
----------------------------------

The pulse timer drives the pulse timing bus for every probe. Each probe has its
own receive front end, which mixes the sample stream with a direct digital
synthesizer (DDS), filters I and Q with a four-stage CIC of programmable
lengths and decimations, and stores 64 consecutive decimated outputs as the
gates of the pulse. The collector then reads the gates of all eight probes
during the next pulse and sends them as the gate record stream. The
demodulator follows section 2.2 ("Coherent demodulation") of the reference
paper, with every width fixed below.

In this section ``c`` is the cycle of a pulse (``sample_count``), ``P`` is the
pulse interval in cycles, and the sample word on a probe input in cycle ``c``
is sample ``c`` of the pulse.

Pulse timer
~~~~~~~~~~~

The timer counts ``sample_count`` from 0 to ``P - 1`` and then fires the next
pulse. The first fire comes in the second cycle after the reset of
``clk_sample`` is released, and that pulse is number 0. Every output of the
timer is registered. ``mode_load`` and the settings generations change at the
same clock edge as ``fire`` rises, so they are valid in the fire cycle.

``P`` is taken from the ``PRI`` register. Its legal range is 5,120 (12.5 kHz)
to 65,535 cycles (976 Hz). A value below 5,120 is loaded as 5,120.

A write to ``APPLY`` or ``PRI`` whose strobe comes no later than the last cycle
of pulse ``32 m - 1`` is loaded at the fire of pulse ``32 m``. The timer's
strobe comes two cycles after the decoder's, through its register slice, so
at the decoder the cutoff is cycle ``P - 3`` of that pulse. The same cutoff
holds for the mode shadows of the front ends and sequencers at their own
strobe, which comes ``j + 1`` cycles after the decoder's for probe ``k`` at
position ``j = k mod 4`` of its register chain, so a shadow write of probe
``k`` strobed at the decoder no later than cycle ``P - 2 - j`` of pulse ``32 m
- 1`` is loaded at that boundary. You can therefore write the shadows and then
``APPLY`` at any time before the boundary. A shadow write
in the fire cycle itself waits for the next boundary. At that fire the timer
asserts ``mode_load`` for every pending probe, clears the pending mask, and
increments the 4-bit settings generation of each probe that it loads (wrapping
from 15 to 0). A new ``PRI`` applies to the pulse that starts at that fire.

DDS and mixer
~~~~~~~~~~~~~

The active frequency word ``F`` is ``FREQ0`` or ``FREQ1``, chosen by the
frequency select. The DDS phase of sample ``c`` is ``θ = (c F) mod 2^32``, so
the phase restarts at 0 at every fire. The output frequency is
``F × 64 MHz / 2^32``, and every 32-bit value of ``F`` is accepted.

The table has 512 entries of 18-bit cosine and 18-bit negative sine, in one
block RAM of 1,024 × 18 bits. For address ``a``::

    C[a] = round( 131071 cos(2π a / 512))
    S[a] = round(-131071 sin(2π a / 512))

where ``round`` takes halves away from zero. The file ``rtl/dds_table.hex``
holds ``C`` at addresses 0 to 511 and ``S`` at 512 to 1,023, and the model
test checks it against the model table. The sample is
``x = sample[13:0]`` when ``started`` is high and 0 otherwise. With
``a = θ >> 23``::

    u_I = (x C[a] + 4096) >> 13
    u_Q = (x S[a] + 4096) >> 13

Both products fit 31 bits and both results fit 18 bits, because
``(8192 × 131071 + 4096) >> 13 = 131071``.

CIC stages
~~~~~~~~~~

Four identical stages follow the mixer for each of I and Q. Stage ``s`` has a
length ``N_s`` (1 to 64) and a decimation ``K_s`` (1 to 16). Its input is a
sequence of 18-bit words ``u_j``, each tagged with a start flag (first input
of a pulse) and a clear flag (first input after a mode change). For each
input, in order:

1. If the clear flag is set, ``acc`` and ``fill`` are set to 0.
2. ``old = u_{j - N_s}`` when ``fill ≥ N_s``, and 0 otherwise. The index counts
   the inputs of the stage since its reset.
3. ``acc = acc + u_j - old`` in 24 bits. This is the exact moving sum of the
   last ``N_s`` inputs since the clear, and it never wraps.
4. ``fill = min(fill + 1, 64)``.
5. If the start flag is set, the phase is set to 0. If the phase is at least
   ``K_s - 1``, the stage emits an output and the phase returns to 0.
   Otherwise the phase increments.
6. The start and clear flags are ORed into pending flags. An output carries
   the pending flags and clears them.

A stage emits inputs ``K_s - 1``, ``2 K_s - 1`` and so on of each pulse. The
output of stages 1 to 3 is ``rne(acc, h_s)`` with ``h_s`` the bit length of
``N_s - 1`` (0 for ``N_s = 1``, 6 for 33 to 64), which always fits 18 bits.
Stage 4 uses the gate shift ``G`` (0 to 7) instead, and its output is
``sat(rne(acc, G), 18)``. A smaller ``G`` gives up to 64 times more gain than
the rule of the earlier stages, at the risk of saturation. The I and Q channels
share every setting and every flag.

``rne(a, h)`` is ``a / 2^h`` rounded to the nearest integer, with an exact half
rounded to the even integer, and ``rne(a, 0) = a``. For example ``rne(5, 1) = 2``,
``rne(7, 1) = 4`` and ``rne(-5, 1) = -2``.

The rounding is unbiased on purpose. A truncating shift leaves a bias of about
half an output LSB in I and Q, and rounding halves up leaves ``2^-(h+1)``. Either
bias is the same on every pulse, so it reaches the spectra as a line at 0 Hz,
and blood leaves the front end at only a few LSB rms in many probes.

In the RTL each moving sum is held with ``2^(h-1)`` added, which is loaded at
a clear and during reset, so the shift itself rounds halves up. An exact half
then leaves the dropped bits zero, and bit 0 of the result is cleared there.
The sum is 25 bits wide for this offset, and a reset must last at least two
cycles so that the offset is taken from the reset settings.

Output ``k`` of stage 4 in a pulse completes at sample ``(k + 1) D - 1``,
where ``D = K_1 K_2 K_3 K_4`` is the gate spacing in samples.

The CIC state is not cleared at a fire, so a gate can include samples of the
previous pulse. For a gate to depend on its own pulse alone, its filter must
start at or after the fire, which needs

    ``(gd + 1) D ≥ N_1 + (N_2 - 1) K_1 + (N_3 - 1) K_1 K_2 + (N_4 - 1) K_1 K_2 K_3``

where ``gd`` is the gate delay. This is advice, not a legality rule. At the
fire where a mode change takes effect, the start of the pulse also carries the
clear flag, so every stage starts from zero state.

Legal settings
~~~~~~~~~~~~~~

Every field value below is accepted by the hardware. The only rule that joins
them is the gate timing of the next subsection.

==================  ===========  ==============================================
Setting             Range        Note
==================  ===========  ==============================================
``F`` (both words)  0 to 2^32-1  frequency ``F × 64 MHz / 2^32``
``N_s``             1 to 64      stored as ``N_s - 1`` in 6 bits
``K_s``             1 to 16      stored as ``K_s - 1`` in 4 bits
``gd``              0 to 1,023   gate delay, in stage 4 outputs
``G``               0 to 7       gate shift
==================  ===========  ==============================================

Gates
~~~~~

The stage 4 outputs of a pulse are counted from 0 at the output that carries
the start flag, saturating at 2,047. Output ``k`` is gate ``g = k - gd`` when
``0 ≤ g ≤ 63``. The output made from sample ``c`` of a pulse is stored only
when ``c + 23 ≤ P - 1``, because it reaches the gate buffer 23 cycles after
its sample and the buffer changes banks at the next fire. Every gate that is
not stored in its pulse reads as zero I and Q. A probe whose pulse ends with
fewer than 64 gates stored sets its ``GATE_OVERRUN`` error flag. The valid bit
of the pulse is not changed.

All 64 gates are stored when

    ``(gd + 64) D + 23 ≤ P``

which at the shortest interval (``P = 5,120``) is ``(gd + 64) D ≤ 5,097``. For
example, ``D = 16`` allows ``gd`` up to 254 and ``D = 64`` allows 15. The
largest spacing with 64 gates is ``D = 79``.

Each front end raises ``gates_done`` in the cycle after stage 4 output
``gd + 63`` of the pulse reaches the gate buffer, which is cycle
``(gd + 64) D + 23``, and lowers it at the next fire. It stays low for the
whole pulse when that output is not stored. When that cycle equals ``P``,
``gates_done`` is high in the fire cycle only. The lane check starts only
when every front end of its ADCs has raised it.

Status word
~~~~~~~~~~~

The front end builds bits 15:0 of the status word of each pulse from the
sample words of cycles 0 to ``P - 1``.

=====================  ==============================================================
Field                  Value for pulse ``n``
=====================  ==============================================================
frame loss             some word had ``frame error`` set or came while ``started``
                       was low
saturation             some word had ``started`` high and a sample of -8,192 or 8,191
FIFO slip              some word had ``slip`` set
overrun                0 (set later by the corner turn)
settings change        the fire of pulse ``n`` loaded this probe's mode shadows
frequency select       the active frequency select during pulse ``n``, which
                       changes only at a pulse with the settings change bit
sample-phase count     the ADC's sample-phase count in cycle ``P - 1`` of pulse ``n``
settings generation    the probe's generation after the load at the fire of pulse
                       ``n``
valid                  no frame loss, no FIFO slip and no settings change
=====================  ==============================================================

The word is complete at the fire of pulse ``n + 1`` and is sent with every
gate record of pulse ``n``.

Gate record stream
~~~~~~~~~~~~~~~~~~

During pulse ``n + 1`` the collector sends the 512 records of pulse ``n`` in
slot order. The record of slot ``s`` has ``gate_valid`` asserted in cycle
``s + 9`` of pulse ``n + 1``, with ``gate_pulse = n``. The stream always ends
within the shortest interval. Nothing is sent during pulse 0 after a reset,
because no pulse is complete.

The front ends sit at the left and right edges of the die and the collector in
the centre. The read address reaches each side through two register stages,
and the records come back through two more before the final merge.

Mode changes and resets
~~~~~~~~~~~~~~~~~~~~~~~

When the timer loads a probe, the front end takes its new frequency word,
lengths, decimations, gate delay and gate shift at the clock edge that ends
the fire cycle. Every sample of the loaded pulse is mixed with the new word
and every sample of the pulse before it with the old one. Samples of the
previous pulse that are still in the pipeline may be filtered with the new
settings, but every stage is cleared before the first sample of the new pulse
reaches it, so no output of the new pulse depends on them.

A reset of ``clk_sample`` stops the stream at once and returns every register
to its reset value. The CIC state and the gate counts are cleared. The timer
fires pulse 0 again after the reset, and the first records leave during pulse
1. The gate buffer RAM and the DDS table keep their contents, but no record is
read from the gate buffer before it has been written again.

Each CIC delay line is a block RAM of 64 words of 36 bits (I and Q), and it
keeps its contents through a reset or a clear. The stage reads every word as 0
until ``fill`` reaches ``N_s`` again (step 2 above), so no word written before
the reset or clear reaches a sum.
