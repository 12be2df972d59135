Flow monitor specification
==========================

The flow monitor is one LFE5U-85F image (CABGA756) that drives eight Doppler
probes, one per vessel, and reports the volume flow in each. Every probe fires
on the same sample count, receives at 64 Msps with 14 bits, and keeps 64 gates
across its vessel at pulse rates up to 12.5 kHz. A clutter notch removes the
wall echo from each gate, a 128-point spectrum of the latest 128 pulses is made
for every gate every 32 pulses, and from the averaged spectra the image finds
both walls, fits the velocity profile and integrates it into volume flow. A
transient detector freezes two seconds of gate I/Q in SDRAM for the host, and
one gate per probe plays as forward/reverse stereo audio.

This document states what every unit computes, to the bit, and when. The
bit-exact C++ model in ``model/`` is written from it, and the RTL must match the
model word for word. The ports, registers and host protocol are in the
interface document. The demodulator, the corner turn, the direction split and
the wall location follow "Embedded System for Real-Time Digital Processing of
Medical Ultrasound Doppler Signals" (Ricci et al., EURASIP Journal on Advances
in Signal Processing, 2008), sections 2.1 to 2.4 and 3.2.

Conventions
-----------

All numbers are two's complement unless they are called unsigned. ``x >> s`` is
an arithmetic shift right, which rounds toward minus infinity. ``sat(x, w)``
clamps ``x`` to the signed ``w``-bit range and ``usat(x, w)`` to the unsigned
``w``-bit range. Where a rounding other than the floor is wanted, it is written
out, for example ``(x + (1 << (s - 1))) >> s``. Probes are numbered 0 to 7
(probes 0 to 3 are on the left ADC, 4 to 7 on the right), gates 0 to 63 from
the probe outward, and a gate record is indexed by ``slot = probe * 64 + gate``
(0 to 511).

Pulse timing
------------

One sample counter and one pulse timer in the ``clk_sample`` domain (64 MHz)
serve every probe. The pulse interval ``PRI`` is a number of 64 MHz cycles.
Cycle 0 of every pulse is the fire: every transmit sequencer starts its burst,
and every receive front end restarts its DDS phase and its decimation phase, in
that same cycle.

Pulses are numbered from 0 after a reset of ``clk_sample``. The pulse number is
32 bits wide. Pulses are grouped as follows.

============  ==================================  ==================================
Group         Pulses                              Number
============  ==================================  ==================================
tile          ``16 t`` to ``16 t + 15``           tile sequence number ``t``
interval      ``32 m`` to ``32 m + 31``           interval number ``m``
spectrum      ``32 m - 96`` to ``32 m + 31``      made at the end of interval ``m``
============  ==================================  ==================================

The first spectrum is made at the end of interval 3, and it uses tiles
``2m - 6`` to ``2m + 1``.

The gates of pulse ``n`` are formed during pulse ``n`` and leave their front
end during pulse ``n + 1``. Every unit downstream of the front ends names data
by the pulse that made it, never by the pulse during which it is processed.

Sizes and margins
~~~~~~~~~~~~~~~~~

==========================  ===========================  ==========================
Figure                      Demand                       Capacity
==========================  ===========================  ==========================
gate stream                 512 records per pulse        5,120 cycles at 12.5 kHz
interval length             32 pulses                    163,840 cycles at 12.5 kHz
FFT input                   65,536 points per interval   163,840 cycles
spectra bank update         65,536 bins per interval     163,840 cycles
tile                        16 pulses × 512 gates        8,192 words (16 rows)
tile write rate             25.6 MB/s                    at 12.5 kHz
spectra read rate           102.4 MB/s                   eight tiles every interval
capture                     1,563 tiles (2 s)            2,016 tiles in the ring
==========================  ===========================  ==========================

Settings and mode changes
-------------------------

The host writes every setting into a shadow register. A setting reaches the
logic that uses it only at an interval boundary, which is the fire of a pulse
whose number is a multiple of 32. Settings are grouped by the effect of a
change.

* Mode settings change what a gate means: the pulse interval (global), and for
  each probe the DDS frequency words, the frequency select, the CIC lengths and
  decimations, the gate delay, the gate shift and the transmit enable. A write
  to ``APPLY`` with a probe mask marks the shadows of those probes as pending,
  and a write to ``PRI`` marks every probe. Pending shadows are loaded at the
  next interval boundary, and every probe loaded increments its 4-bit settings
  generation.
* Processing settings change only what is computed from valid data: notch pole,
  power shift, averaging, estimator thresholds, angle, flow window, event
  thresholds, audio gate. They are loaded at the next interval boundary after
  the write, with no invalidation.

The first pulse of a probe after a mode change carries the settings-change
flag. From that pulse on, the probe's front end starts from cleared CIC state,
its notch state is cleared, its wall trackers are rescaled by the ratio of the
new and old products of frequency word and pulse interval (the wall phase per
pulse grows with both), and its spectral average, flow average and event idle
levels restart as stated in their sections.

Validity
--------

Every pulse of every probe has a status word (below). A pulse is invalid when
it saw a frame loss, a FIFO slip, an overrun or a settings change on its probe.
Every gate record carries the valid bit of its pulse. The notch and the wall
trackers hold their state on invalid records and pass invalid records through
as zero I/Q with the valid bit clear.

The notch settling count ``S`` is a processing setting of the clutter notch
(0 to 255 pulses, reset value 135, derived in its section). A spectrum made at
the end of interval ``m`` is valid when every pulse from ``32 m - 96 - S`` to
``32 m + 31`` of its probe is valid, and, after a mode change of the probe at
pulse ``c``, when ``32 m - 96 - S > c``. An invalid spectrum is still computed
and written to SDRAM reads as usual, but it is left out of the spectral
average, the estimator, the event detector and the flow, and the flow result
of that interval carries the hold flag. The same condition decides all four.

Formats
-------

ADC sample
~~~~~~~~~~

Each ADC channel sends a 14-bit two's complement sample on two lanes: lane A
carries bits 13 to 7 and lane B bits 6 to 0, each most significant bit first.
The frame clock carries the 7-bit pattern ``1111000`` aligned with each word.
In the ``clk_sample`` domain a probe's input is one word per cycle.

======  =====================================
Bits    Field
======  =====================================
13:0    sample
14      frame error (pattern wrong in this word)
15      slip (FIFO restarted since last word)
======  =====================================

A sample of ``-8192`` or ``8191`` counts as saturation.

Gate record
~~~~~~~~~~~

The collector sends at most one gate record per cycle, in slot order, during
the pulse after the one that made it.

==========  ==========================================================
Field       Meaning
==========  ==========================================================
``slot``    9 bits, ``probe * 64 + gate``
``raw_i``   18 bits, CIC output I after the gate shift
``raw_q``   18 bits, CIC output Q after the gate shift
``valid``   1 bit, pulse valid
``first``   1 bit, first record of a pulse (slot 0)
==========  ==========================================================

The notch returns a notched record with 16-bit ``i`` and ``q`` in place of the
raw fields, and the same ``slot``, ``valid`` and ``first``. A notched record is
what the corner turn stores, what the spectra are made from, what a capture
freezes and what the audio plays.

Status word
~~~~~~~~~~~

One 32-bit status word exists for each probe and pulse.

=======  ============================================================
Bits     Field
=======  ============================================================
0        valid
1        frame loss
2        saturation
3        FIFO slip
4        overrun
5        settings change (first pulse after a mode change)
6        frequency select
7        reserved, 0
11:8     sample-phase count (increments at every slip of the probe's ADC)
15:12    settings generation
31:16    tile sequence number, bits 15:0 for even probes and 31:16 for odd
=======  ============================================================

Tile and SDRAM layout
~~~~~~~~~~~~~~~~~~~~~

The SDRAM word address is ``{bank[1:0], row[12:0], column[8:0]}``. The ring has
2,016 tile slots. Slot ``s`` is in bank ``s mod 4``, rows ``16 (s div 4)`` to
``16 (s div 4) + 15``. The notched record of slot ``g`` (0 to 511) and pulse
``p`` (0 to 15 within the tile) is at row ``16 (s div 4) + g div 32``, column
``16 (g mod 32) + p``, as ``{i[15:0], q[15:0]}``. One gate's 16 pulses are
therefore one 16-word burst in one row.

The status record of slot ``s`` is in bank ``s mod 4``, row
``8064 + (s div 4) div 4``, columns ``128 ((s div 4) mod 4)`` to ``+127``. Word
``8 p + probe`` is the status word of pulse ``p`` of the tile. Rows 8,064 to
8,191 of every bank make up the status region (1 MiB).

Spectra bank word
~~~~~~~~~~~~~~~~~

The spectra bank holds 512 slots by 128 bins of 18-bit unsigned averaged power.
Bin ``k`` is in natural FFT order, so bins 64 to 127 are the negative
frequencies ``k - 128``. The bank address is ``slot * 128 + k``.

Result formats
~~~~~~~~~~~~~~

=================  ======  ====================================================
Result             Bits    Format
=================  ======  ====================================================
Doppler power      32      unsigned, sum of the included bins of the average
mean frequency     16      signed, bins × 256 (so ±64 bins span ±16,384)
wall position      16      unsigned, gates × 256
echo power         32      unsigned, per gate and interval
velocity coeff.    32      signed, µm/s (a0, a2, a4 in normalized radius)
radius             16      unsigned, µm
flow               32      signed, µL/min
=================  ======  ====================================================

Every published result block starts with the interval number ``m`` that made
it and a flags word (valid, hold, and the reasons for an invalid result).

Internal streams
----------------

Units in the ``clk_sample`` domain pass data as streams with a one-cycle
``*_valid`` and no backpressure, because nothing in the 64 MHz pipeline
stalls. Every stream keeps the order stated for it. Signal names below are the
RTL port names.

Pulse timing bus
~~~~~~~~~~~~~~~~

==========================  ====  ==============================================
Signal                      Bits  Meaning
==========================  ====  ==============================================
``fire``                    1     cycle 0 of every pulse
``pulse_number``            32    number of the current pulse, changes at fire
``sample_count``            16    cycle within the pulse, 0 at fire
``interval_start``          1     fire of a pulse whose number is a multiple of 32
``mode_load``               8     with ``interval_start``, probes whose mode
                                  shadows load now
==========================  ====  ==============================================

Gate and notched record streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``gate_valid``, ``gate_slot[8:0]``, ``gate_i[17:0]``, ``gate_q[17:0]``,
``gate_status[15:0]`` (the low half of the pulse's status word) and
``gate_pulse[31:0]``. The notch returns ``notch_valid``, ``notch_slot``,
``notch_i[15:0]``, ``notch_q[15:0]``, ``notch_status`` and ``notch_pulse``.
Records of one pulse come in slot order 0 to 511, and the valid bit of a
record is ``gate_status[0]``.

Spectrum streams
~~~~~~~~~~~~~~~~

The FFT input buffer delivers windows of 128 notched words, oldest pulse
first, as ``win_valid``, ``win_slot``, ``win_interval[31:0]``, ``win_index[6:0]``
and ``win_i``, ``win_q``. An interval whose eight tiles are not all in SDRAM
(after an overrun or a reset) has no windows, so ``win_interval`` can skip
one. The corner turn also reports every dropped probe and pulse to the
spectrum validity logic, as stated in its section.

The FFT delivers ``fft_valid``, ``fft_slot``, ``fft_interval``, ``fft_bin[6:0]`` in natural order and ``fft_re[17:0]``,
``fft_im[17:0]``. The spectra store delivers one result per slot as
``est_valid``, ``est_slot``, ``est_interval``, ``est_power[31:0]``,
``est_freq[15:0]`` and ``est_flags[7:0]``.

Spectra store side inputs
~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the notched record stream, which gives it the status of every pulse,
the spectra store takes three inputs from its neighbours.

==========================  ====  ==============================================
Signal                      Bits  Meaning
==========================  ====  ==============================================
``overrun_valid``           1     the corner turn lost data of one probe and
                                  pulse
``overrun_probe``           3     probe of the report
``overrun_pulse``           32    pulse of the report
``track_valid``             1     the clutter notch updated the trackers of a
                                  probe
``track_probe``             3     probe of the update
``track_proximal``          24    proximal tracker phase, cycles per pulse ×
                                  ``2^24``
``track_distal``            24    distal tracker phase
``settle_count``            64    working ``S`` of probe ``k`` in bits
                                  ``8k + 7`` to ``8k``
==========================  ====  ==============================================

An overrun report of pulse ``p`` must come after the notched record of gate 0
of ``p`` has passed and before the first window that contains ``p`` is
delivered to the FFT. Reports must be at least eight cycles apart.

.. include:: specification/clocks.rst
.. include:: specification/pins.rst
.. include:: specification/io_timing.rst
.. include:: specification/floorplan.rst
.. include:: specification/adc.rst
.. include:: specification/front_end.rst
.. include:: specification/transmit.rst
.. include:: specification/clutter_notch.rst
.. include:: specification/fft.rst
.. include:: specification/spectra.rst
.. include:: specification/sdram.rst
.. include:: specification/profile_fit.rst
.. include:: specification/host.rst
.. include:: specification/system.rst
.. include:: specification/frequency_switch.rst
