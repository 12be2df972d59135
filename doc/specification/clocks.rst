Clocks and resets
-----------------

The top level (``flow_monitor_top``) holds the three PLLs, the reset
controller (``clock_reset``), the I/O cell registers and the wiring between the
units. Every unit runs on one of the seven clocks below, and no logic runs on
a clock divided in fabric. The pins of the clock inputs are in the pin and
bank plan, and the timing of the pins in the interface timing budgets.

Clocks
~~~~~~

=====================  ==========  ====================================  =============================================
Clock                  Frequency   Source                                Made by
=====================  ==========  ====================================  =============================================
``clk_sample``         64 MHz      ``sample_clk`` on ULC_GPLL0T_IN (C5)  sample PLL, CLKI_DIV 1, CLKFB_DIV 1,
                                                                         CLKOP_DIV 9 (576 MHz VCO)
``clk_sdram``          100 MHz     ``sample_clk``                        SDRAM PLL, CLKI_DIV 16, CLKFB_DIV 25,
                                                                         CLKOP_DIV 6 (4 MHz comparison, 600 MHz VCO)
``clk_sdram_shifted``  100 MHz     ``sample_clk``                        SDRAM PLL CLKOS, CLKOS_DIV 6, 240° after
                                                                         ``clk_sdram`` (drives the ``sdram_clk`` pin)
``clk_usb``            100 MHz     ``usb_clk`` on LRC_GPLL0T_IN (AD32)   USB PLL, CLKI_DIV 1, CLKFB_DIV 1, CLKOP_DIV 6
``clk_audio``          12.288 MHz  ``audio_clk`` on PCLKT3_1 (P28)       primary clock pin, no PLL
``clk_adc_left``       112 MHz     ``adc_left_bit_clk`` on PCLKT7_0      ECLKSYNCB and CLKDIVF in ``adc_receiver``
``clk_adc_right``      112 MHz     ``adc_right_bit_clk`` on PCLKT2_0     ECLKSYNCB and CLKDIVF in ``adc_receiver``
=====================  ==========  ====================================  =============================================

Every PLL feeds back from CLKOP through the global clock tree, so its output
is aligned with its input pin at the flip-flops. For ``clk_sample`` this puts
the DAC launch edge on the board's 64 MHz edge. For ``clk_usb`` it removes the
pad-to-register insertion delay, without which the FIFO chip's data would
change inside the input register's sampling window (see the USB FIFO
budget). Three of the four PLLs are used, each pinned to its corner by a
``BEL`` attribute: the sample PLL in the upper left corner on the dedicated
input of ``sample_clk``, the USB PLL in the lower right corner on the
dedicated input of ``usb_clk``, and the SDRAM PLL in the lower left corner
next to bank 6. The SDRAM PLL takes the sample clock through the fabric.

The ADC bit clocks, and so the 112 MHz domains, are locked to ``sample_clk``
on the board. ``clk_audio`` is free running.

Changing a clock
~~~~~~~~~~~~~~~~

A clock is defined in three places, and you must change all of them
together:

* the PLL parameters and the ``FREQUENCY_PIN_*`` attributes in
  ``rtl/clock_reset.v``,
* the ``clock port`` and ``clock net`` lines of ``constraints/pin_plan.txt``,
  from which ``make pin-table`` writes the ``FREQUENCY`` lines of the LPF,
* the target of the clock in ``EXPECTED_CLOCKS`` of ``flow/pnr_summary.py``,
  which fails a run whose report lacks the clock or misses its target.

The crossing check takes every period from the routed report, so its bounds
follow by themselves. The interface timing budgets take the periods of
``clk_sdram``, ``clk_usb``, ``clk_sample`` and ``clk_audio`` and the
``sdram_clk`` phase from their figure table, which you must edit and check
with ``make io-budget``.

The board clocks of the top-level testbench are set where ``TopBench`` builds
them in ``tb/top/top_bench.h``. The ratios that the units are built on, such
as seven ``clk_adc`` cycles to four of ``clk_sample``, are fixed by the
specification and cannot be changed here.

Resets
~~~~~~

Every domain has its own reset, asserted asynchronously and released on three
edges of its own clock by ``reset_sync``. You can reset one domain alone from
the host with the ``RESET`` register, and the table gives what else asserts
each reset.

==================  ================================================================
Domain              Reset asserted by
==================  ================================================================
``clk_sample``      sample PLL out of lock, or ``RESET`` bit 0
``clk_sdram``       SDRAM PLL out of lock, or ``RESET`` bit 3
``clk_usb``         USB PLL out of lock, or ``RESET`` bit 4
``clk_audio``       the first 15 audio clock cycles after configuration, or
                    ``RESET`` bit 5
``clk_adc_left``    sample PLL out of lock, or ``RESET`` bit 1 (released inside the
                    receiver on its own clock)
``clk_adc_right``   sample PLL out of lock, or ``RESET`` bit 2 (likewise)
==================  ================================================================

The reset requests of the two ADC domains leave the controller from a
``clk_sample`` stage of their own, which is placed in the edge region of its
ADC. A request asserts with the lock loss or the ``RESET`` bit and releases
three ``clk_sample`` edges after both have ended, and the receiver then
releases its domain on ``clk_adc``. The lock output of the sample PLL
reaches the far edge in more than one ``clk_adc`` period at grade 7, which
is why the release is taken from a register beside the receiver.

The sequencer of the profile fit (``clk_sample``) and the capture ring
(``clk_sdram``) lie far from their domain reset, so each takes its reset from a
copy placed beside it. A copy asserts with the domain reset and releases one
edge after it. Nothing reaches the sequencer in that cycle, and the ring's
crossing resets hold it for two more edges.

After configuration each PLL locks and releases the resets of its domains,
and ``clk_audio`` leaves reset after 15 of its cycles. Before you use the data
path, read ``STATUS`` until bits 0 to 2 (the three PLL locks), 3 and 4 (both
ADCs aligned) and 5 (SDRAM initialised) are set. In the top-level testbench
the ADCs align and the SDRAM is initialised within 400 µs.

A software reset arrives from the global registers as a pulse in
``clk_sample``. The controller stretches every request to 16 cycles of
``clk_sample`` with counters that no reset clears, so a reset of
``clk_sample`` by its own register still lasts the full width.

Every crossing between two domains is owned by one unit, which makes a pair of
crossing resets from the two domain resets with ``crossing_reset``. Both
halves are asserted while either domain is in reset and released on their own
clocks once both are out of it. Each half joins the two resets with an OR of its own,
so the join can be placed beside its synchronizer. The top level therefore hands every unit its
domain resets only.

================  ===========================================================  ==================
Crossing          Carried over it                                              Owner
================  ===========================================================  ==================
ADC and sample    sample FIFO storage read behind the Gray write pointer       ``adc_receiver``,
                  (``fifo.sync_write_pointer``), flush request and             one per ADC
                  acknowledge, slip toggle (``fifo.receive_slip``), control
                  word (67 bits) and status word (96 bits) on four-phase
                  handshakes (``control_crossing``, ``status_crossing``),
                  receiver and crossing resets
sample and SDRAM  tile and status buffers handed over by the full toggles      ``corner_turn``
                  (``ring.tile_crossing``) and freed by the written toggles
                  (``writer.crossing``), each tile's sequence number and kept
                  flags, FFT input windows with their ready and consumed
                  toggles, interval and slots, trigger toggle, capture
                  control request and status snapshot
                  (``registers.request_*``, ``ring.snapshot_*``), controller
                  and ring levels (``status_sync``), ignored and dropped
                  toggles, crossing reset
SDRAM and USB     capture download FIFO with Gray write and read pointers      ``corner_turn``
                  (``download_fifo``), crossing reset
USB and sample    register access (53 bits) and answer (34 bits) on a          ``host_bridge``
                  four-phase handshake (``crossing``), crossing reset
audio and sample  request, answer and missed toggles, the sixteen answer       ``audio_output``
                  words (256 bits), crossing reset
PLL lock and      lock into every domain reset and ``lock_sync``, and the      ``clock_reset``
reset requests    reset requests of ``clk_sample`` into the resets of
                  ``clk_sdram``, ``clk_usb``, ``clk_audio`` and both ADCs
``flash_miso``    SPI data into ``clk_usb``, sampled one cycle after the SPI   ``host_bridge``
                  clock edge that ``clk_usb`` makes
================  ===========================================================  ==================

The ADC lanes, ``sdram_dq``, ``usb_data``, ``usb_be`` and the two USB flags are
captured by I/O cell registers of the clock that the interface timing budgets
name, and are not crossings.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

The table below gives what a reset of one domain alone does to the others.
The details of each unit are in its own section.

==================  ==========================================================================
Reset alone         Effect
==================  ==========================================================================
``clk_sample``      Every 64 MHz unit returns to its reset state. The crossings to
                    ``clk_sdram``, ``clk_usb``, ``clk_audio`` and both ADC domains are held on
                    both sides, so the SDRAM path stops taking tiles and windows, the host
                    bridge answers register accesses with status 3, the I2S master plays
                    zero frames and both ADC FIFOs restart, flagged. The ADC serial
                    control sends its restore frame to both ADCs. ``clk_sdram``,
                    ``clk_usb`` and ``clk_audio`` stay out of reset.
``clk_sdram``       The SDRAM controller restarts its initialization. The sample/SDRAM and
                    SDRAM/USB crossings are held on both sides, so pulses that find no free
                    tile buffer meanwhile are overruns, flagged and counted, a tile whose
                    write the reset cut is written again, and the capture download reports
                    empty. ``clk_sample`` and ``clk_usb`` keep running.
``clk_usb``         The bridge, parser and flash programmer restart. The USB/sample and
                    SDRAM/USB crossings are held on both sides. Nothing in ``clk_sample``
                    is disturbed.
``clk_audio``       The I2S master restarts a frame from the left channel. Only the
                    audio/sample crossing is held.
ADC domain          The receiver returns its lane delays to 0, moves them back to their
                    targets and then retrains, and its FIFO restarts by the common fill
                    rule with the slip flag set.
==================  ==========================================================================

No port accepts a transfer while the logic behind it is in reset. The I/O cell
registers of a domain are cleared or preset by its reset to the idle level
of their pin:

===========================================  =========================================
Pins                                         Level during reset
===========================================  =========================================
``sdram_cs_n``, ``sdram_ras_n``,             1 (deselect, no command)
``sdram_cas_n``, ``sdram_we_n``
``sdram_cke``                                1 (a reset may come while rows are open)
``sdram_dqm``                                1111
``sdram_ba``, ``sdram_a``                    0
``sdram_dq``, ``usb_data``, ``usb_be``       released (tristate register preset)
``usb_wr_n``, ``usb_rd_n``, ``usb_oe_n``,    1
``usb_siwu_n``, ``usb_reset_n``
``usb_txe_n``, ``usb_rxf_n`` (inputs)        read as 1, so no transfer is seen
``dac0_data`` to ``dac7_data``, I2S          0
``adc_spi_cs_n``                             11
``adc_spi_sclk``                             0
``adc_spi_sdio``, ``reconfig_n``             released
===========================================  =========================================

Checking the crossings
~~~~~~~~~~~~~~~~~~~~~~

``flow/crossings.py`` checks the routed design against the table above. Run
``make crossings`` after ``make pnr`` (``CROSSINGS_RUN`` names another run
folder, and ``CROSSINGS_GRADE`` its speed grade). It reloads the routed JSON in
nextpnr, takes the routed delay of every connection, and finds every
flip-flop, I/O register and RAM port whose data, enable or reset input is
reached from another clock or a pin through logic only. A data input is
accepted without a declaration only where it is the first stage of a
``sync_bits`` chain fed straight from a register, and a reset input only where
it drives a ``reset_sync`` chain. Every other crossing must be declared in
``flow/crossings_allow.txt`` with its kind, its qualifying register and a
one-line reason, and a declared handshake fails unless its qualifier drives
the capturing register's enable or data logic. Each synchronized crossing is
bounded as follows, with T the period of the clock named:

=====================  ==========================================================
Kind                   Bound on the routed delay, clock-to-q included
=====================  ==========================================================
level or toggle        T of the destination, so that the level is taken within the
                       latency that the unit states, one sampling cycle included
reset synchronizer     T of the destination, so that the release reaches every
                       stage of the chain in the same cycle
Gray pointer           T of the faster clock, for every bit and for the skew
                       between the bits, so that at most one bit is in flight
                       when the pointer is sampled
handshake word         N × T of the destination, where N counts the destination
                       registers from the request's first stage to the qualifier
                       (2 for ``sync_bits``, 3 for a toggle receiver, 4 with one
                       more register such as ``ring.queued``), because the word is
                       launched no later than the request
RAM read               N × T of the destination after the declared
                       synchronizer, over the LUT read and the route to the
                       register (inside a block RAM the path is not measured)
=====================  ==========================================================

Figure                               Value      Note
===================================  =========  ========================================
output register clock to pad         3.0-5.0    assumed, LVCMOS33 8 mA
clock and data output skew           ±0.5       assumed, same bank and drive
input register setup, hold at pad    1.0, 0.5   assumed
board trace                          0.5        assumed, each way
SDRAM tIS, tIH                       1.5, 0.8   assumed (-7 grade SDR SDRAM)
SDRAM tAC (CAS 3), tOH               5.4, 3.0   assumed
FIFO chip clock to output            1.0-7.0    assumed (245 synchronous mode)
FIFO chip setup, hold                1.0, 0.0   assumed
DAC setup, hold                      2.0, 1.5   assumed
``DELAYF`` tap step                  0.025      assumed, 127 taps
===================================  =========  ========================================

SDRAM write. The pin clock runs 240° after ``clk_sdram`` (CLKOS_CPHASE 6
against CLKOP_CPHASE 2, four VCO periods of 1.67 ns), so it leads the command
and data pins by L = 3.3 ns. Clock and data leave through the same kind of
output register, so the SDRAM edge that captures a word launched at 0 comes
10 - 3.3 ± 0.5 = 6.7 ± 0.5 ns after the data. The setup margin is
6.2 - 1.5 = 4.7 ns and the hold margin is L - 0.5 - 0.8 = 2.0 ns.

SDRAM read. The SDRAM clock edge reaches the chip 0.2 to 2.2 ns after the FPGA
edge (-3.3 ns, plus 3.0 to 5.0 ns output delay, plus 0.5 ns trace). New data
is back at the FPGA pins 6.1 to 8.1 ns after the FPGA edge, and the word after
it arrives no earlier than 13.7 ns. The input register at the next edge
(10 ns) sees a setup margin of 10 - 8.1 - 1.0 = 0.9 ns and a hold margin of
13.7 - 10 - 0.5 = 3.2 ns.

The lead L moves the write hold and the read setup margins together, one for
one, against the write setup and read hold margins. A step of the PLL phase
is 1.67 ns (CPHASE) or 0.21 ns (FPHASE), so the phase can be set again from
the measured board figures without touching the controller.

USB. With the PLL the FPGA edge coincides with the chip's clock at the pin.
Every USB signal is launched or captured by its I/O cell register, so the
figures below hold for every pin, ``usb_data``, ``usb_be``, the strobes and
the two flags alike. The chip's outputs change 1.0 to 7.0 ns after an edge
plus 0.5 ns of trace, so the input register sees a setup margin of
10 - 7.5 - 1.0 = 1.5 ns and a hold margin of 1.5 - 0.5 = 1.0 ns. Without the
PLL the clock tree delay of about 4 ns would land the sampling edge inside
the data change. Outputs reach the chip 3.5 to 5.5 ns after the edge, a
setup margin of 10 - 5.5 - 1.0 = 3.5 ns and a hold margin of 3.5 - 0.0 =
3.5 ns.

The bus turns round without contention. The bridge releases ``usb_data``
and ``usb_be`` one cycle before it asserts ``usb_oe_n``, and the chip drives
the bus only from the cycle after it samples ``usb_oe_n`` low. The release is
at the pins 5.0 ns after one edge, and the chip drives no earlier than 1.0 ns
after the edge two cycles later, a margin of 20 + 1.0 - 5.0 = 16 ns. After a
read the bridge negates ``usb_oe_n`` and drives again two cycles later. The
chip samples ``usb_oe_n`` high one edge before the FPGA's drive is launched,
so it has 10 + 3.0 = 13 ns to release the bus. The chip's release time is
not among the assumed figures and must be checked against its data sheet.

DAC. The DACs take the board's 64 MHz clock, to which ``clk_sample`` is
aligned. Data arrives 3.5 to 5.5 ns after the edge, a setup margin of
15.6 - 5.5 - 2.0 = 8.1 ns and a hold margin of 3.5 - 1.5 = 2.0 ns.

ADC serial port. Its budget and its assumed ADC figures are in the ADC serial
control section, because they depend on the frame timing stated there. The
only timing of ``reconfig_n`` is its pulse width, which exceeds the assumed
minimum of ``PROGRAMN`` many times over.

Pins and banks
~~~~~~~~~~~~~~

The pin plan ``constraints/pin_plan.txt`` names, for each port, its bank, I/O
standard, clock and I/O register, and ``flow/pin_table.py`` assigns the balls
from the Trellis database of the LFE5U-85F in the CABGA756 package. It writes
``constraints/flow_monitor.lpf`` and the port table of the interface document.
Clock inputs sit on their dedicated balls. The other balls of an interface
are taken nearest to its clock ball, and the two ADCs take true/complement
pairs only. Run ``make pin-table`` after a change of the plan and commit both
outputs.

The LVDS inputs use the device standard ``LVDS`` with the on-chip 100 Ω
termination (``DIFFRESISTOR=100``). The bitstream packer has no ``LVDS25``
standard, and ``flow/check_pins.py`` rejects any standard outside the list
that the device knows. The check also fails on a port bit without a ball or
a standard, a ball used twice, a ball outside the package, a standard that
does not match its bank voltage, a clock input off its dedicated ball and a
clock input without a ``FREQUENCY``.

Floorplan
~~~~~~~~~

The logic is placed by the static placer without regions. Two groups of
block RAMs are fixed by ``flow/ram_placement.py``, which runs in nextpnr
before placement, because the placer spread them along their rows and the
trees that feed them became the longest and most congested nets.

======================  ===========================================  ====================================================
RAMs                    Sites                                        Reason
======================  ===========================================  ====================================================
spectra bank, 64        EBR rows Y46 and Y70, columns 22 to 93,      each read group of four RAMs and each quarter of 16
                        16 neighbouring sites per quarter            sits together, next to the spectra store
tile buffer, 32         EBR row Y82, the first 32 sites from         the read address of the SDRAM controller in the lower
                        column 4                                     left corner reaches every RAM
======================  ===========================================  ====================================================

The script fails if it does not find exactly these RAMs by name. The other
block RAMs, among them the front ends' delay lines on the row at Y22, are left
to the placer. The tile buffer takes no site outside its own row, because
sites taken on Y70 pushed other RAMs onto Y22 and the front ends' delay lines
away from their logic.

``flow/floorplan.py`` holds regions for the edge units (the front ends and ADC
receivers of each side, the SDRAM path next to bank 6, the host side next to
bank 3), sized as the floorplan part of the specification gives them, and
runs the RAM placement first. You can place with them by naming the script
in ``PNR_FLOORPLAN``. The gate stream crosses from both edges to the centre
through the registered stages of the collector, which the front-end section
states.
=======
The check fails on an undeclared crossing, a LUT between a source register and
a first stage, a first stage that feeds anything but the second stage, a bus of
one source register that passes plain synchronizers without a Gray
declaration, a bound exceeded, a crossing on a clock without a period, a
declaration that matches nothing, and any part of its input that it cannot
read. ``make crossings-faults`` plants six such faults in copies of the inputs
and passes only if each of them fails.
