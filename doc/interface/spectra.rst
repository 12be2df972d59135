Spectra store registers and results
-----------------------------------

You set the power scaling, the averaging and the estimator limits of each probe
in four registers at offsets 0x40 to 0x43 of the probe's range, and you read
the averaged spectra and the estimator results from two read-only ranges.
Every register is 32 bits wide, unused bits read as 0 and ignore writes, and
offsets 0x44 to 0x4F read as 0.

Probe settings
~~~~~~~~~~~~~~

All four are processing settings. A write lands in a shadow, the shadow is
copied at the next ``interval_start``, and a pass takes the copy when it
reaches the probe's first slot. A write strobed in the same cycle as
``interval_start`` misses that copy. Reads return the shadow.

=====================  ====================  =====  ======  ======  ===================================  ========
Address                Field                 Bits   Reset   Access  Effect                               When
=====================  ====================  =====  ======  ======  ===================================  ========
0x01040 + 0x100 k      ``POWER_SHIFT``       4:0    8       R/W     ``sh``, right shift of the power     interval
0x01041 + 0x100 k      ``AVERAGE_SHIFT``     2:0    3       R/W     ``a``, time constant ``2^a``         interval
                                                                    spectra, 0 takes each spectrum
0x01042 + 0x100 k      ``NOISE_THRESHOLD``   17:0   0       R/W     ``T``, bins below it are left out    interval
0x01043 + 0x100 k      ``WALL_WIDTH``        3:0    2       R/W     ``E``, bins nearer a wall are left   interval
                                                                    out, 0 keeps every bin
=====================  ====================  =====  ======  ======  ===================================  ========

Spectra bank
~~~~~~~~~~~~

Address ``0x10000 + slot × 128 + k`` holds the averaged power of bin ``k`` of
the slot, 18 bits unsigned in bits 17:0, in natural FFT order. The bank holds
the average of the last valid spectrum of each slot. A slot whose spectra have
all been invalid since power-up reads 0.

Estimator results
~~~~~~~~~~~~~~~~~

=======================  ==========  =========================================================
Address                  Bits        Contents
=======================  ==========  =========================================================
0x20000                  31:0        interval ``m`` of the last pass that ended
0x20001                  0           1 when a pass has ended since reset
0x20001                  1           1 when that pass ended incomplete
0x20200 + slot           24:0        Doppler power ``est_power``
0x20400 + slot           15:0        mean frequency ``est_freq``, bins × 256, signed
0x20400 + slot           23:16       ``est_flags`` of the result
others up to 0x20FFF     --          read as 0
=======================  ==========  =========================================================

The result words of a slot are those of its latest result. After an
incomplete pass, slots beyond the point where the pass stopped still hold the
results of the pass before, so compare their flags and the header before you
use them.

Reads that meet a pass
~~~~~~~~~~~~~~~~~~~~~~

A read of the bank or of the result range is served only while no pass is open,
so it always returns the bank and the results as of the last pass that ended,
and the header gives that pass's interval number. A read that arrives during a
pass is answered when the pass closes, which is at most one interval at
12.5 kHz (163,840 cycles) and within the register bus timeout. If the window
stream stops in mid-pass, such a read is not answered and the bus reports a
timeout. Outside a pass a read is answered 9 cycles after its strobe, and a
settings access 1 cycle after it.

Writes to the bank and result ranges are answered and ignored. A strobe that
arrives while the unit is in reset, or a read still waiting when the reset
starts, is never answered, so the bus reports a timeout.
