Clutter notch and wall trackers
-------------------------------

The clutter notch unit sits in ``clk_sample`` between the collector and every
user of gate I/Q. It filters each slot in slow time with a complex first-order
notch centred on the Doppler frequency of the nearer vessel wall, follows both
walls of every probe with a tracker, and sums the raw echo power of every slot
over each interval for the wall locator. It takes one gate record per cycle
and returns one notched record per cycle, at a fixed latency, without ever
stalling.

Notch
~~~~~

For every good record (``valid`` set and ``settings change`` clear) of slot
``s``, with raw input ``x = xi + j xq``, previous good input ``xp`` and
previous output ``yp`` of the same slot, the notch computes

.. math::

   y = x - w \, x_p + p \, y_p

where ``w = wr + j wi`` is the phasor of the tracked wall frequency and
``p = r w`` is the pole. This is ``H(z) = (1 - w z^-1) / (1 - r w z^-1)``, a
zero on the unit circle at the wall frequency and a pole at radius ``r`` behind
it. Every coefficient is an 18-bit signed number scaled by ``2^16``. The
arithmetic, for the I part (the Q part follows by symmetry), is

.. code-block:: text

   ai = wr*xpi - wi*xpq          aq = wr*xpq + wi*xpi
   bi = pr*ypi - pi*ypq          bq = pr*ypq + pi*ypi
   yi = sat((xi*2^16 - ai + bi + 2^15) >> 16, 18)
   i  = sat((yi*G + 128) >> 8, 16)

Every product is exact, and the sum fits in 37 bits. ``G`` is the output gain
(unsigned 16 bits, gain ``G/256``). The state of the slot then becomes
``xp = x`` and ``yp = y``.

The gain is there because the raw input carries wall clutter up to full scale
while blood is 40 to 60 dB lower. With clutter at full scale (``2^17``) and
blood 60 dB down, blood reaches the notch at about 131 LSB of the 18-bit scale.
The reset gain of 4 brings it to about 524 LSB at the output, and blood 40 dB
down to about 5,200 LSB, which leaves 16 dB of headroom in 16 bits.

Each gate takes the coefficients of the nearer wall. With ``pp`` and ``pd`` the
working proximal and distal wall positions of the probe (gates × 256), the
split gate is ``mid = (pp + pd) >> 9``. Gates up to and including ``mid`` use
the proximal tracker and the others the distal tracker.

Validity and mode changes
~~~~~~~~~~~~~~~~~~~~~~~~~

A record that is not good is passed with zero ``i`` and ``q`` and its status
unchanged. An invalid record leaves the state of its slot as it was. A record
with the settings-change bit clears the state of its slot (``xp = yp = 0``).
The first good record after a clear therefore sees a step, and its transient
decays as ``r^n`` (see the settling count below).

After a pulse with the settings-change bit, both trackers of the probe are
rescaled to the new wall phase per pulse. The wall phase per pulse grows with
the transmit frequency and with the pulse interval, so the factor is the ratio
of the products of the active frequency word ``F`` and the active pulse
interval ``P``:

.. code-block:: text

   A = F_new * P_new,  B = F_old * P_old             (48 bits, unsigned)
   q = 0                      if B = 0
     = 2^20 - 1               if A >= 16 B
     = floor(A * 2^16 / B)    otherwise
   theta = ((theta * q) >> 16) mod 2^24              (theta signed)

``F_old`` and ``P_old`` are the values taken at the previous rescale of the
probe, and both are 0 after reset, so the first mode change after a reset
starts the trackers from 0. The unit reads the frequency word and the pulse
interval when it rescales the probe, up to 400 cycles after the last record of
the change pulse. Both only change at interval boundaries, so they are stable
by then.

Wall trackers
~~~~~~~~~~~~~

Each probe has a proximal and a distal tracker. A tracker holds a 24-bit phase
``theta`` in cycles per pulse × ``2^24`` (so ``theta[23:8]`` is the wall
frequency in cycles per pulse × ``2^16``, and bin ``theta[23:8] * 128 / 2^16``
of the 128-point spectrum).

During a pulse, the tracker sums the lag-one autocorrelation of the good
records in its window, using the raw input and the previous good input of the
slot:

.. code-block:: text

   Rr += xi*xpi + xq*xpq
   Ri += xq*xpi - xi*xpq          (40 bits, cannot overflow)

The window of a wall at position ``pos`` is the gates ``g`` with
``|g - c| <= h``, where ``c = min((pos + 128) >> 8, 63)`` and ``h`` is the
window half-width (0 to 7). The two windows can overlap.

After the record of gate 63 of the probe, each tracker is updated as follows.

1. If ``Rr`` and ``Ri`` are both 0, ``theta`` is kept (this covers invalid
   pulses).
2. Normalize: ``n = min(clrsb(Rr), clrsb(Ri))``, where ``clrsb`` counts the
   bits below the sign bit of the 40-bit word that equal it. Then
   ``a = (Rr << n) >> 16`` and ``b = (Ri << n) >> 16``, 24 bits each.
3. Take the angle ``phi`` of ``(a, b)`` by CORDIC vectoring in 20-bit angle
   units (``2^20`` per cycle). If ``a < 0``, start from ``(-a, -b)`` with
   ``z = 2^19``, otherwise from ``(a, b)`` with ``z = 0``. Then for ``i`` from
   0 to 17: if ``y >= 0``, ``x, y, z = x + (y >> i), y - (x >> i), z + T[i]``,
   otherwise ``x, y, z = x - (y >> i), y + (x >> i), z - T[i]``. ``x`` and
   ``y`` are 27 bits wide, ``phi = z mod 2^20``.
4. Smooth: ``e = sign20(phi - theta[23:4])`` and
   ``theta = (theta + ((e * 16) >> k)) mod 2^24``, with ``k`` the smoothing
   shift (0 to 15). This is an exponential average of the wall phase with time
   constant ``2^k`` pulses, and taking the difference modulo one cycle keeps
   it free of wrap errors.

The tracker then writes its coefficients for the next pulse, whether it was
updated or not, so that a new pole radius reaches held trackers too.

5. Rotate ``(K0, 0)`` by ``psi = theta[23:4]`` by CORDIC in 24-bit ``x`` and
   ``y``. If ``psi[19] != psi[18]``, start from ``x = -K0`` with
   ``z = psi - 2^19``, otherwise from ``x = K0`` with ``z = psi``, as a signed
   20-bit number. Then for ``i`` from 0 to 17: if ``z >= 0``,
   ``x, y, z = x - (y >> i), y + (x >> i), z - T[i]``, otherwise
   ``x, y, z = x + (y >> i), y - (x >> i), z + T[i]``. Finally
   ``wr = clamp((x + 8) >> 4)`` and ``wi = clamp((y + 8) >> 4)``, clamped to
   ``-65536`` to ``65536``.
6. ``pr = (r*wr + 2^15) >> 16`` and ``pi = (r*wi + 2^15) >> 16``, with the pole
   radius ``r`` unsigned 16 bits (radius ``r/2^16``).

A pulse with the settings-change bit replaces steps 1 to 4 by the rescale. The
pole radius and smoothing shift used in an update are those in force for the
record of gate 63. ``K0 = 636,751`` and the angle table is:

======  ========  ======  ========  ======  ========
``i``   ``T[i]``  ``i``   ``T[i]``  ``i``   ``T[i]``
======  ========  ======  ========  ======  ========
0       131,072   6       2,607     12      41
1       77,376    7       1,304     13      20
2       40,884    8       652       14      10
3       20,753    9       326       15      5
4       10,417    10      163       16      3
5       5,213     11      81        17      1
======  ========  ======  ========  ======  ========

The new coefficients of probe ``k`` are in place before the first record of
the probe in the next pulse. Two engines, one per wall, serve the probes in
order. An update takes 70 cycles and a rescale about 100, because the rescale
first forms both products and the ratio one bit per cycle. The records of a
pulse fall inside their own pulse interval of at least 5,120 cycles, so at
most two pulses come back to back. That is the tightest case, where gate 0 of
a probe follows its gate 63 of the previous pulse by 449 cycles, and the
co-simulation drives it after a mode change of every probe, with 359 cycles
from gate 63 of probe 7 to its report. After each update the unit reports the
pulse number and both phases of the probe on its tracker stream.

Wall positions
~~~~~~~~~~~~~~

The working wall positions of a probe set its tracker windows and its split
gate. They are loaded with the other processing settings at each interval
boundary. If the probe follows the wall locator (the ``follow`` bit) and a
locator result for the probe has arrived since reset, the latest result is
used. Otherwise the host's positions are used. The locator delivers each
result on the ``wall_*`` port as both positions of one probe in gates × 256,
which is also the format of the host's positions.

Interval echo power
~~~~~~~~~~~~~~~~~~~

Over each interval ``m`` the unit sums for every slot

.. code-block:: text

   e   = (xi^2 + xq^2) >> E                (E per probe, 0 to 15)
   acc = usat(acc + e, 32)                 good records only

and counts the good pulses of every probe (by the record of gate 0). The sums
start from 0 at the first record of pulse ``32 m`` and at the first pulse
after reset, so after a reset in mid-interval the count shows how many pulses
the block holds. With the reset shift of 8, a sum saturates only when both
components of a slot sit at ``-2^17`` for all 32 pulses
(``32 * (2^35 >> 8) = 2^32``).

Two banks alternate between intervals. When the record of slot 511 of pulse
``32 m + 31`` has been summed, interval ``m`` is complete: the unit streams its
512 sums in slot order to the wall locator, with the interval number and the
count of the probe on every word, and the host can read the block until the
next interval completes.

Settings, reset and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register of the unit is a processing setting. A host write reaches the
shadow one cycle after its strobe, and the shadow is copied to the working
copy when the record of slot 0 of a pulse whose number is a multiple of 32
enters the unit (the boundary cycle). A write strobed in the boundary cycle or
in the cycle before misses the copy and is loaded at the next boundary. A write
strobed two cycles before the boundary is used. A wall locator result is taken
in its own cycle, so a result in the boundary cycle is used from the next
boundary and a result one cycle earlier is used.

The settings are held in distributed RAM indexed by probe, so that no setting
passes through a wide multiplexer. The shadow is kept twice, one copy for the
boundary copy and one for host reads. The working settings are read by the
record pipeline at the probe of the record in stage 1, and the working walls
are kept once more for host reads. The copy runs one probe per cycle. Its
read address rests at probe 0, so probe 0 is written on the boundary edge and
is in place when the boundary record reaches stage 2 on the next edge. Probes
1 to 7 follow on the next seven edges. The first record of probe ``k`` enters
at least ``64 k`` cycles after the boundary record, so no record is processed
with settings that are not yet copied.

The copy must act as if every probe were copied in the boundary cycle. A host
write that would reach the shadow during the eight copy cycles therefore waits
until the copy has ended, which delays its answer by up to 8 cycles. A wall
locator result cannot wait, because its port has no handshake. The locator
results are held in two entries per probe instead. At the boundary the unit
takes a snapshot of which entry holds the latest result of each probe, and a
result that arrives later is written to the other entry. The copy reads the
snapshot entry, so any number of results during the copy is kept for the next
boundary and none reaches this one. The settling counts stay in flip-flops
because ``settling_count`` is a parallel output, and each probe's count is
loaded in its copy cycle.

After a reset the unit clears the notch state of all 512 slots, one slot per
cycle, and writes the coefficients of the 16 trackers from ``theta = 0``. This
takes about 520 cycles. Distributed RAM cannot be reset, so in the first 8
cycles the unit also writes the reset values into every shadow entry and
clears the tracker phases and the frequency words and pulse intervals of the
last rescale. In the next 8 cycles it copies the shadow to the working
settings. A register access strobed in the first 17 cycles after reset waits
until the copy has ended. Records that arrive before the start-up ends are dropped, and so
are the records after it up to the next record of slot 0, so the unit always
starts at the head of a pulse. A reset of ``clk_sample`` restarts the whole
stream at pulse 0, and the first gate records come at least one pulse later.

Every notched record leaves the unit 10 cycles after its gate record entered.

Settling count
~~~~~~~~~~~~~~

After a clear, the first good record gives ``y = x``. On wall clutter of
amplitude ``A`` that the notch matches, the following outputs are
``(r w)^n A``, so the residual falls below blood that is ``C`` dB weaker only
after

.. math::

   S = \left\lceil \frac{C \ln 10 / 20}{-\ln r} \right\rceil

pulses. For the reset pole radius ``r = 62259 / 2^16`` this is 90 pulses for
clutter 40 dB above blood and 135 pulses for 60 dB. The reset value of the
settling count is therefore 135. If you change the pole radius, set ``S`` from
the same formula. A radius of 0.9 needs 66 pulses at 60 dB, and 0.98 needs 342,
which is beyond the legal range of 0 to 255, so keep ``r`` at or below ``63784``
(0.9733) unless the clutter is weaker. The model test on a 60 dB clutter
step shows the residual below blood level from the 135th pulse on and above it
ten pulses earlier.
