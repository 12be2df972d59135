Design review
=============

The plan of the monitor was reviewed before design work by reading it against
the requirements and working concrete cases through it: rates, buffer depths,
clock crossings, resources and pins. Every fault that could be shown with a
failing case is listed below with its fix and the test or run that covers it.
A second reading of the plan added cases S1 to S4. The last column names the
covering test and what it showed on the design as it stands.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - A lane trained at bit offset 6 receives data one bit later. The only
       matching offset inside a 7-bit word is 0, so every slot carries the
       previous sample and all four channels of that ADC move by 15.6 ns
       without a flag. A 28-bit bit-clock dropout loses four whole words
       with a correct frame pattern and is not flagged at all.
     - serious
     - 14-bit gearbox window with lanes trained near its middle. The FIFO
       fill is checked every pulse at a fixed phase of the 7:4 pattern, and
       a lost or gained word or a slot change is a flagged slip that
       restarts the FIFO by the common fill rule.
     - ADC co-simulation (``make cosim-adc``): one-bit steps from offsets 0
       and 6 and a 28-bit dropout, passes. Top-level ``lane_step``: passes
       on the left ADC, four listed failures on the right ADC at offset 6
       (README known issues)
   * - R2
     - After one capture the trigger toggle is 1. A reset of ``clk_sample``
       alone clears it, the ``clk_sdram`` side sees a change and freezes
       1,563 tiles. The tile-full, tile-written and window-ready toggles
       fail the same way, and a ``clk_sample`` reset clears an ADC FIFO
       read pointer while writes go on.
     - serious
     - Each domain's reset is synchronized into the far side of every
       crossing it shares and both halves are held until both are out of
       reset. Toggle receivers reload their last-seen value during reset.
       An ADC FIFO restarts, flagged, on a reset of either side.
     - Top-level ``reset``: the PLL resets of ``clk_sample``, ``clk_sdram``
       and ``clk_usb`` in mid-traffic, with accesses swept across the end of
       each. Top-level ``soft_reset``: every bit of ``RESET`` with data
       running, which gives the only resets of an ADC domain or of
       ``clk_audio`` alone, with an access reaching its port in the first
       cycle after each reset and in its last cycle, and the data path equal
       to the model across the ADC and audio resets. The infrastructure
       resets, and the resets of each side in the ADC, SDRAM path, host
       bridge and audio co-simulations. All pass
   * - R3
     - A frame loss flags pulse n only, but the bad sample enters the
       recursive notch, whose tail stays above blood for about 77 pulses,
       and four overlapping spectra and the average. A wrong flow is shown
       as valid and can trigger a capture.
     - serious
     - A valid bit on every gate record. The notch and trackers hold state
       on invalid records. A spectrum whose window, extended by the notch
       settling count, holds an invalid pulse is invalid and skipped by the
       average, estimator, event detector and flow, and the flow carries a
       hold flag.
     - Top-level ``frame_loss``: status words, spectrum validity, estimator
       flags and flow hold of every affected interval. Passes
   * - R4
     - With the audio oscillator 100 ppm off, a fixed resampling step
       drifts by 1.25 input samples per second and a sample is dropped or
       repeated every 0.8 s. The output also depends on when the request
       lands, so no word-for-word check can pass.
     - serious
     - Each 48 kHz request is stamped with the sample count since the last
       fire and the output is interpolated at that phase. The testbench logs
       the stamps and gives them to the model.
     - Audio co-simulation with the audio clock 100 ppm fast for 2 s and
       slow for 0.5 s, every frame against the model at its stamp.
       Top-level ``audio``: every I2S frame of all eight probes against the
       whole-chain model at its logged stamp, with the audio clock 100 ppm
       fast and then slow and a gate change in mid-run. Both pass
   * - R5
     - 2,048 tiles of 16 rows fill the SDRAM and leave no room for status
       records. A trigger 0.1 s after a release freezes tiles written before
       the release as its second of history.
     - serious
     - A ring of 2,016 tiles with the status region in the top 1 MiB, a
       sequence number in each status record, and no capture tile older than
       the last release or reset. The header gives the first tile and the
       real pre-trigger length.
     - SDRAM path co-simulation: a trigger 1.5 tiles after a release, with
       the download compared with the model. Passes. Top-level ``capture``:
       an embolus triggers 2.1 ms after a release with 8 pre-trigger tiles
       set, and the capture holds the one tile written since, with header
       and words equal to the model. Passes. The test first found that a
       release stopped the windows for three intervals, which the ring now
       starts from its tile table
   * - R6
     - A switch from 4 to 2 MHz at a spectrum boundary leaves a spectrum with
       64 pulses of each, which reads +50% or -25% in velocity. The restarted
       DDS phase steps the wall echo into the notch.
     - serious
     - Mode settings change only at an interval boundary and are carried in
       the status word. Spectra mixing old and new pulses are invalid, the
       notch is reset, the trackers rescaled, the average restarted, the
       flow held and the trigger blocked.
     - Top-level ``pri_change``: invalid spectra, average restart and flow
       hold. Top-level ``transmit``: the burst bank and the enable change
       exactly at the boundary that loads them. Both pass. Top-level
       ``freq_switch``: six probes switch at different boundaries, and the
       status words, DAC pins, records, spectra, results, capture and audio
       equal the model. The short run passes
   * - R7
     - With 5 mm/s radial wall speed at 5 MHz and 60°, the walls are ±28 Hz
       apart. One tracker sits between them and a first-order notch 56 Hz off
       passes the wall 9 to 29 dB above blood in the near-wall gates.
     - moderate
     - A proximal and a distal tracker per probe. Each gate takes the
       frequency of the nearer wall.
     - Notch model test with walls at ±28 Hz, and the residual per gate in
       the flow accuracy record
   * - R8
     - Using the wall spacing along the beam as the diameter makes the flow
       1/sin²θ too high, 33% at 60°.
     - moderate
     - R = ½ Δg D (c / 2fs) sin θ in the model and the RTL.
     - Flow accuracy record at 45° and 60° (no angle bias), and the profile
       fit model test at both angles
   * - R9
     - Two block RAMs per front end cannot hold the four CIC delay lines,
       because stage 1 alone needs a read and a write every cycle and the
       packed I/Q word grows past 36 bits.
     - moderate
     - The delay lines are in distributed RAM with 18-bit I and Q words
       after a stated truncation.
     - Out-of-context record of the front end. Superseded by C1
   * - R10
     - PCLKT3_0 is not a PLL reference pin, and a PLL fed through routing
       does not remove the pad delay it would be there to remove.
     - moderate
     - The USB clock enters on LRC_GPLL0T_IN.
     - Pin check against the device database (passes), and the USB FIFO
       budget of the interface timing budgets (``make io-budget``)
   * - R11
     - The spectra bank revisit was given as 128 cycles. Each gate and bin
       is updated once per interval (163,840 cycles at 12.5 kHz), so the
       conclusion that no bypass is needed stands.
     - minor
     - The figure is corrected.
     - Hazard assertion in the spectra store co-simulation and in every
       top-level run with a pass. Passes, and fails on a planted fault

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - S1
     - A lane trained at offset 3 loses four bits to a two-cycle bit-clock
       dropout. Sample k+1 now starts at offset 6, training moves three bits,
       and the slot looks unchanged while it carries the next sample. The
       FIFO writes move by one cycle, which a fill check at some phases does
       not see, so every later gate is one sample early without a flag.
     - serious
     - Every retrain that changes an offset is a slip, whatever its size.
     - ADC co-simulation: four-bit dropout from offset 3. Passes
   * - S2
     - A FIFO write edge that coincides with the 64 MHz edge sampling the
       write pointer makes the fill read N or N-1 at random, with no word
       lost. Each false slip restarts the FIFO without moving either clock,
       so it recurs and keeps four probes invalid.
     - serious
     - The fill is summed over the four 64 MHz phases of the 7:4 pattern. A
       marginal edge changes the sum by one and a lost word by four, so a
       slip is declared at a change of three or more.
     - ADC co-simulation with a write edge on the sampling edge and
       ±100 ps jitter for 1 ms: 8,063 flickers of the fill sum, no slip
   * - S3
     - After a mode change at pulse 0 the plan invalidated a fixed three
       spectra, so the spectrum of pulses 0 to 127 was published as clean
       while it held the step response of the reset notch to strong wall
       clutter.
     - serious
     - No fixed count. A spectrum is valid only when its window, extended
       backwards by the notch settling count, starts after the change. The
       same condition governs the average, the flow and the trigger.
     - Notch model test of a 60 dB clutter step, spectra model tests for
       settling counts 0 to 200, and top-level ``pri_change``. Pass
   * - S4
     - A lasting rise in Doppler power, such as a gate delay moved by three
       gates into the lumen, triggers a capture after the first clean
       spectrum. The idle level is tracked only outside events, so the
       event never ends and the detector stays blind or retriggers.
     - serious
     - After a mode change the idle levels are reloaded from valid spectra
       before the trigger is armed. An event longer than the stated maximum
       ends and idle tracking resumes from the present power.
     - Event detector model tests and co-simulation with a lasting rise and
       a mode load. Pass

New functions
-------------

The ADC serial control, the run-time lane check and the restart into the
update image were reviewed from their text in the specification and the
interface, before their RTL is written. The frame timing of the serial port
and its budget, the window margins of the lane check (on frame at ``s``,
compare from ``s + 336`` to ``e - 145``, off frame at ``e - 336``, at least
480 free cycles between the two frames), the rotation rule and the reset
pattern, the protection of the fallback and the jump table, and the busy
interlock between a restart and a program or erase were worked through with
no finding. The cases below fail as the text stands. The last column names
what the covering test must do, and the test is written with the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - N1
     - With every register at its reset value, a check in mode 1 or 2 falls
       due at ``s`` = 2,048, but the front ends raise ``gates_done`` only at
       cycle (64 + 64) × 16 + 23 = 2,071 (gate delay 64, ``D`` = 4 × 2 × 2 ×
       1). Every check is skipped and no slip is ever found, although
       ``CHECK_CONTROL`` shows the check enabled.
     - moderate
     - A reset value of ``CHECK_WINDOW.start`` at or above 2,071, for
       example 2,304. With ``e`` = 5,120 this keeps ``e - s`` = 2,816 and
       meets both rules of "Placing the window" for the reset settings
       (``W`` = 84).
     - Lane check unit testbench: modes 1 and 2 with every other register
       at its reset value, the check count rising and the skip count at 0
   * - N2
     - A skipped check sets no flag, so the pulses that it should have judged
       keep their valid bit, and the skip is decided for the whole mask. With
       the bit clock of the right ADC absent, every check of the left ADC is
       skipped too, and a one-bit slip of a left lane passes unflagged for as
       long as the right ADC is down. In mode 2 one skip of pulse ``32 m +
       31`` (a host or restore frame still running at ``s``, which the text
       allows after a change of the check settings) leaves 32 pulses
       unjudged. A slip in
       interval ``m`` then reaches the spectrum, flow and event detector of
       interval ``m`` as valid data, against "Limits".
     - serious
     - Decide the skip for each ADC and send the frames only to the ADCs
       that pass. In modes 1 and 2, a check that falls due and is skipped
       for an ADC sets the frame-error flag on the channels of that ADC from
       cycle ``min(e, P) - 128`` of the pulse, as a failed check does,
       without setting a fault. An unchecked pulse is then never valid, and
       "Placing the window" says that settings with no legal window need
       mode 0.
     - Lane check unit testbench: right ADC not aligned and one left lane a
       bit late, in modes 1 and 2, the left check made and failed. Top
       level: in mode 2 a ``CHECK_WINDOW`` write that moves ``s`` earlier and
       a command written late in pulse ``32 m + 30``, so that the check of
       pulse ``32 m + 31`` is skipped, that pulse invalid and no spectrum
       that contains interval ``m`` valid. Top-level ``lane_mode2`` makes
       the skip with a window that starts before the last gate, since the
       scenario's gates end long after the 207 cycles that a host frame can
       reach into a pulse, and passes on 9d4ff6d
   * - N3
     - "The schedule in force" does not say whether a host frame looks
       across the fire to the on frame of the next pulse. A window start
       below 208 is legal (``D`` = 1 and gate delay 0 raise ``gates_done``
       at cycle 87). With ``s`` = 100, a command that starts in cycle
       ``P - 100`` runs to cycle 107 of the next pulse, and the check due at
       its cycle 100 is skipped. This happens whenever a command starts in
       the last ``208 - s`` cycles before a checked pulse, not only after a
       reset or a settings change as the skip rule states.
     - moderate
     - A host frame starts in cycle ``c`` only when no check frame of this
       pulse or of the next one starts in cycles ``c`` to ``c + 207``. The
       next pulse's on frame is taken at cycle ``P + s`` with the settings
       in force, and in mode 2 only when the next pulse ends an interval.
     - Lane check unit testbench, the host frame row repeated with ``s`` =
       100 and a command written at every cycle from 300 cycles before the
       fire to ``s``, in modes 1 and 2: no check skipped and no overlap
   * - N4
     - The restore frame after a reset of ``clk_sample`` has two outcomes for
       a command written in the 1,024 cycles before it starts. The interface
       refuses a command while a frame is queued or running, the restore
       frame included, while the specification and its "restore after reset"
       row queue the command behind the restore. ``SPI_STATUS.busy`` during
       the wait is not given.
     - minor
     - The restore frame is queued from the end of the reset, so ``busy`` is
       set, and one host command can be queued behind it. A second command
       in that time is refused.
     - Lane check unit testbench: a command in the first cycle after the
       reset and a second one ten cycles later, ``busy`` read during the
       wait, the first command sent after the restore and the second refused
   * - N5
     - The assumed ADC figures lack the time in which the ADC releases
       ``adc_spi_sdio`` after CSB rises at the end of a read. The next frame
       drives the line from its cycle 0, eight cycles (125 ns) after CSB
       rises. A read whose length field (bits 22:21) is not 00 also makes
       the ADC drive a second byte from the falling edge at cycle 192 until
       CSB rises, and such a command is sent as written. The figures also
       lack the output mode after power-up and after a soft reset, on which
       the statement that the probes receive words during the whole set-up
       sequence rests.
     - minor
     - Add both figures to the assumed table, derive the turnaround margin
       from the first, and refuse a command whose length field is not 00.
     - Lane check unit testbench: the serial port model releases SDIO at the
       assumed maximum after CSB, the bench asserts that no cycle has two
       drivers, and a command of length 01 is refused
   * - N6
     - The generated port table lists ``adc_spi_sclk``, ``adc_spi_sdio``,
       both ``adc_spi_cs_n`` and ``reconfig_n`` with no clock and no I/O
       cell register. The frame timing, the levels during reset and the rule
       that ``reconfig_n`` is released throughout a reset of ``clk_usb`` all
       assume I/O cell registers in ``clk_sample`` and ``clk_usb``.
     - minor
     - Give the five ports their clock and I/O register in the pin plan and
       regenerate the port table.
     - ``make pin-table`` showing the five ports registered, and the I/O
       register check of ``make pack`` finding their registers in the I/O
       cells
   * - N7
     - Retraining by the steps of "Setting up the ADCs" fails while mode 1 or
       2 is in force. The write of 0x08 to register 0x0D can go out between
       the two frames of a check, or before the write of continuous mode
       takes effect at the next fire, and the next off frame writes 0x00
       back. Continuous mode then counts every word on every lane, and the
       tap sweep finds no good tap.
     - minor
     - Set continuous mode first, wait until ``PULSE`` has advanced by two,
       and only then turn the pattern on. "Lane training" states this order.
     - Lane check unit testbench: retraining started from mode 1 in the
       stated order, the error counter of a trained lane at 0
   * - N8
     - An update that loads without a CRC error but never reaches the host
       (a USB PLL that does not lock, a pin plan error in the update) leaves
       the monitor with no host and no flow, and the device does not fall
       back because the load succeeded. Step 5 of the field update ends when
       the longest configuration time has passed and says nothing further, a
       restart cannot be sent to the dead update, and after the next
       power-up the procedure makes steps 3 to 7 and enters the same update
       again. The fallback then runs only between a power cycle and the next
       restart.
     - serious
     - The procedure states that an update whose ``ID`` does not read within
       the fall-back time of N10 has failed, that only a power cycle
       returns the monitor to the fallback, and that the host makes no
       restart after power-up until a new file has been written and read
       back.
     - Board run, not simulated: an update built with its bridge held in
       reset, the procedure ending on the fallback after one power cycle and
       staying there after the next power-up. Listed as unchecked with the
       device's part until then
   * - N9
     - An abandoned or missed restart looks like a failed update. A reset of
       ``clk_usb`` during the 1,024-cycle wait abandons the restart with no
       flag, and a missed restart sets a flag that the procedure never reads.
       In both cases the host resynchronises after 100 ms, reads the same
       ``ID`` from the fallback that still runs and ``IMAGE`` = 0, and by
       step 6 must not restart again although the update was never tried.
       An update built before ``IMAGE`` existed also reads 0 when it runs.
     - moderate
     - Before step 4 the host writes a nonzero value to ``SCRATCH``. After
       the resynchronisation, ``SCRATCH`` at 0 shows that the device
       reloaded, and an unchanged ``SCRATCH`` shows that no restart took
       place, so step 4 can be repeated after the restart-missed flag has
       been read. ``VERSION`` tells the update file from the fallback.
     - Host side testbench: a reset of ``clk_usb`` in the wait and a missed
       restart, each followed by the reads of the procedure, ``SCRATCH``
       kept in both and the restart-missed flag set only after the missed
       restart
   * - N10
     - The figure of at most 10 s from ``PROGRAMN`` rising to the new image
       running does not say whether it covers the fall back, which loads the
       failed update, reads the jump table and then loads the fallback, up
       to twice one load. Step 5 waits for this figure only.
     - minor
     - Give the time of one load from the bitstream size and the master SPI
       clock that the flow sets, give the fall-back time as a failed load
       plus the golden load, and make step 5 wait for the fall-back time.
     - Board run timing both paths. A flow check that both packed images
       carry the master SPI clock from which the figure is derived
   * - N11
     - The pulse waits until the response header has been handed to the FIFO
       chip. With ``usb_txe_n`` high (a host that stopped reading and a full
       chip buffer), the restart stays pending with the parser stopped, and
       it fires whenever a host drains the chip, which can be long after the
       command and in the middle of monitoring.
     - minor
     - A restart whose header has not left within a stated bound (for
       example 10 ms, 1,000,000 cycles of ``clk_usb``) is abandoned, the
       restart-missed flag is set, and the parser takes commands again.
     - Host bridge co-simulation: ``usb_txe_n`` held high past the bound
       after a restart, no pulse, the flag set and commands taken after
   * - N12
     - The outcome of a flash command word whose bits 15:0 are not 0 is not
       given, nor whether its address word and the data words of a page
       program are then consumed. The guard of the restart relies on this
       rule, and a parser that answers without taking the address word
       reads the key as the next command word.
     - minor
     - State the status (6) and that the address word and any data words
       are consumed, as for a refused page program.
     - ``test_host_protocol`` and the host bridge co-simulation: a restart
       word with bit 0 set followed by the key, the stated status, no pulse,
       and the next command parsed
   * - N13
     - A restart between the on and off frames of a lane check leaves both
       ADCs sending the user pattern while the device loads. An update that
       comes up sends its restore frame, but a fallback loaded after a
       failed update does so only if it contains the serial control. A
       fallback built before it, which the text allows for ``IMAGE``, takes
       the constant pattern as valid data. Step 3 of the field update does
       not stop the lane check.
     - moderate
     - Step 3 also sets ``CHECK_CONTROL.mode`` to 0 and waits until
       ``PULSE`` has advanced by two. The programmer holds a restart while
       the serial control is between the frames of a check, by a level
       crossed into ``clk_usb``.
     - Top-level testbench: the restart written in every cycle of a checked
       pulse, the ``reconfig_n`` pulse never between an on frame and its off
       frame at the ADC pins. Top-level ``restart``: sent at 6 points
       of a checked pulse (40 in the full run), 3 held until 9 cycles after
       the off frame, none between the frames, passes on 9d4ff6d

Every fix of N1 to N13 was taken into the specification and the interface as
proposed, with these figures chosen: a ``CHECK_WINDOW.start`` reset value of
2,304 (N1), an assumed SDIO release within 40 ns (N5), a bound of 1,000,000
cycles of ``clk_usb`` for a restart (N11), and a hold of the restart from 216
cycles of ``clk_sample`` before a check frame until its off frame has ended
(N13). The fall-back time of N10 is given from the image size and the master
SPI clock of 19.4 MHz, because the size of a packed image is known only from a
routed design. The unit-level cases of N1, N2, N4, N5, N7, N11, N12 and N13, and
parts of those of N3 and N9, run in the serial control and lane check bench
and in the host bridge co-simulation. The top-level cases of N2 and N13 run in
``make top-test``, which also repeats N1 (mode 1 only), N4, N5, N7, N9, N11 and N12 through
the pins. The rest of the covering tests above are not yet written.

Changes after the plan
----------------------

A change to the architecture is reviewed in the same way before it lands.
Its cases are worked through the changed design and listed with the fault
that prompted it.

The register hop chains to the probes, the shift chain of mode words with its
tables, and the grouped reads of the tile buffer were reviewed from their text
in the interface and the SDRAM part of the specification. The mode chain
readers were worked through with no finding. A change of a front end output
reaches its table entry once the output has held for eight cycles (up to four
cycles to the next load and four hops), the spacing settles within 32 cycles
of a load, and the profile fit samples 65 to 72 cycles after
``interval_start``. A fit job for interval ``m`` starts only after the pass of
``m``, which waits for tile ``2 m + 1`` to be written to SDRAM, thousands of
cycles into interval ``m + 1``. The notch reads the frequency word at a
rescale at least one pulse after the load. A mode change at every boundary at the
shortest pulse interval leaves 163,840 cycles between loads and changes none of
these. The register chains were also worked through a reset of ``clk_sample``
in mid-access and an access in the first cycle after it, and through a shadow
write followed by ``APPLY``, with no finding, because every hop and probe
shares that reset and only one access is outstanding on the bus. Rows C2 to C7
fail as the text stands, and their last column names what the covering test
must do. Row C9 was found when a faster tile write emptied an interval of the
top-level ``pri_change`` test. Rows C10 and C11 were found by driving
bit-clock dropouts and lane check clears through the pins of the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - C1
     - The whole design packs into 73,582 of 83,640 LUT sites (88 %) and
       routing stalls at about 13,000 overused wires. The CIC delay lines
       of the eight front ends take 1,152 distributed RAM cells, about
       6,900 LUT sites, because each cell needs two storage slices and a
       write-port slice.
     - serious
     - Each CIC stage keeps its delay line in its own block RAM, read one
       cycle ahead of the word that needs it. Four more block RAMs per front
       end bring the design to 174 of 208. Cases worked through the change:
       at length 1 the RAM would have to return the word written in the
       same cycle, so that word comes from a register. After a length change
       or a reset the RAM keeps stale words, so a fill counter masks them as
       zero until the line is full again.
     - Front end co-simulation with lengths 1 and 64 drawn in a third of
       the random modes, out-of-context run of the front end, and packed
       utilization of the whole design (64,305 LUT sites, 77 %)
   * - C2
     - The text does not say which addresses enter the chains. A probe's
       range also holds the registers of the shared units (the notch at
       offset 0x30, the spectra store at 0x40, the profile fit at 0x50, the
       audio gate at 0x60). If the chain carries the whole range and the
       addressed probe answers every offset, a read of ``POLE`` of probe 0
       at 0x01030 is answered by the probe with 0 in cycle 3 at the decoder,
       before the notch answers, and the two answers can also meet in one
       hop merge. Whether the burst programs at 0x30000 use the chains is
       not said either.
     - moderate
     - State that only offsets 0x00 to 0x2F of each probe (and the burst
       programs, if they use the chains) are strobed into the chains, that
       the decoder strobes the other offsets to their own units only, and
       which unit answers offsets 0x70 to 0xFF. Give the answer time at the
       decoder, ``2 (j + 1)`` cycles plus the probe's own with ``j = k mod
       4``.
     - Fixed in the register bus text of the interface specification.
       A simulation assertion in the top level stops the run on an answer
       from the chains with no access pending, on both chains answering and
       on an answer later than ``2 (j + 1) + 3`` cycles after the decoder's
       strobe. It held through every ``make top-test`` test at d60602e's
       successor (see the top-level testbench record). The top-level
       ``register_map`` test writes and reads back offsets 0x00 to 0x7F of
       every probe and every burst program word through the USB pins, reads
       offsets 0x80 to 0xFF, and compares the read-only registers with the
       interface specification, with the assertion in force (top-level
       testbench record)
   * - C3
     - The register bus table says that ``reg_stb`` is already decoded for
       the unit, but every hop strobes its own probe on every access of its
       chain. A front end built to the table, which decodes the offset only,
       takes a write of ``FREQ0`` of probe 0 in all four probes of the chain
       and answers four times, in cycles 3, 5, 7 and 9 at the decoder.
     - moderate
     - State in the bus table that a probe behind a chain receives every
       access of its chain and compares ``reg_addr[10:8]`` with its own
       number, and give each front end and sequencer its probe number as a
       parameter.
     - Fixed in the register bus text: every hop compares the address with
       its own probe's offsets, so the front end and sequencer keep a decoded
       strobe. The settings of all eight probes are written and compared
       with the model through the pins in every data path test of
       ``make top-test``, which passed with the chains
   * - C4
     - The text does not say whether the hops reset their strobe and answer
       bits, or the mode hops and the tables their valid bits. A hop without
       reset starts unknown in the four-state run, and its strobe reaches the
       probe's registers as an unknown write enable, which fails the check
       that no control output is unknown after reset.
     - minor
     - The strobe and answer bits of every hop and the valid bits of the
       mode hops and tables are cleared by the reset of ``clk_sample``. The
       address, data and mode fields need no reset.
     - Fixed in the register bus text. The hops clear their strobe and
       answer bits on the reset, and the mode hops load in every cycle of
       the reset. The four-state run of the release checks (``make
       fourstate``) is the covering run
   * - C5
     - The mode hops load "every fourth cycle", but the text does not say in
       the same cycle. If each hop keeps its own phase (hop ``j`` loading in
       phase ``j``, for example), hop ``j + 1`` overwrites the word of hop
       ``j`` in transit, and that probe's table entry keeps its reset word
       for ever.
     - minor
     - All hops of a chain load in one common cycle given by one phase
       counter, and a table entry is written only from a word with its valid
       bit set.
     - Fixed in the register bus text: one phase counter loads every hop.
       The top-level simulation assertion stops the run when a table entry
       differs from its front end after eight settled cycles, or when the
       notch or the profile fit reads an entry within eight cycles of a
       change. It held through ``make top-test``, and it stopped the compare
       test at 2.560 ms with a planted mode hop that never loads the new
       frequency word
   * - C6
     - Counted edge by edge, the read as written takes three cycles. The
       group's address copy loads at the end of the fetch cycle, the block
       RAM registers that address one cycle later, and the RAM output
       register one cycle after that. Two cycles result only if the RAM
       output is used unregistered, which is the crossing the change
       removes. The latency before the change is not given, so "the output
       stage it replaces" cannot be checked. If the controller takes the
       word two cycles after ``fetch``, every WRITE of a tile burst carries
       the word of the address before it.
     - moderate
     - List the register stages from ``fetch`` to the write data register
       with the cycle of each, say whether the output register is the
       block RAM's own or a fabric register, and give the latency that
       results, with the prefetch timing of the controller moved to match.
     - Not a fault of the RTL, which keeps the three register stages
       and the one-fetch look-ahead of the ring. The SDRAM part now lists
       the stages before and after the change, and each of the 32 RAMs now
       has its own address copy. ``make cosim-sdram`` (10 checks) and every
       test of ``make top-test`` (245 checks at 2ec64a1), whose spectra are
       made from the tile words read back from the SDRAM, passed with the
       copies. A simulation assertion in the corner turn compares every
       WRITE with the tile buffer word of its own SDRAM address, taken from
       copies of the buffers and the row of the bank's last ACTIVE. It held
       over 949,667 WRITEs of ``make cosim-sdram`` with the two-cycle take,
       and it stops ``make cosim-sdram-fault``, which plants the take one
       cycle early, at the second WRITE of the first tile. With the
       three-cycle take of C9 it held through ``make cosim-sdram`` and all
       18 tests of ``make top-test`` at 7329c7b
   * - C7
     - The cutoff for a mode shadow write (no later than the last cycle of
       pulse ``32 m - 1``) is stated at the unit's strobe, which on a chain
       comes ``j + 1`` cycles after the decoder's, 1 to 4 cycles by probe.
       With probe 3 already pending from an earlier ``APPLY``, a write of its
       ``FREQ0`` strobed at the decoder in the last cycle of pulse ``32 m -
       1`` reaches the probe after the fire, so the load takes the old word
       while the system model, which counts writes by the decoder's strobe,
       loads the new one.
     - minor
     - State the cutoff at the decoder for each probe, cycle ``P - 2 - j``
       of pulse ``32 m - 1`` for a shadow of probe ``k`` with ``j = k mod
       4``, in "Requests that meet" of the front end, and give the testbench
       the same rule.
     - Fixed in the pulse timer text of the front end specification: the
       cutoff at the decoder is cycle ``P - 2 - j`` of pulse ``32 m - 1``.
       The top-level ``shadow_cutoff`` test strobes ``FREQ0`` at the decoder
       in cycles ``P - 2 - j`` and ``P - 1 - j`` of pulse ``32 m - 1`` for
       probes at every position of both chains, and checks the boundary that
       loads it by the active copy, ``GENERATION``, the system model and the
       gate records. The testbench gives the model the same rule (top-level
       testbench record)
   * - C8
     - A reset of ``clk_sdram`` alone during a tile write frees the tile's
       buffer. The tile never reaches the SDRAM, none of its pulses is
       reported as an overrun, and the specification does not say so. In
       the top-level ``reset`` test tile 2 (pulses 32 to 47) was lost in
       this way.
     - moderate
     - A crossing reset frees no tile buffer. Every tile handed over and
       not yet reported written is handed over again when the crossing
       reset ends, so the cut tile is written whole at slot 0. Cases worked
       through the change: a tile in collection during the reset (written
       next, at slot 1), a tile whose written toggle was lost with the reset
       (written a second time), two toggles synchronized a cycle apart (a
       sequence gap that delays the windows) and both buffers held (later
       pulses dropped and reported, as before).
     - Top-level ``reset`` and ``soft_reset``: the cut tile at slot 0 equal
       to the model, and both fail with the writer as it was. SDRAM path
       co-simulation, including ``clk_sdram`` held in reset for three
       tiles, and the ring model with the rule. Pass

   * - C9
     - The validity tracker closes interval ``m`` of a probe at the first
       record of interval ``m + 1``, but the pass of ``m`` starts once tile
       ``2 m + 1`` is in the SDRAM. The store then reads probe ``k``'s
       verdict before it is closed whenever the tile write and the first
       ``64 k`` windows take less than a pulse interval, and every spectrum
       of the probe is invalid with "no history". With the write prefetch
       taken three cycles after the fetch in eight entries, a tile write
       takes 84.9 µs instead of 105.6 µs, and in the top-level
       ``pri_change`` test probe 0 read its verdict 0.8 µs too early from the
       change to 6,400 cycles on. With the two-cycle take the traced times
       give the same for probe 0 at pulse intervals above about 7,680
       cycles (8.3 kHz) and for probe ``k`` above ``7,680 + 8,192 k``, so for
       all eight probes at 65,535.
     - serious
     - The record of pulse ``32 m + 31`` closes interval ``m``, so every
       verdict of ``m`` is closed before tile ``2 m + 1`` is handed over. A
       record of a later interval closes the interval before its own only
       when that pulse never came. The counts are taken at the same pulse as
       before, with ``S`` as the notch gives it with that record. Cases
       worked through the change: a reset whose first record is pulse ``32 m
       + 31`` (closed flagged by that record), a missing last pulse (closed
       flagged by the next record, which is also the record that hands the
       tile over), an overrun report after the close (marks the kept
       verdict as before), a report of a pulse not seen yet (counts for the
       latest pulse seen, also in the kept verdicts), and ``S`` changed at
       the boundary (the verdict keeps the ``S`` of its own interval, where
       the old tracker took the new one).
     - Top-level ``low_rate`` (pulse interval 9,600 cycles): six checks
       fail with the tracker as it was and all 19 pass with the fix. The
       spectra co-simulation, which now runs every pass before the next
       interval's records: 8,891 mismatches with the old tracker, none with
       the new. Model tests of the close and of ``S`` at a boundary, three
       of which fail on the old model. ``pri_change`` with the three-cycle
       take: five checks fail with the old tracker and pass with the fix
   * - C10
     - The fill check took its reference from the sum 16 cycles after a
       FIFO start and compared that sum with nothing. A slot lost between
       the start of reading and that cycle, for example in a second
       bit-clock dropout of 14 or 28 bits 31 to 42 cycles after the end of
       the first, became part of the reference. The probe words of that
       ADC then arrived 2 or 4 samples early in pulses marked valid, with
       no slip, no flag and no step of the sample-phase count. Every kind
       of start opens the window.
     - serious
     - The reference is the sum of the four fill levels registered up to
       the start cycle plus 10, which is the sum that the same write
       pattern gives once a slot is read in every cycle, and the check arms
       six cycles after the start, with the first sum of reading levels. A
       slot lost at any time after a start is then a fill slip, which
       restarts the FIFO, steps the count and flags the pulses. Cases worked
       through the change: a loss in the fill, which would only delay the
       start and read the slots before the gap late, is found by a check of
       the start window against the first written window (4 per cycle of
       growth, threshold 2), the marginal write edge (moves the sum by one against the
       reference, within the threshold), slow drift (tracked from the
       arming as before) and both ADCs, whose FIFOs share the module.
     - Top-level ``fill_restart``: two dropouts of one bit clock, the second
       swept cycle by cycle across the restart of the first, both ADCs,
       14 and 28 bits. On the old FIFO 13 of 27 checks fail (words 2 or 4
       samples early in valid pulses); with the fix the pulse after every
       pair is valid and equal to the model. Losses in the fill, which the
       start check finds, are listed there. Model tests
       ``fill_loss_after_start`` and ``fill_loss_before_start`` and the
       rewritten specification tests of the fill check
   * - C11
     - A clear of the lane checks in the cycle of ``check_done`` (cycle
       ``e - 129``) cleared ``lane_fault`` in the lane check, while the
       register block kept the result, its rotation and counts over the
       clear. ``CHECK_STATUS`` then showed a failed lane with no fault, and
       the channel was not flagged until the next check.
     - moderate
     - The lane check holds off a clear of ``lane_fault`` in the cycle of
       ``check_done``, as the register block does, so a clear in the result
       cycle or earlier leaves the whole result in force, and a clear one
       cycle later clears all of it.
     - Top-level ``check_clear``: the clear swept from 8 cycles before to
       8 after the result cycle of a failing check. On the old lane check 2
       of 11 checks fail (``CHECK_STATUS`` 0x28000 and the channel not
       flagged); with the fix a clear up to ``e - 129`` keeps the result
       (0x28080) and a later one clears it

Frequency switch
----------------

The per-probe frequency switch was reviewed from the requirements and the
frequency switch section of the specification alone, before its additions to
the RTL were built. As in that section, probe ``k`` switches from select
``a`` to ``b`` at pulse ``c = 32 j``, and ``E = 3 + floor(S / 32)``. These
cases were worked through with no finding: the
spectrum window and the validity count for ``S`` of 0, 31, 32, 135 and 255
(invalid spectra up to ``j + 3``, ``j + 3``, ``j + 4``, ``j + 7`` and
``j + 10``), the flow hold of ``4 + floor(S / 32)`` results (8 results,
20.48 ms at 12.5 kHz), result ``j - 1`` with the mode sample of its own
interval and the scale of ``F_a``, ``est_flags`` bit 6 and its place at bit 22
of the 0x20400 word, ``APPLY`` and ``FREQ_SELECT`` strobed in the fire cycle,
a switch together with a ``PRI`` change (one load, one generation step and the
factor ``F_b P_new / F_a P_old``), a switch back at the next boundary, two
probes switching at ``j`` and ``j + 2``, the DAC pin cycles, the audio mute
and its reload by a second change, captures before and after the trigger, the
SDRAM load (167.6 of 280 MB/s) with 51.2 MB for two seconds of I/Q, the first
access after a ``clk_sample`` reset, and the 2 to 4 MHz rescale with
``q = 2^17``. The cases below fail as the text stood, and every fix is now in
the specification and the interface. The check numbers are those of the
check list in the frequency switch section. The rows were written before
the RTL additions and the top-level test ``freq_switch`` existed, and their
last column now gives what has been run since.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - F-R1
     - A tracker phase of 0x600000 (+0.375 cycle per pulse) at 2 MHz doubles
       to 0xC00000 (-0.25 cycle) on a switch to 4 MHz, which is the right
       alias. A switch back at ``c + 32`` halves it to 0xE00000 (-0.125
       cycle), so the notch sits half the pulse rate away from the wall
       while the spectra from ``j + E + 2`` on count as valid. A single
       down-switch fails the same way when the wall line was acquired
       aliased. The text claimed that the wrap is always right.
     - serious
     - No RTL change. The phase stays 24 bits wrapped, because guard bits
       cannot undo an aliased acquisition and the tracker update lies in one
       of the hardest 64 MHz feedback paths. The specification gives the
       range in which a switch is exact (the wall phase within half a cycle
       per pulse at the higher frequency, a quarter cycle at the lower one
       for 2:1) and shows that an arterial wall at 10 mm/s (52 Hz at 4 MHz,
       0.053 cycle per pulse at 977 Hz) lies far inside it. Outside the
       range the notch is off the wall after a down-switch until the tracker
       pulls in again, which the README lists as a weakness.
     - ``freq_switch`` F19: 2 to 4 to 2 MHz at two successive boundaries
       with a moving wall inside the range, every word compared with the
       model. Passes in the short form of ``make top-test`` at 253023f
   * - F-R2
     - With ``S = 135``, a switch at ``j`` and 15 more loads of the probe at
       ``j + 1`` to ``j + 15`` (gate delay writes with ``APPLY``) end the
       invalid run at ``j + 22``. Spectrum ``j + 23`` has generation
       ``g + 16``, which equals that of the last averaged spectrum, so the
       average does not restart and ``F_b`` spectra are averaged into the
       ``F_a`` bank with ``est_flags`` bit 5 clear. There is only one
       switch, although the text said this needs an even number.
     - moderate
     - The generation compare is removed. The spectra store keeps a
       restart-pending bit per probe, set by every spectrum that is invalid
       with the reason "mode change" and by a reset of ``clk_sample``, and
       cleared by the next valid spectrum, which restarts the average
       (``est_flags`` bit 5).
     - ``freq_switch`` F20: the 16-load sequence, ``est_flags`` bit 5 of
       spectrum ``j + 23`` and ``FLAGS`` bit 2 of block ``j + 23``. Passes
       in the full form, run outside make at 5bce36f, and in the co-simulation
       of the spectra store with 16 loads of one probe
   * - F-R3
     - With ``S = 135``, spectrum ``j + 8`` is the first valid one and
       restarts the spectral average. If result ``j + 8`` is invalid for
       another reason (fit failed or walls invalid), result ``j + 9`` is the
       first valid one, but its spectra have bit 5 clear. The switch text did
       not say whether the flow average still restarts, and a restart taken
       from bit 5 would blend ``F_b`` flows into the ``F_a`` average for
       about ``2^k`` intervals.
     - moderate
     - The profile fit keeps a restart-pending bit per probe, set by every
       result whose estimator block carries the reason "mode change" and by
       a reset of ``clk_sample``, and cleared by the first valid result,
       which restarts the flow average (``FLAGS`` bit 2). The unit's earlier
       rule, a restart made pending by the mode load, already covered this
       case, but the switch text did not state it.
     - ``freq_switch`` F21: the walls taken out for interval ``j + E + 1``,
       block ``j + E + 2`` with ``FLAGS`` bit 2 and an average equal to its
       flow. Not in the top-level test. The profile fit co-simulation makes
       the case (spectra with the mode change reason, a result without walls,
       then the restart) and passes
   * - F-R4
     - The transmit text read the select and enable at the fire, and the
       switch text in cycle 1. A sequencer built to the older text would
       play bank ``a`` in pulse ``c`` while the front end mixes with ``F_b``,
       and fixing it would contradict the claim that the sequencers gain no
       logic and keep their size. The later timing also moves every enable
       change at a boundary by one pulse.
     - moderate
     - Not a fault of the RTL. The sequencer registers the fire and takes
       the active select and enable at the edge that ends cycle 1, in the
       RTL and the model alike and since its first RTL, so the older
       transmit text was wrong and the enable behaves as it always did. The
       transmit section now gives the timing once (select and enable at the
       end of cycle 1, word 0 read at the end of cycle 2, on ``dac_data`` in
       cycle 5), and the sequencer gains no logic. The size claim is replaced
       by the requirement's bound: each front end and sequencer, synthesized
       out of context with and without the second frequency, grows by under
       a tenth.
     - ``freq_switch`` F2, which passes in the short form at 253023f. The top-level ``transmit`` test
       already changes enables and banks at boundaries and compares every
       DAC word with the sequencer model, and passes in ``make top-test``
       (top-level testbench record). The growth is measured in the growth record
   * - F-R5
     - The requirement asks for the change to be closed again on grade 7,
       but the checks held only a top-level test and a size claim. The
       switch adds logic next to the two paths that the requirement names
       as hard at 64 MHz, the select bit in the spectra store's verdict and
       ``est_flags`` path and the skip of a fit without its mode sample at
       the job start, and the audio mute is new.
     - moderate
     - Check F26: place and route of the design with the switch at grade 7
       on the committed seed and the three further seeds, all four
       reported, with every clock and hold met on the committed seed and on
       at least one other. Its record goes in ``runs/``.
     - Grade 7 place and route, F26. Not met: no run of a netlist with the
       switch has met every clock at grade 7 (grade 7 record, runs 23 to 25)
   * - F-R6
     - The timeline mixed every sample of pulse ``c`` with
       ``θ = (c F_b) mod 2^32``, where ``c`` is a pulse number. Read
       literally with ``F_b`` = 0x10000000 and ``c = 32 j``, the phase is 0
       for every sample and nothing is demodulated. Read as a start phase
       that advances per pulse, it adds a false Doppler shift of
       ``F_b / 2^32`` cycle per pulse. The text did not say whether the
       accumulator runs on across the load either.
     - moderate
     - The phase is given per sample. Sample ``s`` of a pulse, counted from
       its fire, has ``(s F) mod 2^32`` with ``F`` the active word, and the
       accumulator restarts at every fire, as the front end section states.
       Pulse ``c`` is mixed with ``F_b`` from its first sample.
     - ``freq_switch`` F3 with an ``F_b`` whose ``P F_b mod 2^32`` is not 0
       (0x0A3D70A4), pulses ``c - 1``, ``c`` and ``c + 1`` compared with the
       model. Passes in the short form of ``make top-test`` at 253023f
   * - F-R7
     - A reset of ``clk_sample`` alone in mid-traffic clears the notch, but
       the text left it out of the mute, because the first pulse after a
       reset has no settings change bit. Up to ``S`` = 135 pulses (10.8 ms
       at 12.5 kHz) of wall clutter at up to full scale are played.
     - minor
     - The first record of every probe after a reset of ``clk_sample`` loads
       the mute count with ``S``, as a settings change does.
     - ``freq_switch`` F22. Passes in the short form of ``make top-test`` at 253023f
   * - F-R8
     - The mute count is 8 bits wide and the text gave no bound on ``S``.
       The validity count, which saturates at 511 against ``127 + S``, would
       allow ``S`` up to 384. With ``S`` = 300 the count is loaded with 44,
       and pulses ``c + 45`` to ``c + 300`` are heard while the spectra
       treat them as unsettled.
     - minor
     - Not a fault of the design. ``SETTLING`` is an 8-bit register (0 to
       255), so ``S`` cannot exceed 255, and the mute count is as wide as
       the register. The host section now says so.
     - ``freq_switch`` F12 at the reset ``S`` passes in the short form at
       253023f. ``S`` = 255 is made only by the audio model test, not at the
       top level
   * - F-R9
     - The timer's cutoff was given only at the timer. With the front end
       cutoff at decoder cycle ``P - 2 - p`` and a timer path shorter than a
       deep chain, ``FREQ_SELECT`` could reach the front end in the fire
       cycle while ``APPLY`` meets the timer's cutoff. The result is a mode
       change without a switch, with 8 invalid spectra and a 20.5 ms hold,
       and an ``APPLY`` or ``PRI`` write already pending does the same.
       ``GENERATION`` steps in both cases, so it reports a switch that did
       not happen. F4 and the bullet on ``PRI`` writes disagreed.
     - minor
     - The cutoff of ``APPLY`` is given at the decoder, cycle ``P - 3`` of
       pulse ``32 j - 1``, behind the timer's two-stage register slice. The
       case with the chain cannot occur, because the decoder takes ``APPLY``
       only after the ``FREQ_SELECT`` write has been answered through the
       chain, so the select reaches the front end at least five cycles before
       ``APPLY`` reaches the timer. The pending case remains and is stated.
       You now write ``FREQ_SELECT``, read it back and write ``APPLY``, and
       confirm the switch only by the active select at probe offset 0x0A. F4
       now says that any load of the probe, a ``PRI`` write included, takes
       the shadow.
     - ``freq_switch`` F1 (procedure and active select), F4 (the pending
       case) and F5. Passes in the short form of ``make top-test`` at 253023f
   * - F-R10
     - The text said that a probe in RELOAD cannot take part in an artifact
       decision and that the other probes see no change. When a movement
       raises probe ``k`` and ``A - 1`` other probes in one interval of the
       hold of ``k``, only ``A - 1`` probes rise, the interval is not an
       artifact, and one of the others triggers a capture that a run
       without the switch would suppress. F13 compared neither triggers nor
       artifact counts.
     - minor
     - The rule stays. A probe in RELOAD takes no part in the artifact
       decision, as after any mode change, and this is stated as the one
       exception to the other probes being unchanged. The event detector
       RTL and model already count only IDLE probes against ``A``.
     - ``freq_switch`` F13: triggers, event and artifact counts compared
       with the model, with a power step on probe ``k`` and one other probe
       during the hold. Passes in the short form of ``make top-test`` at 253023f. The run without the switch
       cannot show the artifact case, because it renders that probe's echoes
       at the switched frequency too
   * - F-R11
     - (1) The text said that the first pulse at the new frequency carries
       bits 5 and 6, which holds only for a switch to select 1. A dropped
       pulse reads 0x0010, with bit 6 clear and generation 0, so a probe on
       ``FREQ1`` shows a false change of bit 6 and of the generation at every
       dropped pulse. (2) The interface row said that a switch with a
       ``PRI`` change has no effect on any other probe, but a ``PRI`` write
       loads every probe.
     - minor
     - (1) Bit 5 set and bit 6 equal to ``b``, and words with bit 4 set
       (dropped pulses) are skipped when looking for a switch. (2) The row
       is split into a switch with a ``PRI`` change, which loads every
       probe, and switches of two probes.
     - ``freq_switch`` F16 with a switch from 1 to 0, and F14 with the
       invalid runs of the other probes. Passes in the short form of ``make top-test`` at 253023f
   * - F-R12
     - The checks held only the first access after a ``clk_sample`` reset,
       while the requirement asks for each reset alone in mid-traffic and an
       access in the first cycle after each. A reset of ``clk_usb`` between
       the ``FREQ_SELECT`` and ``APPLY`` writes leaves the new select in the
       ``clk_sample`` shadow, and the next ``PRI`` write switches the probe
       unasked. A reset of ``clk_sample`` during the hold and the mute was
       not tested either.
     - minor
     - A reset of ``clk_usb`` leaves the shadows unchanged, so a select
       written without ``APPLY`` stays a latent switch that loads at the
       next load of the probe. The switch section and the interface say so
       and tell you to compare ``FREQ_SELECT`` with the active select after
       a ``clk_usb`` reset. Checks F22 to F25 add the resets, each followed
       by an access in the first cycle after it.
     - ``freq_switch`` F23 (``clk_usb`` between the writes, then a ``PRI``
       write), F24 (``clk_sample`` at ``c + 40``), F25 (``clk_audio``
       during the mute) and F22. Passes in the short form of ``make top-test`` at 253023f. After the
       ``clk_sample`` reset only the active select and the audio are
       compared, because the model cannot follow the reset

Timing at grade 7
-----------------

At speed grade 7 each seed of the release netlist missed a different clock by
a few per cent, and the path listing of the routed grade 7 runs showed the
same groups of paths within 10 % of their clocks on every seed, most of them
decisions that took their inputs from two places on the die, arithmetic of
many LUT levels in one cycle, or one reset or control net across the die. The
rows below take those paths out in the RTL, with every clock, gate count and
interval kept. Each changed unit was timed alone at grade 7 before and after
the change, and the figures are in its out-of-context record.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - T1
     - The audio shift setting reaches ``next_forward`` of the direction
       split through its rounding term, a 41-bit sum of three terms, a
       barrel shift and a 41-bit saturation in one cycle, 4.2 ns of logic
       in LUTs and carry chains. It missed ``clk_sample`` at grade 7 on
       seed 4 (59.55 MHz) and is the worst ``clk_sample`` path of the
       grade 8 run.
     - serious
     - The split registers the shift and its rounding term, adds the
       rounding to the centre tap while the taps run, and gives the sum,
       the shift and the saturation a cycle each. Its result comes one
       cycle later, eight cycles after the last tap. The coefficient takes
       its sign a stage after its magnitude. The interpolator's blend
       registers its operands before the difference and the rounded
       product before the sum, and still writes the last channel in the
       cycle that raises the answer.
     - ``make cosim-audio``, every frame equal to the model, and the
       top-level ``audio`` test. A simulation assertion stops the run when
       a channel is written after the answer, and it stopped the audio
       co-simulation with the answer raised two cycles early
   * - T2
     - The ADC register slice's address reaches the read multiplexer of both
       ADCs and the clears of their counters over one net of 4.88 ns across
       the die, and the read data is registered only behind the
       multiplexer. It missed ``clk_sample`` at grade 7 on seed 2 (62.05
       MHz, 1.71 ns logic and 14.41 ns routing). The lane check counters
       and their read multiplexer had added about 1,000 LUT4 to the block.
     - serious
     - The block registers each access (strobe, write, side, one select
       per register and the data bits in use) and answers in the second
       cycle after the strobe. The serial control still answers in the
       first. The counters clear through the flip-flops' synchronous reset
       instead of a LUT per bit, the lane error counters hold at 65,535 on
       their carry out, and the read data is an OR of the registers whose
       select is set. The block takes 1,039 LUT4 alone instead of 1,625,
       and every register reads as the interface specification gives it.
     - ``make cosim-lane-check``, which now checks each answer in its own
       cycle, ``make cosim-adc``, ``make cosim-adc-fourstate``, and the
       ``lane_check``, ``lane_window`` and ``lane_training`` tests of
       ``make top-test``
   * - T3
     - The target offset of the ADC control word reaches the aligner's slip
       decision straight from the destination register of the control
       crossing, which sits with the handshake rather than with the
       aligner. It missed ``adc_left.clk_adc`` at grade 7 on seed 1 (111.63
       MHz against 112.01).
     - moderate
     - The core registers the target offset once more in ``clk_adc`` beside
       the aligner, with the crossing word's reset and reset value (offset
       3). The aligner sees a new target one cycle later, in the same cycle
       as the retrain request of the same word. The crossing still ends at
       its destination register, so the crossing check classifies it as
       before.
     - ``make cosim-adc`` (training, target offsets and ADC domain resets of
       both receivers), ``make cosim-lane-check`` and the ``lane_step`` and
       ``lane_training`` tests of ``make top-test``. ``make crossings``
       needs a routed run and was not run
   * - T4
     - The ADC domain reset reaches the ``LOADN`` inputs of the nine
       ``DELAYF`` cells of a side from the last stage of the reset
       synchronizer in the core, one net of 5.94 ns across the die. It
       missed ``adc_right.clk_adc`` at grade 7 on seed 3 (106.20 MHz).
     - moderate
     - The last stage of the ADC reset is a ``reset_stage``, and the
       receiver builds one copy of it for each group of three lanes from the
       same request and the same earlier stage, as the sample pin resets
       are built. Every copy releases on the same edge as the core's reset.
       Every flip-flop on the request still shifts a constant or another of
       them, which is the structure the crossing check accepts as a reset
       synchronizer.
     - ``make cosim-adc`` (ADC domain resets of both sides with trained
       lanes), ``make cosim-adc-fourstate``, and the ``reset`` and
       ``soft_reset`` tests of ``make top-test``. ``make crossings`` was
       not run
   * - T5
     - The empty flag of the capture download FIFO comes from the FIFO's
       synchronized write pointer beside the SDRAM controller, and it went
       through the command parser's compare of its index with the count and
       through the idle count into the capture flags. It missed ``clk_usb``
       at grade 7 on seed 4 (98.05 MHz).
     - moderate
     - The parser decides a cycle ahead whether the capture may take
       another word and whether the next empty cycle ends it, and keeps both
       in registers beside a flag for the capture state, so the empty flag
       passes one LUT before the read strobe and the parser's enables. The
       parser takes the same words in the same cycles as before.
     - ``make cosim-host-bridge`` (198 checks), ``make reset-check-host``
       and the ``capture`` test of ``make top-test``

   * - T11
     - The event detector counted a result into its probe in one cycle from
       ``slot3``: the probe multiplexer of the hit counts, the test for gate
       0, a 7-bit increment and the compares with both gate limits, into
       the rise and candidate flags that decide the probe states. It missed
       ``clk_sample`` on seed 1 at 58.53 MHz (11 levels, one net of
       6.68 ns). The tracked idle level took a 33-bit difference, a shift
       by the idle shift and a 32-bit sum in one cycle (39 levels,
       67.88 MHz), and the decision compared each rise length with the
       length limit (68.73 MHz).
     - serious
     - The count of the probe is read in stage 3, and when the result in
       stage 4 belongs to the same probe its new count is taken instead.
       The gate 0 test is registered with it. The difference, the shift and
       the sum take a stage each, the sum feeding the idle write register.
       The length compare is registered every cycle, since the rise lengths
       change only at a decision and the limit only with the block settings.
       Every result, decision and idle level comes in the same cycle as
       before. The decision of slot 511 takes the block settings five
       cycles after the result, so no result may follow slot 511 within
       four cycles (the estimator gives one per 128).
     - ``make cosim-event-detector`` (4,039 checks) and the ``capture``
       test of ``make top-test``. A simulation assertion stops the run on a
       result within four cycles of slot 511, and it stopped the
       co-simulation with the idle cycles after each block cut from 12 to 2
   * - T12
     - The event register slice's address reached the 32-bit read
       multiplexer of the event registers, whose counter and last-event
       inputs come from the detector across the die. It missed
       ``clk_sample`` on seed 1 at 63.66 MHz over one net of 7.25 ns.
     - moderate
     - The counters, the last event and the probe states are copied into
       registers beside the multiplexer every cycle. A read returns them as
       they stood a cycle before its strobe and answers in the same cycle
       as before.
     - ``make cosim-host-bridge``, ``make reset-check-host`` and the
       ``capture`` test of ``make top-test``, which reads the event count
   * - T13
     - Every step of the profile fit's sequencer took the wait, the peek
       pause and the reset into its enables through one shared decode term,
       a net of 4.78 ns, and the stored coefficient was negated (72 bits)
       in the step that stores it. The step decision into ``store_value``
       and ``issue_*`` met ``clk_sample`` by 0.5 % on seed 2 (64.31 MHz,
       7 levels) and came within 10 % of it on three of the five runs.
     - moderate
     - A registered ``step_run`` flag is set a cycle ahead whenever neither
       hold applies, and the steps run on it alone. The wall separation and
       the signed coefficient are formed in registers ahead of the steps
       that store them, since the walls are fixed from ``S_FIT_ANGLE`` and
       the quotient is final in the cycle that ends the wait for the
       divider. Every step runs in the same cycle as before.
     - ``make cosim-profile-fit`` (120 rounds). A simulation assertion
       stops the run when ``step_run`` differs from the two holds, and it
       stopped the co-simulation in round 1 with the peek left setting
       only its pause
   * - T14
     - The gate slot of the collector reached the write address of the
       notch's wall locator RAM through the boundary decode of the record
       input and the choice of the entry, in one cycle. It came within
       10 % of ``clk_sample`` on seed 2 (69.89 MHz, 8 levels).
     - moderate
     - A locator result is held for a cycle and written then, with its
       entry chosen from the boundary of the cycle before. The snapshot of
       the entries is taken a cycle after the boundary to match, so the
       copies of probes 0 and 1 read the live entries, and the copy of
       probe 0 takes a result of the cycle before the boundary from the
       hold register. A result in the boundary cycle is still used from the
       next boundary and a result one cycle earlier at this one.
     - ``make cosim-clutter-notch``, with wall results from three cycles
       before to nine after the boundary record, in the boundary cycle and
       in the first cycle after reset
   * - T15
     - In the tracker engines the iteration count set the shift of ``x``
       and ``y`` (five multiplexer levels), the angle from its table and
       the pass kind, in the cycle of the 27-bit adders. It came within
       10 % of ``clk_sample`` in both seed 2 runs (67.20 MHz, 16 levels).
     - moderate
     - The shift is a one-hot word, and the angle and the vectoring flag
       are registers, each set a cycle ahead. Only the select of the shifted
       words and the adders lie between the ``x`` and ``y`` registers. An
       update takes the same cycles as before.
     - ``make cosim-clutter-notch``, every tracker report equal to the
       model, the slowest 359 cycles after its gate 63 as before
   * - T16
     - The reset copy of the profile fit (``rst_unit[24]``) reached the
       divider registers over a net of 6.03 ns (69.11 MHz on seed 2), and
       ``rst_sdram`` reached up to 114 end points in the capture ring over
       4.75 to 8.74 ns, which met ``clk_sdram`` by 0.6 % on seed 2
       (100.61 MHz).
     - moderate
     - The sequencer of the profile fit and the capture ring each take a
       ``reset_stage`` copy of their domain reset, which the placer can put
       beside them. It asserts with the domain reset and releases one edge
       after it. No input reaches the sequencer in that cycle: the pulse
       timer's first ``interval_start`` comes in the second cycle after the
       release, the echo and estimator posts need a whole input block, and
       the register crossing holds accesses for three more cycles. The ring
       is held by its crossing resets for two more edges, and the
       controller is initializing. The clocks specification says so.
     - ``make cosim-profile-fit``, ``make cosim-sdram`` (ten phases), and
       the ``reset`` test of ``make top-test`` with resets of
       ``clk_sample`` and ``clk_sdram`` in mid-stream. Pass
   * - T17
     - With the regions, grade 7 seed 4 missed ``clk_sample`` (62.46 MHz) on
       the profile fit's settings write decode, which gated the host strobe
       with ``rst``: a reset copy placed at (45,83) reached it over 5.35 ns
       and the decode fed the shadows and the read-back. A first fix took
       the reset from a copy beside the decode, released one edge after
       ``rst``. Its review showed that a write strobed in that edge was
       acknowledged and reached the shadow, whose decode had no reset term,
       but not the read-back, so a read returned the default while the fit
       used the written value.
     - moderate
     - The write decode carries no reset term at all. A write strobed in
       reset can reach only the read-back RAM, whose written bits the reset
       clears, and the acknowledge and the shadows keep their own reset.
       The copy was taken out again.
     - ``make cosim-profile-fit`` and the top-level reset tests of ``make
       top-test``. No place and route has been run with the final form
   * - T18
     - At grade 7 seed 1 of the netlist with the ADC start check,
       ``clk_usb`` missed (98.28 MHz) on the download reset crossing: its
       one OR of both resets sat in the SDRAM region with the ``clk_sdram``
       half, and ``rst_usb`` ran 5.56 ns to it and 3.59 ns back to the
       ``clk_usb`` synchronizer in the host region.
     - moderate
     - Each half of a crossing reset joins the two resets in a
       ``reset_join`` of its own, kept as a hierarchy, and the floorplan
       binds the ``clk_usb`` half's join to the host region.
     - Grade 7 seed 1 of the netlist of 1052ce0 meets ``clk_usb`` at
       120.83 MHz, with the join beside its synchronizer, and the crossing
       check passes at both grades (grade 7 record, run 29)
   * - T19
     - At grade 7 the sample PLL's lock output reaches the reset
       synchronizers of the right ADC in 9.78 to 9.84 ns, over the crossing
       check's bound of one ``clk_adc`` period (8.93 ns), on both seeds that
       routed. The stages of each group release within 0.04 ns of each
       other.
     - moderate
     - Each ADC reset request passes a two-stage reset synchronizer and a
       last stage in ``clk_sample``, bound to the edge region of its ADC,
       so the ``clk_adc`` release comes from a register beside the
       receiver and the lock has one ``clk_sample`` period to reach it.
     - ``make crossings-faults`` on grade 7 and grade 8 seed 1 of 1052ce0:
       both pass, the right ADC's synchronizers released in 1.31 and
       0.91 ns from the stage, the lock reaching the stage in 9.88 and
       8.44 ns of 15.62 ns (grade 7 record, run 29)
