# Out-of-context timing of the corner turn, SDRAM controller and capture ring

The whole `corner_turn` module was synthesized with `synth_ecp5 -nowidelut` (yosys 0.69) and placed and routed out of context on the LFE5U-85F, CABGA756, grade 7, with `--placer static` and seed 1 (nextpnr-ecp5 0.11.1). The runs below put every clock at 133 MHz, so `clk_sample` was held to a stricter figure than its 85 MHz target. `make ooc-sdram` now gives each clock its own target through a pre-pack script.

## Resources

| Resource | Used | Customer estimate |
|---|---|---|
| LUT4 (yosys) | 2,231, plus 344 CCU2C and 16 DPR16X4 | 4,500 LUTs |
| TRELLIS_COMB (nextpnr) | 3,227 | |
| TRELLIS_FF | 2,691 | |
| DP16KD | 35 | 36 |
| MULT18X18D | 0 | 0 |

The 35 block RAMs are the two tile buffers (32, one 16,384 × 32 memory), the status buffers, the FFT input buffer and the download staging buffer (one each). The download FIFO into `clk_usb` is 16 words of distributed RAM.

## Timing

The first run missed `clk_sdram` badly. Its critical path went from the pre-trigger setting through three chained compares and subtracts of the capture bounds into the ring slot of the first captured tile, all in the cycle of the trigger. The capture bounds are now registered every cycle, and a trigger waits until they have settled (five cycles after a change of history or settings, and through the last burst of a tile write). The same run also showed a multiplier for the header's word count, now two shifts and an add.

Each later run moved the critical path to the next long combinational path in `clk_sdram`, and each was cut with a register whose input changes far less often than once per cycle, or by moving logic out of the command issue path:

```
ring.pre_setting -> pre_now -> post_room -> post_now -> first_slot        12.76 ns (first run)
ring.window_missing -> grant_window -> controller issue -> window_gate    10.37 ns
ring.last_seq -> consecutive (28-bit compare) -> pending_interval          10.75 ns
download_fifo.sync_read_ptr -> level -> drain -> stage_count               9.96 ns
controller.column_wait[op_bank] -> issue_column -> pop -> precharge_wait   9.01 ns
controller.idle -> job_done -> take_request -> capture                     8.41 ns
ring.capture_size -> pad -> slot_add -> wrap_next                          7.54 ns
```

| Change | clk_sdram | clk_sample | clk_usb |
|---|---|---|---|
| first run | 78.38 MHz | 120.21 MHz | 131.39 MHz |
| capture bounds registered, no multiplier | 96.44 MHz | 118.79 MHz | 129.53 MHz |
| burst request registered | 93.97 MHz | 116.95 MHz | 127.42 MHz |
| bank rows compared when a burst is taken | 93.01 MHz | 111.22 MHz | 142.23 MHz |
| tile sequence compare registered | 100.40 MHz | 114.97 MHz | 141.54 MHz |
| download FIFO level registered | 111.00 MHz | 132.71 MHz | 165.21 MHz |
| zero flags for the SDRAM timers | 113.69 MHz | 136.30 MHz | 168.52 MHz |
| start slot of a capture one stage later | 118.88 MHz | 127.32 MHz | 169.89 MHz |
| end of a tile write registered | 119.26 MHz | 116.25 MHz | 162.23 MHz |
| next ring slot candidates registered | 132.59 MHz | 126.81 MHz | 168.55 MHz |
| triggers held through the last burst of a tile write | 117.79 MHz | 125.47 MHz | 186.05 MHz |
| wrap padding registered (final) | **135.50 MHz** | **128.90 MHz** | 190.44 MHz |

With the final RTL every clock meets its target on seed 1: `clk_sdram` 135.50 MHz against 133, `clk_sample` 128.90 MHz against 85, and the `clk_usb` side of the download FIFO 190.44 MHz against 133. The row before the last shows how much the result moves from one placement to the next. A change that added no logic to `clk_sdram` lost 15 MHz, so the margin of 2.5 MHz is thin. The last critical path is in the controller's own issue decision:

```
Info: Max frequency for clock  'clk_sdram': 135.50 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock    'clk_usb': 190.44 MHz (PASS at 133.00 MHz)
controller.op_bank -> rrd_zero -> issue_activate -> act_next[0] -> act_zero   7.38 ns
```

The next cuts, if seeds show misses, are registering the download burst condition (staging buffer empty) and taking the issue decision from flags computed one cycle ahead.

`make ooc-sdram` with the final RTL, each clock at its own target, gives the same placement and passes:

```
Info: Max frequency for clock  'clk_sdram': 135.50 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_sample': 128.90 MHz (PASS at 85.01 MHz)
Info: Max frequency for clock    'clk_usb': 190.44 MHz (PASS at 133.01 MHz)
```

## Not checked

Only seed 1 was run. Hold was not looked at out of context, and the paths between the clocks are not constrained here. They are crossings that the top-level run must list and bound. Every change above was followed by the full co-simulation (`make cosim-sdram`, 9 passed, 0 failed), which compares tiles, windows and downloads word for word with the model and checks every SDRAM command against the pin model.

## Closing clk_sdram on four seeds

After the status outputs were added, `clk_sdram` missed 133 MHz on every seed. A rerun of that tree with `make ooc-sdram-seeds`, which places and routes seeds 1 to 4 side by side from one synthesis, gave the figures in the first row below. Seeds 2 to 4 repeat the earlier record exactly. Seed 1 gave 112.96 MHz where the record has 120.16 MHz, and the cause of that difference was not found.

Each seed failed on a different path, and every path was request logic that drives clock enables or a burst multiplexer:

```
seed 1  ring.job_done -> trigger_pending -> take_request -> capture, post_left enables   8.85 ns
seed 2  ring.stage_count -> staging_empty -> grant_download -> burst_valid -> burst_column   8.36 ns
seed 3  ring.window_step -> window start check -> grant_window -> take-over enables        8.17 ns
seed 4  ring.stage_count -> staging_empty -> grant_download -> burst_valid -> burst_column   9.16 ns
```

The cuts below were made one at a time, each after reading the critical paths of all four seeds. Every step passed `make cosim-sdram` (10 passed, 0 failed), which compares tiles, windows and downloads word for word with the model and checks every SDRAM command against the pin model.

1. The ring decides to take a trigger or a control request one cycle ahead and applies it in the next cycle from a registered strobe. A control request is no longer decided in the last cycle of a tile write, so no tile write can end between a decision and its update. The settle count restarts at the decision. This changes the event order that `ring.m` checks, so the specification, then the ring model, then the RTL were changed in that order (see the model checks below). The arbiter now chooses a burst only while its offer register is empty, so the controller's accept no longer reaches the choice, and a newer interval takes over at a window boundary without a grant in the same cycle. The window start check became a registered flag per buffer. The controller keeps the open, row-hit and timer flags of its operation's bank in registers, and compares the offered row with the open row while the offer waits, taking the offer one cycle after it appears. The power-up step ends are compared one cycle ahead.
2. The window tap slots turn round so that the slot of the tap in turn is always entry 0, which replaces an 8:1 multiplexer of 11-bit slots. The download's last-tile compare is registered. The controller's per-bank zero and below-2 flags come from the old counts and the command, beside the counts, so no compare follows the issue decision.
3. The arbiter reads request flags registered in the cycle before. Two loads of the offer are at least three cycles apart, and a request can only fall between loads by a grant, except a window start when a tile write ends, which is held off.
4. The tile sequence increment is registered before its compare. The tile buffer read data was the worst path on seed 4 and in a timing report of seed 1. The RAM sat at column 10 and its output register at column 45, so 2.45 ns of routing followed the 5.05 ns clock-to-output of the block RAM. The read data is now registered twice, and the read address runs one fetch ahead to keep the latency that the controller expects.
5. The kept-pulse selection of the tile fetch and the download burst size are registered. The controller reports a taken offer one cycle later, since its accept crossed from the controller to the ring placement on seed 4 with 6.7 ns of routing. The trigger hold now starts at the grant of the status burst rather than at its accept.

| Step | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| before (rerun) | 112.96 MHz | 119.66 MHz | 122.37 MHz | 109.17 MHz |
| ring decisions one cycle ahead, offer chosen when empty, window start flag | 119.86 MHz | 137.59 MHz | 124.83 MHz | 132.91 MHz |
| bank flags and offer row compare in the controller, power-up compare (end of 1) | 131.04 MHz | 132.24 MHz | 134.63 MHz | 136.86 MHz |
| tap slots, last-tile compare, timer flags (2) | 138.52 MHz | 122.37 MHz | 136.99 MHz | 125.87 MHz |
| registered request flags (3) | 134.55 MHz | 136.35 MHz | 134.44 MHz | 133.42 MHz |
| sequence compare, tile read stage (4) | 140.59 MHz | 139.51 MHz | 139.35 MHz | 140.43 MHz |
| kept flag and burst size registered (first part of 5) | 145.37 MHz | 136.26 MHz | 145.01 MHz | 121.62 MHz |
| taken offer reported a cycle later (5, final) | **144.78 MHz** | **146.71 MHz** | **147.10 MHz** | **142.03 MHz** |

The figures are `clk_sdram` at 133 MHz. A row with a miss shows the path it uncovered, which the next row cut. With the final RTL every seed meets every clock:

| Seed | clk_sdram (133) | clk_sample (85) | clk_usb (133) |
|---|---|---|---|
| 1 | 144.78 MHz | 129.74 MHz | 189.79 MHz |
| 2 | 146.71 MHz | 137.80 MHz | 195.20 MHz |
| 3 | 147.10 MHz | 133.58 MHz | 198.49 MHz |
| 4 | 142.03 MHz | 132.22 MHz | 184.54 MHz |

```
Info: Max frequency for clock  'clk_sdram': 144.78 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_sample': 129.74 MHz (PASS at 85.01 MHz)
Info: Max frequency for clock    'clk_usb': 189.79 MHz (PASS at 133.01 MHz)
seeds meeting every clock: 1 2 3 4
```

The worst remaining paths are 6.8 to 7.0 ns against 7.52 ns: the download part count into the burst row on seeds 1 and 4, the pre-trigger bound into `post_now` on seed 2, and the offered bank into the controller's row compare on seed 3.

One more round of cuts was tried and not kept. It registered the download burst fields, the job's status row and the room left by the pre-trigger bound, kept the controller's write-data and last-column conditions as flags, and compared the FIFO room for each count of words in flight when the level is registered. It passed the co-simulation and met every clock on seeds 1 to 4, but the margin did not grow, so both versions were also placed on seeds 5 to 8:

| Seed | Kept RTL | With the extra cuts |
|---|---|---|
| 1 | 144.78 MHz | 142.29 MHz |
| 2 | 146.71 MHz | 135.48 MHz |
| 3 | 147.10 MHz | 147.58 MHz |
| 4 | 142.03 MHz | 141.10 MHz |
| 5 | 139.88 MHz | 149.45 MHz |
| 6 | 149.97 MHz | 131.34 MHz |
| 7 | 144.11 MHz | 144.05 MHz |
| 8 | 146.91 MHz | 148.35 MHz |
| lowest, mean | 139.88, 145.2 MHz | 131.34, 142.5 MHz |

The spread from one seed to the next (up to 18 MHz for one netlist) is larger than anything the extra cuts removed, which were paths of 6.8 to 7.2 ns. The kept RTL has the better lowest and mean figures, and it meets 133 MHz on all eight seeds. Its worst remaining paths are therefore set by placement more than by logic depth.

A later change to the shared dual-clock FIFO (Gray compares for its empty and full flags, commit 2889898) moved the placement again. The same corner turn RTL on that tree still meets every clock on all four seeds, with less margin on seed 1:

| Seed | clk_sdram (133) | clk_sample (85) | clk_usb (133) |
|---|---|---|---|
| 1 | 134.12 MHz | 139.04 MHz | 268.31 MHz |
| 2 | 137.19 MHz | 130.65 MHz | 270.27 MHz |
| 3 | 140.45 MHz | 143.55 MHz | 232.83 MHz |
| 4 | 137.19 MHz | 127.06 MHz | 256.02 MHz |

Its worst path on seed 1 is the drain of the download staging buffer, from the words in flight through the FIFO room compare into the staging count (7.45 ns, two carry chains). Registering the room for each count of words in flight and a staging-not-empty flag removed that path and passed the co-simulation, but gave 132.38, 133.64, 138.43 and 141.16 MHz, a miss on seed 1 with the tile history compare into the interval start as its worst path, so it was not kept either.

### Tile buffer read address and data

A detailed timing report (`--detailed-timing-report`) of the final netlist gives the arrival times below for the 32 tile buffer RAMs. The read address reaches every RAM with about 2.6 ns to spare, so it was not replicated. It passes one LUT that picks the offer's first address, the next address or the current one. The read data now leaves each RAM into a register with one load, and the second register takes the long route.

| Seed | Address at RAM | RAM to first register | First to second register |
|---|---|---|---|
| 1 | 4.71 ns | 6.19 ns | 2.51 ns |
| 2 | 4.80 ns | 5.97 ns | 2.71 ns |
| 3 | 4.73 ns | 6.04 ns | 2.55 ns |
| 4 | 4.88 ns | 6.18 ns | 2.47 ns |

Out of context the RAMs sit close together. In the whole design they spread over many columns, and the address may then need a copy of its sources per group of RAMs, with the tile buffer split into four memories of eight bits.

### Resources

| Resource | Before | After |
|---|---|---|
| LUT4 (yosys) | 2,199 | 2,330 |
| CCU2C | 344 | 341 |
| TRELLIS_DPR16X4 | 16 | 16 |
| TRELLIS_FF | 2,711 | 2,799 |
| TRELLIS_COMB (nextpnr) | 3,195 | 3,316 |
| DP16KD | 35 | 35 |
| MULT18X18D | 0 | 0 |

### Model checks

The ring model now splits each trigger into a decision, which fixes the capture bounds from the state of that moment, and an update. A release stays one step, which a decided trigger holds off. A new rule, `NO_TILE_END_AFTER_DECISION`, keeps a tile write from ending in between, and two new assertions check that the pre-trigger tiles end at the last tile written and that a frozen capture ends at its last post-trigger tile. The pipeline model keeps the controller's flags of the operation's bank and checks them against the bank table before every command. Its state count did not change, because the flags are functions of the state when they are right.

| Model | Result | States | Rules fired | Time |
|---|---|---|---|---|
| `ring.m` before | no error | 9,817,392 | 92,334,360 | 76 s |
| `ring.m`, releases split too | no error | 48,305,856 | 385,461,432 | 174 s, 236 s |
| `ring.m` after | no error | 38,488,464 | 310,898,520 | 138 s |
| `ring.m`, `NO_TILE_END_AFTER_DECISION` off | pre-trigger tiles do not end at the last tile written | 4,315 | 16,584 | 0 s |
| `sdram_pipeline.m` after | no error | 930,092 | 2,489,144 | 6 s |
| `sdram_pipeline.m`, `OP_FLAGS_SEE_WRITES` off | issue flags differ from the bank table | 16,761 | 18,605 | 0 s |

The ring model grew four times and takes about half of the five-minute limit with other jobs on the machine. With releases split as well it took 236 s in one run, so the release was put back into one step, since every order that its split added was already reachable without it.

### Checks seen to fail

The co-simulation now fails if a trigger or control request is applied in the cycle in which a tile write ends. With the last-cycle exclusion removed from the request decision it failed four of its ten phases (`trigger or control request applied as a tile write ends`). With the tile read address no longer one fetch ahead it failed every tile (`6144 words differ`). `make ooc-sdram-seeds` failed on the first cut, which met the target on seed 2 only. Each fault was removed again.

### Not checked

Hold was not looked at out of context, and the paths between the clocks are not constrained here. The whole design was not placed and routed with these changes, so the effect on the grade 8 and grade 7 figures of `clk_sdram` at the top level is not known. The new arbiter timing adds two cycles of latency from an idle controller to its first command. The load is unchanged, because the co-simulation at 12.5 kHz (`TB_LOAD=1`) still measures the controller busy in 37.6% of its cycles over four intervals, with 2,048 windows and no failure.

## Grade 7 timing round: the ring's reset

In the grade 7 path listing `rst_sdram` reached up to 114 end points in the capture ring over 4.75 to 8.74 ns, the slowest at 100.61 MHz on seed 2. The ring now takes its reset from a `reset_stage` copy in `corner_turn`, which asserts with `rst_sdram` and releases one edge after it (design review row T16). The out-of-context run cannot show the change, because `rst_sdram` is an input port there. It was run on the RTL before and after to check that nothing else moved (`make ooc-sdram`, seed 1):

| Figure | Before | After |
|---|---|---|
| TRELLIS_COMB | 3,313 | 3,328 |
| TRELLIS_FF | 3,223 | 3,224 |
| clk_sdram Fmax (133 MHz target) | 140.39 MHz | 135.10 MHz |
| clk_sample Fmax (85 MHz target) | 139.47 MHz | 130.26 MHz |
| clk_usb Fmax (133 MHz target) | 254.07 MHz | 195.62 MHz |

Both worst `clk_sdram` paths run inside the controller from `fetch_count` (7.12 and 7.40 ns, about 75 % routing), so the 5 MHz between the runs comes from placement. `make cosim-sdram` passed its ten phases on the changed RTL. The machine had a load of about 70. Other seeds were not run, and the routed delay of the reset net in the whole design was not measured.
