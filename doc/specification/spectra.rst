Spectra store and estimator
---------------------------

The spectra store takes the ``fft_*`` stream, squares every bin into a power,
averages it into the spectra bank and hands the averaged spectrum of each slot
to the estimator, which gives one ``est_*`` result per slot. A separate
validity tracker follows the status of every pulse and decides which spectra
may be averaged and estimated. The store reads, averages and writes back one
bin per cycle and never stalls.

The bank holds 512 slots by 128 bins of 18-bit averaged power in 64 block RAMs
(DP16KD, 1,024 × 18). Block RAM ``b`` holds slots ``8b`` to ``8b + 7``, so a
window touches one RAM for its 128 cycles. Read addresses and write data are
broadcast to the RAMs through two register stages, and read data returns
through a three-stage registered 4:1 multiplexer tree.

Load per interval
~~~~~~~~~~~~~~~~~

An interval at 12.5 kHz is 32 pulses of 5,120 cycles, 163,840 cycles of
``clk_sample``. One pass of the FFT and the store takes a window of 128 words
for each of the 512 slots, 65,536 cycles, so both are busy for 40% of the
interval at the highest pulse rate. The same pass also reads and writes each
bank word exactly once, which is why the read-modify-write needs no bypass.

==========================  ==============  =======================
Figure                      Per interval    Capacity
==========================  ==============  =======================
FFT input words             65,536          163,840 cycles
bank reads and writes       65,536 each     163,840 cycles
estimator results           512             one per 128 cycles
==========================  ==============  =======================

Power
~~~~~

For bin ``k`` of slot ``g`` of probe ``p = g >> 6``, with the probe's power
shift ``sh`` (0 to 31),

``P = usat((re² + im² + r) >> sh, 18)``, where ``r = 2^(sh - 1)`` for
``sh > 0`` and ``r = 0`` for ``sh = 0``.

``re² + im²`` is exact in 36 bits. A full-scale tone (``re² + im²`` about
``2^34``) needs a shift of 17 to stay below saturation, and a shift near 8
suits blood a few tens of dB below it.

Average
~~~~~~~

Each bank word ``Y`` of a valid spectrum is updated with the probe's averaging
shift ``a`` (0 to 7) as

``Y' = Y + ((P - Y + r) >> a)``, where ``r = 2^(a - 1)`` for ``a > 0`` and
``r = 0`` for ``a = 0``,

with ``P - Y`` as a 19-bit signed number, so ``Y'`` always lies between ``Y``
and ``P``. A spectrum that restarts the average loads ``Y' = P`` instead. An
invalid spectrum leaves its 128 bank words unchanged. Each probe has a
restart-pending bit. A reset of ``clk_sample`` sets it for every probe, and
every spectrum of the probe that is invalid with the reason "mode change"
sets it again. The next valid spectrum of the probe restarts the average and
clears the bit. Any number of mode changes therefore restarts the average
once, at the first valid spectrum after them.

Estimator
~~~~~~~~~

The estimator sees the 128 averaged values ``Y'(k)`` of a slot with a valid
spectrum. Bin ``k`` stands for the signed frequency ``f = k`` for ``k < 64``
and ``f = k - 128`` otherwise. A bin is included when both hold:

* ``Y'(k) >= T``, the probe's noise threshold (18 bits).
* Its circular distance to each of the probe's two wall bins is at least
  ``E``, the probe's wall exclusion width (0 to 15). ``E = 0`` excludes no
  bin, ``E = 1`` the wall bin alone and ``E = 2`` the wall bin and one on each
  side.

The wall bin of a wall frequency ``v`` (16 bits signed, cycles per pulse ×
65,536) is ``((v + 256) >> 9) mod 128``, which is bits 7:1 of
``(v[15:8] + 1) mod 256``, and the circular distance of bins
``k`` and ``h`` is ``min((k - h) mod 128, (h - k) mod 128)``.

Over the included bins, ``Pw = Σ Y'(k)`` (unsigned, at most 25 bits) and
``M = Σ f Y'(k)`` (signed, 32 bits). The results are

* ``est_power = Pw``.
* ``est_freq = sign(M) × floor((512 |M| + Pw) / (2 Pw))``, the mean frequency in
  bins × 256 rounded half away from zero, and 0 when ``Pw = 0``. Its magnitude
  never exceeds 16,384.

The division is a restoring divider of 15 steps, one step per cycle.

Validity
~~~~~~~~

A spectrum of probe ``p`` made at the end of interval ``m`` is valid when every
pulse of ``p`` from ``32 m - 96 - S`` to ``32 m + 31`` is good, where ``S`` is
the probe's notch settling count (0 to 255). A pulse is bad when any of the
following holds, and each gives a reason in ``est_flags``.

===========  =================================================================
Reason       The pulse ...
===========  =================================================================
flagged      has status bit 0 (valid) clear without the settings change bit,
             or never reached the tracker (a gap in the pulse numbers, or
             before the first status after a reset)
mode change  has status bit 5 (settings change) set
overrun      was reported by the corner turn on the overrun stream
===========  =================================================================

The tracker learns the status of pulse ``n`` of probe ``p`` from the notched
record of gate 0 of ``p`` (slot ``64 p``). For each probe it counts the pulses
since the latest bad pulse of each reason, up to 511. The record of pulse
``32 m + 31`` closes interval ``m`` of that probe: a reason is set when its
count, taken at that pulse, is at most ``127 + S``, with ``S`` as the notch
gives it with that record. If pulse ``32 m + 31`` never reaches the tracker,
the first record of a later interval closes the interval just before its own
instead, and every pulse after the last one seen counts as flagged. It keeps
the verdicts of the last four closed intervals of each probe, with ``S``, the
low 8 bits of ``m`` and the frequency select (status bit 6) of pulse
``32 m + 31``. An
overrun report that arrives after an interval has closed still sets the
overrun reason of each kept verdict whose window contains the reported pulse.
A report of a pulse that the tracker has not seen yet counts as a report of
the latest pulse seen, for the counts and for the kept verdicts.

The tracker handles one event at a time in four cycles. A waiting overrun
report goes before a waiting status record, so reports must be at least eight
cycles apart for the order to be that of arrival. Records of gate 0 are at
least 64 cycles apart by construction.

The store reads the verdict of a probe when the first bin of the probe's first
slot in a pass reaches it. If no verdict for interval ``m`` is kept, the
spectrum is invalid with the reason "no history". The verdicts of interval
``m`` are closed before tile ``2 m + 1`` is handed over to the SDRAM side,
because the hand-over follows the record of slot 511 of pulse ``32 m + 31``
or a record of a later pulse. The pass of ``m`` can only start once that tile
is in the SDRAM, so it finds every verdict of ``m`` at any pulse interval and
however fast the tile is written.

Because a settings change pulse is itself bad, no fixed number of spectra is
invalid after a mode change. A change at pulse ``c = 32 j`` keeps every
spectrum whose window, extended backwards by ``S``, contains ``c`` invalid.
These are spectra ``j`` to ``j + 3 + floor(S / 32)``, and the first valid
spectrum, which also restarts the average, is ``j + 4 + floor(S / 32)``.

========================  ======================  ======================
Settling count ``S``      Invalid spectra         First valid spectrum
========================  ======================  ======================
0 to 31                   ``j`` to ``j + 3``      ``j + 4``
64 to 95                  ``j`` to ``j + 5``      ``j + 6``
128 to 159 (reset 135)    ``j`` to ``j + 7``      ``j + 8``
224 to 255                ``j`` to ``j + 10``     ``j + 11``
========================  ======================  ======================

Spectrum ``j + 3`` starts at pulse ``c`` itself, so it holds the change pulse
and the notch transient behind it and is invalid for every ``S``. Spectrum
``j + 4`` starts at ``c + 32`` and is valid only when ``S < 32``.

Results
~~~~~~~

The store gives one ``est_*`` word per slot, in slot order, whether or not the
spectrum is valid. An invalid spectrum gives ``est_power = 0`` and
``est_freq = 0``.

=======  ===================================================================
Bit      ``est_flags`` (8 bits)
=======  ===================================================================
0        valid: the spectrum was averaged and estimated
1        flagged pulse in the window
2        mode change in the window
3        overrun in the window
4        no history for the interval
5        the average restarted with this spectrum
6        frequency select of pulse ``32 m + 31`` of the probe, taken from the
         verdict, 0 when no verdict is kept
7        0
=======  ===================================================================

Bit 6 is set whether or not the spectrum is valid, and it is the same in
every slot of a probe in a pass, because it comes with the verdict. A
frequency switch is a mode change, so a valid spectrum was made at the
frequency that bit 6 names.

Passes
~~~~~~

A pass is the sequence of windows of one interval. It opens when the first bin
of a slot-0 window reaches the bank and closes when the result of slot 511 has
been given. A slot-0 window that arrives before the last bin of slot 511 ends
the open pass as incomplete and opens a new one. Outside a pass, which includes
the time after a reset, the store ignores the ``fft_*`` stream until the first
bin of a slot-0 window.

When the first bin of a probe's first slot reaches the bank, the store takes
that probe's verdict, its staged settings (power shift, averaging shift,
threshold, exclusion width) and its two wall bins, and uses them for every
slot of the probe in the pass. A probe's restart-pending bit is updated in
the cycle of the bank write of the last bin of its gate 63, whether that
spectrum writes the bank or not, so a cut never uses up a pending restart. A
probe that an incomplete pass cuts short, for example after a reset of
``clk_sdram``, keeps its bit as it was. When no restart was pending, its
gates before the cut then hold one more averaged spectrum than those after
it.

The wall bins follow the tracker stream of the clutter notch. Each report
replaces both wall frequencies of its probe, and the frequency is bits 23:8 of
the 24-bit tracker phase.

Timing
~~~~~~

A bin is committed to the bank at the eleventh clock edge after the edge that
took it from ``fft_*``. A reset on an earlier edge drops it and every later
bin. The result of a slot leaves on ``est_*`` about 30 cycles after its last
bin. Results leave in slot order, exactly one for each slot whose 128 bins
were committed and whose estimator run was not cut by a reset.

Reset
~~~~~

A reset of ``clk_sample`` clears the validity history, marks every probe's
average for restart, clears the result header, returns every setting to its
reset value and ends any pass. The bank and the result memory keep their
contents.

Resources
~~~~~~~~~

===============================  =====  ==========================================
Resource                         Count  Use
===============================  =====  ==========================================
block RAMs (DP16KD)              66     bank (64), results for the host (2)
18×18 multipliers                3      power (2), frequency moment (1)
===============================  =====  ==========================================
