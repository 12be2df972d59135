Profile fit and flow integrator
-------------------------------

The profile unit (``profile_fit``) runs in the ``clk_sample`` domain and is
shared by the eight probes. Once per interval and probe it locates the
proximal and distal walls in the interval echo power, converts the mean
frequencies of the gates between the walls into velocities, fits an even
polynomial in normalized radius to them, integrates the fit over the lumen
into volume flow and averages the flow over a programmable window. Wall
location by echo power follows "Embedded System for Real-Time Digital
Processing of Medical Ultrasound Doppler Signals", section 3.2.

The unit works in jobs. A wall job starts when the echo power block of a probe
is complete, and a fit job starts when the estimator results of a probe are
complete. Jobs run one at a time on one sequenced datapath, with wall jobs
before fit jobs and lower probes first. A fit job publishes one result block.

All arithmetic below is exact integer arithmetic on the stated widths. The
bit-exact model in ``model/profile_fit.cpp`` follows it step by step.

Inputs
~~~~~~

=====================  ====  ====================================================
Signal                 Bits  Meaning
=====================  ====  ====================================================
``interval_start``     1     pulse timing bus, loads the processing settings
``mode_load``          8     pulse timing bus, probes whose mode changes now
                             (not used since the flow average restarts from
                             its restart-pending bit)
``pulse_number``       32    pulse timing bus, ``pulse_number[31:5]`` is the
                             number of the interval that starts
``echo_valid``         1     one echo power word
``echo_slot``          9     slot of the word
``echo_interval``      32    interval number ``m`` of the block
``echo_power``         32    unsigned echo power of the slot over interval ``m``
``echo_count``         6     valid pulses in the interval (0 to 32)
``est_*``              --    estimator stream of the flow monitor specification,
                             with ``est_flags[0]`` set for a valid spectrum
``active_frequency``   8×32  frequency word of the selected frequency, per probe
``active_decimation``  8×16  total decimation ``D`` (gate spacing in samples),
                             per probe
``pulse_interval``     16    pulse interval in 64 MHz cycles
=====================  ====  ====================================================

Both streams deliver 64 words per probe in slot order, once per interval. A
block counts as complete when its 64 words arrive with consecutive slots from
gate 0 to gate 63 and one interval number.

The estimator results of interval ``m`` arrive after the boundary of interval
``m + 1``, when a mode change at that boundary has already reached the mode
inputs. The unit therefore samples the mode inputs of every probe 65 to 72
cycles after each ``interval_start`` (the front end settles the gate spacing
within 32 cycles of a load) and keeps the samples of the last two intervals,
one per interval parity. A fit job for interval ``m`` uses the sample of ``m``
when it holds one. Otherwise it takes the mode inputs at the start of the job
for the radius only, skips the fit and sets the "no mode sample" flag, because
those inputs can belong to a later interval with another frequency word and
would scale the velocities wrongly. The fit of interval ``m`` normally starts
within interval ``m + 1``, while the sample of ``m`` is still held, so the flag
marks a job that started two or more intervals late. A fit
job does not start while the samples are being taken, because the sampling and
the job start share one selection of the mode inputs. A reset of
``clk_sample`` clears both samples.

Settings
~~~~~~~~

The per-probe registers of the interface document load into the active
settings at ``interval_start``. A wall job uses the active settings in the
cycle it starts, a fit job likewise, and the weight of a gate is set with the
active settings in the cycle its estimator word arrives. A word that arrives
in the cycle of ``interval_start`` still takes the previous settings.

========  ========  ================================================  ============
Setting   Bits      Use                                               Legal
========  ========  ================================================  ============
angle     11        insonation angle θ in 1/16 degree                 480 to 1,200
window    4         averaging time constant ``2^k`` intervals          0 to 15
first     6         first gate of the peak search                      0 to 63
last      6         last gate of the peak search                       first to 63
gap       6         minimum wall separation in gates                   2 to 63
shift     5         weight shift                                       0 to 31
floor     32        minimum Doppler power of a fitted gate             any
minimum   6         minimum number of fitted gates                     3 to 62
========  ========  ================================================  ============

An angle outside its range is clamped to 480 or 1,200, a gap below 2 is used
as 2, and a minimum below 3 is used as 3.

Wall location
~~~~~~~~~~~~~

A wall job reads the 64 echo words ``E[g]`` of the probe. The echo block is
invalid when it is incomplete or when any of its words carries
``echo_count = 0``, and the walls are then not searched.

Gate ``c`` is a peak when ``first < c < last``, ``E[c] > E[c-1]`` and
``E[c] >= E[c+1]``. The first wall ``c1`` is the peak with the largest
``E[c]``, and the second wall ``c2`` is the peak with the largest ``E[c]``
among those with ``|c - c1| >= gap``. A tie goes to the lower gate in both
searches. When either search finds no peak, no walls are found. Otherwise the
proximal wall is at the smaller of ``c1`` and ``c2`` and the distal wall at
the larger.

Each wall position is refined by a parabola through its three words. With
``n = E[c+1] - E[c-1]`` and ``d = 2 (2 E[c] - E[c-1] - E[c+1])``, which is
positive at a peak,

::

    delta = sign(n) * divq(512 |n| + d, 2 d, 8)
    position = 256 c + delta

``delta`` lies between -128 and 128, so a position is gates × 256 in 16 bits.
The job stores the interval number, the echo and wall status and both
positions for the probe, in one of two entries chosen by ``m mod 2``.

Division
~~~~~~~~

Every division in the unit is the unsigned restoring division

::

    divq(X, Y, Q) = 2^Q - 1           if Y = 0 or floor(X / 2^Q) >= Y
                    floor(X / Y)      otherwise

which yields one quotient bit per cycle. A signed dividend is divided as
``sign(X) * divq(|X|, Y, Q)``.

Angle tables
~~~~~~~~~~~~

The angle ``a`` (clamped) gives ``i = (a >> 4) - 30`` and ``f = a & 15``.
Cosine and sine are interpolated in two 47-entry tables,

::

    COS[i] = round(65536 cos((30 + i) degrees)),  i = 0 to 46
    SIN[i] = round(65536 sin((30 + i) degrees))
    cosq = COS[i] + (((COS[i+1] - COS[i]) * f) >> 4)
    sinq = SIN[i] + (((SIN[i+1] - SIN[i]) * f) >> 4)

The interpolation error is under 2e-4 of the cosine at 75 degrees. The table
contents are listed in ``model/profile_fit.cpp`` and ``rtl/profile_fit.v``,
and the model test recomputes them from the formula.

Radius
~~~~~~

The wall separation is ``s = distal - proximal`` in gates × 256. The gate
spacing is ``D c / (2 fs) = 12.03125 D`` µm with ``c = 1,540`` m/s and
``fs = 64`` MHz, and the beam crosses the vessel at θ, so the radius in µm is
``R = s D 385 sin θ / 2^14``. With ``D`` clamped to 1,023,

::

    R = usat16((((s * D) * 385) * sinq + 2^29) >> 30)

Velocity
~~~~~~~~

A mean frequency ``F`` (bins × 256) is a Doppler shift of ``F PRF / 2^15``
with ``PRF = 64 MHz / PRI``, and ``f0 = FTW × 64 MHz / 2^32``. The velocity
``v = fd c / (2 f0 cos θ)`` is then ``F c 2^16 / (PRI FTW cos θ)``, with
``c`` in µm/s. Once per fit job,

::

    fc = (FTW * cosq) >> 16
    ka = divq(100925440000000 * 2^20, PRI * fc, 31)

where 100,925,440,000,000 is ``1.54e9 × 2^16``, and for each gate

::

    v = sat((F * ka + 2^19) >> 20, 24)        µm/s

Over the legal ranges (``PRI`` 5,120 to 65,535, ``FTW`` from 2^26 to
1,342,177,280, which is 1 to 20 MHz) ``ka`` stays below ``2^31``. Velocities
beyond ±8.39 m/s saturate.

Weights
~~~~~~~

A gate's weight comes from its Doppler power ``P`` when its estimator word
arrives:

::

    w = 0                                   if P < floor
    w = min(255, max(1, P >> shift))        otherwise

A shift of 31 therefore weights every gate above the floor equally.

Fit
~~~

The fit uses the gates ``g`` with ``proximal < 256 g < distal`` and ``w > 0``,
visited in gate order. It is skipped, and no gate is counted, when the walls
or the spectra are invalid or no mode sample of the interval is held. For each gate,

::

    e  = 512 g - (proximal + distal)
    u  = divq((e * e) * 2^18, s * s, 18)       r^2 in Q18
    u2 = (u * u) >> 18
    u3 = (u2 * u) >> 18
    u4 = (u2 * u2) >> 18
    y  = w * v

and the sums over the fitted gates, all in Q18, are

::

    S0 = sum(w * 2^18)   S1 = sum(w * u)   S2 = sum(w * u2)
    S3 = sum(w * u3)     S4 = sum(w * u4)
    T0 = sum(y * 2^18)   T1 = sum(y * u)   T2 = sum(y * u2)

The fit fails when fewer than ``minimum`` gates are fitted, or when no fitted
gate has ``u >= 94,371`` (``|r| >= 0.6``, explained below). Otherwise the
normal equations ``[S0 S1 S2; S1 S2 S3; S2 S3 S4] [a0 a2 a4] = [T0 T1 T2]``
are solved by Cramer's rule. The cofactors are

::

    C00 = S2 S4 - S3 S3    C01 = S2 S3 - S1 S4    C02 = S1 S3 - S2 S2
    C11 = S0 S4 - S2 S2    C12 = S1 S2 - S0 S3    C22 = S0 S2 - S1 S1

Three groups are then scaled into 35-bit operands. For a group, let
``bits(x)`` be the bit length of ``x`` for ``x >= 0`` and of ``-x - 1``
otherwise, and let ``sh = max(0, max(bits) - 34)`` over the group.

1. Every cofactor is shifted right by ``shc``, the shift of the six.
2. ``det = S0 C00 + S1 C01 + S2 C02`` with the shifted cofactors. The fit
   fails when ``det <= 0``.
3. Every ``Tk`` is shifted right by ``sht``, the shift of the three.
4. ``N0 = C00 T0 + C01 T1 + C02 T2``, ``N2 = C01 T0 + C11 T1 + C12 T2`` and
   ``N4 = C02 T0 + C12 T1 + C22 T2``.
5. ``det`` and the three ``Nk`` are shifted right by ``shd``, the shift of
   ``det`` alone.
6. ``ak = sign(Nk) * divq(|Nk| * 2^sht, det, 31)`` in µm/s.

All shifts are arithmetic. When the fit fails, ``a0``, ``a2``, ``a4`` and the
instantaneous flow are 0.

Note that ``u2`` to ``u4`` are rounded one by one, so the matrix is not exactly
a Gram matrix, and the quartic term is poorly resolved when the fitted gates
cover only the middle of the lumen. For a parabolic profile across 60 gates in
the model, the flow is 0.3% low when the fitted gates reach ``|r| = 0.6``, 1%
low at ``|r| = 0.53``, 16% low at ``|r| = 0.4`` and wrong in sign at
``|r| = 0.33``. Below ``|r| = 0.3``, or with three or four fitted gates,
``det`` can also come out zero or negative. The unit therefore fails a fit
whose gates stop short of ``|r| = 0.6``. Walls found by echo power leave the
outermost gates within a gate of the wall, so this happens only when
``POWER_FLOOR`` or the Doppler power removes the gates near the wall.

Flow
~~~~

``Q = π R² (a0 + a2/2 + a4/3)`` in µL/min is ``π 1e-8 R² (6 a0 + 3 a2 + 2 a4)``
with ``R`` in µm and ``ak`` in µm/s. With ``KQ = round(π 1e-8 2^55) =
1,131,878,040``,

::

    G = ((R * R) * KQ) >> 32
    Q = sat((6G * a0 + 3G * a2 + 2G * a4 + 2^22) >> 23, 32)

Averaging and hold
~~~~~~~~~~~~~~~~~~

Each probe keeps an average ``y`` in 41 bits (flow × 2^8). A result is valid
when its echo block, its walls, its spectra, its estimator block, its mode
sample and its fit are all good. A valid result that restarts the average sets ``y = Q << 8``,
and any other valid result sets ``y = y + (((Q << 8) - y) >> k)``. An invalid
result leaves ``y`` unchanged and carries the hold flag. The averaged flow is
``sat((y + 128) >> 8, 32)``.

Each probe has a restart-pending bit. A reset of ``clk_sample`` sets it for
every probe, and a result of the probe sets it when any word of its
estimator block has ``est_flags`` bit 2 (mode change) set. The first valid
result of the probe restarts the average and clears the bit, whichever
interval it is, so a restart survives any number of invalid results. A
result fitted after a mode load but for an earlier interval (``j - 1`` of a
change at interval ``j``) has spectra without the mode change reason and
updates the average as usual.

Result block
~~~~~~~~~~~~

Each fit job publishes one block for its probe and pulses ``result_valid``
with ``result_probe``. The words are listed in the interface document. When
the walls are not found or the echo block is invalid, the wall positions and
the radius are 0. When the fit is skipped or fails, ``a0``, ``a2``, ``a4`` and
the instantaneous flow are 0.

The flags word:

=====  ===================================================================
Bit    Meaning
=====  ===================================================================
0      valid: the fit and the instantaneous flow are good
1      hold: the averaged flow kept its last value (the inverse of bit 0)
2      restart: the average restarted from this result
3      walls valid: the wall positions and the radius are good
4      echo invalid: no echo block for this interval, an incomplete block, or
       ``echo_count = 0``
5      walls not found
6      spectra invalid: ``est_flags[0]`` clear in any slot of a complete block
7      estimator block incomplete
8      fit failed: too few fitted gates, none at ``|r| >= 0.6``, or
       ``det <= 0``
9      frequency select of the spectra, ``est_flags`` bit 6 of the block's
       gate 0 word (0 when the estimator block is incomplete)
10     no mode sample: no sample of interval ``m`` was held when the job
       started
23:16  number of fitted gates
=====  ===================================================================

Other bits are 0. Bit 9 is set whether or not the result is valid, and for a
valid result it names the frequency whose word scaled the velocities. A fit job looks up the walls stored for its interval
``m``. When the entry for ``m mod 2`` holds another interval, or no entry
since reset, bit 4 is set.

Widths
~~~~~~

The widths follow from the legal ranges, with at most 62 fitted gates and
weights below 2^8.

====================  ===========================  ===========================
Quantity              Bound                        Width
====================  ===========================  ===========================
``s``, ``|e|``        below 2^14, 2^15             16 bits
``u``, ``u2`` to u4   below 2^18                   Q18
``v``                 below 2^23                   24 bits signed
``y``                 below 255 × 2^23 < 2^31      32 bits signed
``Sk``                62 × 255 × 2^18 < 2^32       32 bits unsigned
``Tk``                62 × 2^31 × 2^18 < 2^55      56 bits signed
cofactors             below 2^64                   65 bits, then 35
``det``               3 × 2^32 × 2^34 < 2^68       69 bits, then 35
``Nk``                3 × 2^34 × 2^34 < 2^70       71 bits
``|Nk| 2^sht``        2^70 × 2^21                  91 bits (divider input)
``PRI fc``            2^16 × 2^32                  48 bits (divider input)
``G``                 2^32 × 2^31 / 2^32           31 bits, ``6G`` in 34
====================  ===========================  ===========================

Every product in the datapath is one 35 × 35-bit signed multiplication, made
from four 18 × 18 multipliers with registered outputs, and every sum is at
most 72 bits wide. The accumulators and the intermediate results therefore
live in 72-bit words, and no operand exceeds 35 bits signed.

Model
~~~~~

``flowmon::ProfileFit`` in ``model/profile_fit.h`` holds the stored walls and
the averages of all eight probes. A system model calls
``locate_walls(probe, echo, settings)`` when the echo block of a probe is
complete and ``fit(probe, estimates, settings, mode, weights)`` when its
estimator block is complete, in the order in which the unit runs the jobs, with
``mode`` chosen as the unit chooses it (above), with a flag that says
whether it is the sample of the interval, and ``reset()`` as the reset
dictates. ``fit`` returns the result block, and ``words()`` gives the nine
host words. ``weights`` are the settings that were active when the estimator
words arrived. The helper functions (``divq``, ``cos_q16``, ``wall_radius``,
``velocity_scale``, ``gate_velocity``, ``gate_weight`` and ``volume_flow``)
are the steps above one by one.

Timing and reset
~~~~~~~~~~~~~~~~

A wall job takes about 300 cycles and a fit job at most about 5,700 cycles
(5,589 measured in the co-simulation for 61 gates), so the eight fit jobs of
an interval take under 46,000 of its 163,840 cycles at 12.5 kHz. The blocks of one probe must arrive at least one
job length apart, which the interval length guarantees. A block that
completes while an earlier job of the same kind and probe is still waiting
replaces it.

A reset of ``clk_sample`` clears the waiting jobs, the stored walls, the mode
samples, the averages and the published blocks, which then read 0. Blocks that
are in flight when the reset ends are incomplete and are not used.
