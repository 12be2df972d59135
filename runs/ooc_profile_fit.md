# Out-of-context timing of the profile fit

The unit (`profile_fit`) was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 7 --out-of-context --placer static --freq 85` on the default seed. You rerun it with `make ooc-profile-fit`. The current version meets 85 MHz on grade 7 with 22 MHz to spare, in 7,334 logic cells against the 11,620 of the version that was first placed in the whole design.

| Figure | Current | Before the LUT cut | Customer estimate |
|---|---|---|---|
| LUT4 (yosys) | 5,444 | 7,856 | 7,000 |
| CCU2C (yosys) | 649 | 711 | |
| TRELLIS_DPR16X4 (yosys) | 57 | 346 | |
| TRELLIS_COMB (nextpnr) | 7,334 | 11,620 | |
| TRELLIS_FF | 6,081 | 6,028 | |
| TRELLIS_RAMW (distributed RAM) | 57 | 346 | |
| DP16KD | 7 | 2 | 2 |
| MULT18X18D | 4 | 4 | 22 |
| Fmax after routing, grade 7 | 107.15 MHz | 99.01 MHz | 85 MHz target |

TRELLIS_COMB counts every LUT4, both halves of each carry cell and the distributed RAM logic, as nextpnr reports it.

## Where the resources go

Seven block RAMs are used. Two hold the echo power of the 512 slots (32 bits) and the weight and mean frequency of the 512 slots (24 bits). Four hold the 64 work registers, one copy for each read port of the engine: 35 bits for each operand port and 72 bits, in two blocks, for the accumulator port. The seventh holds the two result banks (256 words) and the read-back copy of the per-probe settings. The 57 distributed RAM cells hold the stored walls, the job queue, the mode samples of the last two intervals and the eight averages.

All products go through one engine that multiplies two 35-bit operands with four 18 × 18 multipliers and registered partial products, so four multipliers replace the estimate of 22. A 61-gate fit job takes 5,589 cycles, so the eight fit jobs of an interval use about 45,000 of its 163,840 cycles, and nothing is gained by more multipliers.

## Timing closure runs

These runs closed timing on the first version of the unit, before its LUT use was cut. The figures are those of that version.

The first run failed at 55 MHz with 16,652 COMB. The common shift of a group of cofactors was found by a 72-bit priority encoder written as a loop, and abc built it as one chain of 15 LUTs:

```
Info:   clk-to-q  0.46  0.46 Source norm_or_TRELLIS_FF_Q.Q
Info:                               rtl/profile_fit.v:848.16-848.23
ERROR: Max frequency for clock 'clk': 55.00 MHz (FAIL at 85.00 MHz)
```

The shift is now counted one bit per cycle (at most 38 cycles per group). The second run also split the weight, the running average and the angle interpolation over more steps, and passed at 88.85 MHz, but with 13,372 LUT4 and 8,694 flip-flops. Most of that was the 42 work registers held in flip-flops, with a 20- or 22-way multiplexer on each read port and a write multiplexer on every bit.

The third run moved the work registers into distributed RAM, one copy per read port, with a single write port shared by the engine and the sequencer. The sequencer now reads a work register by pointing the accumulator port at it, so the normalization, the determinant test and the divider inputs each take two cycles more. LUT4 fell to 7,322, but the run failed at 81.73 MHz in the peak test of the wall search (a 6-bit subtract for the gap, three 32-bit compares and the update of the best peak, in one cycle). The shape of each window is now judged as its word arrives and ranked against the best peak a cycle later.

The fourth run failed at 79.31 MHz in the sequencer. The return step of the wait and read states (`resume`) had a 60-way multiplexer on the step decode:

```
Info:   clk-to-q  0.46  0.46 Source step_TRELLIS_FF_Q_4.Q
Info:      setup  0.36 12.61 Source resume_TRELLIS_FF_Q_3.DI
ERROR: Max frequency for clock 'clk': 79.31 MHz (FAIL at 85.00 MHz)
```

A step that waits now sets its successor at once and raises a `waiting` or `pausing` flag that holds the sequencer, so the `resume` register is gone. The register reads also gained a stage (the answer comes three cycles after the strobe), and the divider registers its range check input. The fifth run passed at 93.52 MHz, with the ranking of a wall candidate (the gap test and the 32-bit compare with the best peak) as its worst path:

```
Info:   clk-to-q  0.46  0.46 Source candidate_gate_TRELLIS_FF_Q.Q
Info:      setup  0.00 10.69 Source best_gate[0]_TRELLIS_FF_Q_3.DI
Info: Max frequency for clock 'clk': 93.52 MHz (PASS at 85.00 MHz)
```

The sixth run is the arithmetic change that followed a model study of fits confined to the middle of the lumen (r² in Q18 instead of Q14, and a fit must reach |r| = 0.6). The gate weight, frequency and offset now feed the engine from registers instead of the work registers, which removed three writes per gate. Its worst path is the sequencer deciding the next write into the work registers:

```
Info:   clk-to-q  0.46  0.46 Source step_TRELLIS_FF_Q_2.Q
Info:      setup  0.36  9.64 Source store_value_TRELLIS_FF_Q_9.LSR
Info: 2.48 ns logic, 7.16 ns routing
Info: Max frequency for clock 'clk': 103.79 MHz (PASS at 85.00 MHz)
```

| Run | Change | LUT4 | TRELLIS_COMB | FF | Fmax |
|---|---|---|---|---|---|
| 1 | first | 13,912 | 16,652 | 8,535 | 55.00 MHz (fail) |
| 2 | shift counted per cycle, weight, average and angle split | 13,372 | 16,068 | 8,694 | 88.85 MHz |
| 3 | work registers in distributed RAM | 7,322 | 10,838 | 5,560 | 81.73 MHz (fail) |
| 4 | peak ranked a cycle later | 7,392 | 10,916 | 5,832 | 79.31 MHz (fail) |
| 5 | no `resume`, staged register reads and divider check | 7,394 | 10,918 | 5,827 | 93.52 MHz |
| 6 | r² in Q18, reach test, gate values in registers | 7,471 | 11,039 | 5,886 | 103.79 MHz |
| 7 | mode inputs sampled after each boundary | 7,846 | 11,610 | 5,923 | 91.11 MHz |
| 8 | wall candidates ranked over two cycles | 7,856 | 11,620 | 6,028 | 99.01 MHz |

The co-simulation passed on every version before it was placed.

The seventh run added the mode samples (the frequency word, gate spacing and pulse interval of each probe, kept for the last two intervals), so that each interval is fitted with its own mode. The 8-way selection of the mode inputs for the sample costs about 375 LUT4. The worst path went back to the ranking of a wall candidate, now with a 1.77 ns route across the die to the enable of `best_gate`:

```
Info:   clk-to-q  0.46  0.46 Source candidate_gate_TRELLIS_FF_Q.Q
Info:      setup  0.00 10.98 Source best_gate[0]_TRELLIS_FF_Q.CE
Info: 3.13 ns logic, 7.84 ns routing
Info: Max frequency for clock 'clk': 91.11 MHz (PASS at 85.00 MHz)
```

The eighth run reads the echo words every other cycle, so that each candidate is ranked in one cycle and taken into the best peak in the next, before the following candidate is compared. A wall job now takes about 300 cycles instead of 170. The worst path is again the sequencer deciding the next write into the work registers:

```
Info:   clk-to-q  0.46  0.46 Source step_TRELLIS_FF_Q_4.Q
Info:      setup  0.36 10.10 Source store_value_TRELLIS_FF_Q_5.LSR
Info: 2.48 ns logic, 7.62 ns routing
Info: Max frequency for clock 'clk': 99.01 MHz (PASS at 85.00 MHz)
```

## Cutting the LUT use

The whole design filled 88 % of the LUT sites after packing and did not route, and this unit was 11,620 of them. To see where they went, the unit was synthesized with `synth_ecp5 -run begin:map_luts` and the remaining gates were counted by the source line in their `src` attribute. The 346 distributed RAM cells were the largest item, at about six LUT sites each: 144 for the three copies of the work registers, 128 for the two result banks and 74 for the small tables. The gate count then pointed at the constant operand multiplexers of both engine ports, the publish multiplexer, the settings read-back multiplexer, the four copies of the angle table, the rounding decoder with its 72-bit adder, and the probe selections of the settings, the mode inputs and the averages.

Each change below kept `make cosim-profile-fit` passing word for word.

1. The work registers moved to block RAM. The engine presents the read addresses at issue, registers the block RAM outputs and chooses between a work register and a constant in the next stage, so the engine is one stage longer and a register read by the sequencer (`peek`) holds it for two cycles instead of one. No read can meet a write of the same register, because the sequencer already waits for the engine before it reads a result.
2. A product now starts from a rounding constant instead of the accumulator, which removes the rounding stage (a 72-bit decoder and adder). The rounding of the flow moved from the last of its three products to the first. This is exact because the sum is held in 72 bits and is not saturated before the final shift. A move became an accumulate of two zero constants, so the accumulate stage is one adder-subtractor.
3. The result banks and a read-back copy of the settings share one block RAM. The RAM is addressed in the strobe cycle with the bank that the next cycle will hold, so a read is still answered three cycles after its strobe. A flag per setting selects the reset default until the host writes that setting. A host write takes the write port, and the publish steps wait a cycle for it.
4. Each engine port decodes only the constants that the sequencer gives it, and saturation is done in 32 bits and sign-extended.
5. One angle table holds the cosine of 14 to 76 degrees. It is read four times through a register, and one interpolation serves both the cosine and the sine.
6. The mode sampler and the start of a fit job share one probe selection of the mode inputs, and a fit job waits while the eight samples are taken.
7. The averages moved to distributed RAM, with a flag per probe for the zero after reset.
8. Each wall is refined right after the pass that found it, so only one set of peak words is held and the three 32-bit selections of the refinement are gone. The two-entry arrays of the mode samples are kept in flip-flops.
9. Words 3 to 7 of a result block are written into the idle bank straight from the work registers, which removes their holding registers and most of the publish multiplexer.
10. Every caller of the divider shifts its dividend left by 31 - Q, so the divider always takes the high part from bits 95 to 31 and the three-way 88-bit selection is gone.

| Run | Change | LUT4 | CCU2C | DPR16X4 | DP16KD | TRELLIS_COMB | FF | Fmax |
|---|---|---|---|---|---|---|---|---|
| 8 | before the cut | 7,856 | 711 | 346 | 2 | 11,620 | 6,028 | 99.01 MHz |
| 9 | changes 1 to 4 | 6,662 | 676 | 74 | 7 | 8,720 | 6,441 | 102.69 MHz |
| 10 | changes 5 and 6 | 5,950 | 649 | 74 | 7 | 7,942 | 6,399 | 105.35 MHz |
| 11 | change 7 | 5,696 | 649 | 85 | 7 | 7,754 | 6,086 | 100.64 MHz |
| 12 | changes 8 and 9 | 5,622 | 649 | 57 | 7 | 7,512 | 6,109 | 102.62 MHz |
| 13 | change 10 | 5,444 | 649 | 57 | 7 | 7,334 | 6,081 | 107.15 MHz |

A fourteenth run moved the stored walls into an eighth block RAM, read while the sums are cleared. It saved 18 distributed RAM cells but only 26 logic cells, added 159 flip-flops and fell to 94.21 MHz (a divider setting from the sequencer step), so it was not kept.

The fit job grew from 5,303 to 5,589 cycles for 61 gates, mostly from the longer engine. Run 11 had the count of the normalization shift as its worst path:

```
Info:   clk-to-q  0.46  0.46 Source norm_or_TRELLIS_FF_Q_36.Q
Info:      setup  0.36  9.94 Source norm_shift_TRELLIS_FF_Q_2.LSR
Info: Max frequency for clock 'clk': 100.64 MHz (PASS at 85.00 MHz)
```

In runs 12 and 13 the worst path is the sequencer choosing the next register address or store value:

```
Info:   clk-to-q  0.46  0.46 Source step_TRELLIS_FF_Q_2.Q
Info:      setup  0.36  9.33 Source store_value_TRELLIS_FF_Q_9.LSR
Info: 2.27 ns logic, 7.06 ns routing
Info: Max frequency for clock 'clk': 107.15 MHz (PASS at 85.00 MHz)
```

The co-simulation now reads back all eight settings of every probe in each round. This check found a fault before run 11 was placed: the flags of the settings were 56 bits wide but addressed with probe × 8 + offset, so probe 7 always read its defaults. The vector is now 64 bits wide. Two faults were then planted by hand. A rounding constant of 2^21 in place of 2^22 made the co-simulation fail at once. A mask that dropped bit 5 of the first search gate passed, because the random settings rarely set that bit, so the bench now also writes all ones to each setting once and expects exactly the implemented bits, which fails on that fault. Both faults were removed.

## Sample volume correction, taken out again

A correction of the fitted coefficients for the average over the sample volume was built on 5cad3f6 and taken out again on efb91e8, because it did not reduce the number of probes outside the flow target (`runs/flow_accuracy.md`, "Attempts on the three misses"). It added two 20-bit settings per probe, held as shadow and active copies in flip-flops, and about 20 engine steps and two Q18 divisions after the coefficients, on the existing engine and divider and in the work registers of the sums and cofactors. Both versions were run with `make ooc-profile-fit` on the default seed, the earlier one on a copy of `rtl/profile_fit.v` from 6eb3073, which is also the version in use now.

| Figure | 6eb3073 (in use) | 5cad3f6, with the correction |
|---|---|---|
| LUT4 (yosys) | 5,444 | 5,820 |
| CCU2C (yosys) | 649 | 649 |
| TRELLIS_COMB (nextpnr) | 7,334 | 7,710 |
| TRELLIS_FF | 6,081 | 6,810 |
| TRELLIS_RAMW | 57 | 57 |
| DP16KD | 7 | 7 |
| MULT18X18D | 4 | 4 |
| Fmax after routing, grade 7 | 107.15 MHz | 98.15 MHz |

With the correction the unit still met 85 MHz on grade 7. Its worst path was the divider dividend, where the spread settings joined the wall and gate dividends in one multiplexer:

```
Info:   clk-to-q  0.46  0.46 Source job_range_TRELLIS_FF_Q_4.Q
Info:      setup  0.36  10.19 Source div_divisor_TRELLIS_FF_Q_8.LSR
Info: 2.69 ns logic, 7.50 ns routing
Info: Max frequency for clock 'clk': 98.15 MHz (PASS at 85.00 MHz)
```

A 61-gate fit job with both spreads set took 5,786 cycles in the co-simulation, against 5,589 without them. The co-simulation drove random spreads from 0 to all ones (500 of its 938 results were corrected) and passed. A shift of 17 in place of 18 in one correction step was planted by hand and made it fail on the first corrected result (`probe 0 interval 101 word 4: rtl 0x0001b151 model 0x0001b14e`).

## Not checked

Only the default seed was placed, and only setup is reported, since an out-of-context run has no I/O paths. The unit was not placed inside the whole design, where the estimator stream and the echo stream arrive from other regions of the die. The whole design passes `make synth` with this version, but it was not placed and routed again. One case differs from the earlier distributed RAM in its timing: when two blocks of a probe are published while the host reads one block, the second publish writes the bank that the host has latched, and a read in the same cycle as that write now returns the old word instead of the new one. This needs the host to spend more than an interval on one block, and the co-simulation does not drive it.

## Grade 7 timing round

In five routed grade 7 runs of the whole design the sequencer's step decision into `store_value` and `issue_*` came within 10 % of `clk_sample` on three runs, at 64.31 MHz on seed 2 (7 levels, a 4.78 ns net in the shared decode of the wait and peek holds), and the reset copy of the unit reached the divider registers over a 6.03 ns net (69.11 MHz). The sequencer now runs on one registered `step_run` flag, set a cycle ahead whenever neither hold applies, the stored wall separation and signed coefficient are formed in registers ahead of their steps, and the sequencer takes its reset from a `reset_stage` copy of its own that releases one edge after `rst` (design review rows T13 and T16). `make ooc-profile-fit` on the RTL before and after:

```
before  Info:   clk-to-q  0.46  0.46 Source step_TRELLIS_FF_Q_2.Q
        Info:      setup  0.36  9.33 Source store_value_TRELLIS_FF_Q_9.LSR
        Info: Max frequency for clock 'clk': 107.15 MHz (PASS at 85.00 MHz)
after   Info:   clk-to-q  0.46  0.46 Source step_TRELLIS_FF_Q_3.Q
        Info:      setup  0.00  9.56 Source step_run_TRELLIS_FF_Q.DI
        Info: Max frequency for clock 'clk': 104.57 MHz (PASS at 85.00 MHz)
```

| Figure | Before | After |
|---|---|---|
| TRELLIS_COMB (nextpnr) | 7,334 | 7,261 |
| TRELLIS_FF | 6,081 | 6,171 |
| Fmax after routing, grade 7 | 107.15 MHz | 104.57 MHz |

The worst path moved from the store of a work register to the decode of the next `step_run`, which ends at one flip-flop instead of the 72 bits of `store_value`. Out of context the unit is 2.6 MHz slower, which this one run cannot separate from placement, and it keeps 23 % over its 85 MHz target. `make cosim-profile-fit` passed its 120 rounds on both steps of the change. The unit's lint and co-simulation now read `flow/lint.vlt`, which waives the reset used both by the copy and by the unit logic. The machine had a load of 55 to 75.

Not checked: the unit was not placed inside the whole design, where the 4.78 ns net and the reset net came from, so whether the whole-design paths improved is not known until the next routed run. Only the default seed was run out of context.

## Frequency select, missing mode sample and restart-pending bit

The fit now reports the select of its spectra in `FLAGS` bit 9, skips the fit with `FLAGS` bit 10 when no mode sample of the interval is held, and restarts the flow average from a restart-pending bit that spectra with the mode change reason set, in place of the restart after `mode_load` with its change interval. It was run with `make ooc-profile-fit` on the default seed, on copies of b1eb102 and b044d5b.

| Figure | b1eb102 | b044d5b |
|---|---|---|
| LUT4 (yosys) | 5,444 | 5,359 |
| CCU2C (yosys) | 649 | 633 |
| TRELLIS_COMB (nextpnr) | 7,334 | 7,213 |
| TRELLIS_FF | 6,081 | 5,881 |
| DP16KD | 7 | 7 |
| MULT18X18D | 4 | 4 |
| Fmax after routing, grade 7 | 107.15 MHz | 104.87 MHz |

An earlier step (b9d9aa5), which kept the `mode_load` restart beside the new bit, reached 91.99 MHz on a path from the job step decode into the divider width register, and 7,345 TRELLIS_COMB. Only the default seed was run.
