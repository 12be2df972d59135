Host registers and flash
------------------------

Every register is 32 bits wide. Unused bits read as 0 and ignore writes, and an
address inside a range below that has no register reads as 0 and ignores
writes. "Now" means in the cycle of the access in ``clk_sample``, and "interval"
means at the next interval boundary after the write (a processing setting).
Reads of a processing setting return the value written, which may not be in
use yet. Counters are 32 bits, wrap, and are cleared by a reset of
``clk_sample``.

Global registers
~~~~~~~~~~~~~~~~

The global registers answer every access in the cycle after its strobe.

===========  ==============  =====  ============  ======  ==========================================  =======
Address      Field           Bits   Reset         Access  Effect                                      When
===========  ==============  =====  ============  ======  ==========================================  =======
0x00000      ``ID``          31:0   0x464C4D31    R       fixed identifier                            --
0x00001      ``VERSION``     31:0   0x00010000    R       major in 31:16, minor in 15:0               --
0x00002      ``RESET``       5:0    0             W       a 1 resets one domain (below), reads 0      256
                                                                                                      cycles
0x00003      ``STATUS``      15:0   --            R       status summary (below)                      now
0x00004      ``ERRORS``      15:0   0             R/W1C   sticky error flags (below)                  now
0x00005      ``SCRATCH``     31:0   0             R/W     no effect                                   now
0x00006      ``TIMEOUTS``    31:0   0             R       register bus timeouts                       now
0x00007      ``UNMAPPED``    31:0   0             R       accesses to unmapped addresses              now
0x00008      ``IMAGE``       0      --            R       1 in an update image, 0 in the fallback     --
===========  ==============  =====  ============  ======  ==========================================  =======

The bits of ``RESET`` are, from bit 0: ``clk_sample``, ``clk_adc_left``,
``clk_adc_right``, ``clk_sdram``, ``clk_usb`` and ``clk_audio``. The pulse
starts 256 cycles of ``clk_sample`` after the write is answered, so the
response to the write still reaches the host. A write to ``RESET`` while an
earlier pulse is waiting or running is ignored. Wait 10 µs before the next
command after a reset of ``clk_sample`` or ``clk_usb``, and resynchronise after
a reset of ``clk_usb`` as described in the specification. A reset of
``clk_audio`` sets ``ERRORS`` bit 2, because the second frame after it is
played without an answer. The bit is also set after configuration, whenever
the sample PLL locks, because the first frame that the audio crossing can
report is played without an answer. It is set by the time ``AUDIO_REQUESTS``
reads 1, so clear it after that.

=====  =====================================  =====  ====================================
Bit    ``STATUS`` (level)                     Bit    ``ERRORS`` (sticky)
=====  =====================================  =====  ====================================
0      sample PLL locked                      0      register bus timeout
1      SDRAM PLL locked                       1      unmapped register access
2      USB PLL locked                         2      audio frame missed
3      left ADC aligned                       3      event ended at the length limit
4      right ADC aligned                      4      left ADC slip
5      SDRAM initialised                      5      right ADC slip
6      capture frozen                         6      left ADC frame loss
7      any probe reloading its idle levels    7      right ADC frame loss
8      audio running                          8      tile overrun
9-15   0                                      9      trigger ignored while frozen
                                              10     capture download words dropped
                                              11     left ADC lane check failed
                                              12     right ADC lane check failed
                                              13-15  0
=====  =====================================  =====  ====================================

A strobe that sets an error flag in the same cycle as a write that clears it
leaves the flag set.

The capture and SDRAM bits come from the corner turn, which brings them into
``clk_sample`` itself with the latency stated in the capture interface.
``STATUS`` bits 5 and 6 follow the SDRAM controller and the ring and read 0
while the ``clk_sample``/``clk_sdram`` crossing is in reset. The corner turn
sets the ``ERRORS`` bits as follows:

===  ====================================================================
Bit  Set by
===  ====================================================================
8    every pulse that the tile writer drops, counted at 0x00208
9    every trigger that is counted as ignored at 0x00209
10   a release of a frozen capture whose download stream has not entirely
     entered the download FIFO. A reset of ``clk_usb`` restarts the stream
     and does not set it.
===  ====================================================================

Event detector and audio
~~~~~~~~~~~~~~~~~~~~~~~~

The detector and audio settings are processing settings. The symbols are
those of the specification. Every access is answered in the cycle after its
strobe. A write lands in a shadow, and every shadow is loaded at the next
``interval_start``. A write strobed in the cycle of ``interval_start`` misses
that load and is used from the next boundary.

===========  ======================  =====  ==========  ======  =================================  ========
Address      Field                   Bits   Reset       Access  Effect                             When
===========  ======================  =====  ==========  ======  =================================  ========
0x00300      ``EVENT_ENABLE``        0      0           R/W     trigger enable (decision rule 2)   interval
0x00300      ``EVENT_PROBES``        15:8   0xFF        R/W     probes taken into account          interval
0x00301      ``EVENT_RATIO``         7:0    64          R/W     ``T``, in sixteenths               interval
0x00302      ``EVENT_MIN_POWER``     31:0   1024        R/W     ``Pmin``                           interval
0x00303      ``EVENT_MIN_GATES``     6:0    1           R/W     ``Gmin``                           interval
0x00303      ``EVENT_MAX_GATES``     14:8   8           R/W     ``Gmax``                           interval
0x00303      ``EVENT_ARTIFACT``      19:16  2           R/W     ``A``, probes                      interval
0x00304      ``EVENT_MAX_LENGTH``    15:0   64          R/W     ``Lmax``, intervals (0 acts as 1)  interval
0x00305      ``EVENT_IDLE_SHIFT``    3:0    4           R/W     ``k``                              interval
0x00308      ``EVENT_COUNT``         31:0   0           R       captures triggered                 now
0x00309      ``ARTIFACT_COUNT``      31:0   0           R       rises rejected as artifacts        now
0x0030A      ``FORCED_END_COUNT``    31:0   0           R       events ended by ``Lmax``           now
0x0030B      ``LAST_PROBE``          2:0    0           R       probe of the last event            now
0x0030B      ``LAST_SEEN``           31     0           R       an event has been recorded         now
0x0030C      ``LAST_INTERVAL``       31:0   0           R       interval ``m`` of the last event   now
0x0030D      ``LAST_GATES_LOW``      31:0   0           R       hit mask, gates 0 to 31            now
0x0030E      ``LAST_GATES_HIGH``     31:0   0           R       hit mask, gates 32 to 63           now
0x0030F      ``PROBE_STATES``        15:0   0           R       two bits per probe: 0 RELOAD,      now
                                                                1 IDLE, 2 EVENT
0x00310      ``AUDIO_SHIFT``         3:0    0           R/W     ``s``                              interval
0x00311      ``AUDIO_REQUESTS``      31:0   0           R       requests served                    now
0x00312      ``AUDIO_LAST_STAMP``    15:0   0           R       stamp of the last request          now
0x00312      ``AUDIO_LAST_PULSE``    31:16  0           R       bits 15:0 of its pulse number      now
probe+0x60   ``AUDIO_GATE``          5:0    32          R/W     gate played for the probe          interval
===========  ======================  =====  ==========  ======  =================================  ========

"probe" is ``0x01000 + 0x100 k``. Offsets 0x61 to 0x7F of a probe read as 0.
The four fields of ``LAST_*`` are written in one cycle, so they always belong
to the same event when the host reads them between two events.

Flash command
~~~~~~~~~~~~~

The flash command (opcode 0x4) carries a sub-command in bits 19:16 of the
command word, with bits 15:0 at zero. A known sub-command whose bits 15:0 are
not zero is refused with status 6, and its address word and the data words of
a page program are still consumed. The command word is always followed by
one address word, whose bits 23:0 are the byte address in the flash. A page
program is followed by ``count`` data words. Four flash bytes are packed into
one word with the lowest address in bits 7:0.

=====  ===============  ====================  =========================================
Code   Sub-command      Data words returned   Action
=====  ===============  ====================  =========================================
0x0    read ID          1                     JEDEC ID: manufacturer in 7:0, memory type
                                              in 15:8, capacity in 23:16
0x1    read status      1                     status register 1 in 7:0 (bit 0 busy), and
                                              the restart-missed flag in bit 8, which the
                                              read clears
0x2    read             ``count``             reads ``4 count`` bytes from the address
0x3    page program     0                     programs ``4 count`` bytes, ``count`` at
                                              most 64, wrapping inside the 256-byte page
0x4    sector erase     0                     erases the 4 KiB sector of the address
0x5    restart          0                     restarts the device into the update image
                                              when the address word is the key
                                              0x5A0FC3A5
=====  ===============  ====================  =========================================

A page program or sector erase is refused with status 6 when any byte it would
touch lies below 0x400000 or at or above 0xFFF000, or when a program has more
than 64 words. It is refused with status 5 when the flash is busy. Nothing is
sent to the flash after a refusal. A restart is refused with status 6 when
the address word is not the key or the first 512 bytes of the update region
hold no bitstream preamble, and with status 5 when the flash is busy. After a
restart answered with status 0, the monitor reads no further command and
restarts, as the specification states under "Restart and fallback", and it
reads commands again only when the restart is missed or abandoned, which sets
the restart-missed flag 100,000 cycles after the pulse or 1,000,000 cycles of
``clk_usb`` after the answer. Any other sub-command
is answered with status 1 and no data.
The host must always send the data words of a page program, even when the
command is refused.

Commands are carried out one at a time in the order received, so two flash
commands do not meet, and a restart cannot start while the programmer still
sends a program or erase. A program or erase returns while the flash is still
busy, and a later read returns whatever the flash gives during its busy time.
Poll read status until bit 0 clears before you read back.
