ADC registers
-------------

The left ADC has its registers at 0x00100 to 0x0013F and the right ADC at
0x00140 to 0x0017F, at the same offsets. The serial control and the lane
check settings of both ADCs are at 0x00180 to 0x00186. Addresses 0x00187 to
0x001FF and the unused offsets read as 0 and ignore writes. Every register
is 32 bits wide and unused bits read as 0. The registers of each ADC answer
an access in the second cycle after its strobe, and the serial control and
lane check settings in the cycle after it.
"Now" means in the cycle of the access in ``clk_sample``, and "ADC" means once
the setting has crossed into the ADC domain, within about 20 cycles of the
answer.
The counters at 0x02 to 0x05 are 16 or 32 bits, wrap, and are cleared by a
reset of ``clk_sample`` or by the clear bit of ``CONTROL``, never by a reset
of the ADC domain. A frame loss or training that falls before the first status transfer
after a reset of either side (about 20 cycles) is not counted, so the training
right after a reset of the ADC domain may be missing from ``TRAINING_COUNT``.

Register map
~~~~~~~~~~~~

======  =====================  =====  =====  ======  ================================================  =====
Offset  Field                  Bits   Reset  Access  Effect                                            When
======  =====================  =====  =====  ======  ================================================  =====
0x00    ``STATUS``             18:0   --     R       state of the receiver (below)                     now
0x01    ``CONTROL.target``     2:0    3      R/W     target offset of the frame word (0 to 7)           ADC
0x01    ``CONTROL.retrain``    8      0      W       a 1 starts a new frame search, reads 0             ADC
0x01    ``CONTROL.restart``    9      0      W       a 1 restarts the sample FIFO, reads 0              now
0x01    ``CONTROL.clear``      10     0      W       a 1 clears the four counters, reads 0              now
0x02    ``SLIP_COUNT``         15:0   0      R       FIFO restarts after the first start                now
0x03    ``FRAME_LOSS_COUNT``   15:0   0      R       frame losses of the aligner                        now
0x04    ``TRAINING_COUNT``     15:0   0      R       accepted alignments                                now
0x05    ``FRAME_ERROR_COUNT``  31:0   0      R       probe words read with the frame-error flag        now
0x06    ``FILL``               22:0   --     R       fill level, fill sum and reference (below)         now
0x10    ``DELAY0`` to          6:0    0      R/W     tap target of ``DELAYF`` on lane 0 to 8            ADC
to      ``DELAY8``
0x18
0x20    ``CHECK_STATUS``       18:0   0      R       lane check state (below)                           now
0x21    ``CHECK_ROTATION``     23:0   0      R       rotation of lane ``l`` in bits ``3l+2:3l``, from   now
                                                     the last check made in which the lane failed
0x22    ``CHECK_COUNT``        31:0   0      R       lane checks made (passed or failed)                now
0x23    ``CHECK_FAIL_COUNT``   15:0   0      R       lane checks failed                                 now
0x24    ``CHECK_SKIP_COUNT``   15:0   0      R       lane checks skipped or void                        now
0x28    ``LANE_ERRORS0`` to    31:0   0      R       mismatched words, lane ``2i`` in bits 15:0 and     now
to      ``LANE_ERRORS3``                             lane ``2i + 1`` in 31:16, saturating at 65,535
0x2B
======  =====================  =====  =====  ======  ================================================  =====

A write to ``CONTROL`` always writes the target, so write the target you want
together with the retrain, restart or clear bit. Lanes 0 to 7 are the data
lanes (lane ``2c`` is lane A of channel ``c``, lane ``2c + 1`` lane B) and
lane 8 is the frame lane.

=====  ==================================  =====  =================================
Bit    ``STATUS``                          Bits   ``FILL``
=====  ==================================  =====  =================================
0      frame aligned (locked)              4:0    fill level in the last cycle
1      trained since the ADC reset         14:8   sum of the last four levels
2      FIFO reading (``started``)          22:16  reference of the fill check
6:4    offset of the last accepted match
10:8   active target offset
15:12  sample-phase count
18:16  cause of the last slip (below)
=====  ==================================  =====  =================================

The slip causes are: 1 realignment that moved the word, 2 change of the fill
sum or a start check that failed, 3 FIFO empty or nearly full, 4 restart request, 5 reset of the ADC domain
or of ``clk_sample``. The FIFO read side stays in reset for at least three
cycles after ``clk_sample`` leaves reset, so the cause reads 5 after
configuration and after every reset of ``clk_sample``, with ``SLIP_COUNT``
at 0.

While the ADC domain is in reset, and until the first status word after that
reset has crossed, bits 10:0 of ``STATUS`` read 0, so the active target offset
reads 0 and not 3. Of the fields kept in ``clk_sample``, the sample-phase
count keeps its value and the slip cause reads 5.

A read of ``DELAYn`` returns the target in bits 6:0, the tap in use in bits
14:8 and the ``DELAYF`` limit flag in bit 16. The ADC domain moves the tap by
one step every four ``clk_adc`` cycles until it equals the target, so a full
sweep of 127 taps takes about 4.5 µs. The targets are 0 after configuration
and keep their values through a reset of ``clk_sample``, unlike the other
registers, so a reset does not undo the training below. A reset of the ADC
domain returns every tap to 0, and the taps then move back to their targets.
The frame search after that reset starts once every tap is on its target.

Training the lane delays
~~~~~~~~~~~~~~~~~~~~~~~~

Every lane reaches its ``IDDRX2F`` with its own skew against the bit clock,
so each lane needs its own tap. One tap delays the lane by the tap step that
the clock plan assumes. You train the frame lane first and the data lanes
against it, with the probe words of the ADC not in use. A lane passes a tap
when it is sampled without error for at least 1 µs after the tap has
settled:

* The frame lane passes when ``STATUS`` shows the frame locked and the FIFO
  reading, and ``SLIP_COUNT``, ``FRAME_LOSS_COUNT``, ``TRAINING_COUNT`` and
  ``FRAME_ERROR_COUNT`` do not change. Allow 2.5 µs after each step for a
  new alignment and the FIFO restart.
* A data lane passes when every probe word carries the expected bits of that
  lane, which needs a sample sequence known in advance. The data lanes can be
  swept together. No register shows the probe words or a per-lane error, so
  through the registers alone only the frame lane can be trained. The
  testbenches train the data lanes by comparing the probe words with the
  data of their ADC models.

Sweep the lane from tap 0 to 127 and take the widest run of passing taps, the
one nearer tap 64 on a tie. The frame lane can show two runs, one bit apart,
because the aligner follows a whole-bit move. Set the lane to the middle of
its run. A lane whose widest run is shorter than 16 taps has no eye inside
the delay range. Leave its target as it was and report the lane, because the
samples of its channel are then wrong.

=====  ==============================================================
Bits   ``CHECK_STATUS``
=====  ==============================================================
7:0    lanes at fault now
15:8   lanes that failed the last check made, 0 when it passed
18:16  outcome of the last check that fell due: 0 none since the last
       clear, 1 passed, 2 failed, 3 skipped, 4 void
=====  ==============================================================

The rotation of a lane is 0 until it fails a check, then 1 to 6 for a lane
late by that many bits (6 is one bit early) and 7 for a word that matches no
rotation. The three check counters wrap. The faults, ``CHECK_STATUS``,
``CHECK_ROTATION``, the check counters and the lane error counters are cleared by the clear bit of
``CHECK_CONTROL`` and by a reset of ``clk_sample``, and not by the clear bit
of ``CONTROL``. ``FRAME_ERROR_COUNT`` takes the flags of channel 0, so it also
counts the words that a fault of lane 0 or 1 or the continuous mode flags.

Serial control and lane check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These registers serve both ADCs. "Fire" means that the setting is taken at the
next fire and holds for that pulse, and a write strobed in a fire cycle waits
for the fire after it.

=========  ========================  =====  ==========  ======  ================================================  =====
Address    Field                     Bits   Reset       Access  Effect                                            When
=========  ========================  =====  ==========  ======  ================================================  =====
0x00180    ``SPI_COMMAND.frame``     23:0   0           R/W     frame word, sent as written: read flag in 23,     now
                                                                length in 22:21, register address in 20:8, data
                                                                byte in 7:0
0x00180    ``SPI_COMMAND.select``    25:24  0           R/W     chip selects, bit 24 left ADC, bit 25 right ADC   now
0x00181    ``SPI_STATUS.busy``       0      1           R       a host frame or the restore frame is queued or    now
                                                                running
0x00181    ``SPI_STATUS.refused``    1      0           R/W1C   a command was refused                             now
0x00181    ``SPI_STATUS.data``       15:8   0           R       byte received by the last read frame              now
0x00182    ``CHECK_CONTROL.mode``    1:0    0           R/W     0 off, 1 every pulse, 2 last pulse of every       fire
                                                                interval, 3 continuous
0x00182    ``CHECK_CONTROL.adcs``    5:4    3           R/W     ADCs that take part, bit 4 left, bit 5 right      fire
0x00182    ``CHECK_CONTROL.clear``   8      0           W       a 1 clears the lane check state of both ADCs      now
                                                                (above), reads 0
0x00183    ``CHECK_WINDOW.start``    15:0   2304        R/W     window start ``s``, cycle of the pulse            fire
0x00183    ``CHECK_WINDOW.end``      31:16  5120        R/W     window end ``e``                                  fire
0x00184    ``CHECK_ON``              23:0   0x000D08    R/W     frame word that turns the pattern on              fire
0x00185    ``CHECK_OFF``             23:0   0x000D00    R/W     frame word that turns it off, also sent as the    fire
                                                                restore frame after a reset
0x00186    ``CHECK_PATTERN``         13:0   0x1A4B      R/W     pattern ``p``, the expected 14-bit sample         fire
=========  ========================  =====  ==========  ======  ================================================  =====

A write to ``SPI_COMMAND`` queues one frame, and a read returns the last
command written. Poll ``SPI_STATUS`` until ``busy`` is clear before you read
``data`` or write the next command. The reset values of ``CHECK_ON`` and
``CHECK_OFF`` write register 0x0D of the assumed register map. With the reset
pattern, the ADC's user pattern registers take 0x2C at 0x19 and 0x1B and 0x69
at 0x1A and 0x1C.

When requests meet
~~~~~~~~~~~~~~~~~~

* A retrain request during a frame search restarts the search. The accepted
  offset then counts as one training.
* A restart request while the FIFO is already restarting is merged into that
  restart. The same holds for a realignment in the ADC domain. In the last
  part of a restart, while the FIFO fills before reading, either of them
  starts the flush again. Every restart counts once, when reading starts.
* A clear of the counters in the same cycle as a counted event leaves that
  event counted.
* A new target offset written while the frame is aligned starts a search and
  is a slip when the search is accepted, even when the frame word does not
  move.
* A ``DELAYn`` write while the tap is moving redirects the tap to the new
  target from its current value.
* A command written while a host frame is queued or running is refused and
  leaves that frame unchanged. While the restore frame is queued or running,
  one command is queued behind it and a second one is refused. A command
  written during a lane check waits until it can end before the next check
  frame, of this pulse or of the next.
* A command whose length field (bits 22:21) is not 00 is refused.
* A check setting changed while a check runs takes effect at the next fire.
  The off frame of a check whose on frame was sent is always sent.
* A clear of the checks in the same cycle as a check result (cycle
  ``e - 129``) or earlier leaves that result, its fault and its counts in
  force. A clear in a later cycle clears them.
* A pulse in which both ADCs are checked sends one on frame and one off frame,
  each to both ADCs at once.

Ports
~~~~~

One ``adc_receiver`` is placed for each ADC, with ``SIDE`` 0 for the left and
1 for the right. Both connect to the one ``adc_registers`` block.

===========================  =====  =========  ============================================
``adc_receiver`` port        Bits   Domain     Meaning
===========================  =====  =========  ============================================
``bit_clk``                  1      pin        DDR bit clock (PCLK pin of the bank)
``frame_in``                 1      pin        frame lane
``lane_in``                  8      pin        data lanes 0 to 7
``rst_adc_request``          1      async      reset of the ADC domain, held while high
``clk_sample``               1      --         64 MHz sample clock
``rst_sample``               1      sample     reset of ``clk_sample``
``sample_word``              64     sample     probe words, channel ``c`` in bits 16c+15:16c
``sample_started``           1      sample     FIFO reading, valid with ``sample_word``
``phase_count``              4      sample     sample-phase count
``slip_event``               1      sample     one cycle at every counted slip
``aligned``                  1      sample     frame aligned
``control_word``             67     sample     from ``adc_registers``
``fifo_restart``             1      sample     from ``adc_registers``
``status_word``              128    sample     to ``adc_registers``
``frame_loss_increment``     8      sample     to ``adc_registers``
``training_increment``       8      sample     to ``adc_registers``
===========================  =====  =========  ============================================

The lane check adds these ports to ``adc_receiver``, all in ``clk_sample``.

===========================  =====  ============================================
``adc_receiver`` port        Bits   Meaning
===========================  =====  ============================================
``check_pattern``            14     pattern ``p`` of the pulse
``check_compare``            1      compare the probe words of this cycle
``check_decide``             1      one cycle at ``e - 130``, apply the result to the
                                    probe words from ``e - 128``
``check_continuous``         1      continuous mode, flag and compare every word
``check_unchecked``          1      the check of the pulse was skipped, flag every
                                    channel
``check_clear``              1      clear the faults
``lane_fault``               8      lanes at fault
``check_result``             12     with ``check_done``: failed lanes (7:0), void
                                    (8), unused (11:9)
``check_done``               1      one cycle after ``check_decide``
``check_rotation``           24     rotations of the failed lanes, with
                                    ``check_done``
``lane_mismatch``            8      one cycle per mismatched word and lane
===========================  =====  ============================================

``adc_serial_control`` has the register bus port for 0x00180 to 0x00186,
which ``adc_registers`` forwards so that the decoder map stays as it is. It
takes ``fire``, ``pulse_number``, ``sample_count``, ``pulse_interval``, the
eight ``gates_done`` and, for each side, ``aligned`` and ``sample_started``.
It drives the check ports of both receivers, ``check_skipped`` (one cycle per
side at a skipped check) to ``adc_registers``, ``check_hold`` (a level from
216 cycles before a check frame until the off frame has ended, or until
cycle ``s`` for a check that is skipped, and while the restore frame is sent)
to the flash programmer, and the pin registers
``spi_clock``, ``spi_select_n[1:0]``, ``spi_data_out`` and
``spi_data_drive``, and takes ``spi_data_in`` from the input register of
``adc_spi_sdio``. ``check_compare`` selects the probe words of the same cycle. ``adc_registers``
accumulates the check results of each side into its counters and raises ``ERRORS`` bit 11 (left) or 12 (right) at
every failed check.

``adc_registers`` has the register bus port (``clk``, ``rst``, ``reg_stb``,
``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``) and, for
each side (``left_`` and ``right_``), the ports ``control``, ``restart``,
``status``, ``frame_loss_increment``, ``training_increment``, ``slip_event``,
``phase_count`` and ``word_flags``. Connect ``word_flags`` to bits 15:14 of the
channel 0 probe word of that side.
