Clutter notch registers and ports
---------------------------------

You set the notch, the wall trackers and the echo power shift of each probe in
its own register range, and you read the trackers and the interval echo power
back. Every setting here is a processing setting. It is written into a shadow
and reaches the data path when the record of slot 0 of the next pulse whose
number is a multiple of 32 enters the unit (the interval boundary of the
record stream). A read returns the shadow, which may not be in use yet.

Per-probe registers
~~~~~~~~~~~~~~~~~~~

Probe ``k`` has its registers at ``0x01000 + 0x100 k`` plus the offset. Unused
bits read as 0 and ignore writes. Offsets 0x39, 0x3B, 0x3E and 0x3F read as 0
and ignore writes.

======  ======================  =====  =======  ======  =============================================  ========
Offset  Field                   Bits   Reset    Access  Effect                                         When
======  ======================  =====  =======  ======  =============================================  ========
0x30    ``POLE``                15:0   62259    R/W     pole radius ``r / 2^16`` (0.95)                interval
0x31    ``GAIN``                15:0   1024     R/W     output gain ``G / 256`` (4)                    interval
0x32    ``SMOOTHING``           3:0    4        R/W     tracker time constant ``2^k`` pulses           interval
0x33    ``WINDOW``              2:0    2        R/W     tracker window half-width ``h`` in gates       interval
0x34    ``WALL_PROXIMAL``       15:0   0x1000   R/W     host proximal wall, gates × 256                interval
0x35    ``WALL_DISTAL``         15:0   0x3000   R/W     host distal wall, gates × 256                  interval
0x36    ``CONTROL``             0      1        R/W     ``follow``: use the wall locator's result      interval
0x37    ``SETTLING``            7:0    135      R/W     notch settling count ``S`` in pulses           interval
0x38    ``ECHO_SHIFT``          3:0    8        R/W     echo power shift ``E``                         interval
0x3A    ``ACTIVE_WALLS``        31:0   --       R       working walls, distal in 31:16, proximal in    now
                                                        15:0, gates × 256
0x3C    ``TRACK_PROXIMAL``      23:0   0        R       proximal tracker phase, cycles per pulse ×     now
                                                        ``2^24``
0x3D    ``TRACK_DISTAL``        23:0   0        R       distal tracker phase                           now
======  ======================  =====  =======  ======  =============================================  ========

The legal range of ``SETTLING`` is 0 to 255, and the value for your pole radius
and clutter level is given by the settling count rule of the specification.
Keep ``POLE`` at or below 63,784 with clutter 60 dB above blood, so that the
rule stays inside that range. A tracker phase read while the trackers update
(within 400 cycles after gate 63 of a probe) can return the old or the new
value.

Echo power window
~~~~~~~~~~~~~~~~~

The window holds the last complete interval. It changes when the record of
slot 511 of the last pulse of the next interval has been summed.

=====================  =======  =======  ======  ============================================
Address                Bits     Reset    Access  Contents
=====================  =======  =======  ======  ============================================
0x22000 + slot         31:0     0        R       echo power of the slot (0 to 511)
0x22200                31:0     all 1    R       interval number ``m`` of the block
0x22208 + probe        5:0      0        R       good pulses of the probe in the block (0 to 32)
=====================  =======  =======  ======  ============================================

Other addresses in the window read as 0, and writes to the window are answered
and ignored. Until the first interval completes after a reset, every word reads
as 0 and the interval number as 0xFFFFFFFF.

Answer times and collisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register access is answered in the third cycle after its strobe. The unit
decodes the strobe in the first cycle, selects the field in the second and
merges the fields into ``reg_rdata`` in the third. A write that would reach the
shadow during the eight cycles of the boundary copy waits for the copy, and is
answered up to 8 cycles later. An access strobed in the first 17 cycles after
``rst`` falls waits for the reset values to be loaded, and is answered at the
latest 19 cycles after its strobe.

A read of an echo power word is answered in the sixth cycle after its strobe,
or later if the unit is streaming a finished block to the wall locator (up to
514 cycles) or summing a record into the same bank. The longest answer time is
therefore about 520 cycles, far inside the bridge timeout.

The outcome when two requests meet is fixed:

* A register write strobed in the boundary cycle or in the cycle before misses
  that boundary and is used from the next one. A write strobed two cycles
  before the boundary cycle is used.
* A wall locator result in the boundary cycle is likewise used from the next
  boundary, and a result one cycle earlier is used. Results that arrive during
  the copy are all kept, and the latest result of each probe is used at the
  next boundary.
* An ``ACTIVE_WALLS`` read strobed within 8 cycles after the boundary cycle can
  return the old or the new walls of the probe.
* An echo read strobed in the cycle in which the block changes, or up to two
  cycles earlier, can return the old or the new block. A read of several words
  can therefore span two blocks, so read the interval number before and after
  the words if you need one block.
* A record that arrives while the unit starts after a reset is dropped, and
  so is every record up to the next record of slot 0.
* An access strobed while ``rst`` is asserted is not answered, and the bridge
  times it out. An access in the first cycle after ``rst`` falls is answered
  with the reset values once they are loaded.

Ports
~~~~~

All ports are in ``clk_sample``. The gate and notched record streams are those
of the specification.

==========================  ====  ===  =======================================================
Port                        Bits  Dir  Meaning
==========================  ====  ===  =======================================================
``rst``                     1     in   synchronous reset, released for the whole domain
``gate_*``                  --    in   gate record stream, at most one record per cycle
``notch_*``                 --    out  notched record stream, 10 cycles after ``gate_*``
``probe_frequency``         256   in   active frequency word of probe ``k`` in bits
                                       ``32 k + 31`` to ``32 k``
``pulse_interval``          16    in   active pulse interval in cycles
``wall_valid``              1     in   one wall locator result
``wall_probe``              3     in   its probe
``wall_proximal``           16    in   proximal wall, gates × 256
``wall_distal``             16    in   distal wall, gates × 256
``track_valid``             1     out  one tracker report, after gate 63 of a probe
``track_probe``             3     out  its probe
``track_pulse``             32    out  pulse of the records that made it
``track_proximal``          24    out  proximal tracker phase
``track_distal``            24    out  distal tracker phase
``wall_frequency``          256   out  probe ``k`` in bits ``32 k + 31`` to ``32 k``: distal
                                       phase 23:8 in the upper half, proximal in the lower
``settling_count``          64    out  working ``S`` of probe ``k`` in bits ``8 k + 7`` to ``8 k``
``echo_valid``              1     out  one echo power word
``echo_slot``               9     out  its slot, 0 to 511 in order
``echo_power``              32    out  echo power of the slot
``echo_interval``           32    out  interval number of the block
``echo_count``              6     out  good pulses of the slot's probe
``reg_*``                   --    --   register port of the interface document
``ready``                   1     out  start-up after reset has finished
==========================  ====  ===  =======================================================
