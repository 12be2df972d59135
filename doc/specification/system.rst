System model and flow accuracy
------------------------------

The system model (``flowmon::SystemModel`` in ``model/system_model.h``) chains
the bit-exact models of every unit in the order and at the cycle of the
``clk_sample`` data path. It is the reference that the top-level testbench
compares the RTL with, and the model on which flow accuracy is judged. It has
no global state, and two instances never share anything, so you can run one per
thread.

Chain
~~~~~

You call ``run_pulse()`` once per pulse interval. One call covers the
interval from the fire of pulse ``n`` to the fire of pulse ``n + 1``, and
inside it the work is done in this order.

1. The register writes of pulse ``n`` are applied. They stand for writes
   strobed before the fire of ``n``, so a mode write with ``APPLY`` at pulse
   ``32 m`` is loaded at that fire.
2. The pulse timer fires pulse ``n``. At an interval boundary the processing
   settings of the spectra store, profile fit, event detector and audio path
   are loaded, and the front ends load any pending mode shadows. The notch is
   given the active frequency words and pulse interval, and the audio
   history shifts.
3. The gate records of pulse ``n - 1`` pass through the clutter notch in slot
   order. Each notched record goes to the audio path, to the corner turn's
   tile assembler and, for gate 0 of a probe, to the validity tracker with
   the notch's working settling count. A finished tile is written to the next
   ring slot. Tracker reports and the spectra passes are interleaved with the
   records by cycle, as in the table below.
4. An echo power block, complete after the records of pulse ``32 m + 31``,
   starts the wall jobs of all eight probes at once. Every probe whose walls
   were found sends them to the notch, which takes them at the next boundary
   record (slot 0 of pulse ``32 (m + 1)``, during pulse ``32 m + 33``).
5. The audio requests of pulse ``n`` are answered.
6. The front ends filter the sample words of pulse ``n``. This is the only
   step that runs on the front end threads.

Cycle times inside the call are counted from the fire of pulse ``n``.

==========================================  ====================================
Event                                       Cycle
==========================================  ====================================
notched record of slot ``s``                ``19 + s``
tracker report of probe ``p``               ``152 + 64 p``
pass of interval ``m``, first window word   fire of pulse ``32 m + 32 + d``
pass, first bin of probe ``p`` at the bank  pass start ``+ 8192 p + 291``
==========================================  ====================================

The pass delay ``d`` (``SystemConfig::pass_delay``, default 2) and an extra
cycle offset stand for the corner turn's SDRAM timing, which its model does
not give. The verdicts do not depend on them, because the validity tracker
closes every interval with the record of its own last pulse, before the
corner turn can hand the interval's last tile over. The wall bins do. The
RTL's pass starts one tile write after that hand-over, early in pulse
``32 m + 33`` at 12.5 kHz, so a tracker report that moves a wall bin between
the RTL's first bin of a probe and the model's counts in one of them only. The
windows of a pass follow each other back to back, so a pass takes 65,536
cycles. A probe's context (verdict, settings, wall bins) is taken at its first
bin, so a tracker report counts for a probe only when it comes before that
cycle. The estimator results of a probe go to the event detector and, once
all 64 have arrived, to the fit job of that probe with the profile settings
active at that time.

The first pass is that of interval 3. A window for interval ``m`` is read
from the ring image through the corner turn's window slots, tiles ``2 m - 6``
to ``2 m + 1``, so it holds the notched I/Q of pulses ``32 m - 96`` to
``32 m + 31`` of its slot, oldest first. A tile that was never written, and a
pulse that the tile writer dropped, read as zero. A capture trigger of the
event detector freezes the ring for ``capture_pre`` and ``capture_post``
tiles.

Inputs and outputs
~~~~~~~~~~~~~~~~~~

==================  ============================================================
Input               Form
==================  ============================================================
sample words        a ``SampleSource`` callback fills the ``PRI`` words of a
                    probe and pulse, preset to zero samples with ``started``
                    high
register writes     address and data, applied before the fire of their pulse
audio requests      pulse number and ``sample_count`` stamp of each request
overrun reports     ``overrun(pulse)``, a pulse the tile writer dropped
==================  ============================================================

Results leave through a ``SystemObserver``, in the order the hardware makes
them, on the thread that calls ``run_pulse()``.

======================  ==========================================================
Hook                    Contents
======================  ==========================================================
``gate_records``        the 512 gate records of a pulse
``notched_records``     the notched records of a pulse
``tracker``             each tracker report
``tile``                each tile with its ring slot, status words included
``window``              each FFT input window
``spectrum``            each FFT output
``estimate``            each estimator result, in slot order
``echo``                each interval echo power block
``walls``               each wall job result
``fit``                 each fit and flow result block
``trigger``             a capture trigger of the event detector
``audio``               the sixteen output words of an audio request
======================  ==========================================================

The spectra bank, the unit registers and the detector counters are read
through the unit accessors (``spectra()``, ``notch()``, ``events()``,
``ring()``, ``ring_image()`` and so on).

Flow accuracy
~~~~~~~~~~~~~

Flow accuracy is judged on the scenarios in ``tests/cases/``, made by the
generator in ``scenario/``. Each case runs for its number of cardiac cycles
plus one, and the first cycle is a warm-up that is not scored. It covers the
startup invalidation, the settling of the trackers and averages, and the host
calibration below. The result of interval ``m`` is placed at the centre of its
spectrum window, pulse ``32 m - 32``, and every result placed in a whole cycle
after the first counts.

The processing settings below were chosen on mixed_vessels, distending_walls
and flat_profile. held_out and held_out_mix are held out: no setting was chosen
on them, and held_out_mix was written after the settings were fixed, with
vessel sizes, angles, a pulse rate and a seed that no other case uses.

================  ==============================================================
Figure            How it is formed
================  ==============================================================
set flow          the case's mean flow, which is the mean of the generator's
                  flow waveform over one cycle
measured flow     the mean of the instantaneous flow of the valid results
set diameter      the case's diameter, the mean lumen diameter over one cycle
measured          the mean of twice the radius of the results with valid walls
diameter
held              results in the scored cycles that carry the hold flag
================  ==============================================================

A probe passes when its measured flow is within 5% of the set flow. The
diameter is reported but not judged. The wall echo is speckle from a thin
layer, so the echo power peak of a wall can fall a gate or more either side
of the lumen edge in a given probe.

Scenario echoes
~~~~~~~~~~~~~~~

The generator builds each vessel from point scatterers of random Gaussian
amplitude at 30 per mm³, seen through a Gaussian beam (σ = 0.4 mm in both
lateral directions) and a Hann burst. Blood fills the lumen at amplitude 1 and
moves along the axis with the profile of the case. The wall is a 0.7 mm layer
outside the lumen, and tissue fills the 2 mm beyond it at the tissue level of
the case. Both move radially with the distension, by a displacement that
falls off as 1/r outside the lumen.

The wall amplitude falls as ``exp(-d / 0.12 mm)`` with the depth ``d`` into
the wall, so the echo comes from the blood interface. It is scaled by 3.42 so
that the layer returns the same echo energy as a uniform 0.7 mm layer at the
clutter level of the case. Without that factor the wall is 10.7 dB weaker
than its clutter level, and at 45 dB of clutter against 35 dB of tissue it is
no brighter than the 2 mm of tissue behind it, which the wall locator then
takes as the wall. The generator scales its output so that the brightest wall or tissue
sample of the first pulse is at half the ADC range, and it adds white noise
at the blood-to-noise ratio of the case (6 dB in every case).

A probe can also carry emboli, each given in the case file as
``embolus = first_pulse pulses level_db radius_fraction``. An embolus is one
point scatterer at that fraction of the radius from the axis, carried along
the axis at the blood speed of its radius, whose echo peak lies ``level_db``
above the rms blood echo of the lumen. Its amplitude follows a Hann envelope
over its pulses instead of the beam profile, so the length of the transient
is set directly. The generator draws no random number for it, so a case
without emboli renders as before. The top-level capture test adds its emboli
to a case in this way, and no case of ``make accuracy`` has one.

The driver sets the receiver from each case file and chooses the processing
settings per probe, as a host would from the angle, the transmit frequency
and the rough vessel size.

=======================  =======================================================
Setting                  Value
=======================  =======================================================
angle                    from the case
wall gap                 half the expected lumen in gates
wall search              gate 32 ± (5/8 of the expected lumen + 3 gates)
weight shift             31, so every fitted gate weighs the same
spectra power shift      6
echo power shift         4
notch gain               lumen at about 2,000 LSB rms, at most 65,535 (a gain
                         of 256), set at interval 12
wall exclusion           0, 1, 2 or 3 bins for a wall-to-lumen echo ratio
                         below 48 dB, from 48 to 55 dB, from 55 to 60 dB and
                         above, set at interval 12
noise threshold          three times the median bin of the lumen spectra, set
                         at interval 48
=======================  =======================================================

The host reads the raw interval echo power for the gain and the echo ratio,
summed over intervals 2 to 11, and the spectra bank for the threshold. The
echo ratio is the echo power at the stronger of the two located wall gates
over the median echo power of the middle half of the lumen.

The wall exclusion trades the notch residual against slow blood. The residual
of the first-order notch fills the wall bin and the bin on each side of it,
5 to 35 dB above the noise threshold in the gates just outside the lumen, and
where it reaches the lumen gates it pulls their mean frequency towards the
wall. Every excluded bin also removes the slowest blood, and more of it when
the blood sits within a few bins of the wall frequency. The steps were placed
from runs of the development cases at every width, between the echo ratios at
which the width with the smallest flow error changes: 47.9 and 48.2 dB (0 to
1 bin), 54.5 and 56.1 dB (1 to 2 bins), 59.6 and 59.9 dB (2 to 3 bins).

The steps were placed while the CIC stages truncated their outputs. The bias
of about half an LSB in I and Q then put a line at exactly 0 Hz in every gate,
about a fifth of the blood power in the middle of the lumen of
distending_walls probe 0, which the notch does not remove because its zero
follows the wall. The exclusion removed that line too. The stages now round
halves to even and leave no such line, but the exclusion still applies to
every gate. Keeping it to the gates within 6 of the located walls was tried on
the rounded stages and left as many probes outside 5% on the full development
runs, with distending_walls reading 3% to 4% lower, so it was not kept.

Note that the echo ratio does not see the blood frequency. A vessel whose
mid-lumen blood falls to about 2 bins from the wall frequency in diastole (a
10 mm vessel at 60° and 4 to 5 MHz with a 12.5 kHz pulse rate, for example)
reads high with the width that its echo ratio gives.

The sample words outside a probe's gate window are zero samples. The window
starts one CIC impulse response before the first sample of gate 0 and ends at
the last sample of gate 63, so every gate sees exactly what the generator
gives, and the CIC state carried across the fire holds zeros.

You run the full cases with ``make accuracy``. The five cases took 43 minutes
with ``--threads 4`` on a shared 15-core machine. The target writes the
results section of ``runs/flow_accuracy.md`` and leaves these traces in
``build/system/``.

==========================  ==================================================
File                        One line per
==========================  ==================================================
``<case>_<probe>.txt``      result block: interval, time, flags, fitted gates,
                            walls, radius, fit, flow, set flow and diameter
``<case>_gates.txt``        estimator result: interval, slot, power, mean
                            frequency, flags
``<case>_echo.txt``         interval and probe: good pulses and the 64 raw echo
                            power words
``<case>_trackers.txt``     interval and probe: proximal and distal wall
                            frequency (cycles per pulse × 65,536) at the last
                            pulse of the interval
==========================  ==================================================

``make accuracy-short`` runs 420 pulses of the distending-wall case as a smoke
test of the chain. It fails when any probe gives no valid fit or no walls.
