Pulse timer, front end and transmit registers
---------------------------------------------

The pulse timer has its registers in the global range, and each probe has its
front end settings at offsets 0x00 to 0x0F and its transmit settings at 0x20
and 0x21 of its range, with its burst program at ``0x30000 + 0x400 k``. Every
register is 32 bits wide. Unused bits read as 0 and ignore writes, and an
address in these ranges with no register reads as 0. "Boundary" in the tables
means that the shadow is loaded at the next interval boundary after the probe
is marked pending (see "Settings and mode changes" in the specification), and
"now" means at the clock edge that ends the strobe cycle.

Every register answers one cycle after its strobe, and the burst program three
cycles after.

To change the mode of a probe, write its shadows, then write its bit to
``APPLY``. The change takes effect at the next interval boundary, and you can
see that it has by reading ``GENERATION`` or the active copies at 0x08 to
0x0D. The first pulse after the change carries the settings-change flag in its
status word. To change the pulse interval, write ``PRI``, which applies to
every probe at once.

To switch a probe to its other frequency, program the burst bank of that
frequency, write ``FREQ_SELECT``, read it back, and then write the probe's bit
of ``APPLY``. The new frequency and bank start with the fire of the boundary
pulse, and the switch is a mode change of that probe alone. Confirm it by
reading the active select at probe+0x0A, because ``GENERATION`` also steps at
a load that leaves the select unchanged. The frequency switch section of the
specification gives what every result does across it, including the invalid
spectra and the flow hold of ``4 + floor(S / 32)`` intervals.

Pulse timer
~~~~~~~~~~~

===========  ==============  =====  ==========  ======  ==========================================  ========
Address      Field           Bits   Reset       Access  Effect                                      When
===========  ==============  =====  ==========  ======  ==========================================  ========
0x00010      ``PRI``         15:0   5120        R/W     pulse interval in cycles, read back as      boundary
                                                        written, and marks every probe pending
0x00011      ``PRI_ACTIVE``  15:0   5120        R       interval in use (5,120 to 65,535)           --
0x00012      ``APPLY``       7:0    0           R/W     a 1 marks a probe pending, reads the        now
                                                        pending mask
0x00013      ``GENERATION``  31:0   0           R       settings generation, probe ``k`` in bits    --
                                                        ``4k+3:4k``
0x00014      ``PULSE``       31:0   --          R       current pulse number                        --
===========  ==============  =====  ==========  ======  ==========================================  ========

Writing 0 to a bit of ``APPLY`` does not clear a pending probe. A ``PRI`` write
below 5,120 is kept in the shadow but loads as 5,120.

Front end
~~~~~~~~~

"probe" is ``0x01000 + 0x100 k``. Lengths and decimations are stored minus
one, so every value of a field is legal. The legal combinations, and what
happens outside them, are in the specification.

====================  ====================  =====  ============  ======  ====================================  ========
Address               Field                 Bits   Reset         Access  Effect                                When
====================  ====================  =====  ============  ======  ====================================  ========
probe+0x00            ``FREQ0``             31:0   0x08000000    R/W     DDS frequency word 0 (2 MHz)          boundary
probe+0x01            ``FREQ1``             31:0   0x10000000    R/W     DDS frequency word 1 (4 MHz)          boundary
probe+0x02            ``FREQ_SELECT``       0      0             R/W     1 selects ``FREQ1`` and burst bank    boundary
                                                                         1, 0 ``FREQ0`` and bank 0
probe+0x03            ``LENGTH``            5:0    15            R/W     ``N1 - 1``                            boundary
probe+0x03            ``LENGTH``            13:8   7             R/W     ``N2 - 1``                            boundary
probe+0x03            ``LENGTH``            21:16  3             R/W     ``N3 - 1``                            boundary
probe+0x03            ``LENGTH``            29:24  1             R/W     ``N4 - 1``                            boundary
probe+0x04            ``DECIMATION``        3:0    3             R/W     ``K1 - 1``                            boundary
probe+0x04            ``DECIMATION``        11:8   1             R/W     ``K2 - 1``                            boundary
probe+0x04            ``DECIMATION``        19:16  1             R/W     ``K3 - 1``                            boundary
probe+0x04            ``DECIMATION``        27:24  0             R/W     ``K4 - 1``                            boundary
probe+0x05            ``GATE_DELAY``        9:0    64            R/W     stage 4 outputs before gate 0         boundary
probe+0x05            ``GATE_SHIFT``        18:16  1             R/W     stage 4 right shift ``G``             boundary
probe+0x08 to 0x0D    active values         31:0   as 0x00 to    R       values in use, in the layout of       --
                                                   0x05                  0x00 to 0x05
probe+0x0E            ``STATUS``            15:0   0             R       status word of the last complete      --
                                                                         pulse
probe+0x0F            ``GATE_OVERRUN``      0      0             R/W1C   a pulse ended with fewer than 64      now
                                                                         gates stored
====================  ====================  =====  ============  ======  ====================================  ========

Transmit sequencer
~~~~~~~~~~~~~~~~~~

=======================  ====================  =====  =====  ======  =================================  ========
Address                  Field                 Bits   Reset  Access  Effect                             When
=======================  ====================  =====  =====  ======  =================================  ========
probe+0x20               ``TX_ENABLE``         0      0      R/W     plays the burst at every fire      boundary
probe+0x21               ``TX_ENABLE_ACTIVE``  0      0      R       enable in use                      --
0x30000 + 0x400 k + w    ``PROGRAM``           17:0   --     R/W     word ``w`` of the burst program,   now
                                                                     bank ``w div 512``
=======================  ====================  =====  =====  ======  =================================  ========

The burst program is not cleared by a reset. Its word format is in the
specification.

Requests that meet
~~~~~~~~~~~~~~~~~~

=============================================  ==============================================
Requests                                       Outcome
=============================================  ==============================================
``APPLY`` or ``PRI`` strobe in the last cycle  loaded at that boundary. At the decoder
of pulse ``32 m - 1``                          this is cycle ``P - 3`` of the pulse
``APPLY`` or ``PRI`` strobe in the fire cycle  loaded at the next boundary, 32 pulses later
of pulse ``32 m``
shadow write strobed in the fire cycle of a    the load takes the old shadow, and the new
boundary that loads the probe                  value waits for the next load. For
                                               ``FREQ_SELECT`` the boundary is a mode change
                                               without a switch
``FREQ_SELECT`` written without ``APPLY``      loaded at the next boundary that loads the
                                               probe, which includes every ``PRI`` write
``FREQ_SELECT`` and ``PRI`` loaded at one      one mode load, one settings-change pulse and
boundary                                       one generation step of the probe. Every other
                                               probe is loaded at that boundary too
``FREQ_SELECT`` written, then a reset of       the shadow keeps the new select, which loads
``clk_usb`` before ``APPLY``                   at the next load of the probe
two ``APPLY`` writes before one boundary       the masks are ORed
``GATE_OVERRUN`` set and cleared in one cycle  the flag stays set
host write to the program word that the        the word played in that cycle is undefined,
sequencer fetches in the same cycle            and so is any loop that it starts
host read of the program during a burst        no effect on the burst
=============================================  ==============================================

To change a program safely, write the bank that the probe does not use, or
disable the probe and wait for the boundary first.

Ports
~~~~~

The units sit in ``clk_sample`` and share its reset. The timing bus and the
gate record stream are those of the specification, and the register ports
those of the interface. The table gives the other ports, with the unit that
has each (timer, front end ``fe``, collector or sequencer ``tx``).

========================  =====  ==========  ==================================================
Port                      Bits   Unit        Meaning
========================  =====  ==========  ==================================================
``pulse_interval``        16     timer out   active pulse interval
``adc_word``              16     fe in       sample word of the probe
``adc_started``           1      fe in       the ADC FIFO is running, a word while it is low
                                             counts as frame loss
``adc_phase``             4      fe in       sample-phase count of the probe's ADC
``pulse_parity``          1      fe in       ``pulse_number[0]``
``freq_select``           1      fe out      active frequency select, to the sequencer,
                                             changes at the edge that ends the fire cycle
``active_frequency``      32     fe out      active frequency word of the selected frequency
``active_spacing``        16     fe out      gate spacing ``D``, saturated at 65,535, settled
                                             32 cycles after a load
``read_enable``           1      fe in       the collector reads this probe (8 bits from the
                                             collector)
``read_gate``             6      fe in       gate to read (``read_gate_left`` for probes 0 to
                                             3, ``read_gate_right`` for 4 to 7)
``record``                52     fe out      ``{status[15:0], i[17:0], q[17:0]}`` three cycles
                                             after the read, 0 when not read (416 bits into
                                             the collector, probe 0 lowest)
``gates_done``            1      fe out      last gate of the pulse made, until the next fire
                                             (to ``adc_serial_control``)
``dac_data``              14     tx out      DAC word, registered, for the I/O-cell registers
========================  =====  ==========  ==================================================
