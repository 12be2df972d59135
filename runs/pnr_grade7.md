# Grade 7 closure

The runs below follow run 16 of `runs/pnr_grade8.md`. Each netlist was placed and routed at both grades with `flow/pnr.sh` (static placer, router2, the spectra bank's block RAMs fixed by `flow/ram_placement.py`), and every figure is the routed one read by `flow/pnr_summary.py`. The machine carried a load of 30 to 60 from other jobs, so the wall times are long.

## What held grade 7 back

In the grade 7 runs of commit 63861cb (run 14 and its seed 2), router2 diverged between iterations 14 and 24. Its congestion map by net, at iteration 20 of seed 1 and 18 of seed 2, grouped by what the nets carry:

| Nets | Seed 1 | Seed 2 |
|---|---|---|
| register bus to and from the probes (slices, answers, write data and address) | 16.7 % | 18.1 % |
| CIC stages of the front ends | 15.5 % | 15.5 % |
| active frequency words from the front ends to the notch and the profile fit | 3.7 % | 9.2 % |
| front-end shadow registers and their write decode | 10.2 % | 10.6 % |
| probe slices | 1.9 % | 3.3 % |

The register bus and the mode words are quasi-static, yet 384 mode bits and 84 bus bits per probe ran from the eight front ends in the top third of the die to the centre, where the 8 to 1 selections of the notch, the profile fit and the bus answers pulled them together. The worst grade 7 path was the tile buffer's read address (7.29 ns on one net into RAMs spread over the row at Y82).

## Run 17, probe chains and tile address groups

Commit d60602e carries the register bus to the probes on two chains of register hops (probes 0 to 3 and 4 to 7), and the probes' mode words to the notch and the profile fit on a shift chain of mode hops with a table beside each reader (interface specification, "Register bus"). Each group of four tile buffer RAMs took its own copy of the read address in place of one output register. Synthesis grew by 533 LUT4 to 39,970 and by 570 flip-flops. All runs used the same netlist:

| Run | Router2 iterations | `clk_sample` | `clk_sdram` | `clk_usb` | `adc_left` | `adc_right` | `audio_clk` | Result |
|---|---|---|---|---|---|---|---|---|
| grade 8, seed 1 | 63 | 77.05 | 124.04 | 110.69 | 165.32 | 143.66 | 116.84 | every clock met |
| grade 8, seed 2 | 59 | 80.94 | 125.61 | 115.07 | 144.65 | 161.16 | 125.98 | every clock met |
| grade 7, seed 1 | 51 | 68.49 | 96.76 | 104.99 | 139.20 | 120.00 | 105.60 | `clk_sdram` missed |
| grade 7, seed 2 | 72 | 70.10 | 108.59 | 116.25 | 122.41 | 139.84 | 109.06 | every clock met |
| grade 7, seed 1, tile RAMs fixed on Y82 | stopped at 39 | | | | | | | diverging |

Figures in MHz against 64, 100, 100, 112.01, 112.01 and 12.29. No run reported a hold violation. Router2 now converges quickly at both grades:

```
run 14, grade 7, seed 1   iter=10 overused=3698   iter=20 overused=2177   (diverged)
run 17, grade 7, seed 1   iter=10 overused=1318   iter=20 overused=84     iter=51 overused=0
run 17, grade 7, seed 2   iter=10 overused=1816   iter=20 overused=182    iter=72 overused=0
```

At iteration 10 of the grade 7 runs the front ends' CIC stages hold 4.7 % and 5.4 % of the overuse and the register bus 1.9 %, and the notch, profile fit and spectra store lead instead. Grade 7 seed 2 is the first run of the whole design at grade 7 to meet every clock.

Grade 7 seed 1 missed on the tile address copy, which the placer put beside the ring at column 15 while the four RAMs of its group were spread from column 13 to column 80:

```
clk_sdram  memory.tile_buffers[5].address_copy.q -> group_address[4] (15,80) -> (78,82) -> tile_buffer.memory.0.3 ADB4
           0.65 ns logic, 9.69 ns routing
```

Fixing the tile RAMs on the first 32 sites of Y82 again pushed block RAMs onto the front ends' row: that run reached 1,239 overused wires at iteration 27 and 2,013 at iteration 39, with the CIC stages at 30.8 % of the overuse, and was stopped. The tile RAMs are therefore left to the placer, and commit 639ee89 takes the address through a register near the ring and then the copy per group, with the controller's write data prefetch one cycle deeper (SDRAM part, "SDRAM controller"). The other grade 7 paths of run 17 were the capture download FIFO's empty flag into the command parser (`clk_usb`, a Gray compare and a net across the die), the event detector's hit into its quiet counts and a reset copy into the profile fit (`clk_sample`).

![Placement of run 17, grade 7, seed 2](pnr_grade7_placement_d60602e.png)

## A deeper write prefetch, not kept

Commit 639ee89 took the tile buffer's read address through a register near the ring and then the copy per group, with the controller's write data prefetch three cycles deep in eight entries. `make cosim-sdram` and the Murphi model of the SDRAM pipeline (931,948 states) passed, but the top-level `pri_change` test failed five checks: every estimator result and spectra bank word of interval 5, the last interval before the PRI change, read 0 where the model has values, and each pass closed about 20 µs earlier than before. One explanation that fits the earlier close, not checked, is that the eight-entry queue lets a write burst stream without the bubbles of the four-entry one, so the windows are read earlier, and that some part of the spectrum path then drops interval 5. The same test passed on the tree just before the change (commit 8f498fb). The cause was not traced in this round, and the change was reverted; the README known issues keep it. Its place-and-route runs were stopped before routing finished.

The tile buffer now gives each of its 32 RAMs its own address copy (448 flip-flops), so that the placer can put every copy beside its RAM, with the read latency and the controller unchanged.

## Run 19, an address copy per tile RAM

Commit 2ec64a1 gives each tile buffer RAM its own address copy. It also carried commit 31207be, which took the capture download FIFO's empty flag from a register set from the read pointer after the cycle's read. Synthesis: 39,996 LUT4, 6,541 CCU2C, 51,122 flip-flops. Five runs went side by side:

| Run | Router2 iterations | `clk_sample` | `clk_sdram` | `clk_usb` | `adc_left` | `adc_right` | `audio_clk` | Result |
|---|---|---|---|---|---|---|---|---|
| grade 8, seed 1 | 69 | 74.13 | 128.58 | 110.06 | 146.43 | 163.27 | 132.17 | every clock met |
| grade 8, seed 2 | 73 | 80.41 | 117.48 | 117.33 | 127.71 | 147.97 | 107.26 | every clock met |
| grade 7, seed 1 | 81 | 67.27 | 110.34 | 94.49 | 126.36 | 126.42 | 118.88 | `clk_usb` missed |
| grade 7, seed 2 | 104 | 70.64 | 108.23 | 96.60 | 135.37 | 133.14 | 104.25 | `clk_usb` missed |
| grade 7, seed 3 | 98 | 70.60 | 107.86 | 107.32 | 120.86 | 131.93 | 103.68 | every clock met |

No run reported a hold violation. The tile address no longer limits `clk_sdram`, which rose from 96.76 to 110.34 MHz on grade 7 seed 1. The registered empty flag did not help `clk_usb`: it put the command parser's read enable, the read pointer increment and the Gray compare into one path across the die, where the compare alone had met 104.99 and 116.25 MHz in run 17:

```
clk_usb, grade 7, seed 1
  host.parser.count[7] -> parser read-enable logic (3 LUTs) -> capture_read (107,83) -> (84,83)
  -> download_fifo.read_now -> read_bin_after (carry) -> empty_TRELLIS_FF.DI      1.92 ns logic, 8.67 ns routing
```

Commit 9d40e68 takes the flag from the Gray compare again.

![Placement of run 19, grade 7, seed 3](pnr_grade7_placement_2ec64a1.png)

## Run 20, the landing netlist with the serial control, lane check and restart

Commit 252d4a0 adds the ADC serial control, the run-time lane check and the restart (`runs/new_functions.md`) and the fixes of the capture, reset and lane delay work to the netlist of run 19, with the FIFO's empty flag from the Gray compare again. Synthesis grew by 2,306 LUT4 to 42,302, with 6,915 CCU2C and 52,448 flip-flops; at grade 7 the placed design fills 62,224 of 83,640 LUT sites (74.4 %, against 69.8 % before). The committed seed is now 2, and every seed was run at both grades side by side:

| Run | Router2 iterations | `clk_sample` | `clk_sdram` | `clk_usb` | `adc_left` | `adc_right` | `audio_clk` | Result |
|---|---|---|---|---|---|---|---|---|
| grade 8, seed 2 (committed) | 126 | 78.88 | 120.73 | 121.74 | 165.21 | 159.57 | 132.29 | every clock met |
| grade 8, seed 1 | 88 | 74.77 | 94.93 | 110.18 | 117.67 | 150.76 | 119.66 | `clk_sdram` missed |
| grade 8, seed 3 | 97 | 72.87 | 111.51 | 132.57 | 131.65 | 155.16 | 133.33 | every clock met |
| grade 8, seed 4 | 112 | 73.07 | 98.78 | 115.59 | 167.70 | 146.48 | 120.12 | `clk_sdram` missed |
| grade 7, seed 2 (committed) | 83 | 67.76 | 100.61 | 110.12 | 140.27 | 128.07 | 105.54 | every clock met |
| grade 7, seed 1 | 89 | 58.53 | 101.47 | 94.32 | 125.66 | 137.59 | 102.79 | `clk_sample` and `clk_usb` missed |
| grade 7, seed 3 | stopped at 303 | | | | | | | diverged, 188 overused wires at iteration 27, 803 at 303 |
| grade 7, seed 4 | 127 | 65.23 | 87.09 | 102.87 | 140.39 | 119.40 | 91.97 | `clk_sdram` missed |

No run reported a hold violation. Grade 8 meets every clock on the committed seed and on seed 3. Grade 7 meets every clock on the committed seed only, with 0.6 % to spare on `clk_sdram`, so the closure at grade 7 is not complete. The misses are spread over the ring's decision logic and the tile address, the event detector and the host side, each a register, up to five LUTs and one or two nets of 5 to 7 ns:

```
grade 7, seed 4   clk_sdram   ring.job_seq -> five LUTs -> pending_valid CE, nets of 5.30 and 3.18 ns     1.50 ns logic, 9.98 ns routing
grade 8, seed 1   clk_sdram   controller.fetch -> ring address mux -> tile_read_address[2] (36,84) -> (73,88) -> copy of RAM 31     0.75 ns logic, 9.78 ns routing
grade 8, seed 4   clk_sdram   ring.header_index -> post_taken selection -> stage_data     1.29 ns logic, 8.83 ns routing
grade 7, seed 1   clk_sample  events.slot3 -> probe state -> next_quiet -> hits_after3 (carry) -> probe counts, one net of 6.68 ns
```

The same kind of path, a ring or detector decision whose inputs sit in two places, limited every earlier round once the one before it was fixed. With the added 2,306 LUT4 most routed figures fell, grade 8 seed 1's `clk_sdram` from 128.58 MHz in run 19 to 94.93 MHz. Three rounds of changes were placed and routed in this record (runs 17, 19 and 20); each met every clock at grade 7 on one seed of four at most (run 19 on one of three).

`make crossings` passed on both committed runs: grade 8, 4,113 crossing inputs in 93 groups, with 6 of 6 planted faults caught, and grade 7, 4,113 inputs in 93 groups. `flow/flash_image.sh` packed both committed runs into the multi-boot image.

![Placement of run 20, grade 7, seed 2](pnr_grade7_placement_252d4a0.png)

## Run 21, the same logic with two declarations moved

Commit fba38df moved the declarations of two wires of the top level ahead of their first use, because Icarus refuses a use before the declaration. The logic is unchanged, but the shifted source lines changed how synthesis split ten LUTs of the probes' strobe decode (507 top-level cells against 506). That netlist was placed and routed on four runs:

| Run | Router2 iterations | `clk_sample` | `clk_sdram` | `clk_usb` | `adc_left` | `adc_right` | `audio_clk` | Result |
|---|---|---|---|---|---|---|---|---|
| grade 8, seed 2 | 107 | 67.48 | 106.68 | 134.77 | 161.47 | 168.01 | 121.42 | every clock met |
| grade 8, seed 3 | 113 | 73.41 | 120.44 | 128.21 | 154.85 | 143.20 | 124.86 | every clock met |
| grade 7, seed 2 | 95 | 62.05 | 108.00 | 117.15 | 129.42 | 139.49 | 114.10 | `clk_sample` missed |
| grade 7, seed 1 | 189 | 67.06 | 101.42 | 108.54 | 111.63 | 132.29 | 117.36 | `adc_left.clk_adc` missed by 0.3 % |

No run reported a hold violation. The grade 7 `clk_sample` miss runs from the ADC register slice's address across 34 columns into the lane check's counters in the ADC registers:

```
adc_slice.addr_stage[1] -> adc_bus_addr[0] (93,31) -> (59,6) 4.88 ns -> tap_target CE logic -> left_slip_event carry chain -> ...
```

So a change that leaves the logic alone moves grade 7 from met to missed on the committed seed, which shows how thin the grade 7 margin is. Declaring the two wires on lines that kept every other source line where it was did not bring back 252d4a0's netlist either (507 top-level cells again), so the order of the declarations itself steers the mapping. The release is the legal order of fba38df with the figures of this run.

## Placement with the edge regions

The four regions of `flow/floorplan.py` were sized again from the netlist of the grade 7 path changes (design review, rows T1 to T5), synthesized from the tree of 3506f23 (41,574 LUT4, 6,939 CCU2C, 52,763 flip-flops, 179 DP16KD, 57 MULT18X18D), and the script now runs the spectra bank's RAM placement first. The sizes and the reasons are in the floorplan part of the specification. Counted against this netlist, the regions of the earlier script left no spare block RAM site for the left front ends (24 of 24), 24 sites for the corner turn's 35 RAMs and no multiplier site for the audio output, which is enough to stop any legaliser.

Each run placed only, with routing left out, on the shared machine at a load average of 55 to 78 on 15 cores:

```
nextpnr-ecp5 --85k --package CABGA756 --speed 7 --placer static --threads 8 --seed 2 \
    --json flow_monitor_top.json --lpf constraints/flow_monitor.lpf --pre-place SCRIPT --no-route
```

The script prints the fill of each region before placement (final regions):

```
floorplan: left_edge: LUT 9576 of 19600, FF 8634 of 19600, RAMW 15 of 2450, EBR 24 of 29, MUL 8 of 44
floorplan: right_edge: LUT 9576 of 19600, FF 8634 of 19600, RAMW 15 of 2450, EBR 24 of 32, MUL 8 of 40
floorplan: sdram: LUT 3043 of 11352, FF 3143 of 11352, RAMW 8 of 1419, EBR 0 of 27, MUL 0 of 19
floorplan: host: LUT 3672 of 10360, FF 3504 of 10360, RAMW 16 of 1295, EBR 3 of 27, MUL 2 of 15
```

Every run below legalised (`Strict legalising 694 cells`, then all 74,318 cells) and finished its annealing refinement. The estimates are nextpnr's figures after placement, in MHz, before any routing:

| Run | Netlist | Script | Wall time | Refinement | `clk_sample` (64) | `clk_sdram` (100) | `clk_usb` (100) | `adc_left` (112) | `adc_right` (112) | `audio_clk` (12.288) |
|---|---|---|---|---|---|---|---|---|---|---|
| P1 | release (827ab50) | first new regions | 43 min 53 s | 965 s | 48.90 | 90.83 | 71.86 | 138.89 | 152.42 | 124.55 |
| P2 | 3506f23 | first new regions | 29 min 2 s | 853 s | 66.71 | 98.44 | 87.37 | 141.68 | 131.39 | 148.92 |
| P3 | 3506f23 | final regions | 25 min 3 s | 592 s | 67.99 | 98.44 | 97.72 | 135.17 | 101.97 | 120.29 |
| P4 | 3506f23 | RAM placement alone | 27 min 50 s | 807 s | 73.69 | 89.11 | 129.32 | 146.52 | 164.91 | 153.80 |

The first new regions bound the whole corner turn, its download FIFO included, to the region next to bank 6. The FIFO's `clk_usb` side, its empty flag and its read strobe work with the command parser in the host region in the opposite corner, so the final regions leave them free, which raised the `clk_usb` estimate from 87.37 to 97.72 MHz. The same regions gave `adc_right.clk_adc` 131.39 MHz in P2 and 101.97 MHz in P3 with no change on that side, so these estimates move by 30 MHz between runs of nearly the same input, and earlier estimates differed from the routed figures by up to 10 MHz. With the regions the estimates of `clk_usb`, `clk_sample` and `adc_right.clk_adc` are lower and that of `clk_sdram` higher than with the RAM placement alone, so the RAM placement stays the default of `make pnr`, and the regions are used by naming `flow/floorplan.py` in `PNR_FLOORPLAN` (or `FLOORPLAN` of `flow/pnr.sh`).

The region check was seen to fail: with the host region starting at row 64, as in the earlier script, the run stopped before placement with `RuntimeError: floorplan: host has 2 MUL cells for 0 sites`.

Not run: routing of any of these placements, any seed but 2, and grade 8 with the regions. nextpnr gave no path detail with routing left out, so the paths behind the lower estimates were not read.

## Run 22, the grade 7 path changes with and without the regions

The netlist of 06306b4 carries the path changes of design review rows T1 to T5 and T11 to T16 (42,039 LUT4, 6,939 CCU2C, 53,221 flip-flops). It was placed and routed at grade 7 on seed 2 twice, once with the RAM placement alone and once with the regions of `flow/floorplan.py`, on a machine at a load average of 25 to 70. Runs of the same netlist on seeds 1, 3 and 4 and at grade 8 were started and stopped after placement, because the frequency switch and the fixes of the same session were ready by then and run 23 took their place.

| Floorplan | Router2 | `clk_sample` (64) | `clk_sdram` (100) | `clk_usb` (100) | `adc_left` (112) | `adc_right` (112) | `audio_clk` |
|---|---|---|---|---|---|---|---|
| RAM placement alone | overuse fell to 2 wires at iteration 173, rose to 3,335 by iteration 327, stopped | | | | | | |
| regions | converged in 133 iterations | 69.32 | 102.11 | 88.12, missed | 132.26 | 128.52 | 111.30 |

With the regions every `clk_sample` path of the earlier runs was gone (69.32 MHz against 62.05 on the release netlist), and the ADC clocks met with 15 % to spare. The one miss was `clk_usb`, on a path that the regions made: the read side of the download FIFO was left free, the placer put it beside the corner turn at column 80, and its empty flag reached the parser at column 120 through 6.2 ns of routing:

```
clk-to-q 0.46 memory.download_fifo.read_gray (80,77)
routing  3.10 -> memory.download_fifo.empty_LUT4_Z_D_LUT4_Z_1_D (80,78)
routing  0.94 memory.download_fifo.empty -> memory.capture_empty_LUT4_Z (89,78)
routing  2.11 memory.capture_empty -> host.parser.capture_empty_LUT4_D_1 (120,77)
```

The read side of the FIFO (read pointer, write pointer synchronizer, empty flag and its storage) and the two corner-turn gates of the capture empty flag and read strobe now belong to the host region, and only the registers of the write side load across the die in `clk_sdram`.

## Run 23, the design with the frequency switch, RAM placement alone

The netlist of ade5494 adds the frequency switch, the validity close and the three-cycle write prefetch, the C2 and C7 test hooks (none in the RTL) and the CIC stages rounded half to even, which cost about 146 LUT4 per front end (44,472 LUT4, 7,008 CCU2C, 53,861 flip-flops, 381 DPR16X4, 179 DP16KD, 57 MULT18X18D). It was placed and routed with the RAM placement alone at both grades on seeds 2, 1, 3 and 4. Router2 diverged on every run, so all eight were stopped:

| Run | Router2 iterations | Least overuse (iteration) | Last overuse |
|---|---|---|---|
| grade 7, seed 2 | 50 | 834 (27) | 6,537 |
| grade 7, seed 1 | 89 | 356 (51) | 5,923 |
| grade 7, seed 3 | 62 | 543 (29) | 9,644 |
| grade 7, seed 4 | 65 | 306 (33) | 4,374 |
| grade 8, seed 2 | 37 | 1,789 (21) | 10,140 |
| grade 8, seed 1 | 147 | 47 (71) | 1,836 |
| grade 8, seed 3 | 322 | 21 (128) | 2,250 |
| grade 8, seed 4 | 15 | 6,013 (15) | 6,013 |

The congestion map of grade 7 seed 1 at its last iteration puts the overuse in the shared units of the centre, the spectra bank (5.5 %), the distal tracker (4.7 %), the estimator (2.9 %), the audio split (1.9 %) and the event detector, where the placer had packed them against the front ends. The 2,400 more LUT4 of this netlist (the rounding and the register copies and stages of the path changes) had made the centre too dense for the placer's spread without regions.

## Run 24, the design with the frequency switch and the regions

The same netlist as run 23 (ade5494) was placed with the regions of `flow/floorplan.py`, the read side of the download FIFO bound to the host region (aa32cb0's script), at grade 7 on seeds 2, 1, 3 and 4 and at grade 8 on the same seeds. Two runs routed; the others were stopped when their overuse had grown for 30 or more iterations, or before routing, to make room for run 25:

| Run | Router2 | `clk_sample` (64) | `clk_sdram` (100) | `clk_usb` (100) | `adc_left` (112) | `adc_right` (112) | `audio_clk` |
|---|---|---|---|---|---|---|---|
| grade 7, seed 4 | converged in 149 iterations | 62.46, missed | 100.87 | 110.91 | 119.62 | 112.61 | 119.83 |
| grade 8, seed 1 | converged in 134 iterations | 63.35, missed | 110.35 | 117.22 | 143.72 | 151.77 | 117.14 |
| grade 7, seed 2 | overuse 538 at iteration 34, 6,641 at 67, stopped | | | | | | |
| grade 7, seed 1 | overuse 221 at iteration 59, 5,476 at 100, stopped | | | | | | |
| grade 8, seeds 3 and 4 | overuse 553 and 463 at iterations 27 and 34, about 3,000 at 49 and 57, stopped | | | | | | |
| grade 7, seed 3, and grade 8, seed 2 | stopped while placing | | | | | | |

The routed grade 7 run used 64,428 of 83,640 LUT sites (77.0 %). `clk_usb` met with 11 % to spare once the FIFO's read side sat with the parser. The worst paths of the two routed runs:

```
grade 7, seed 4, clk_sample 16.01 ns:
clk-to-q 0.46 clocks.sample_reset_copies[24] (45,83)
routing  5.35 -> profile.settings_write_LUT4_Z (82,64)
routing  3.32 -> profile.read_default ... (77,74)
routing  6.47 -> profile.floor_shadow[3] (70,74)
grade 7, seed 4, clk_sdram 9.91 ns:
clk-to-q 0.46 memory.sdram_usb_reset.sync_a.rst_out (98,74)
routing  4.50 -> memory.ring.download_asks_LUT4_C (10,76)
grade 8, seed 1, clk_sample 15.79 ns:
clk-to-q 0.40 timer.interval_start (86,55)
routing  3.90 -> profile.mode_saved_valid ... (70,16)
routing  2.53 -> profile.job_angle_TRELLIS_FF_Q_CE_LUT4_Z (70,56)
routing  7.96 -> profile.job_change (78,71)
```

The congestion of the runs that diverged lay in one of two places, by seed: in the right edge region where the front ends of probes 4 to 7 face the centre (columns 70 to 110, rows 0 to 40, seed 2, where the CIC stage nets carried 30 % of the overuse) or in the shared units below the edge regions (columns 40 to 90, rows 50 to 90, seed 1). The profile fit, which no region holds, was spread from row 16 to row 74 in the grade 8 run, so its job enables crossed half the die.

The placement of the routed grade 7 run (`runs/pnr_grade7_placement_ade5494_regions.png`, drawn by `flow/placement_png.py`) shows the front ends of probes 0 to 3 (red) and 4 to 7 (orange) in their edge regions, the notch (blue) on the left below them, the profile fit (green) in a column down the middle, the spectra store (cyan) along the bottom, the SDRAM side (brown) in the lower left and the host side (yellow) in the lower right.

The settings writes of the profile fit now take their reset from a copy beside them, and each half of the download reset crossing is bound to the region of its own clock (commit 253023f).

## Run 25, reset copies beside the settings writes and the crossing halves bound

The netlist of 253023f (44,430 LUT4, 53,870 flip-flops) gave the profile fit's settings write decode a reset copy of its own and bound each half of the download reset crossing to the region of its own clock, the two causes of the worst paths of run 24's grade 7 run. It was placed with the regions at both grades on seeds 2, 1, 3 and 4, at a load average of 13 to 25. None routed. Every run was stopped after its overuse had grown for 30 or more iterations; grade 8 seed 1 was still legalising after 55 minutes.

| Run | Router2 iterations | Least overuse (iteration) | Last overuse |
|---|---|---|---|
| grade 7, seed 2 | 39 | 1,472 (26) | 4,276 |
| grade 7, seed 1 | 162 | 44 (107) | 6,484 |
| grade 7, seed 3 | 64 | 723 (33) | 8,786 |
| grade 7, seed 4 | 70 | 526 (36) | 9,347 |
| grade 8, seed 2 | 57 | 718 (29) | 10,610 |
| grade 8, seed 3 | 79 | 424 (43) | 8,237 |
| grade 8, seed 4 | 75 | 540 (43) | 11,059 |

The congestion maps of the last iteration place the overuse of grade 7 seed 1 in the right edge region (columns 80 to 120, rows 0 to 40, 84 % of it) and that of seed 4 in the centre below the edge regions (columns 40 to 80, rows 40 to 80, 77 %), the same two places as in run 24. Seed 4, which routed in run 24, diverged here, so the two changes did not decide routability. The congestion follows the fill: at 77 % of the LUT sites the placer's spread leaves too few wires either beside the right front ends or in the shared units, a different one by seed.

The review of the settings reset copy found that a write strobed in its extra cycle reached the shadow but not the read-back (design review row T17), so the decode now carries no reset term at all (1f7bee3). That netlist has not been placed and routed.

Three approaches of this round each missed grade 7: the path changes from the listing (run 22, and with the switch run 23), the regions sized to legalise with the FIFO's read side next to the parser (run 24), and the reset copy and crossing halves (run 25). The best grade 7 figures are those of run 22 with the regions, on the netlist without the switch and the rounding (every clock met on seed 2 but `clk_usb` at 88.12 MHz, whose cause run 24 removed), and of run 24 seed 4 on the netlist with the switch (every clock met but `clk_sample` at 62.46 MHz).

## Run 26, the profile fit in a region of its own

The netlist of 8de20f1 (the ADC fill reference and lane check clear fixes on top of 1f7bee3; 44,429 LUT4, 7,012 CCU2C, 53,867 flip-flops) was placed with the regions of `flow/floorplan.py` and a fifth region for the profile fit (columns 56 to 86, rows 28 to 80, its block RAMs left free), because the routed runs of run 24 had missed `clk_sample` on profile fit paths whose nets crossed half the die. The region held the profile fit at 57 % of its LUT sites:

```
floorplan: profile: LUT 6925 of 12152, FF 5977 of 12152, RAMW 57 of 1519, EBR 7 of 0, MUL 4 of 24
```

The first attempt bound the profile fit's block RAMs too and stopped on that line (7 EBR cells for no free site, the spectra bank's fixed RAMs taking them), so the check of the region script was seen to fail once more. With the RAMs left free:

| Run | Outcome |
|---|---|
| grade 7, seeds 1 and 2; grade 8, seeds 1 and 2 | router2 fell to 2,873, 4,180, 2,142 and 1,756 overused wires by iterations 19 to 26 and then rose, stopped |
| grade 7, seeds 3 and 4 | the static placer ran to its 527th iteration with 10 % of the logic overlapping and then stayed in strict legalisation for over 30 minutes, stopped |
| grade 7 and 8, seed 2, heap placer | no iteration of the analytical placer reported in 45 minutes, stopped |

The profile fit sat in the lower half of its region (`runs/pnr_grade7_placement_8de20f1_profile_region.png`, green), and its own nets carried 49 % to 56 % of the overuse at the last iteration of each routed attempt, the spectra store 19 % to 22 %:

```
grade 7 seed 2, iteration 20: overuse 8,939, of it x 64 to 80, y 56 to 88: 4,237
by net: profile 50 %, spectra 15 %, notch 5 %, events 4 %, probes 4 %
```

Held together, the profile fit's selection logic needs more wires than its own area gives, so the region was dropped.

## Run 27, router1 against router2

The netlist of 7bf5466 (run 26's netlist with the profile fit's mode window registered) was placed with the committed regions on seeds 2 and 4 at grade 7 and 1 and 2 at grade 8, each placement routed once by router2 and once by router1 (`flow/pnr.sh` now takes `ROUTER`). The placer gives the same placement for the same seed and thread count, so each pair differs in the router alone.

| Run | router2 | router1 |
|---|---|---|
| grade 7, seed 2 | least overuse 227, 1,662 at iteration 85, stopped | routed in 1,808 s, every clock met, no hold violation |
| grade 8, seed 2 | least overuse 10 at iteration 52, 1,598 at iteration 205, stopped | routed in 1,681 s, every clock met, no hold violation |
| grade 7, seed 4 | no progress reported for 35 minutes in the placer's refinement, stopped | the same placement, stopped with it |
| grade 8, seed 1 | strict legalisation for over 40 minutes, stopped | the same placement, stopped with it |

| Grade, seed (router1) | `clk_sample` (64) | `clk_sdram` (100) | `clk_usb` (100) | `adc_left` (112) | `adc_right` (112) | `audio_clk` (12.288) |
|---|---|---|---|---|---|---|
| 7, 2 | 83.97 | 124.70 | 128.14 | 146.41 | 141.74 | 132.49 |
| 8, 2 | 99.97 | 154.92 | 121.52 | 172.95 | 169.81 | 160.90 |

Router1 works through the overused nets one at a time with their rip-up history and never stalled on these placements (arcs left on grade 7: 291,062 at 1,000 iterations, 43,118 at 380,000, none at 481,697), where router2 oscillated around the same few hundred wires. Every `clk_sample` path of the earlier runs, on the same placements, is inside its target by 24 % or more, so the misses of runs 24 and 25 were as much router2's detours around congestion as placement. `flow/pnr.sh` now routes with router1 (`ROUTER=router2` keeps the old router). The placement of grade 7 seed 2 is `runs/pnr_grade7_placement_7bf5466_router1.png`.

Not run on this netlist: seeds 1, 3 and 4 with router1, crossings and flash images (the ADC start check changed the netlist before they could be made). The stalls in the placer's legalisation and refinement on some seeds were not traced.

## Run 28, the netlist with the ADC start check, router1

The netlist of d32744e (the ADC fill reference and start check, the lane check clear and the profile fit's mode window; 44,454 LUT4, 7,031 CCU2C, 53,893 flip-flops, 179 DP16KD, 57 MULT18X18D) was placed with the committed regions and routed with router1, the flow of aac739b, on seeds 1 to 5. The load average was 4 to 20.

| Grade, seed | `clk_sample` (64) | `clk_sdram` (100) | `clk_usb` (100) | `adc_left` (112) | `adc_right` (112) | `audio_clk` (12.288) | Router1 time |
|---|---|---|---|---|---|---|---|
| 8, 3 | 93.39 | 144.53 | 126.09 | 160.95 | 176.15 | 156.40 | 1,510 s |
| 8, 4 | 95.89 | 150.22 | 123.32 | 165.65 | 169.20 | 151.72 | 1,541 s |
| 8, 1 | 99.69 | 129.74 | 131.32 | 167.48 | 162.76 | 155.11 | 1,389 s |
| 7, 4 | 86.67 | 119.12 | 103.21 | 149.90 | 143.37 | 126.65 | |
| 7, 2 | 84.18 | 121.88 | 109.77 | 146.26 | 149.75 | 128.67 | 5,783 s |
| 7, 1 | 85.60 | 119.26 | 98.28, missed | 145.29 | 145.69 | 137.59 | |

No hold violation was reported in any of them. Grade 7 seed 4 used 64,488 of 83,640 LUT sites (77.1 %) and 53,529 flip-flops (`runs/pnr_grade7_placement_d32744e_seed4.png`). Grade 7 seeds 3 and 5 and grade 8 seed 2 stayed in the static placer's strict legalisation of all 77,780 cells for 40 minutes to over an hour and were stopped, as grade 8 seed 1 had on run 27's netlist, and the cause of these stalls was not traced. Seed 4 became the committed seed, because seed 2 did not place at grade 8. Router1 took 1,389 to 1,541 s at grade 8 and 5,783 s on grade 7 seed 2. The folders of grade 7 seed 4 and grade 8 seed 1 were shared with router2 runs of the same seeds, started by mistake and stopped before they wrote a result. The report, routed design and log of each were checked to be router1's (the log names router1, and its frequencies equal the report's).

The one miss of grade 7 seed 1 is the clk_usb half of the download reset crossing:

```
clk-to-q 0.46 clocks.usb_reset.rst_out (106,68)
routing  5.56 rst_usb -> memory.sdram_usb_reset.rst_any_LUT4_Z (18,87)
routing  3.59 memory.sdram_usb_reset.rst_any -> memory.sdram_usb_reset.sync_b.rst_out LSR (90,87)
```

The single OR of both resets belonged to the SDRAM region, while run 25 had bound the clk_usb synchronizer to the host region, so the reset crossed the die twice. Each half of a crossing reset now joins the two resets in a `reset_join` of its own, kept as a hierarchy so that synthesis cannot merge the two, and the floorplan binds the clk_usb half's join to the host region (7c2aaac).

The crossing check of grade 8 seed 4 passed (101 groups, 4,125 crossing inputs) and caught all six planted faults, and its multi-boot flash image was packed (next boot address 0x400000). These results are of d32744e's netlist, which the reset join then replaced.

## Run 29, a reset join per crossing half and the ADC requests from clk_sample stages

The netlist of 1052ce0 carries two changes against run 28. Each half of a crossing reset joins the two domain resets in a `reset_join` of its own (design review row T18), and each ADC reset request leaves `clock_reset` through a two-stage reset synchronizer and a last stage in `clk_sample`, which the floorplan binds to the edge region of its ADC (row T19). Synthesis gave 44,459 LUT4, 7,031 CCU2C, 381 DPR16X4, 53,899 flip-flops, 179 DP16KD and 57 MULT18X18D (5 LUT4 and 6 flip-flops more). It was placed with the committed regions and routed with router1, the flow of 1052ce0, on grade 8 seeds 1 to 5 and 8 to 11 and grade 7 seeds 1 to 11. The load average was 9 to 21, with up to twelve runs side by side.

| Grade, seed | `clk_sample` (64) | `clk_sdram` (100) | `clk_usb` (100) | `adc_left` (112) | `adc_right` (112) | `audio_clk` (12.288) | Router1 time |
|---|---|---|---|---|---|---|---|
| 8, 1 | 88.40 | 146.58 | 148.10 | 160.64 | 167.28 | 163.00 | 1,837 s |
| 8, 3 | 91.79 | 129.30 | 143.91 | 167.95 | 155.69 | 156.47 | 3,296 s |
| 8, 5 | 97.16 | 155.09 | 153.80 | 160.82 | 168.44 | 162.02 | 1,457 s |
| 8, 9 | 99.57 | 147.36 | 143.55 | 175.78 | 173.25 | 159.64 | 4,950 s |
| 8, 11 | 95.70 | 144.91 | 152.81 | 164.02 | 164.45 | 163.40 | 1,725 s |
| 7, 1 | 82.71 | 121.86 | 120.83 | 139.37 | 147.75 | 136.72 | 1,676 s |
| 7, 9 | 83.12 | 117.72 | 135.72 | 145.26 | 145.12 | 124.64 | 1,824 s |
| 7, 10 | 83.38 | 114.65 | 119.29 | 143.82 | 155.26 | 138.01 | 3,785 s |

No hold violation was reported in any of them. Grade 7 seed 1 used 64,493 of 83,640 LUT sites (77.1 %) and 53,535 flip-flops (`runs/pnr_grade7_placement_1052ce0_seed1.png`). The request stages were placed at (6,43) for the left ADC and (122,47) for the right one, and the two joins of the download reset crossing beside their synchronizers, at (40,69) in the SDRAM region and (88,79) in the host region.

On grade 7 seed 1, which missed `clk_usb` at 98.28 MHz in run 28, `clk_usb` now reaches 120.83 MHz, and its worst path is the download FIFO's empty flag into the command parser, with no reset net in it. The crossing check passes at both grades on seed 1 and at grade 7 on seed 9 (`runs/crossings.md`).

The placer's strict legalisation of the 77,791 logic cells, which took 2 to 7 minutes on the runs that went on, ran for 40 to 70 minutes without finishing on grade 8 seeds 2, 4, 8 and 10 and grade 7 seeds 2 to 8 and 11, and those runs were stopped. That is 12 of 20 runs, against 3 of 9 in run 28. A stack sample of one stalled process showed the main thread in nextpnr's own code and the two worker threads idle, and the binary has no symbols, so the loop was not named. Seed 1 became the committed seed, as the first seed that met every clock and hold at both grades.

### Which region stalls the legalisation

Grade 7 seeds 2 to 5, which had all stalled with the committed regions, were placed again with parts of the floorplan, each set of four side by side, and a set was read 8 to 20 minutes after its runs had entered the strict legalisation of the logic cells:

| Regions bound | Seeds that finished strict legalisation | Seeds still in it |
|---|---|---|
| all four (run 29 above) | none | 2, 3, 4, 5 |
| none, the RAM placement alone | 2, 3, 4, 5 | none |
| both edge regions alone | 3, 4, 5 | 2 |
| SDRAM and host regions | none | 2, 3, 4, 5 |
| SDRAM region alone | 2, 3, 4, 5 | none |
| host region alone | none | 2, 3, 4, 5 |
| host region with the corner turn's cells of its pattern alone | 2, 3, 4, 5 | none |
| host region with `host.*` alone | 2, 3, 4, 5 | none |
| host region with `audio.*` alone | 2 | 3, 4, 5 |

The stalls come mostly from binding the audio output to the host region, with a smaller share from the edge regions. On grade 7 seed 1 of run 29, which finished, one cell of the audio output's mute (`audio.muting.notch_change_..._LUT4_Z`) lies at column 87, outside the region's columns 88 to 126 that bind it, so the placer does not hold every cell of the audio output inside its region. Why the legaliser loops on it was not traced.

Without any region, the three of the four seeds that were routed (seeds 2, 4 and 5) met every clock at grade 7 with no hold violation (`clk_sample` 76.31, 86.56 and 70.16 MHz, `clk_usb` 133.92, 110.20 and 141.84 MHz, router1 1,697 to 2,585 s), and the crossing check passed on seed 4 (99 groups, the right ADC's reset synchronizers 2.90 ns from their request stage). These runs were made to find the cause and are not part of the sign-off. The floorplan was not changed, because a changed floorplan needs its own sign-off runs at both grades.

`flow/pnr.sh` now stops a run whose log has ended in strict legalisation for `LEGALISE_LIMIT` minutes (30 by default) and fails it. Run with `LEGALISE_LIMIT=1` on grade 7 seed 2, it stopped the run and failed:

```
pnr: grade 7, seed 2, static placer, router1, floorplan flow/floorplan.py, 1 threads, writing g7s2
pnr: FAIL strict legalisation stalled for 1 minutes on seed 2, run stopped
```
