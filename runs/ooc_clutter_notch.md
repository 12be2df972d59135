# Out-of-context timing of the clutter notch

The unit (`clutter_notch` with its two `notch_tracker` engines) was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 7 --out-of-context --placer static --freq 85` on the default seed. You rerun it with `make ooc-clutter-notch`. The final run, on the committed RTL, meets 85 MHz on grade 7 at 97.14 MHz.

| Figure | Final run | Customer estimate |
|---|---|---|
| LUT4 (yosys) | 7,423 | 4,000 |
| CCU2C (yosys) | 979 | |
| TRELLIS_COMB (nextpnr) | 10,263 | |
| TRELLIS_FF | 7,908 | |
| TRELLIS_RAMW (distributed RAM) | 90 | |
| DP16KD | 4 | 4 |
| MULT18X18D | 16 | 12 |
| Fmax after routing, grade 7 | 97.14 MHz | 85 MHz target |

TRELLIS_COMB counts every LUT4, both halves of each carry cell and the distributed RAM logic, as nextpnr reports it.

## Where the resources go

The four block RAMs are the notch state (512 slots of 72 bits, two blocks) and the two echo power banks (512 × 32 each). The 90 distributed RAM cells hold the tracker requests (8 × 213 bits) and the two coefficient tables (8 × 72 bits each).

The 16 multipliers are the eight products of the notch recursion, four for the lag-one autocorrelation, two for the echo power squares and two for the output gain. The record stream can carry a record every cycle, so none of them can be shared without a buffer. The estimate of 12 was left as it is.

The LUT count is about 2.5 times the estimate. A synthesis of one tracker engine alone gives 1,464 LUT4 and 235 CCU2C, so the two engines take about 3,900 of the 10,263 COMB. Most of that is in the two 27-bit CORDIC shifters and adders, the six-step normalization of the 40-bit correlation and the shift-and-add multipliers of the rescale and the pole. Two engines are needed because one engine at about 65 cycles per tracker could not finish eight probes inside the 449 cycles between back-to-back pulses. The rest is the 10-stage record pipeline, which carries the 32-bit pulse number, the status and the per-probe settings beside the data, and the shadow and working copies of eight probes' registers. The estimate was left as it is.

## Runs

The first run failed at 77.72 MHz. The tracker smoothing subtracted the tracker phase from the CORDIC angle, shifted the difference by the smoothing shift and added it back to the phase, all in one cycle:

```
Info:   clk-to-q  0.46  0.46 Source distal_tracker.theta_TRELLIS_FF_Q_5.Q
Info:                               rtl/notch_tracker.v:127.31-127.46
Info:                               rtl/notch_tracker.v:195.30-195.43
Info: 4.73 ns logic, 8.14 ns routing
ERROR: Max frequency for clock 'clk': 77.72 MHz (FAIL at 85.00 MHz)
```

The smoothing now takes three cycles (difference, shift, add). At the same time the 40-bit leading sign count of the normalization, a 39-deep priority chain that was not measured on its own, became six conditional shifts by 32, 16, 8, 4, 2 and 1 in six cycles. The second run passed at 86.69 MHz. Its worst path ran from the working wall positions through the centre rounding, the clamp to gate 63, the distance to the gate and the compare with the window width:

```
Info:   clk-to-q  0.46  0.46 Source distal2_TRELLIS_FF_Q_7.Q
Info:      setup  0.00 11.54 Source in_distal3_TRELLIS_FF_Q.DI
Info: Max frequency for clock 'clk': 86.69 MHz (PASS at 85.00 MHz)
```

Only the correlation sums need the window test, so the distance and compare moved one stage later. Run 3 then reached 104.17 MHz with one CORDIC micro-rotation as its worst path (the sign of `y` selecting the direction of the 27-bit `x` update). Two declarations were later moved ahead of their first use so that Icarus reads the RTL. The function is the same, but the netlist came out 25 LUT4 smaller under other cell names and placed differently, and the final run 5 reaches 97.14 MHz on the CORDIC shifter instead, from the iteration count through the 5-level shift of `x` into the `y` adder:

```
Info:   clk-to-q  0.46  0.46 Source proximal_tracker.step_TRELLIS_FF_Q.Q
Info:      setup  0.00 10.29 Source proximal_tracker.y_TRELLIS_FF_Q_25.DI
Info: 3.42 ns logic, 6.87 ns routing
Info: Max frequency for clock 'clk': 97.14 MHz (PASS at 85.00 MHz)
```

The 7 MHz between runs 3 and 5 comes from placement alone, so expect that much spread between seeds too.

| Run | Change | TRELLIS_COMB | FF | Fmax |
|---|---|---|---|---|
| 1 | first | 10,369 | 7,825 | 77.72 MHz (fail) |
| 2 | smoothing in three cycles, six-step normalization | 10,273 | 7,891 | 86.69 MHz |
| 3 | window test one stage later | 10,288 | 7,908 | 104.17 MHz |
| 4 | `no_rw_check` on the state and echo RAMs | -- | 7,685 | stopped in placement |
| 5 | declarations moved, same logic (committed) | 10,263 | 7,908 | 97.14 MHz |

The extra cycles lengthen a tracker update to about 70 cycles. The co-simulation after each change still matches the model word for word, and the slowest tracker report after a mode change of every probe comes 359 cycles after its gate 63, against 449.

A fourth run marked the state and echo RAMs `no_rw_check`, since a slot is never read and written in one cycle. Synthesis dropped 33 LUT4 and 223 flip-flops, but the static placer then left one of the four block RAMs overlapping another (`overlap: ... RAM=25.0%`) for 10,800 iterations and 21 minutes, against 483 iterations for run 3. The run was stopped and the attribute taken out again.

## Not checked

Only the default seed was run. Hold time was not analysed separately, and the unit has not yet been placed in the centre of the die with the rest of the design, where the record stream arrives through the pipeline stages from both sides.

## Settings store in distributed RAM

The whole design placed at grade 8 but router2 did not converge, and its congestion map put most of the overuse on nets inside the notch: the host read multiplexer of the shadow registers, the 8:1 probe multiplexers of stage 2, the locator and shadow registers, `reg_we` and the register bus. Every setting of eight probes was held in flip-flops, read through wide multiplexers by the host, by stage 2 and by the tracker controller, and written from one register decode and one `boundary` net with 664 loads.

The settings, the working walls, the locator results and the tracker phases now live in distributed RAM indexed by probe (`bdfdd94`). The boundary copy runs one probe per cycle from the boundary edge on, host writes wait during those eight cycles, and the locator keeps two entries per probe so that its results need no hold. Host reads go through registered decode, field and merge stages, so a register is answered three cycles after its strobe instead of one. The records, tracker reports and echo words are unchanged, and the co-simulation matches the model word for word. The frequency word and pulse interval of each probe's last rescale followed into RAM (`a46947c`), which took two more probe multiplexers off the tracker controller.

Router2 still failed out of context after these steps, at 81.65 MHz, on the normalization of the tracker engine. The shift by `32 >> step` was a general shift by up to 63 bits, six multiplexer levels deep, although only six shift amounts occur. A case on the step selects the six shifts directly (`4059275`), and router2 then passes.

| Figure | Before (`afee845`) | Settings store (`bdfdd94`) | Rescale modes (`a46947c`) | Final (`4059275`) |
|---|---|---|---|---|
| LUT4 (yosys) | 7,423 | 5,532 | 5,310 | 4,989 |
| CCU2C (yosys) | 979 | 979 | 979 | 979 |
| TRELLIS_COMB (nextpnr) | 10,263 | 8,978 | 8,828 | 8,507 |
| TRELLIS_FF | 7,908 | 6,575 | 6,191 | 6,191 |
| TRELLIS_DPR16X4 | 90 | 191 | 203 | 203 |
| DP16KD | 4 | 4 | 4 | 4 |
| MULT18X18D | 16 | 16 | 16 | 16 |
| Loads of `boundary` | 664 | 22 | 22 | 22 |
| Fmax, `make ooc-clutter-notch` (router1) | 97.14 MHz | 102.06 MHz | 95.90 MHz | 96.48 MHz |
| Fmax, router2 | 82.97 MHz (fail) | 86.69 MHz | 81.65 MHz (fail) | 86.19 MHz |
| Router2 iteration with no overuse | 32 | 24 | 22 | 27 |

The final run of `make ooc-clutter-notch` passes on a CORDIC micro-rotation, and the router2 run on the normalization enable:

```
Info:   clk-to-q  0.46  0.46 Source proximal_tracker.x_TRELLIS_FF_Q_12.Q
Info:      setup  0.00  10.36 Source proximal_tracker.y_TRELLIS_FF_Q_24.DI
Info: 3.14 ns logic, 7.22 ns routing
Info: Max frequency for clock 'clk': 96.48 MHz (PASS at 85.00 MHz)

Info:   clk-to-q  0.46  0.46 Source distal_tracker.step_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  11.60 Source distal_tracker.im_TRELLIS_FF_Q_22.CE
Info: 2.33 ns logic, 9.27 ns routing
Info: Max frequency for clock 'clk': 86.19 MHz (PASS at 85.00 MHz)
```

## Congestion before and after

The congestion was measured on the same netlists, placed with the static placer as above and routed with `--router router2 --router2-heatmap`. You rerun it with `make congestion-clutter-notch`. The overused wires of the first iterations fall by a quarter to a third. The last two columns differ by placement as much as by logic:

| Router2 iteration | 1 | 2 | 5 | 10 | 15 |
|---|---|---|---|---|---|
| Before | 12,725 | 7,272 | 1,159 | 147 | 30 |
| Settings store | 9,991 | 5,337 | 880 | 100 | 19 |
| Rescale modes | 8,971 | 5,020 | 761 | 75 | 7 |
| Final | 9,264 | 4,989 | 860 | 97 | 24 |

In `heat_congestion_by_net_1.csv`, summed over the nets of each source signal, the settings and register nets disappear. The tracker engines now lead the list (the `engine_start` nets are LUT chains of the CORDIC adders that ABC named after one input):

| Source signal, iteration 1 | Before | Final |
|---|---|---|
| `reg_we` | 2,328 | 0 |
| `active_gain` | 1,086 | 0 |
| `reg_addr` | 736 | 0 |
| `locator_present` | 551 | 0 |
| `theta_distal`, `theta_proximal` | 916 | 0 |
| `shadow_*`, every field | 2,187 | 282 |
| `working_proximal` | 348 | 0 |
| `block_present` | 426 | 3 |
| `echo_first_pulse` | 298 | 213 |
| `boundary` | 140 | 16 |
| `old_frequency`, `old_interval`, `interval_old_bits` | 1,527 | 17 |
| `frequency_now` | 602 | 348 |
| all settings and register nets | 11,205 | 1,617 |
| tracker engine nets (`engine_start`, `*_tracker.*`) | 10,642 | 10,595 |
| all nets | 37,145 | 27,020 |

## Not checked

Router2 passes out of context with 1.4 % to spare, on a path that is 80 % routing, so another seed or the placement inside the whole design can lose it. Only the default seed was run. The unit was not placed and routed inside the whole design, where the register bus and the record stream arrive from other units, so the effect on the whole-design congestion is not measured here. `echo_first_pulse`, `frequency_now` (the 8:1 selection of the input frequency word by the served probe) and the tracker engines keep their congestion.

## Grade 7 timing round

In five routed grade 7 runs of the whole design two notch paths came within 10 % of `clk_sample`: the CORDIC micro-rotation of the distal tracker, from the iteration count through the shift of `x` into the 27-bit adders (67.20 MHz on seed 2, 16 levels), and the collector's gate slot through the boundary decode into the write address of the wall locator RAM (69.89 MHz on seed 2, 8 levels). The tracker now sets its shift as a one-hot word, its angle and its vectoring flag a cycle ahead, and the notch holds each locator result for a cycle and chooses its entry from the registered boundary (design review rows T14 and T15). `make ooc-clutter-notch` on the RTL before and after:

```
before  Info:   clk-to-q  0.46  0.46 Source proximal_tracker.x_TRELLIS_FF_Q_12.Q
        Info:      setup  0.00  10.36 Source proximal_tracker.y_TRELLIS_FF_Q_24.DI
        Info: Max frequency for clock 'clk': 96.48 MHz (PASS at 85.00 MHz)
after   Info:   clk-to-q  0.46  0.46 Source proximal_tracker.shift_select_TRELLIS_FF_Q_4.Q
        Info:      setup  0.00  9.13 Source proximal_tracker.y_TRELLIS_FF_Q_23.DI
        Info: Max frequency for clock 'clk': 109.51 MHz (PASS at 85.00 MHz)
```

| Figure | Before | After |
|---|---|---|
| TRELLIS_COMB (nextpnr) | 8,507 | 8,996 |
| TRELLIS_FF | 6,191 | 6,265 |
| TRELLIS_RAMW | 203 | 203 |
| Fmax after routing, grade 7 | 96.48 MHz | 109.51 MHz |

The select of the shifted words from a one-hot word takes about 490 more COMB than the five-level shifter, because each output bit ORs up to 18 terms. The worst path still ends at a `y` adder, but it starts at the shift select and has 1.23 ns less delay. `make cosim-clutter-notch` passed on both changes, with the longest gate 63 to tracker report still 359 cycles against 448. The machine had a load of 55 to 75.

Not checked: router2 was not run on the new netlist (`make congestion-clutter-notch`), and only the default seed was placed. The unit was not placed inside the whole design, where the gate slot arrives from the collector, so the effect on the locator path is not measured out of context.
