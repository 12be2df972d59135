Frequency switch
----------------

Each probe can transmit and demodulate at either of two frequencies, ``FREQ0``
with burst bank 0 or ``FREQ1`` with burst bank 1. The probe's frequency select
is a mode setting, so a switch is a mode change of that probe and nothing else.
It loads at an interval boundary, which is also the boundary between two
spectra, and every unit downstream handles it with the mode change rules it
already has. The switch therefore adds no logic to the front ends, the
transmit sequencers or the pulse timer. A few small additions serve it
elsewhere: the spectrum and fit results report the frequency they were made
with, a fit never takes its velocity scale from a later interval, the
spectra store and the profile fit restart their averages from a pending bit
that every invalid block of a mode change sets, and the audio path mutes a
probe's gate while its notch settles.

In this section probe ``k`` switches from select ``a`` to select ``b``, with
frequency words ``F_a`` and ``F_b``. The load happens at the fire of pulse
``c = 32 j``, the first pulse of interval ``j``. ``S`` is the probe's notch
settling count and ``P`` the active pulse interval.

Requesting a switch
~~~~~~~~~~~~~~~~~~~

Write ``FREQ_SELECT`` of the probe, read it back, and then write the probe's
bit of ``APPLY``. The switch loads at the first boundary whose cutoff
``APPLY`` meets, which is cycle ``P - 3`` of pulse ``32 j - 1`` at the decoder
(pulse timer section). The decoder takes an access only after the one before
it has been answered, and the answer of a front end register comes back
through the chain after the write, so ``FREQ_SELECT`` reaches the front end
at least five cycles before ``APPLY`` reaches the timer. A switch requested in
this order therefore never misses the front end cutoff of a boundary that
``APPLY`` meets.

Confirm the switch by reading the active select at probe offset 0x0A after the
boundary. ``GENERATION`` does not confirm it, because the generation steps at
every load of the probe, including a load that leaves the select unchanged.

Note the following cases.

* ``FREQ_SELECT`` strobed at the front end in the fire cycle of a boundary
  that loads the probe does not switch it. This can happen only when the
  probe is already pending from an earlier ``APPLY`` or a ``PRI`` write. The
  load takes the old select, so the boundary is a mode change with the select
  unchanged, and the new value stays in the shadow until the next load of the
  probe.
* ``APPLY`` strobed in the fire cycle of pulse ``32 j`` loads the probe at
  the fire of pulse ``32 j + 32``.
* ``FREQ_SELECT`` written without ``APPLY`` loads at the next boundary that
  loads the probe for any reason, which includes every ``PRI`` write. A reset
  of ``clk_usb`` does not change the shadows, so a select written before the
  reset and never applied is still a latent switch. After a ``clk_usb`` reset,
  compare ``FREQ_SELECT`` with the active select before you write ``PRI``.
* A load that leaves the select unchanged is still a mode change, with every
  effect below except the new frequency.

The velocity scale of the fit is taken from the active frequency word, so the
burst of bank ``b`` must be centred on the frequency of ``FREQb``. Program the
bank before the switch. A program write reaches the RAM at once, and a write
to the bank that the probe plays can change a burst in flight.

Timeline of a switch
~~~~~~~~~~~~~~~~~~~~

The table gives what each unit does with the switch of probe ``k`` at pulse
``c``. Interval and pulse numbers are those of the data, as everywhere in this
specification.

======================  ===============================================================
Unit                    Effect
======================  ===============================================================
pulse timer             ``mode_load[k]`` with ``interval_start`` in the fire cycle of
                        ``c``, and the generation of probe ``k`` increments
front end               loads the select and ``F_b`` at the clock edge that ends the
                        fire cycle. Sample ``s`` of a pulse, counted from its fire,
                        has the DDS phase ``(s F) mod 2^32`` with ``F`` the active
                        word, and the phase restarts at every fire. Pulse ``c`` is
                        therefore mixed with ``F_b`` from its first sample and pulse
                        ``c - 1`` with ``F_a``. The CIC stages start pulse ``c`` from
                        clear state
transmit sequencer      takes the new select with the timing of the transmit section
                        and plays bank ``b`` from the burst of pulse ``c`` on. The
                        end of the bank ``a`` burst is still cut at the fire of ``c``
status word             pulse ``c`` has valid 0, settings change 1, frequency select
                        ``b`` and the new generation. Pulse ``c + 1`` has settings
                        change 0 and select ``b``. Pulses up to ``c - 1`` have select
                        ``a``
clutter notch           the records of probe ``k`` of pulse ``c`` leave as zero I/Q and
                        clear the state of the probe's 64 slots. Both trackers are
                        rescaled after gate 63 of pulse ``c`` by ``F_b P / F_a P``
                        (clutter notch section), so the coefficients for pulse
                        ``c + 1`` already sit at the new wall frequency
corner turn, capture    store the notched records and status words unchanged. Pulse
                        ``c`` is pulse 0 of tile ``2 j``
spectra                 ``j`` to ``j + 3 + floor(S / 32)`` are computed and invalid
                        with the reason "mode change", which makes a restart of the
                        average pending. The first valid spectrum,
                        ``j + 4 + floor(S / 32)``, restarts it
interval echo power     interval ``j`` holds the 31 good pulses ``c + 1`` to
                        ``c + 31``. No echo block mixes the two frequencies
profile fit             results ``j`` to ``j + 3 + floor(S / 32)`` are invalid, hold
                        the averaged flow and make a restart pending. The first valid
                        result restarts the average and is scaled with ``F_b``
event detector          probe ``k`` goes to RELOAD with change interval ``j`` in the
                        fire cycle of ``c`` and leaves the artifact decision until it
                        is armed again
audio                   the probe's audio gate is taken as zero for pulses ``c`` to
                        ``c + S``
other probes            no change to their data. Their trigger decisions can change
                        while probe ``k`` is in RELOAD (event detector below)
======================  ===============================================================

Spectra across a switch
~~~~~~~~~~~~~~~~~~~~~~~

The spectrum of interval ``m`` covers pulses ``32 m - 96`` to ``32 m + 31``.
Spectra ``j``, ``j + 1`` and ``j + 2`` therefore hold pulses of both
frequencies. Spectrum ``j + 3`` holds ``F_b`` alone, but its first pulse is
the change pulse, whose records are zero, and the notch transient follows it.
Every spectrum whose window, extended back by ``S`` pulses, contains ``c`` is
invalid under the validity rule of the spectra store, which is spectra ``j``
to ``j + 3 + floor(S / 32)``. They are computed and sent through the FFT as
usual, they leave the spectra bank unchanged, and their estimator results
carry ``est_flags`` bit 0 clear, bit 2 set, ``est_power = 0`` and
``est_freq = 0``. With the reset settling count of 135 these are the eight
spectra ``j`` to ``j + 7``, and spectrum ``j + 8`` is the first valid one.

The spectral average restarts, because a Doppler shift moves by the ratio
``F_b / F_a`` in bins, so an average of old and new spectra would smear every
line and no scaling of the stored bins can undo that. The restart comes from
the restart-pending bit of the spectra store, which every spectrum that is
invalid with the reason "mode change" sets.

Bit 6 of ``est_flags`` is the frequency select of pulse ``32 m + 31`` of the
probe. It is ``a`` up to spectrum ``j - 1`` and ``b`` from spectrum ``j`` on.
For a valid spectrum every pulse of the window has that select.

Wall trackers and notch
~~~~~~~~~~~~~~~~~~~~~~~

The wall moves at the same speed on both sides of the switch, and its Doppler
shift is proportional to the transmit frequency. The trackers are therefore
rescaled at the change pulse with the product rule of the clutter notch
section, rather than reset or held. A reset would start the trackers from
0 Hz and leave the notch off the wall for about ``2^k`` pulses, longer than
the settling count allows for. A held tracker would put the notch zero at
``F_a / F_b`` times the wall frequency. For a switch from 2 MHz to 4 MHz at
the same pulse interval the factor is ``q = 2^17``, and the phase doubles
exactly.

The tracker phase is kept modulo one cycle per pulse (24 bits). On an
up-switch a rescaled phase beyond half a cycle wraps to where the sampled wall
line aliases to as well, so the result is always right. On a down-switch the
rescale divides a phase that may already have wrapped, and the result is right
only when it had not wrapped. A switch is therefore exact, within the rounding
of ``q``, when the wall phase per pulse at the higher of the two frequencies
lies within half a cycle (with a ``PRI`` change at the same boundary, at the
larger of the two products ``F P``). For a 2:1 ratio this is a quarter cycle
per pulse at the lower frequency.

Wall motion lies far inside this range. An arterial wall moves at up to about
10 mm/s, which gives a Doppler shift of 52 Hz at 4 MHz. At the longest pulse
interval the timer accepts (65,535 cycles, 977 Hz) that is 0.053 cycle per
pulse, and the range at 4 MHz extends to 94 mm/s along the beam. Shorter
pulse intervals widen the margin. Outside the range, for example on a wall
line that the tracker acquired aliased, the notch sits off the wall after a
down-switch (by half the pulse rate for a 2:1 ratio) until the tracker pulls
in again over about ``2^k`` pulses, and the spectra of that time count as
valid. The phase is not widened with guard bits, because an aliased
acquisition cannot be undone by them and the tracker update is one of the
notch feedback paths that are hardest to close at 64 MHz.

The notch state of the probe is cleared at the change pulse, as at every mode
change. Its inputs before the switch belong to the other frequency, so the
first good record after the switch sees a step in either case, and the
settling count covers the transient.

Flow across a switch
~~~~~~~~~~~~~~~~~~~~

The result of interval ``m`` is fitted during interval ``m + 1`` with the
velocity scale of the frequency word sampled in interval ``m``. Result
``j - 1`` is therefore valid and scaled with ``F_a``, although it is fitted
after the switch. Results ``j`` to ``j + 3 + floor(S / 32)`` have the spectra
invalid bit (6) set in ``FLAGS``, and so bit 0 clear and the hold bit (1) set.
``FLOW_AVERAGE`` keeps the value of result ``j - 1`` through them, and each
of them makes a restart of the flow average pending. Result
``j + 4 + floor(S / 32)`` is normally the first valid one. It is scaled with
``F_b``, restarts the flow average (``FLAGS`` bit 2) and has bit 9 equal to
``b``. If it is invalid for another reason (the walls not found, for example),
the restart stays pending and the next valid result restarts the average
instead, so no ``F_b`` flow is ever blended into the ``F_a`` average.

The hold therefore lasts ``4 + floor(S / 32)`` intervals, eight with the reset
settling count, which is 20.5 ms at 12.5 kHz. It is read as ``FLAGS`` bit 1 of
the probe's result block (word 1 at ``0x21000 + 16 k``). The flow average
restarts rather than carrying on, because the walls, the wall exclusion and the
noise floor of the fit change with the frequency, and a blend would step
slowly from one bias to the other.

The velocity scale needs no register of its own. It is derived in every fit
job from the sampled frequency word, which the chains to the profile fit
already carry.

Event detector and audio
~~~~~~~~~~~~~~~~~~~~~~~~

The switch puts probe ``k`` in RELOAD with change interval ``j``, so the
power step of the new frequency can never trigger a capture. Results of
intervals before ``j`` are ignored, the first valid result
(``j + 4 + floor(S / 32)``) loads the idle levels, and the probe is armed
after that interval has been decided.

A probe in RELOAD never rises, so it takes no part in the artifact decision,
as after any mode change. This is the one way in which a switch changes what
the other probes report. When a movement raises probe ``k`` and ``A - 1``
other probes in one interval of the hold, only ``A - 1`` probes rise, the
interval is not an artifact, and a candidate among the others triggers a
capture. The model decides the same way.

The audio path takes the record of the probe's audio gate as zero for pulses
``c`` to ``c + S``, as its section states, so the notch transient is never
heard. The mute count is as wide as the ``SETTLING`` register, so this holds
for every ``S`` the register accepts, and the first record after a reset of
``clk_sample`` is muted in the same way. The filter history still holds the
last records of ``F_a``, which fade out over the 127 taps, and the gate plays
the new frequency from pulse ``c + S + 1`` on. A record is heard from the fire
two pulses after its own, so the outputs made from the muted records are heard
from the fire of pulse ``c + 2`` to the fire of pulse ``c + S + 3``. The
Doppler pitch of the same flow changes by ``F_b / F_a``.

Other probes
~~~~~~~~~~~~

A switch of probe ``k`` alone changes no word of any other probe, apart from
the artifact decision above. The pending mask, ``mode_load``, the settings
generation, the status word, the notch state, the trackers, the validity
history, the averages, the mode samples and the event state are all kept per
probe, and ``FREQ_SELECT`` and ``APPLY`` bit ``k`` reach only probe ``k``.
The pulse interval, the fire and the pass timing are not touched. The only
other effect on another probe is one of timing: the rescale
of probe ``k`` takes about 30 cycles longer than an update, which delays the
tracker reports of the probes served after it in that pulse. Their
coefficients are still in place before their first records, as the clutter
notch section shows for a mode change of every probe.

Interactions
~~~~~~~~~~~~

=====================================  ===========================================================
Case                                   Outcome
=====================================  ===========================================================
switch and ``PRI`` change at the       one mode load of the probe at ``c``, with one settings change
same boundary                          pulse and one generation step. The tracker factor is
                                       ``F_b P_new / F_a P_old``, and the invalid spectra and the
                                       hold are those of a single switch. The ``PRI`` write loads
                                       every probe, so every other probe has a mode change at ``c``
                                       too, with its own invalid spectra and hold
switch back at the next boundary       two mode changes, at ``c`` and ``c + 32``. Spectra ``j`` to
                                       ``j + 4 + floor(S / 32)`` are invalid, the hold lasts
                                       ``5 + floor(S / 32)`` intervals, the generation steps twice
                                       and the trackers are rescaled twice, by ``F_b / F_a`` and
                                       back
switch during a capture                the ring freezes the switch like any other data. The status
                                       words of the capture show it (below), and the trigger or the
                                       capture in progress is not changed
switch during a download               no effect on the download, because the switch changes
                                       neither the tile rate nor the SDRAM traffic
switch requested in the first cycle    the earliest access through the pins reaches the units in
after a ``clk_sample`` reset           cycle 9, after the fire of pulse 0 in cycle 2, so the switch
                                       loads at pulse 32 (interval 1). Until then the probe runs on
                                       ``FREQ0`` and bank 0, the reset values
reset of ``clk_sample`` before a       the pending mask and the shadows return to their reset
requested switch loads                 values, so the switch is lost and must be requested again
reset of ``clk_sample`` during the     every probe returns to ``FREQ0`` and bank 0, the notch, the
hold                                   validity history and the averages restart as after any
                                       reset, and the audio of every probe is muted for its first
                                       ``S + 1`` records
reset of ``clk_usb`` between the       the shadows are in ``clk_sample`` and keep the new select.
``FREQ_SELECT`` and ``APPLY`` writes   The probe switches at its next load, by a later ``APPLY`` or
                                       by any ``PRI`` write
two probes switching at different      each probe follows its own timeline, and neither sees the
boundaries                             other's switch apart from the artifact decision
=====================================  ===========================================================

A further mode change of the probe at or before interval
``j + 4 + floor(S / 32)`` extends the invalid run instead of starting a new
one. For changes in intervals ``j_1 < j_2 < ...`` that follow each other in
this way, the invalid spectra run from ``j_1`` to the interval of the last
change plus ``3 + floor(S / 32)``. Every invalid spectrum and result of the
run sets its restart-pending bit, so the averages restart at the first valid
spectrum and result after the run, however many changes it holds.

A capture shows a switch in its status words. The first pulse of probe ``k``
at the new frequency has bit 5 set, bit 6 equal to ``b`` and the next
generation in bits 15:12. A pulse that the tile writer dropped reads
``0x0010`` (bit 4 set) in the capture, so skip words with bit 4 set when you
look for a switch. If the change pulse itself was dropped, the switch shows
as a change of bit 6 and of the generation between the kept pulses on either
side of it.

Checks
~~~~~~

A top-level test of the switch runs probe ``k`` with different programs in
its two banks and both frequency words in the legal range of the velocity
scale. It compares every stream with the system model as the other data path
tests do and checks the rules below. ``E = 3 + floor(S / 32)``. F22 to F25
each make a register access in the first cycle after their reset ends, which
for ``clk_sample`` is the earliest cycle that the pins reach (F18). F26 is a
place-and-route run of the design with the switch.

=====  ==========================================================================
Rule   Check
=====  ==========================================================================
F1     With ``FREQ_SELECT`` written and read back and ``APPLY`` written before
       the cutoff of boundary ``c``, the status word of pulse ``c - 1`` has
       select ``a`` and that of pulse ``c`` select ``b``, settings change 1,
       valid 0 and the next generation. Pulse ``c + 1`` has select ``b`` and
       settings change 0, and the active select at offset 0x0A reads ``b``.
F2     The DAC pins of probe ``k`` carry bank ``a`` words through pulse
       ``c - 1`` and in cycles 1 to 3 of pulse ``c``, and bank ``b`` word 0 in
       cycle 6 of pulse ``c``.
F3     The gate records of pulse ``c - 1`` equal the model demodulated with
       ``F_a`` and those of pulses ``c`` and ``c + 1`` with ``F_b``, for an
       ``F_b`` with ``P F_b mod 2^32`` not 0 (0x0A3D70A4, for example).
F4     ``FREQ_SELECT`` strobed at the front end in the fire cycle of a boundary
       that loads the probe, which is pending from a ``PRI`` write or an
       earlier ``APPLY``, leaves the select unchanged at that boundary, with
       the settings change flag and a generation step. The value loads at the
       next load of the probe, by ``APPLY`` or by a ``PRI`` write.
F5     ``FREQ_SELECT`` written without ``APPLY`` is not loaded, and a later
       ``PRI`` write loads it.
F6     The records of probe ``k`` of pulse ``c`` leave the notch as zero I/Q.
       The tracker report of pulse ``c`` gives both phases rescaled by the
       clutter notch rule with ``F_a``, ``F_b`` and ``P``.
F7     Spectra ``j`` to ``j + E`` of probe ``k`` have ``est_flags`` bit 0
       clear and bit 2 set, zero power and frequency, and leave the bank words
       of probe ``k`` unchanged. Spectrum ``j + E + 1`` is valid with bit 5
       set.
F8     ``est_flags`` bit 6 is ``a`` up to spectrum ``j - 1`` and ``b`` from
       spectrum ``j`` on.
F9     Result blocks ``j`` to ``j + E`` of probe ``k`` have ``FLAGS`` bits 1
       and 6 set, and their ``FLOW_AVERAGE`` equals that of block ``j - 1``.
F10    Block ``j - 1`` is valid with ``FLAGS`` bit 9 equal to ``a`` and
       velocities scaled with ``F_a``. Block ``j + E + 1`` is valid with bits 2
       and 9 set to 1 and ``b``, and velocities scaled with ``F_b``.
F11    No capture trigger, event or artifact count comes from probe ``k``
       between the switch and the decision of interval ``j + E + 1``.
F12    The audio input of probe ``k`` is zero for pulses ``c`` to ``c + S``,
       and every I2S frame equals the model, with ``S`` at its reset value and
       at 255.
F13    Every record, tile word, spectrum, result and audio frame of the other
       probes equals that of a model run without the switch. The capture
       triggers, the event count and the artifact count equal the model with
       the switch, also with a power step on probe ``k`` and one other probe
       in one interval of the hold of ``k``.
F14    A ``PRI`` change at the same boundary gives probe ``k`` one generation
       step, one settings change pulse and the invalid run of F7, and every
       other probe a mode change with its own invalid run at that boundary.
F15    A switch back at ``c + 32`` gives two generation steps and invalid
       spectra ``j`` to ``j + E + 1``, and block ``j + E + 2`` restarts the
       flow average.
F16    A switch inside a frozen capture shows in the capture stream status
       words as F1 states, for a switch from 1 to 0 as well as from 0 to 1,
       and a switch during a download leaves every download word equal to the
       model.
F17    Two probes switched at boundaries one interval apart follow F1 to F12
       each, with their own ``j``.
F18    After a reset of ``clk_sample`` the active select reads 0, and a switch
       requested with the first access loads at pulse 32.
F19    A switch from ``F_a`` to ``F_b`` at ``c`` and back at ``c + 32``, with
       a 2:1 ratio and a moving wall inside the exact range, gives tracker
       reports, spectra and results equal to the model. Every tracker phase
       reported after the switch back lies within a quarter cycle per pulse of
       the wall phase of the stimulus at ``F_a``.
F20    With ``S = 135``, a switch at ``j`` followed by 15 more loads of probe
       ``k`` at boundaries ``j + 1`` to ``j + 15`` (``APPLY`` with only the
       gate delay changed) gives invalid spectra ``j`` to ``j + 22``. Spectrum
       ``j + 23`` is valid with ``est_flags`` bit 5 set, and result block
       ``j + 23`` has ``FLAGS`` bit 2 set.
F21    A switch with the walls taken out of the synthetic profile for interval
       ``j + E + 1`` makes result block ``j + E + 1`` invalid, and block
       ``j + E + 2`` is valid with ``FLAGS`` bit 2 set and ``FLOW_AVERAGE``
       equal to its instantaneous flow.
F22    A reset of ``clk_sample`` alone in mid-traffic, with the audio of every
       probe playing, makes the audio input of every probe zero for its first
       ``S + 1`` records after the reset, and every I2S frame equals the model.
F23    A reset of ``clk_usb`` between the ``FREQ_SELECT`` and ``APPLY`` writes
       of probe ``k`` leaves ``FREQ_SELECT`` reading ``b`` and the active
       select ``a`` after the next boundary. A later ``PRI`` write switches the
       probe as F1 and F7 state.
F24    A reset of ``clk_sample`` at pulse ``c + 40``, during the hold of probe
       ``k``, returns every probe to select 0 and bank 0, restarts the spectra
       and flow averages of every probe at its first valid spectrum and result
       after the reset, and leaves every stream equal to the model.
F25    A reset of ``clk_audio`` during the mute of probe ``k`` gives the zero
       frames and the missed frame that the host section states, the mute
       still ends after pulse ``c + S``, and every later I2S frame equals the
       model.
F26    The design with the switch is placed and routed at grade 7 on the
       committed seed and on the three further seeds, all four reported. Every
       clock, hold included, is met on the committed seed and on at least one
       further seed.
=====  ==========================================================================

The front ends and the sequencers already carry the second frequency, so the
switch adds no logic to them. The requirement bounds what the second frequency
costs them. Each unit is synthesized out of context with and without it (a
parameter that removes ``FREQ1``, the select and burst bank 1), and its LUT4
count with the second frequency must be less than 1.1 times the count
without it.
