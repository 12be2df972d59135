# Out-of-context timing of the ADC receiver

The fabric of one receiver (`adc_receiver_core`: gearbox, aligner, lane delay control, both handshakes and the sample FIFO) was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 7 --out-of-context --placer static` on the default seed, with `clk_adc` constrained to 150 MHz and `clk_sample` to 85 MHz through a pre-pack script. The register block was run the same way at 85 MHz. You rerun both with `make ooc-adc`. Both meet their targets on grade 7.

| Figure | `adc_receiver_core` | `adc_registers` (both ADCs) |
|---|---|---|
| LUT4 (yosys) | 1,069 | 629 |
| CCU2C (yosys) | 180 | 83 |
| TRELLIS_COMB (nextpnr) | 1,721 | 833 |
| TRELLIS_FF | 1,132 | 329 |
| TRELLIS_DPR16X4 (FIFO, 16 × 57 bits) | 15 | 0 |
| DP16KD | 0 | 0 |
| MULT18X18D | 0 | 0 |
| Fmax `clk_adc`, target 150 MHz | 157.51 MHz | |
| Fmax `clk_sample`, target 85 MHz | 113.93 MHz | 214.82 MHz |

The two receivers and the register block together take about 2,800 LUT4 and no block RAM or multiplier. About 330 of the flip-flops of each receiver are the two handshake words (67 and 96 bits, each held on both sides).

## Runs

The first synthesis of the whole `adc_receiver` warned of multiple conflicting drivers on `adc_aligner.lane`. One integer served as the loop variable of three clocked blocks, which yosys treats as one variable driven by three processes, and Verilator had not complained. The per-lane registers are now built in a generate loop, and the register block got its own read loop variable.

nextpnr then refused the receiver itself:

```
ERROR: DELAYF 'lane[8].delay' must be connected directly to top level input or output
ERROR: Packing design failed.
```

Out of context the ports get no I/O cells, so `DELAYF` and `IDDRX2F` cannot be placed. The primitives now sit in `adc_receiver`, and everything behind them in `adc_receiver_core`, which is what these runs time.

The first run of the core, with both clocks at 150 MHz, failed:

```
ERROR: Max frequency for clock 'clk_sample': 120.70 MHz (FAIL at 150.00 MHz)
ERROR: Max frequency for clock    'clk_adc': 143.68 MHz (FAIL at 150.00 MHz)
Info: 2.12 ns logic, 4.84 ns routing
```

Its worst path ran from the registered frame matches through the priority encoder of the lowest match, the rebase shift and its wrap to the slip flag. The encoder now registers the lowest match with the other stage 2 values, and `clk_sample` got its own 85 MHz target. The core then reached 166.58 MHz with 1,367 LUT4.

Most of those LUTs cut a 14-bit window for each of the nine lanes and then a 7-bit word out of each window. The data words are now cut straight from the lane history at the target offset, and only the frame lane keeps a window. The subtraction of the target from the depth then fell in front of the word multiplexer (132.98 MHz, failing). Registering the word position, with the target of the previous cycle, left the depth compare in the path (135.76 MHz). With `emit` registered as well, the core met 157.21 MHz. The slot marker and the flush hold, added later for the start rule, cost 11 LUT4.

| Run | LUT4 | FF | `clk_adc` | `clk_sample` |
|---|---|---|---|---|
| frame search combinational | 1,366 | 1,175 | 143.68 MHz, fail | 120.70 MHz |
| frame search registered | 1,367 | 1,171 | 166.58 MHz | 116.86 MHz |
| words from the history | 1,062 | 1,115 | 132.98 MHz, fail | |
| word position registered | 1,057 | 1,120 | 135.76 MHz, fail | |
| `emit` registered | 1,058 | 1,121 | 157.21 MHz | 122.20 MHz |
| slot marker and flush hold | 1,069 | 1,132 | 157.51 MHz | 113.93 MHz |

The final worst `clk_adc` path runs from `emit` through the word multiplexer into `lane_word` (2.66 ns logic, 3.69 ns routing). The worst `clk_sample` path runs from the fill sum through the slip decision to the enables of the probe word register.

## Capture on the pins

To see that the capture primitives can be placed at all, one receiver was also run in context on the left ADC pins of the pin plan (`make pnr-adc-pins`, top `adc_pin_check`, grade 7, default seed), with two SDRAM pins lent for the reset and a one-bit summary of every output. nextpnr packed each `DELAYF` and `IDDRX2F` pair into the I/O logic of its pad and put the edge clock on the bank's own edge clock line:

```
Info: Promoted 'left.eclk' to bank 7 ECLK0.
Info:              IOLOGIC:       9/    224     4%
Info:            ECLKSYNCB:       1/     10    10%
Info:              CLKDIVF:       1/      4    25%
Info: Max frequency for clock             '$glbnet$left.clk_adc': 151.47 MHz (PASS at 112.01 MHz)
```

The 112 MHz target there is the one nextpnr derives from the 224 MHz bit clock constraint through `CLKDIVF`.

## Not checked

The input setup and hold at the pins and the edge clock to domain clock transfer inside `IDDRX2F` are not reported by nextpnr and were not checked. The right ADC was not run on its pins. Only the default seed was run. nextpnr times the crossing paths between the two clocks as ordinary paths (the worst is 2.43 ns, a crossing reset into its synchronizer), and their bound is not set by any constraint.

## Lane delays and training

The `DELAYF` model used to count taps and pass its input straight through, so no test had to find a data eye. It now delays every edge by the tap in use when the edge arrives, at 25 ps a tap. No device figure for the step was found in the project's documentation search, so the step is assumed and listed with the other assumed figures of the clock plan. The model queues the edges in flight. A delayed assignment in the process that watches the input was tried first, and Verilator suspended that process for the whole delay, so every edge that arrived meanwhile was lost. In that run every data lane's window ended near tap 75 (1.88 ns), where the delay came close to the shortest bit. At tap 0 with no edge queued, the model passes the edge at once.

The lane model gives each of the nine lanes its own skew against the bit clock and moves every data edge by a jitter of up to 250 ps either way, drawn from a triangular distribution that depends only on the seed, the lane and the bit. The co-simulation now runs with `--timing`. Its skews put the middle of every eye at its own tap, between 18 and 110. Both receivers are trained before any other test, in the way that the interface specification describes, with the frame lane read through the registers alone and the data lanes compared with the ADC data of the lane model. Each lane is set to the middle of its widest window, and the bench checks the tap against the eye that the lane model's skew and the tap step give. Commit 376c847, `make cosim-adc`:

| Lane | Left window | Left eye | Left tap, from the middle | Right window | Right eye | Right tap, from the middle |
|---|---|---|---|---|---|---|
| 0 | 0 to 64 | 0 to 64 | 32, +50 ps | 0 to 52 | 0 to 52 | 26, +200 ps |
| 1 | 9 to 80 | 11 to 79 | 44, −25 ps | 0 to 60 | 0 to 59 | 30, +125 ps |
| 2 | 18 to 88 | 18 to 86 | 53, +25 ps | 4 to 75 | 6 to 74 | 39, −25 ps |
| 3 | 25 to 95 | 26 to 94 | 60, 0 ps | 14 to 83 | 14 to 82 | 48, 0 ps |
| 4 | 31 to 101 | 32 to 100 | 66, 0 ps | 20 to 90 | 21 to 89 | 55, 0 ps |
| 5 | 41 to 110 | 41 to 109 | 75, 0 ps | 35 to 105 | 36 to 104 | 70, 0 ps |
| 6 | 51 to 120 | 51 to 119 | 85, 0 ps | 55 to 126 | 56 to 124 | 90, 0 ps |
| 7 | 60 to 127 | 61 to 127 | 93, −50 ps | 75 to 127 | 76 to 127 | 101, −225 ps |
| 8 (frame) | 25 to 95 | 26 to 94 | 60, 0 ps | 5 to 75 | 6 to 74 | 40, 0 ps |

Every tap lies within the middle half of its eye (±433 ps), and every window edge within three taps of the model's. The lanes furthest from the middle (right lanes 0 and 7) are those whose window is cut by tap 0 or tap 127. When right lane 5 is given a skew of −4.375 ns, which puts its eye at taps 141 to 209, the data sweep finds no window, the lane is reported and keeps its tap, and the other seven lanes train again within one tap of their first result:

```
  right lane 5: no window (eye outside taps 0 to 127), tap 70, -2625 ps from the middle of the eye, reported as outside the delay range
```

### Resets with real delays

With the delays in place, the reset tests of the co-simulation failed on the receiver RTL of 6eb3073. The ADC reset lines below are from the first run with the trained lanes, and the `clk_sample` reset lines from the scratch copy with the register block of 6eb3073 (below), once the test held the reset for 5 µs and read the targets back:

```
reset of the left ADC domain
  FAIL left damaged word without a flag at cycle 68365: 2f8f35050627257b
  FAIL reset restart counted once (2, 0)
  FAIL no retrain spoofed by the reset (2, 0)
reset of clk_sample
  FAIL tap target kept through the reset (0, 0)
  FAIL right damaged word without a flag at cycle 69539: 2a3a30df3fa30f90
```

A reset of the ADC domain returns every tap to 0, and the aligner accepted the frame within about 30 cycles while the taps were still walking back to their targets. The frame lane then crossed its eye edge, lost the frame and realigned, and data lanes that crossed theirs while the frame was locked ended one bit off the frame lane, with no frame error to show it. A reset of `clk_sample` cleared the `DELAYn` targets. The crossing also presents every target as 0 while either side is in reset, so the taps walked toward 0 and the data was damaged in the same way.

Commit 8ac8d1f holds the frame search, as a retrain request does, until every tap is on its target after a reset of the ADC domain. It moves no tap before the first control word after a crossing reset, and it keeps the tap targets through a reset of `clk_sample`. The specification states the new behaviour under Resets and in the control crossing. The `clk_sample` reset of the co-simulation was lengthened from 0.3 µs to 5 µs, as long as a relock of the sample PLL, because in 0.3 µs the taps walked only about 19 taps and stayed inside their eyes, so the test passed without the control-word gate (below).

`make ooc-adc` on the RTL of 8ac8d1f still meets both targets on grade 7. The worst `clk_adc` path now runs from a tap through its compare with the target into the enable of the lane delay registers, which also takes the control-word gate (2.12 ns logic, 4.43 ns routing).

| Figure | 6eb3073 | 8ac8d1f |
|---|---|---|
| `adc_receiver_core` LUT4, FF | 1,069, 1,132 | 1,074, 1,133 |
| `adc_registers` LUT4, FF | 629, 329 | 618, 329 |
| Fmax `clk_adc`, target 150 MHz | 157.51 MHz | 152.58 MHz |
| Fmax `clk_sample`, target 85 MHz | 113.93 MHz | 110.96 MHz |
| Fmax of the register block, target 85 MHz | 214.82 MHz | 197.39 MHz |

### Bad inputs

Each fix and each part of the training was taken out in a scratch copy, and the co-simulation was run on it with the options of `make cosim-adc`. The copies were made from 376c847 by a script under `build/` that is not part of the repository. Every copy but one fails, and the one that passed led to the longer reset above. The bench counts one failure for every damaged word, which gives the large counts.

| Copy | Failed checks | What fails first |
|---|---|---|
| `DELAYF` with `Z = A` (no delay) | 251,564 | lane training: 12 of 18 lanes find no window, the other 6 pass at every tap (0 to 127) and are set to tap 63, 14 lanes outside the middle half of their eye |
| training takes the first passing tap instead of the middle | 8,214 | lane training: all 18 lanes 450 to 900 ps from the middle, then damaged words without a flag |
| no hold of the frame search after an ADC reset | 84 | the ADC reset test, as in the log above |
| taps stepped before the first control word, 0.3 µs reset | 0 | passed |
| taps stepped before the first control word, 5 µs reset | 235 | damaged words without a flag after the `clk_sample` reset |
| `DELAYn` cleared by a reset of `clk_sample`, as in 6eb3073 | 207,395 | tap targets not kept, then damaged words without a flag |

The top-level lane training was run once with the delay taken out of `DELAYF` in the same way (a scratch copy of 376c847). It failed 4 of its 8 checks: no eye on 12 lanes, taps outside the middle half, window edges off the model's, and 1,582 flagged and 2,851 wrong lane words of the right ADC in the 40 µs of reception.

### Runs

| Run | Commit | Result |
|---|---|---|
| `make cosim-adc` | 376c847 | passed, 3,207 µs simulated, 155,573 and 155,830 slots compared with the model |
| `make coverage-adc` | 3bb8781 | 414 of 438 lines, every line of `rtl/adc_*.v` reached (6eb3073: 390 of 413) |
| `make cosim-adc-fourstate` | 3bb8781 | passed, every lane of both ADCs at 40 taps, frame lane tap 40 read back |
| `make top-test` | 5596d1d | 156 checks pass: infrastructure 53, compare 19, frame loss 21, PRI change 20, lane step 18, reset 17, lane training 8 |
| `make lint`, `make lint-adc` | aaa2384 | clean |
| `make synth check-pins pack` | aaa2384 | 39,438 LUT4, 50,208 flip-flops, 179 DP16KD, 57 MULT18X18D (63861cb: 39,437 and 50,206), pin and I/O register checks pass |
| `make fourstate` (whole top level, Icarus) | aaa2384 | passed, no unknown control output in 250 µs, 109 s wall |
| `make netlist-smoke` | 2489213 | passed, the netlist answers the 53 infrastructure checks as the RTL does (41 s netlist run, 14 min 53 s in all with 4 build jobs) |
| `make -j4 test` on 4 cores | f4fbea7 | passed in 23 min 28 s while the machine's load average fell from about 45 to 6, top-level tests 730 s, 6 of 6 planted faults caught |
| `make coverage` | 8e81b31 | 90.81 % of 5,454 lines in `rtl/` (3877a16: 90.55 % of 5,442), the seven tests passing, `adc_receiver_core.v` and `adc_aligner.v` at 100 % |

The top-level lane training gives each ADC its own skews, with eye middles at taps 20 to 100, and 250 ps of jitter. It trains the frame lanes through the USB pins and the data lanes against the probe words, and then checks 40 µs of probe words: 2,560 clean words a side, every lane word equal to the ADC data, no word flagged and no counter moved. Every tap was within 175 ps of the middle of its eye. The other top-level tests keep every lane at skew 0 and tap 0. Their `lane_step` run took 51.4 s of CPU against 50.1 s for 6eb3073, both on one core at the same time.

`make cosim-adc` took 24 s in all for 6eb3073 and 1 min 38 s for 376c847, of which about 70 s is the run, because every lane now has its own edges and every delayed edge is a timed event. The top-level tests took 15 min wall on 4 cores at a machine load average of 45, against 5 min 23 s at a load of 8 for 6eb3073.

### Not checked

The data lanes are trained only in the testbenches, which know the ADC data. No register shows the probe words or a per-lane error, and the ADC serial control that would select a test pattern is not driven, so in the field only the frame lane can be trained. The `IDDRX2F` model samples without setup or hold, and the tap step is assumed. Taps that the host moves while the probe words are in use are not held off, and a data lane moved across its eye edge then slips one bit without a flag, which is the single-lane slip that the receiver does not detect. No run was made from a clean checkout, and `.ci/run` with `make -j8 test` was not run, so the CI time at 8 jobs on this tree is not known.

## Lane check and serial control

The lane check added `adc_lane_check` to the core, the check counters to `adc_registers`, and `make ooc-adc` now also times `adc_serial_control` alone at 85 MHz. On f1372c3 every part still meets its target:

| Figure | `adc_receiver_core` | `adc_registers` | `adc_serial_control` |
|---|---|---|---|
| LUT4 (yosys) | 1,437 | 1,629 | 470 |
| CCU2C (yosys) | 180 | 275 | 155 |
| TRELLIS_FF | 1,251 | 785 | 537 |
| Fmax `clk_adc`, target 150 MHz | 158.96 MHz | | |
| Fmax `clk_sample`, target 85 MHz | 107.87 MHz | 161.86 MHz | 127.98 MHz |

## Grade 7 paths of the release netlist

Three grade 7 misses of the release netlist ran through this unit: the register slice address into the lane check counters and the read multiplexer of `adc_registers` (`clk_sample` 62.05 MHz on seed 2), the control word's target offset into the aligner's slip decision (`adc_left.clk_adc` 111.63 MHz on seed 1), and the ADC domain reset into the `DELAYF` `LOADN` inputs over one net of 5.94 ns (`adc_right.clk_adc` 106.20 MHz on seed 3). The register block now registers each access beside itself and answers in the second cycle, clears its counters through the flip-flops' synchronous reset, saturates the lane error counters on their carry and reads through a one-hot OR of the selected registers. The core registers the target offset beside the aligner and builds the last ADC reset stage as a `reset_stage`, which the receiver copies once per group of three lanes next to the delays (design review, rows T2 to T4).

`make ooc-adc` before (827ab50, from an archive of the tree) and after (51b7c13), grade 7, default seed, with the targets of the make target (150 MHz for `clk_adc` and 85 MHz for `clk_sample`, about a third above 112 and 64 MHz):

| Figure | core before | core after | registers before | registers after | serial control |
|---|---|---|---|---|---|
| LUT4 (yosys) | 1,443 | 1,437 | 1,625 | 1,039 | 420 |
| CCU2C (yosys) | 180 | 180 | 275 | 294 | 155 |
| TRELLIS_FF | 1,252 | 1,255 | 785 | 825 | 537 |
| Fmax `clk_adc`, target 150 MHz | 151.01 MHz | 159.57 MHz | | | |
| Fmax `clk_sample`, target 85 MHz | 118.15 MHz | 101.15 MHz | 158.81 MHz | 169.15 MHz | 129.55 MHz |

The register block lost 586 LUT4 (36 %), of which the clears of the 544 counter bits were the largest part, and took 40 flip-flops for the access registers and the selects. Its worst path now starts at a registered select, 1.50 ns logic and 4.41 ns routing into the read data register. The worst `clk_adc` path of the core starts at the aligner's wrapped shift (2.66 ns logic, 3.61 ns routing) rather than at the target offset. The core's `clk_sample` figure fell by 17 MHz with no change to that domain's logic. Both runs end on the same path, from the FIFO's fill sum into an enable of the FIFO read (3.13 ns logic and 6.75 ns routing after, 3.32 ns and 5.14 ns before), so the difference is placement, and 101 MHz still meets 85.

The serial and lane check bench now expects the ADC registers' answer in the second cycle after the strobe and the serial control's in the first, and the four-state bench reads in the second cycle. With those benches, `make cosim-lane-check` passed 13,520 checks, `make cosim-adc` and `make cosim-adc-fourstate` passed. The DELAYF copies need real I/O cells, so they are timed only in the full-chip run, which was not made here, and `make crossings` was not run on them.
