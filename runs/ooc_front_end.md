# Out-of-context timing of the front end, sequencer and collector

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 7 --out-of-context --placer static --freq 85`, on the default seed (`make ooc-front-end`). The collector was run with all eight record inputs and both read address sides as ports. All three meet 85 MHz on grade 7.

| Unit | LUT4 (yosys) | CCU2C | TRELLIS_COMB | FF | RAMW | DP16KD | MULT18X18D | Fmax after routing |
|---|---|---|---|---|---|---|---|---|
| rx_front_end | 1,447 | 297 | 2,207 | 1,842 | 0 | 6 | 2 | 139.22 MHz |
| tx_sequencer | 45 | 19 | 101 | 143 | 0 | 1 | 0 | 165.37 MHz |
| gate_collector | 178 | 21 | 230 | 430 | 0 | 0 | 0 | 326.58 MHz |

## Front end RAM and LUT use

The six block RAMs hold the DDS table (1,024 × 18, read on both ports), the gate ping-pong buffer (128 × 36) and the four CIC delay lines. Each delay line has 64 words of 36 bits (I and Q together) in one DP16KD in 36-bit pseudo dual-port mode, and the front end has no distributed RAM left.

Each CIC stage now takes about 260 LUT4 and 57 CCU2C. About 140 of the LUT4 are the 0 to 7 bit output shifter, and 36 are the multiplexer that takes the leaving word from a register when the length is one. Eight front ends take about 16,500 COMB against the 12,000 in the customer estimate.

The sequencer needs no multiplier (the estimate has one) and the collector no RAM.

## Delay lines moved to block RAM

The whole design did not route at grade 8 with 88 % of the LUT sites used after packing. The four delay lines of each front end were in 144 TRELLIS_DPR16X4 cells, 1,152 cells over the eight front ends, and every cell takes about six LUT sites with its read multiplexers. They are now block RAMs, which the design had room for (142 of 208 used before).

A block RAM gives its word a cycle after the address, while the moving sum needs the word that leaves the sum in the cycle the new input arrives. The stage therefore addresses the RAM one cycle ahead, at the word that leaves the sum on the next input (the write address minus `length_minus_one`, less one more when no input comes in the current cycle). The word lands in the read register of the RAM and then in `old_i_1` and `old_q_1`, which are the fabric registers behind it and also take the `fill` mask as their synchronous reset. The sum sees the same word in the same cycle as before, so the stage latency and the gate latency of 23 cycles are unchanged, and the model is untouched.

At a length of one the leaving word is written in the cycle of its read, where the two ports of the DP16KD collide and the data is undefined. The stage keeps the previous input in `previous_i_1` and `previous_q_1` and uses them instead. The RAM carries `no_rw_check`, so yosys adds no collision logic for that unused read. A mode change still clears only `fill`, and the unwritten words are read as zero until `fill` reaches the new length.

| Front end | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | FF | DP16KD | Fmax |
|---|---|---|---|---|---|---|---|
| delay lines in distributed RAM | 1,582 | 295 | 144 | 3,202 | 1,691 | 2 | 142.45 MHz |
| delay lines in block RAM | 1,301 | 295 | 0 | 2,057 | 1,839 | 6 | 145.24 MHz |

For the whole design the change was measured with `make synth` and the packing step of `make pack`, run on the committed sources with and without it. About 9,200 LUT sites are freed, close to the 1,145 COMB per front end times eight.

| Whole design | LUT4 (yosys) | DPR16X4 | DP16KD | TRELLIS_COMB after packing | TRELLIS_FF after packing |
|---|---|---|---|---|---|
| delay lines in distributed RAM | 46,381 | 1,739 | 142 | 73,529 of 83,640 (88 %) | 46,740 |
| delay lines in block RAM | 44,069 | 587 | 174 | 64,305 of 83,640 (77 %) | 47,924 |

Both runs of `make cosim-front-end` still passed with the register bypass removed, because a length of 1 was drawn too rarely. The bench now sets one stage of a random mode to a length of 1 or 64 in a third of the draws. With the bypass removed, `front_end_tb 4 240 65535` then failed at cycle 169,102 (`record differs: slot 128/128 i -131072/-6845`), although `front_end_tb 1 240` still passed. With the one-cycle lead removed from the read address, the first run failed at cycle 5,134. Both faults were taken out again. Both runs of `make cosim-front-end`, `make cosim-tx-sequencer` and `make xcheck-front-end` pass, and `make coverage-front-end` shows every line of `cic_stage.v` and `rx_front_end.v` run at least once.

## Output shifters

The variable shifters were looked at for a further saving and left as they are. Synthesized alone, the arithmetic shift of the 24-bit sum by 0 to 7 bits down to 18 bits takes 68 LUT4 per channel, and a hand-written form of three 2:1 levels that drops the unused bits takes 60. That would save about 500 LUT4 over the whole design, which is small next to the delay lines. A multiplier in place of the shifter would need a 24-bit operand and registered inputs and outputs, which adds to the gate latency, so it was not tried.

## Changes made during the run

The first front end synthesis put every CIC delay line in a block RAM (6 DP16KD), because yosys folded the zero mask after the read into a block RAM read port reset. A `ram_style = "distributed"` attribute on the delay line kept them in distributed RAM at the time. The sequencer first used 2 DP16KD, because yosys duplicated the program RAM to give the fetch port the old word on a collision with a host write. The collision is undefined on the device anyway and is stated as such in the interface, so the RAM carries `no_rw_check` and fits one block.

The accumulators were first zeroed by a multiplexer in front of each adder on a clear input. They are now reset one cycle earlier, when the clear input is in the stage before, which drops the multiplexers. The update lost that way belongs to the previous pulse and is cleared in every later stage, and the co-simulation still matches the model word for word. The spacing multiplier and the active mode outputs were added afterwards.

| Front end run | LUT4 | TRELLIS_COMB | FF | Fmax |
|---|---|---|---|---|
| delay lines in distributed RAM, clear multiplexer | 1,713 | 3,301 | 1,633 | 140.63 MHz |
| clear one cycle early | 1,522 | 3,110 | 1,632 | 133.42 MHz |
| with spacing multiplier and mode outputs | 1,582 | 3,202 | 1,691 | 142.45 MHz |

| Sequencer run | DP16KD | LUT4 | Fmax |
|---|---|---|---|
| host port and fetch port, no attribute | 2 | 102 | 150.67 MHz |
| `no_rw_check`, host access registered first | 1 | 45 | 165.37 MHz |

## Critical path

With the delay lines in block RAM, the front end path runs from the `fill` count of stage 1 through the clear and the length compare to the synchronous reset of the previous-word register:

```
Info:   clk-to-q  0.46  0.46 Source stage[0].cic.fill_TRELLIS_FF_Q_4.Q
Info:      logic  0.21  4.58 Source stage[0].cic.in_clear_LUT4_C_Z_CCU2C_A0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_C.F
Info:      logic  0.21  5.73 Source stage[0].cic.previous_q_1_TRELLIS_FF_Q_LSR_LUT4_Z.F
Info:      setup  0.36  6.89 Source stage[0].cic.previous_q_1_TRELLIS_FF_Q_14.LSR
Info: 1.86 ns logic, 5.03 ns routing
Info: Max frequency for clock 'clk': 145.24 MHz (PASS at 85.00 MHz)
```

Before the change it ran from the active length register through the read address subtract into the distributed RAM and its read multiplexer, to the masked old-word register of stage 4 (142.45 MHz).

## Other seeds

The block RAM front end netlist was also routed with `--seed 2` and `--seed 3`, which gave 144.53 MHz and 135.08 MHz. The distributed RAM netlist gave 126.15 MHz and 146.91 MHz on the same seeds.

## Rounded CIC outputs, taken out again

A front end whose CIC stages round their outputs half up (3ba0188) was run with `make ooc-front-end`. The rounding adds one incrementer after the output shift of every stage, in the path from the gate shift setting to the stage output register, and the front end fell to 91.65 MHz with 2,422 logic cells, 1,464 LUT4 and 380 CCU2C, against 145.24 MHz and 2,057 cells above. It still met 85 MHz, but it was taken out again (7afef02) because it changed no flow accuracy miss on its own (`runs/flow_accuracy.md`, "CIC rounding"). The worst path:

```
Info:   clk-to-q  0.46  0.46 Source gate_active_TRELLIS_FF_Q_12.Q
Info:      setup  0.00  10.91 Source stage[3].cic.out_i_TRELLIS_FF_Q_7.DI
Info: 3.60 ns logic, 7.31 ns routing
Info: Max frequency for clock 'clk': 91.65 MHz (PASS at 85.00 MHz)
```

## CIC outputs rounded half to even

The CIC stages now round every output half to even (8b33d58, front end specification, "CIC stages"). No adder was added behind the shifter. Each moving sum holds `2^(shift - 1)` more than the sum, loaded in place of the zero at a clear and during reset, so the plain shift already rounds halves up. An exact half leaves the dropped bits of the held sum at zero, and a masked 7-bit zero test clears bit 0 of the shifted word there, which turns half up into half to even. The offset of a gate shift of 7 on a sum of 64 full-scale words would wrap 24 bits, so the sums are 25 bits wide. The stage latency and the gate latency of 23 cycles are unchanged, and the model computes the rounding directly on the exact sum.

`make ooc-front-end` on the changed sources, on a machine with a load of 33 to 58 from other jobs:

| Front end | LUT4 (yosys) | CCU2C | TRELLIS_COMB | FF | DP16KD | Fmax after routing |
|---|---|---|---|---|---|---|
| truncating stages, in the table above before this change | 1,301 | 295 | 2,057 | 1,839 | 6 | 145.24 MHz |
| half up by an adder after the shift (3ba0188) | 1,464 | 380 | 2,422 | not recorded | not recorded | 91.65 MHz |
| half to even by the offset sum and the zero test | 1,447 | 297 | 2,207 | 1,842 | 6 | 139.22 MHz |

The worst path is no longer in the stages. It runs from the start flag leaving stage 4 through the gate number subtract to the write address of the gate buffer:

```
Info:   clk-to-q  0.46  0.46 Source stage[3].cic.out_start_TRELLIS_FF_Q.Q
Info:    routing  0.85  1.31 Net stage_start[4] (64,59) -> (64,60)
Info:      setup  0.23  7.18 Source gate_buffer.0.0.ADA3
Info: 2.19 ns logic, 5.00 ns routing
Info: Max frequency for clock 'clk': 139.22 MHz (PASS at 85.00 MHz)
```

The sequencer and the collector were run again in the same target and gave 165.37 and 326.58 MHz as before. The change costs 146 LUT4 and 150 logic cells per front end, about 1,170 LUT4 over the eight front ends, which the whole-design synthesis has not yet been run with.

## Not checked

The sequencer and the collector were routed on the default seed only, and nextpnr reports no hold figure in these runs. The units were placed with no floorplan, so the two register stages of the collector on each side of the die are not yet timed against the real distance between the die edges and the centre. That needs the full placement with the front ends next to banks 7 and 2. The whole design with the delay lines in block RAM was synthesized and packed but not placed or routed here, so whether it now routes at grade 8 is still open.
