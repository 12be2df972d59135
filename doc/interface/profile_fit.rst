Profile fit registers and results
---------------------------------

You set up the wall search, the fit and the flow average of each probe with
seven registers at offsets 0x50 to 0x56 of the probe's range, and you read its
latest result block in the window at 0x21000. All registers are 32 bits wide.
Unused bits read as 0 and ignore writes. Offsets 0x57 to 0x5F, and the words of
the result window that hold no result, read as 0 and ignore writes. Every
access is answered three cycles after its strobe.

Settings
~~~~~~~~

The settings are processing settings. A write goes into a shadow register,
and the shadows of all probes load into the unit at the next
``interval_start``. A read returns the shadow. The address of probe ``k`` is
``0x01000 + 0x100 k`` plus the offset.

======  ===================  =====  ===========  ======  ===========================================  ========
Offset  Field                Bits   Reset        Access  Effect                                       When
======  ===================  =====  ===========  ======  ===========================================  ========
0x50    ``ANGLE``            10:0   960          R/W     insonation angle in 1/16 degree, clamped     interval
                                                         to 480 to 1,200 (30 to 75 degrees)
0x51    ``FLOW_WINDOW``      3:0    3            R/W     average time constant ``2^k`` intervals      interval
0x52    ``SEARCH_FIRST``     5:0    0            R/W     peaks must lie above this gate               interval
0x52    ``SEARCH_LAST``      13:8   63           R/W     peaks must lie below this gate               interval
0x53    ``WALL_GAP``         5:0    8            R/W     minimum wall separation in gates (below 2    interval
                                                         acts as 2)
0x54    ``WEIGHT_SHIFT``     4:0    16           R/W     weight is Doppler power shifted right by     interval
                                                         this, 1 to 255 (31 gives equal weights)
0x55    ``POWER_FLOOR``      31:0   1            R/W     gates with less Doppler power are not        interval
                                                         fitted
0x56    ``MIN_GATES``        5:0    6            R/W     fewest fitted gates for a valid fit (below   interval
                                                         3 acts as 3)
======  ===================  =====  ===========  ======  ===========================================  ========

A write strobed in the cycle of ``interval_start`` reaches the shadow but
misses that boundary, and it loads at the next one. ``WEIGHT_SHIFT`` and
``POWER_FLOOR`` act when each estimator word arrives, the others when the job
of the probe starts. Jobs started after a boundary can therefore belong to the
interval before it, because the estimator results of an interval arrive during
the next one.

Result window
~~~~~~~~~~~~~

The block of probe ``k`` starts at ``0x21000 + 16 k``. Words 9 to 15 of a
block and the addresses from 0x21080 to 0x21FFF read as 0.

====  ===================  ======  ====================================================
Word  Field                Bits    Meaning
====  ===================  ======  ====================================================
0     ``INTERVAL``         31:0    interval number ``m`` of the spectra fitted
1     ``FLAGS``            31:0    valid, hold, reasons and frequency select (specification,
                                   result block)
2     ``WALL_PROXIMAL``    15:0    proximal wall, gates × 256
2     ``WALL_DISTAL``      31:16   distal wall, gates × 256
3     ``RADIUS``           15:0    lumen radius in µm
4     ``A0``               31:0    signed, µm/s
5     ``A2``               31:0    signed, µm/s
6     ``A4``               31:0    signed, µm/s
7     ``FLOW``             31:0    signed, instantaneous flow in µL/min
8     ``FLOW_AVERAGE``     31:0    signed, averaged flow in µL/min
====  ===================  ======  ====================================================

Until a probe publishes its first block after a reset of ``clk_sample``, every
word of its block reads 0.

Each probe has two banks. A job writes its block into the idle bank and then
makes it the current one in a single cycle, so a single word never mixes two
intervals. A read of word 0 also fixes the bank that later reads of words 1 to
8 of the same probe use, until word 0 of any probe is read again. To read one
interval's block, read words 0 to 8 in order and finish within one interval
(2.56 ms at 12.5 kHz), which is the shortest time between two blocks of one
probe. A read of words 1 to 8 without a read of word 0 before it returns the
current bank.

Streams
~~~~~~~

Besides the register port, the unit has these outputs in ``clk_sample``.

==================  ====  ==================================================
Signal              Bits  Meaning
==================  ====  ==================================================
``wall_valid``      1     a wall job found both walls (one cycle)
``wall_probe``      3     probe of the walls
``wall_interval``   32    interval number of the echo block
``wall_proximal``   16    proximal wall, gates × 256
``wall_distal``     16    distal wall, gates × 256
``result_valid``    1     a block has been published (one cycle)
``result_probe``    3     probe of the block
==================  ====  ==================================================

The clutter notch can follow the wall stream. A wall job that finds no walls
sends nothing.
