# Out-of-context timing of the host side

The host side was timed in two parts, each synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 7 --out-of-context --placer static --seed 1`. The clocks are set by `flow/host_clocks.py` before packing: `clk_usb` at 133 MHz, `clk_sample` at 85 MHz and `clk_audio` at 20 MHz. You rerun both with `make ooc-host`.

* `ooc-host-usb` is `host_bridge`: the USB bridge, the command parser with its response buffer, the flash programmer and both halves of the register crossing.
* `ooc-host-sample` is `tb/unit/host_sample_bench.v`: the register decoder, the global registers, the event and audio registers, the event detector and the audio path with its I2S master.

Both parts meet their targets on the committed RTL.

| Figure | clk_usb part | clk_sample part | Sum | Customer estimate |
|---|---|---|---|---|
| LUT4 (nextpnr total) | 823 | 7,409 | 8,232 | 5,500 |
| TRELLIS_FF | 814 | 5,078 | 5,892 | |
| DP16KD | 1 | 3 | 4 | 6 |
| MULT18X18D | 0 | 4 | 4 | 4 |
| Fmax of clk_usb, grade 7 | 156.79 MHz | | | 133 MHz target |
| Fmax of clk_sample, grade 7 | 399.84 MHz (crossing half) | 89.94 MHz | | 85 MHz target |
| Fmax of clk_audio, grade 7 | | 138.60 MHz | | 12.288 MHz clock |

The block RAMs are the 256-word response buffer of the parser, the 512 idle levels of the event detector and the Hilbert history (eight probes of 128 I/Q words, two blocks). The multipliers are the threshold product of the event detector (32 × 8 bits, two blocks), the Hilbert tap product and the interpolation product. A fifth one, found in the first runs, came from the per-probe gate select `probe * 6` of the event and audio registers, which yosys built as a multiplier. The select is now a loop of compares.

The LUT count is half again the estimate, and most of it is in the clk_sample part. The event detector keeps its per-probe state (states, change intervals, rise lengths, counts and 64-bit hit masks) in registers indexed by the probe of the result, so every write and the read of the last event's mask is an eight-way multiplexer. The audio path holds three 16-bit words for each of sixteen channels, the 256-bit answer and two 256-bit copies on the I2S side. Nothing was cut to reach the estimate.

## Runs

The first run of the clk_sample part failed at 69.64 MHz. Its worst path went from the idle level product through the 40-bit threshold compare, the hit count of the probe and the compare with the minimum gate count, in one cycle of the event detector:

```
Info: Max frequency for clock  'clk_audio': 132.56 MHz (PASS at 20.00 MHz)
ERROR: Max frequency for clock 'clk_sample': 69.64 MHz (FAIL at 85.01 MHz)
```

The hit is now registered before it is counted, and the mode loads are delayed by one more cycle to keep their order against the results. The second run reached 73.76 MHz. Its worst path was the interval decision, from the rise length through its increment, the compare with the maximum length and the forced-end count into the 32-bit counter. The decision now compares the rise length with the limit minus one, latched with the block settings, and the counters and the last event follow a cycle after the state update. The third run reached 84.66 MHz, short by 0.35 MHz, on the forwarded mode load, the hit count and the compare with the minimum gate count:

```
Info:                          Sink events.first_candidate_LUT4_Z_2_D_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q.M
Info: 3.58 ns logic, 8.23 ns routing
ERROR: Max frequency for clock 'clk_sample': 84.66 MHz (FAIL at 85.01 MHz)
```

The count is now compared with both limits for a hit and for a miss beside the hit logic, and the hit only selects the result. The fourth run passed at 88.11 MHz. The fifth run, after the multiplier of the gate select was removed, passed at 89.94 MHz:

```
Info: 	          MULT18X18D:       4/    156     2%
Info: Max frequency for clock  'clk_audio': 138.60 MHz (PASS at 20.00 MHz)
Info: Max frequency for clock 'clk_sample': 89.94 MHz (PASS at 85.01 MHz)
```

| Run | Change | clk_sample Fmax |
|---|---|---|
| 1 | first RTL | 69.64 MHz |
| 2 | hit registered before it is counted | 73.76 MHz |
| 3 | decision compare against a latched limit, counters a cycle later | 84.66 MHz |
| 4 | both count compares beside the hit | 88.11 MHz |
| 5 | gate select without a multiplier | 89.94 MHz |

Every change was checked against the event detector model by `make cosim-event-detector` before the next run.

The margin of the clk_sample part is 5.8%, and in the fourth run its worst path was 80% routing inside the event detector. It was placed alone, so the path will move when the detector is placed with the rest of the 64 MHz domain. The crossing paths are short (1.09 ns from `clk_audio` to `clk_sample`, and 1.78 ns from `clk_sample` to `clk_usb`). nextpnr reports them, but no bound is checked against them yet.

Synthesis of the first clk_sample run also warned of a 32-bit register in conflict with a constant driver. The loop index `p` was shared by a combinational block and a clocked block in both the event detector and the audio split, so each block now has its own index and the warning is gone.

The same clk_sample netlist placed and routed on seed 2 passed at 91.85 MHz. Other seeds were not run. The USB part was rerun after the crossing learned to refuse an access taken during its reset.

## Restart

With the restart in the flash programmer and the command parser and `IMAGE` in the global registers (f1372c3), both parts still meet their targets. The `clk_usb` part has 873 LUT4 and 896 flip-flops and reaches 154.51 MHz against 133, and the `clk_sample` part reaches 89.68 MHz against 85.

## Grade 7 timing round

In five routed grade 7 runs of the whole design the event detector set the slowest `clk_sample` paths: the count of a result into its probe from `slot3` (58.53 MHz on seed 1, 11 levels), the tracked idle level (67.88 MHz, 39 levels), the length compare of the decision (68.73 MHz), and the event register read from the slice's address (63.66 MHz, a 7.25 ns net). The detector now reads the hit count of the probe a cycle ahead with the count of the result before forwarded, splits the tracking into difference, shift and sum, and registers the length compare. The event register block keeps a copy of the detector's results beside its read multiplexer. Design review rows T11 and T12 give the cases.

The detector alone was timed with the new `make ooc-event-detector` (same flow, `--freq 85`, seed 1), on the RTL before and after the change:

```
before  Info:   clk-to-q  0.46  0.46 Source slot3_TRELLIS_FF_Q_8.Q
        Info:      setup  0.00  10.43 Source hits_after3_LUT4_Z_3_D_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI_1.M
        Info: Max frequency for clock 'clk': 85.33 MHz (PASS at 85.00 MHz)
after   Info:   clk-to-q  0.46  0.46 Source slot3_TRELLIS_FF_Q_7.Q
        Info:      setup  0.00  10.19 Source hits_before3_TRELLIS_FF_Q_2.DI
        Info: Max frequency for clock 'clk': 92.71 MHz (PASS at 85.00 MHz)
```

| Figure | Before | After |
|---|---|---|
| event detector alone, TRELLIS_COMB | 3,811 | 3,825 |
| event detector alone, TRELLIS_FF | 2,097 | 2,178 |
| event detector alone, Fmax | 85.33 MHz | 92.71 MHz |
| `ooc-host-sample`, TRELLIS_COMB | 7,693 | 7,725 |
| `ooc-host-sample`, TRELLIS_FF | 5,079 | 5,372 |
| `ooc-host-sample`, clk_sample Fmax | 89.68 MHz | 91.36 MHz |
| `ooc-host-sample`, clk_audio Fmax | 124.88 MHz | 136.07 MHz |

The worst `clk_sample` path of the detector alone is now the forward of the count into `hits_before3`. The worst path of `ooc-host-sample` stays in the audio split before and after (`registers.audio_shift_shadow` to `audio.split.next_forward`, 11.15 and 10.95 ns), so that part shows no gain of its own. The 293 added flip-flops are the 212 register copies and 81 in the detector. `make cosim-event-detector` passed 4,039 checks. The machine had a load of 55 to 75 during these runs.

Not checked: the detector was not placed with the rest of the design, so the routed figures of the whole design are not known. Only seed 1 was run.

## Grade 7 paths of the release netlist

Two grade 7 misses of the release netlist on seed 4 ran through the host side: the audio settings into the direction split's `next_forward` (`clk_sample` 59.55 MHz, 4.2 ns of logic in LUTs and carry chains), and the capture download FIFO's write pointer into the command parser's capture flags (`clk_usb` 98.05 MHz). The split now registers the shift and its rounding term and gives the sum, the shift and the saturation a cycle each, and the interpolator's blend registers its operands and its rounded product. The parser decides its capture flags a cycle ahead (design review, rows T1 and T5).

`make ooc-host` before (827ab50, from an archive of the tree) and after (3506f23), grade 7, seed 1:

| Figure | `clk_usb` part before | after | `clk_sample` part before | after |
|---|---|---|---|---|
| LUT4 (yosys) | 868 | 871 | 6,075 | 5,961 |
| CCU2C (yosys) | 66 | 66 | 640 | 645 |
| TRELLIS_FF | 896 | 899 | 5,079 | 5,339 |
| Fmax `clk_usb`, target 133 MHz | 156.67 MHz | 158.20 MHz | | |
| Fmax `clk_sample`, target 85 MHz | | | 89.68 MHz | 98.82 MHz |
| Fmax `clk_audio`, target 20 MHz | | | 124.88 MHz | 131.42 MHz |

Before the change the worst `clk_sample` path was the one seen in the full chip:

```
Info:   clk-to-q  0.46  0.46 Source registers.audio_shift_shadow_TRELLIS_FF_DI.Q
Info:                          Sink audio.split.next_forward_TRELLIS_FF_Q_14.DI
Info: 3.78 ns logic, 7.38 ns routing
```

After it the worst path lies in the event detector, from a slot register into its length compare (3.04 ns logic, 7.07 ns routing), and nextpnr reports no audio path among the worst of the clock. The `clk_sample` part has 260 more flip-flops, for the new stages of the split and the interpolator, and 114 fewer LUT4. In the `clk_usb` part the worst path before ran from the parser's index into the receive queue's read pointer (2.23 ns logic, 4.15 ns routing), and after it runs from the parser's response buffer RAM into its output register (5.25 ns logic, 1.07 ns routing). The FIFO itself lies outside the `clk_usb` part, so the change to the empty flag path is seen only in the full-chip run, which was not made here.

`make cosim-audio` (13 checks) and `make cosim-host-bridge` (198 checks) passed after the changes, and `make reset-check-host` passed. The assertion on the blend stopped the audio co-simulation when the answer was raised at step 1 instead of step 3 in a scratch change.
