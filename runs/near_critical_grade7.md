# Near-critical paths at grade 7

The release netlist of fba38df was placed and routed at grade 7 on seeds 2, 1, 3 and 4 against a diagnosis copy of the constraints with every clock target raised by 10 % (`make diagnosis`, which writes the copy with `flow/diagnosis_lpf.py`). A diagnosis run decides nothing about closure. Each routed run was then reloaded in nextpnr, its net delays dumped, and every same-clock end point timed by `flow/near_critical.py` against the release targets. The script takes its cell arcs from the run's own report, and the arcs that no report shows (multipliers, distributed RAM reads, some carry inputs) from the slow values of the Trellis timing database. It stops unless it reproduces the report's worst path of every clock exactly, and it failed as it should when it was given the report of another seed (`clk_usb` 8.536 ns against 9.213 ns).

The raised targets did not change a single routed figure. Seeds 2 and 1 gave exactly the figures of the release runs of fba38df (62.05 and 67.06 MHz on `clk_sample`, for example), because nextpnr's timing-driven placer and router weigh each connection by its criticality relative to the worst, and a common scale leaves every weight as it was. The listing, not the raised targets, is what shows every path inside the margin.

## Routed figures of the diagnosis runs

| Seed | `clk_sample` (64) | `clk_sdram` (100) | `clk_usb` (100) | `adc_left` (112) | `adc_right` (112) | `audio_clk` |
|---|---|---|---|---|---|---|
| 2 | 62.05 | 108.00 | 117.15 | 129.42 | 139.49 | 114.10 |
| 1 | 67.06 | 101.42 | 108.54 | 111.63 | 132.29 | 117.36 |
| 3 | 65.11 | 100.87 | 118.71 | 140.43 | 106.20 | 96.59 |
| 4 | 59.55 | 103.72 | 98.05 | 136.76 | 134.93 | 89.49 |

## Every path within 10 % of its target

End points slower than 70.4 MHz (`clk_sample`), 110 MHz (`clk_sdram`, `clk_usb`) or 123.2 MHz (ADC clocks), grouped by clock, start unit and end unit. Each seed column gives the slowest path of the group in MHz and, in parentheses, its number of end points. The table was written by `flow/near_critical_table.py` from the four path lists.

| Clock | From | To | s2 | s1 | s3 | s4 | Levels | Longest net of the slowest path |
|---|---|---|---|---|---|---|---|---|
| clk_sample | audio_settings.q | audio.split | 68.05 (13) |  | 65.11 (15) | 59.55 (30) | 46 | 4.12 `audio_shift_near[0]` |
| clk_sample | adc_slice.addr_stage | adc_control.reg_rdata | 62.05 (14) | 67.17 (3) |  |  | 6 | 4.88 `adc_bus_addr[0]` |
| clk_sample | events.slot3 | events.probe_states | 62.63 (8) | 67.06 (4) |  |  | 11 | 2.90 `events.usable3_LUT4_C_Z_TRELLIS_FF_Q_DI_LUT4_...` |
| clk_sample | profile.step | profile.store_value | 64.31 (30) |  |  |  | 7 | 4.78 `profile.job_fit_good_TRELLIS_FF_Q_CE_LUT4_Z_D...` |
| clk_sample | profile.step | profile.issue_dst | 66.78 (4) | 70.27 (1) |  |  | 8 | 4.78 `profile.job_fit_good_TRELLIS_FF_Q_CE_LUT4_Z_D...` |
| clk_sample | notch.distal_tracker | notch.distal_tracker | 67.20 (6) |  |  |  | 16 | 4.38 `notch.distal_tracker.im_TRELLIS_FF_Q_LSR_LUT4...` |
| clk_sample | events.slot3 | events.next_quiet | 67.47 (7) |  |  |  | 10 | 2.90 `events.usable3_LUT4_C_Z_TRELLIS_FF_Q_DI_LUT4_...` |
| clk_sample | events.level1 | events.tracked2 | 67.88 (17) |  |  |  | 39 | 3.07 `events.level1[11]` |
| clk_sample | events.next_length | events.probe_states |  |  | 68.01 (2) |  | 9 | 3.43 `events.next_length[7]_LUT4_Z_10_C_CCU2C_S1_B1...` |
| clk_sample | events.next_quiet | events.probe_states |  |  |  | 68.35 (6) | 14 | 3.03 `events.next_quiet[2]_TRELLIS_FF_DI_CE_LUT4_Z_...` |
| clk_sample | profile.step | profile.step |  | 68.99 (1) |  |  | 8 | 4.40 `profile.issue_b_TRELLIS_FF_Q_4_DI_LUT4_Z_B_LU...` |
| clk_sample | audio.interpolator | audio.interpolator | 69.03 (8) |  |  |  | 12 | 6.78 `audio.interpolator.difference1_TRELLIS_FF_Q_D...` |
| clk_sample | clocks.sample_reset_copies | profile.div_dividend | 69.11 (1) |  |  |  | 3 | 6.03 `rst_unit[24]` |
| clk_sample | notch.notch_slot | audio.split | 69.27 (6) |  |  |  | 8 | 4.84 `notch_slot[8]` |
| clk_sample | profile.step | profile.issue_op | 69.33 (2) |  |  |  | 8 | 4.78 `profile.job_fit_good_TRELLIS_FF_Q_CE_LUT4_Z_D...` |
| clk_sample | profile.step | profile.issue_a | 69.95 (1) |  |  |  | 7 | 4.78 `profile.job_fit_good_TRELLIS_FF_Q_CE_LUT4_Z_D...` |
| clk_sample | profile.step | profile.issue_shift | 70.11 (2) |  |  |  | 8 | 4.78 `profile.job_fit_good_TRELLIS_FF_Q_CE_LUT4_Z_D...` |
| clk_usb | memory.download_fifo | host.parser |  | 108.54 (4) |  | 98.05 (51) | 8 | 2.17 `capture_empty` |
| clk_sdram | memory.controller | memory.tile_buffers | 108.00 (5) |  | 100.87 (3) |  | 2 | 6.80 `memory.tile_read_address[5]` |
| clk_sdram | memory.ring | memory.tile_buffers |  | 101.42 (2) |  |  | 2 | 6.98 `memory.tile_read_address[2]` |
| clk_sdram | memory.ring | memory.ring | 108.74 (1) |  | 106.43 (2) | 103.72 (10) | 5 | 3.76 `memory.ring.first_seq_TRELLIS_FF_Q_DI_LUT4_Z_...` |
| clk_sdram | memory.sdram_usb_reset | memory.ring |  | 105.47 (3) |  |  | 6 | 4.87 `memory.rst_cross_download` |
| adc_right.clk_adc | adc_right.core | adc_right_lane |  |  | 106.20 (4) |  | 1 | 5.94 `adc_right.rst_adc` |
| adc_left.clk_adc | adc_left.core | adc_left.core |  | 111.63 (23) |  |  | 6 | 2.80 `adc_left.core.control_adc[1]` |
| adc_right.clk_adc | adc_right.core | adc_right.core |  |  | 112.55 (2) |  | 7 | 2.12 `adc_right.core.aligner.depth_next_CCU2C_S1_B1...` |
| adc_right.clk_adc | adc_right.core | adc_right_frame |  |  | 120.16 (1) |  | 1 | 5.94 `adc_right.rst_adc` |

The routed runs of 252d4a0 (the same logic, `runs/pnr_grade7.md`, run 20) show three more groups inside the margin: the `clk_sdram` reset (`rst_sdram`, up to 8.74 ns on one net into 114 end points of the ring), the event register read multiplexer (`event_slice` address into `event_settings`, a 7.25 ns net) and the gate slot of the collector into the notch's wall locator copy (69.89 MHz, 8 levels).

## What the groups share

Most groups are one of four kinds, and each kind has its own fix.

| Kind | Groups | Fix |
|---|---|---|
| arithmetic of many LUT levels in one cycle | audio split (39 to 47 levels), audio interpolator, event detector levels and lengths, distal tracker (16 levels) | a pipeline stage, or an add split over two cycles where the unit's schedule has room |
| a decision whose inputs lie far apart | profile fit job decision (`job_fit_good` on a 4.8 ns net into the issue registers), event detector state (`slot3` into every probe's state), command parser capture flags from the download FIFO, ring `first_seq` | the decision made a cycle earlier, or its inputs registered beside it |
| a register read multiplexer behind a slice across the die | ADC registers with the lane check counters, event settings | the access registered beside the block and answered a cycle later |
| one reset or control net across the die | ADC domain reset into the DELAYF cells, `clk_sdram` reset into the ring, the download reset crossing, reset copy 24 into the profile fit's divider, the ADC control word into the aligner's slip | a copy of the register beside its far loads |

The tile buffer read address (`tile_read_address` into the per-RAM copies, 6.8 to 7.0 ns) is the one group left from the earlier rounds. Its copies sit beside the RAMs, and the long net is the one from the ring to the copies.
