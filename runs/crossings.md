# Clock crossings of the grade 8 run

`make crossings` checked the routed design of commit c61dab4 at grade 8, seed 1, in which every clock met its target. The run folder was given with `CROSSINGS_RUN`, because this checkout's build folder held no routed run of its own. nextpnr 0.11.1 reloads the JSON that `--write` left, with its placement and routing, when it is given with `--run`, which replaces the flow, so nothing is placed or routed again. `flow/crossings_dump.py` then takes `ctx.getNetinfoRouteDelay` for every connection, and `flow/crossings.py` classifies and bounds the crossings. The reload and dump take about 3 minutes and the check about 10 s.

The dump was tested against the report before anything was classified. The 82 routed connections on the critical paths of `report.json` have the same delay in the dump to 0.001 ns. For each of the 12 clock pairs, the worst path that nextpnr prints ends at a register input that the check lists as a crossing, and the check's figure for it is equal in 11 pairs and 0.11 ns higher in the twelfth, because the carry arcs from C and D to FCO appear in no report path and take the slowest arc to FCO:

```
crossings: 82 routed connections of report.json agree with the dump
crossings: clk_sample -> clk_sdram: 6.152 ns here, 6.040 ns in nextpnr
crossings: clk_sdram -> clk_usb: 5.379 ns here, 5.379 ns in nextpnr
crossings: PASS, 91 groups, 4097 crossing inputs
```

Every one of the 4,097 crossing inputs is synchronized, declared or an I/O register on its own interface clock, and none is over its bound. The reset chains come closest to their bounds: the PLL lock into the 31 copies of the `clk_sample` reset (8.92 of 15.62 ns, through the request logic of `clock_reset`), the lock into the `clk_usb` resets (5.55 of 10 ns) and the `clk_sdram` reset into the `clk_usb` half of `memory.sdram_usb_reset` (5.38 of 10 ns). Every other crossing stays under 28 % of its bound, the nearest being the PLL lock into `lock_sync` (4.22 of 15.62 ns) and the left ADC write pointer (2.04 of 8.93 ns, skew 0.89 ns). The longest handshake path is the tile sequence number that `memory.ring` compares across both buffers (6.15 of 40 ns).

Two faults of the first version of the check were found on this run and fixed before the table below. A first stage was taken as any register with one flip-flop load, which made the bus registers of `host.crossing` and the window words of `memory.windows` look like synchronizers fed through logic, so a first stage now also needs the `sync_bits` name. Every LUT and carry arc was given the slowest LUT delay of the report, which put the tile sequence path at 13.44 ns where nextpnr has 6.04 ns, so each arc now takes its own figure from the report.

| Figure (ns) | Slowest LUT for every arc | Arc delays from the report |
|---|---|---|
| `memory.ring` after `ring.queued` | 13.44 | 6.15 |
| nextpnr's worst `clk_sample` to `clk_sdram` path | 6.04 | 6.04 |
| `memory.download_fifo.storage` read | 4.02 | 3.40 |
| PLL lock into `clocks.sample_reset_copies` | 9.07 | 8.92 |

The check was seen to fail on bad input. `make crossings-faults` plants six faults in copies of its inputs and passes only because the check fails on each:

| Planted fault | Check output |
|---|---|
| a LUT between `download_fifo.write_gray` and the first stage of `sync_write_ptr` | logic between the source register and the first stage |
| `clk_usb` constrained to 1000 MHz in the report | 10 groups over their bound |
| `clk_usb` removed from the report's clocks | 11 groups without a bound, no period for one of its clocks |
| the register bus access line removed from the allow list | 53 inputs unsynchronized |
| the audio answer qualified by `take_request` instead of `take_answer` | no qualifier in the enable or data cone, 256 inputs |
| the Gray line of the download FIFO write pointer removed | bus synchronized bit by bit without a Gray declaration |

A missing dump and a truncated dump both end in `crossings: FAIL, cannot read the input`.

Some things were not checked. No routed grade 7 design existed, so grade 7 is unchecked. The check proves the structure of a crossing and its routed delay, not that a pointer really is Gray-coded or that a handshake source holds its word, which are declared and left to the RTL and the testbench. The path inside a block RAM from write to read is not measured, nor the write-to-output delay of a distributed RAM, whose figure starts at the RAM output. One clock-to-q figure (0.395 ns) serves every register, the setup time of the capturing register is not added (0.29 ns at most in the report), and the pins in I/O registers are covered by the interface budgets, not by this check.

## Crossings of c61dab4, grade 8, seed 1

| Crossing group | Source | Destination | Bits | Kind | Worst (ns) | Skew (ns) | Bound (ns) | Verdict | Note |
|---|---|---|---|---|---|---|---|---|---|
| adc_left.core.fifo.sync_write_pointer | clk_adc_left | clk_sample | 5 | Gray pointer | 2.04 | 0.89 | 8.93 | pass |  |
| adc_right.core.fifo.sync_write_pointer | clk_adc_right | clk_sample | 5 | Gray pointer | 1.23 | 0.26 | 8.93 | pass |  |
| memory.download_fifo.sync_read_ptr | clk_usb | clk_sdram | 5 | Gray pointer | 1.75 | 0.62 | 10.00 | pass |  |
| memory.download_fifo.sync_write_ptr | clk_sdram | clk_usb | 5 | Gray pointer | 1.55 | 0.64 | 10.00 | pass |  |
| adc_left.core.fifo.storage | clk_adc_left | clk_sample | 57 | RAM read | 1.84 | - | 31.25 | pass | after adc_left.core.fifo.sync_write_pointer |
| adc_right.core.fifo.storage | clk_adc_right | clk_sample | 57 | RAM read | 1.60 | - | 31.25 | pass | after adc_right.core.fifo.sync_write_pointer |
| memory.download_fifo.storage | clk_sdram | clk_usb | 32 | RAM read | 3.40 | - | 20.00 | pass | after memory.download_fifo.sync_write_ptr |
| memory.status_buffers.memory | clk_sample | clk_sdram | 16 | RAM read | - | - | 20.00 | pass | after memory.ring.tile_crossing[*].full_receive |
| memory.tile_buffers.memory | clk_sample | clk_sdram | 32 | RAM read | - | - | 20.00 | pass | after memory.ring.tile_crossing[*].full_receive |
| memory.window_buffers.memory | clk_sdram | clk_sample | 32 | RAM read | - | - | 31.25 | pass | after memory.windows.crossing[*].ready_receive |
| adc_left.core.control_crossing | clk_sample | clk_adc_left | 67 | handshake | 1.57 | 0.80 | 17.86 | pass | after adc_left.core.control_crossing.sync_request.q |
| adc_left.core.status_crossing | clk_adc_left | clk_sample | 96 | handshake | 1.84 | 1.06 | 31.25 | pass | after adc_left.core.status_crossing.sync_request.q |
| adc_right.core.control_crossing | clk_sample | clk_adc_right | 67 | handshake | 1.88 | 1.12 | 17.86 | pass | after adc_right.core.control_crossing.sync_request.q |
| adc_right.core.status_crossing | clk_adc_right | clk_sample | 96 | handshake | 2.23 | 1.47 | 31.25 | pass | after adc_right.core.status_crossing.sync_request.q |
| audio.master | clk_sample | clk_audio | 256 | handshake | 1.55 | 0.79 | 244.14 | pass | after audio.take_answer.event_out |
| host.crossing | clk_sample | clk_usb | 34 | handshake | 1.95 | 0.71 | 20.00 | pass | after host.crossing.sync_acknowledge.q |
| host.crossing | clk_usb | clk_sample | 53 | handshake | 1.61 | 0.70 | 31.25 | pass | after host.crossing.sync_request.q |
| memory.registers | clk_sdram | clk_sample | 148 | handshake | 2.23 | 1.46 | 46.88 | pass | after memory.registers.ack_receive.event_out |
| memory.ring | clk_sample | clk_sdram | 47 | handshake | 6.15 | 4.98 | 40.00 | pass | after memory.ring.queued |
| memory.ring | clk_sample | clk_sdram | 57 | handshake | 4.64 | 3.67 | 40.00 | pass | after memory.ring.request_pending |
| memory.windows | clk_sdram | clk_sample | 36 | handshake | 2.07 | 1.07 | 62.50 | pass | after memory.windows.window_ready |
| host.flash | pin | clk_usb | 1 | interface | 4.36 | - | - | allowed | SPI data, sampled one clk_usb cycle after the rising SPI clock that clk_usb makes |
| adc_left_frame | pin | clk_adc_left | 1 | pin interface | 0.05 | - | - | allowed |  |
| adc_left_lane[*] | pin | clk_adc_left | 8 | pin interface | 0.05 | - | - | allowed |  |
| adc_right_frame | pin | clk_adc_right | 1 | pin interface | 0.05 | - | - | allowed |  |
| adc_right_lane[*] | pin | clk_adc_right | 8 | pin interface | 0.05 | - | - | allowed |  |
| sdram_dq[*] | pin | clk_sdram | 32 | pin interface | 0.05 | - | - | allowed |  |
| usb_be[*] | pin | clk_usb | 4 | pin interface | 0.05 | - | - | allowed |  |
| usb_data[*] | pin | clk_usb | 32 | pin interface | 0.05 | - | - | allowed |  |
| usb_rxf_n | pin | clk_usb | 1 | pin interface | 0.05 | - | - | allowed |  |
| usb_txe_n | pin | clk_usb | 1 | pin interface | 0.05 | - | - | allowed |  |
| adc_left.core.adc_reset | clk_sample | clk_adc_left | 3 | reset synchronizer | 1.79 | - | 8.93 | pass |  |
| adc_left.core.adc_reset | PLL lock | clk_adc_left | 3 | reset synchronizer | 2.38 | - | 8.93 | pass |  |
| adc_left.core.cross_reset | clk_adc_left | clk_sample | 3 | reset synchronizer | 4.57 | - | 15.62 | pass |  |
| adc_left.core.cross_reset | clk_sample | clk_adc_left | 3 | reset synchronizer | 2.34 | - | 8.93 | pass |  |
| adc_right.core.adc_reset | clk_sample | clk_adc_right | 3 | reset synchronizer | 1.91 | - | 8.93 | pass |  |
| adc_right.core.adc_reset | PLL lock | clk_adc_right | 3 | reset synchronizer | 3.30 | - | 8.93 | pass |  |
| adc_right.core.cross_reset | clk_adc_right | clk_sample | 3 | reset synchronizer | 2.64 | - | 15.62 | pass |  |
| adc_right.core.cross_reset | clk_sample | clk_adc_right | 3 | reset synchronizer | 1.44 | - | 8.93 | pass |  |
| audio.cross_reset | clk_sample | clk_audio | 3 | reset synchronizer | 2.85 | - | 81.38 | pass |  |
| audio.cross_reset | clk_audio | clk_sample | 3 | reset synchronizer | 2.51 | - | 15.62 | pass |  |
| clocks.audio_pin_reset | clk_sample | clk_audio | 3 | reset synchronizer | 2.06 | - | 81.38 | pass |  |
| clocks.audio_reset | clk_sample | clk_audio | 3 | reset synchronizer | 2.06 | - | 81.38 | pass |  |
| clocks.sample_pin_reset | PLL lock | clk_sample | 3 | reset synchronizer | 8.08 | - | 15.62 | pass |  |
| clocks.sample_reset | PLL lock | clk_sample | 2 | reset synchronizer | 8.25 | - | 15.62 | pass |  |
| clocks.sample_reset_copies[*].stage | PLL lock | clk_sample | 31 | reset synchronizer | 8.92 | - | 15.62 | pass |  |
| clocks.sample_reset_main | PLL lock | clk_sample | 1 | reset synchronizer | 7.72 | - | 15.62 | pass |  |
| clocks.sdram_pin_reset | clk_sample | clk_sdram | 3 | reset synchronizer | 2.76 | - | 10.00 | pass |  |
| clocks.sdram_pin_reset | PLL lock | clk_sdram | 3 | reset synchronizer | 4.21 | - | 10.00 | pass |  |
| clocks.sdram_reset | clk_sample | clk_sdram | 3 | reset synchronizer | 2.76 | - | 10.00 | pass |  |
| clocks.sdram_reset | PLL lock | clk_sdram | 3 | reset synchronizer | 4.21 | - | 10.00 | pass |  |
| clocks.usb_pin_reset | clk_sample | clk_usb | 3 | reset synchronizer | 2.48 | - | 10.00 | pass |  |
| clocks.usb_pin_reset | PLL lock | clk_usb | 3 | reset synchronizer | 5.55 | - | 10.00 | pass |  |
| clocks.usb_reset | clk_sample | clk_usb | 3 | reset synchronizer | 2.48 | - | 10.00 | pass |  |
| clocks.usb_reset | PLL lock | clk_usb | 3 | reset synchronizer | 5.55 | - | 10.00 | pass |  |
| host.crossing.cross_reset | clk_usb | clk_sample | 3 | reset synchronizer | 2.73 | - | 15.62 | pass |  |
| host.crossing.cross_reset | clk_sample | clk_usb | 3 | reset synchronizer | 2.53 | - | 10.00 | pass |  |
| memory.sample_sdram_reset | clk_sample | clk_sdram | 3 | reset synchronizer | 3.45 | - | 10.00 | pass |  |
| memory.sample_sdram_reset | clk_sdram | clk_sample | 3 | reset synchronizer | 3.27 | - | 15.62 | pass |  |
| memory.sdram_usb_reset | clk_sdram | clk_usb | 3 | reset synchronizer | 5.38 | - | 10.00 | pass |  |
| memory.sdram_usb_reset | clk_usb | clk_sdram | 3 | reset synchronizer | 3.53 | - | 10.00 | pass |  |
| adc_left.core.control_crossing.sync_acknowledge | clk_adc_left | clk_sample | 1 | synchronizer | 1.16 | - | 15.62 | pass |  |
| adc_left.core.control_crossing.sync_request | clk_sample | clk_adc_left | 1 | synchronizer | 0.78 | - | 8.93 | pass |  |
| adc_left.core.fifo.receive_slip | clk_adc_left | clk_sample | 1 | synchronizer | 1.37 | - | 15.62 | pass |  |
| adc_left.core.fifo.sync_flush_acknowledge | clk_adc_left | clk_sample | 1 | synchronizer | 1.20 | - | 15.62 | pass |  |
| adc_left.core.fifo.sync_flush_request | clk_sample | clk_adc_left | 1 | synchronizer | 1.03 | - | 8.93 | pass |  |
| adc_left.core.status_crossing.sync_acknowledge | clk_sample | clk_adc_left | 1 | synchronizer | 1.06 | - | 8.93 | pass |  |
| adc_left.core.status_crossing.sync_request | clk_adc_left | clk_sample | 1 | synchronizer | 1.16 | - | 15.62 | pass |  |
| adc_right.core.control_crossing.sync_acknowledge | clk_adc_right | clk_sample | 1 | synchronizer | 0.92 | - | 15.62 | pass |  |
| adc_right.core.control_crossing.sync_request | clk_sample | clk_adc_right | 1 | synchronizer | 1.16 | - | 8.93 | pass |  |
| adc_right.core.fifo.receive_slip | clk_adc_right | clk_sample | 1 | synchronizer | 0.98 | - | 15.62 | pass |  |
| adc_right.core.fifo.sync_flush_acknowledge | clk_adc_right | clk_sample | 1 | synchronizer | 1.11 | - | 15.62 | pass |  |
| adc_right.core.fifo.sync_flush_request | clk_sample | clk_adc_right | 1 | synchronizer | 0.97 | - | 8.93 | pass |  |
| adc_right.core.status_crossing.sync_acknowledge | clk_sample | clk_adc_right | 1 | synchronizer | 0.92 | - | 8.93 | pass |  |
| adc_right.core.status_crossing.sync_request | clk_adc_right | clk_sample | 1 | synchronizer | 1.39 | - | 15.62 | pass |  |
| audio.take_answer | clk_sample | clk_audio | 1 | synchronizer | 1.19 | - | 81.38 | pass |  |
| audio.take_missed | clk_audio | clk_sample | 1 | synchronizer | 1.17 | - | 15.62 | pass |  |
| audio.take_request | clk_audio | clk_sample | 1 | synchronizer | 1.41 | - | 15.62 | pass |  |
| clocks.lock_sync | PLL lock | clk_sample | 3 | synchronizer | 4.22 | - | 15.62 | pass |  |
| host.crossing.sync_acknowledge | clk_sample | clk_usb | 1 | synchronizer | 1.42 | - | 10.00 | pass |  |
| host.crossing.sync_request | clk_usb | clk_sample | 1 | synchronizer | 1.16 | - | 15.62 | pass |  |
| memory.dropped_receive | clk_sdram | clk_sample | 1 | synchronizer | 1.17 | - | 15.62 | pass |  |
| memory.ignored_receive | clk_sdram | clk_sample | 1 | synchronizer | 1.06 | - | 15.62 | pass |  |
| memory.registers.ack_receive | clk_sdram | clk_sample | 1 | synchronizer | 1.13 | - | 15.62 | pass |  |
| memory.ring.request_receive | clk_sample | clk_sdram | 1 | synchronizer | 0.97 | - | 10.00 | pass |  |
| memory.ring.tile_crossing[*].full_receive | clk_sample | clk_sdram | 2 | synchronizer | 1.15 | - | 10.00 | pass |  |
| memory.ring.trigger_receive | clk_sample | clk_sdram | 1 | synchronizer | 1.01 | - | 10.00 | pass |  |
| memory.ring.window_crossing[*].consumed_receive | clk_sample | clk_sdram | 2 | synchronizer | 1.16 | - | 10.00 | pass |  |
| memory.status_sync | clk_sdram | clk_sample | 2 | synchronizer | 1.55 | - | 15.62 | pass |  |
| memory.windows.crossing[*].ready_receive | clk_sdram | clk_sample | 2 | synchronizer | 1.38 | - | 15.62 | pass |  |
| memory.writer.crossing[*].written_receive | clk_sdram | clk_sample | 2 | synchronizer | 0.97 | - | 15.62 | pass |  |

## Landing netlist at both grades

`make crossings-faults` on the committed grade 8 run of commit 252d4a0 (seed 2, grade 7 record, run 20) and `make crossings` on its committed grade 7 run both passed: 4,113 crossing inputs in 93 groups, every one synchronized or declared and within its bound, and 6 of 6 planted faults caught on the grade 8 run. The new groups against the runs above are the ADC serial data input (`adc_spi_sdio`, a pin read in `clk_sample`), the restart hold of the lane check (`host.hold_sync`, `clk_sample` into `clk_usb`) and the per-probe copies of the pin reset. The tile buffer's RAMs are one group of 32 one-bit RAMs, each read after its tile's full toggle:

```
memory.tile_buffers[*].tile_buffer.memory | clk_sample | clk_sdram | 32 | RAM read | - | - | 20.00 | pass | after memory.ring.tile_crossing[*].full_receive
crossings: PASS, 93 groups, 4113 crossing inputs
crossings_faults: 6 of 6 planted faults caught
```

The release netlist of fba38df (grade 7 record, run 21) gave the same result on its seed 2 runs: `make crossings-faults` at grade 8 and `make crossings` at grade 7 both passed with 4,113 crossing inputs in 93 groups, and 6 of 6 planted faults were caught.

## Netlist of d32744e, router1

`make crossings-faults` ran on the routed runs of `runs/pnr_grade7.md`, run 28, at grade 8 seed 4 and grade 7 seeds 4 and 2 (`CROSSINGS_RUN` and `CROSSINGS_BUILD` set per run).

| Run | Crossing inputs | Groups | Result |
|---|---|---|---|
| grade 8, seed 4 | 4,125 | 101 | every group passes, 6 of 6 planted faults caught |
| grade 7, seed 4 | 4,125 | 101 | 3 groups over their bound, the planted faults not run |
| grade 7, seed 2 | 4,125 | 101 | the same 3 groups over their bound, the planted faults not run |

```
adc_right.core.adc_reset        PLL lock  clk_adc_right  2  reset synchronizer  9.80  -  8.93  FAIL
adc_right.core.adc_reset_main   PLL lock  clk_adc_right  1  reset synchronizer  9.84  -  8.93  FAIL
adc_right.lane_reset[*].stage   PLL lock  clk_adc_right  3  reset synchronizer  9.84  -  8.93  FAIL
```

The three groups take their release from the lock output of the sample PLL (`clocks.sample_pll`) on the asynchronous reset of the right ADC's reset synchronizer and its two kinds of copies. At grade 7 the route to the right edge region takes 9.80 to 9.84 ns on seed 4 and 9.78 ns on seed 2, against the bound of one `clk_adc` period (8.93 ns) that the specification gives so that the release reaches every stage in the same cycle. The spread over the stages of each group is 0.04 ns or less. At grade 8 the same groups pass at 7.55 to 8.12 ns, and the left ADC's, nearer the PLL, at 4.91 to 5.86 ns. The check's rule was not changed, so grade 7 fails it. Because the crossing check stops before the planted faults when the design fails, `crossings-faults` was seen to catch its six faults on the grade 8 run only.

## Netlist of 1052ce0, the ADC reset requests from clk_sample stages

Each ADC's reset request now leaves `clock_reset` through a two-stage reset synchronizer and a last stage in `clk_sample` (`clocks.adc_left_request`, `clocks.adc_right_request` and their `_stage` copies), which the floorplan binds to the edge region of the ADC. The receiver's reset synchronizers are therefore released from a `clk_sample` register beside them, and the lock output has one `clk_sample` period to reach that register. `make crossings-faults` ran on grade 8 and grade 7 seed 1 of `runs/pnr_grade7.md`, run 29 (`CROSSINGS_RUN` and `CROSSINGS_BUILD` set per run).

| Run | Crossing inputs | Groups | Result |
|---|---|---|---|
| grade 8, seed 1 | 4,119 | 99 | every group passes, 6 of 6 planted faults caught |
| grade 7, seed 1 | 4,119 | 99 | every group passes, 6 of 6 planted faults caught |

The groups of run 28 that failed at grade 7 and the new request stages, grade 7 seed 1:

```
adc_right.core.adc_reset              clk_sample  clk_adc_right  2  reset synchronizer   1.31  -   8.93  pass
adc_right.core.adc_reset_main         clk_sample  clk_adc_right  1  reset synchronizer   1.31  -   8.93  pass
adc_right.lane_reset[*].stage         clk_sample  clk_adc_right  3  reset synchronizer   1.31  -   8.93  pass
clocks.adc_right_request              PLL lock    clk_sample     2  reset synchronizer   9.88  -  15.62  pass
clocks.adc_right_request_stage        PLL lock    clk_sample     1  reset synchronizer   9.88  -  15.62  pass
crossings: PASS, 99 groups, 4119 crossing inputs
```

| Group | Run 28, grade 7 seed 4 (ns) | Run 29, grade 7 seed 1 (ns) | Run 29, grade 8 seed 1 (ns) | Bound (ns) |
|---|---|---|---|---|
| right ADC reset synchronizers, from the lock | 9.80 to 9.84, fail | no such path | no such path | 8.93 |
| right ADC reset synchronizers, from `clk_sample` | | 1.31 | 0.91 | 8.93 |
| lock into `clocks.adc_right_request` | | 9.88 | 8.44 | 15.62 |
| lock into `clocks.adc_left_request` | | 4.14 | 6.97 | 15.62 |
| `memory.sdram_usb_reset`, `clk_sdram` into `clk_usb` | | 5.27 | 5.22 | 10.00 |

Against run 28, the six groups from the lock into the ADC synchronizers are gone and the four request groups are new. The lock into the 31 copies of the `clk_sample` reset is the nearest to its bound at grade 7 (11.03 of 15.62 ns). The other seeds of run 29 were not checked.
