# Top-level testbench against the system model

The top-level Verilator testbench now drives the data path of the whole design and compares it with the system model word for word. Each test runs in its own process from power-up (`build/top/tb/Vflow_monitor_top --test NAME`), and `make top-test` runs the infrastructure checks and the five data path tests side by side. `make top-test-full` runs the same tests with the reset notch settling count of 135, which makes eight spectra invalid after each event instead of four, and reads four more bank gates of one probe after each pass.

## What is compared

The ADC lane models send the echoes of `tests/cases/mixed_vessels.scn` (PRI 5,120 cycles). The pulses are laid out from the first fire with the planned pulse intervals, so an echo lands in the gate window that the scenario asks for. The probes are set through the USB pins: receiver, notch settling count 20 and echo shift 4, spectra power shift 6, angle, wall search and wall gap, equal weights, then `APPLY` (loaded at pulse 32).

The reference takes the driven samples, the register writes with the pulse at whose fire they take effect, and the ADC state of every cycle (FIFO started, sample-phase count and the two flag bits of each word) as the front ends see it. The sample on a probe word in the fire cycle of pulse 0 is taken from the fire time and the documented latency of 18.5 sample periods, which gives 19 `clk_sample` cycles with the bench's clock phase. The data are never used to align. Every unflagged probe word is checked against the driven sample at that latency.

| Compared | Where | Per short run |
|---|---|---|
| gate records | `gate_*` stream | every slot of every pulse, status, I and Q |
| notched records | `notch_*` stream | every slot of every pulse, status, I and Q |
| tile data and status words | every SDRAM write from the SDRAM model, by address | every finished tile |
| write order | data of a tile before its status record, tiles in order, each word once | every finished tile |
| FFT input windows and outputs | `win_*` and `fft_*` streams | every slot of every pass |
| estimator header and results | host reads of 0x20000 to 0x205FF between two header reads | each pass read |
| spectra bank | gate 32 of each probe, each slot between two header reads | each full read |
| echo power | 0x22000 to 0x221FF and the counts, between two reads of the interval | each full read |
| wall, fit and flow blocks | words 0 to 8 of each probe, matched by their interval word | each pass read |
| spectra bank hazard (R11) | no bank address written in the cycle of a read of it or in the 5 cycles after | every cycle of a run with a pass |

A host read that returns a different interval from the one expected, or that spans a pass, is reported and not compared. A read of all results after a pass takes 1.09 ms of simulated time (about 410 ns per word through the register crossing), so the short runs read one bank slot per probe.

## Results

The short run below is `make top-test` on commit a577d64, from a clean copy of the tree, with the full run going on the machine at the same time.

| Test | Pulses | Simulated | Wall | Checks | Result |
|---|---|---|---|---|---|
| infrastructure | | | 3 s | 53 | pass |
| compare | 223 | 17.8 ms | 110 s | 19 | pass |
| frame_loss (R3) | 383 | 30.6 ms | 226 s | 21 | pass |
| pri_change (R6) | 378 | 34.0 ms | 242 s | 20 | pass |
| lane_step (R1) | 84 | 6.7 ms | 40 s | 18 | 14 pass, 4 known failures |
| reset (R2) | 100 | 8.2 ms | 51 s | 10 | pass |

`make top-test` took 4 min 55 s, of which 242 s were the tests and the rest the model library and the Verilator build. One run alone simulates about 180 µs per second (Verilator 5.046, `-O2`, one thread). With the short and full runs at once, each run made 135 to 170 µs per second.

In the compare run every compared word equals the model:

| Compared | Words | Nonzero in the model |
|---|---|---|
| gate records | 340,992 | 324,413 |
| notched records | 227,328 | 222,868 |
| tile data and status | 99,840 | 95,585 |
| FFT input windows | 196,608 | 190,715 |
| FFT outputs | 393,216 | 327,730 |
| estimator results | 3,078 | 1,991 |
| spectra bank | 3,072 | 305 |
| echo power | 1,560 | 1,446 |
| fit and flow blocks | 216 | 136 |

Spectra 3 and 4 are invalid with the mode change reason, and spectrum 5 is valid and restarts the average.

R3 puts zeros on the left frame lane for eight words in pulse 200. The status words of that pulse show frame loss and no valid bit for probes 0 to 3 and stay valid for 4 to 7. Spectra 6 to 9 of probes 0 to 3 are invalid with the flagged reason and their flow is held, while spectra 5 and 10 and those of probes 4 to 7 stay valid, and everything read equals the model.

R6 writes PRI 6,400 in pulse 188, loaded at pulse 192. Every probe's pulse 192 carries the settings-change flag, spectra 6 to 9 are invalid for the mode change, the flow of every probe is held, and spectrum 10 restarts the average.

R1 trains the left ADC at target offset 0 and the right one at 6, then steps every lane of the left ADC by one bit in pulse 40, the right ADC in pulse 52, and stops the left bit clock for 14 periods (28 bits) in pulse 64. Each event flags its pulse (frame loss and slip) and increments the sample-phase count, and every left gate record equals the model before and after each event. The right ADC shifts by one cycle when it retrains at offset 6 (below). Sorted by probe and pulse, the gate records are 336 equal to the model, 8 flagged, 320 shifted after a change of the sample-phase count and none shifted silently.

R2 stops the USB clock for 5 µs during 40 reads and reads `VERSION` after resynchronising, resets `clk_sdram` for 2 µs during the tile write of pulses 32 to 47, and resets `clk_sample` with a read waiting. The tiles before the `clk_sdram` reset equal the model by address. After it the ring restarts at slot 0 with tile 3 (tile 2, whose write the reset cut, is lost), and tiles 3 to 5 equal the model's tiles of the same sequence number. A read during the `clk_sample` reset is answered with status 3 and zero data, as the host specification states, and one sent as the reset ends is strobed 12 cycles after the release and returns `VERSION`. Pulses restart at 0.

## Full run

`make top-test-full` on commit a577d64 passed with the same four known failures. With the settling count at 135 the first valid spectrum after the mode change at pulse 32 is 9, so the frame loss moves to pulse 328 and the PRI change to pulse 320, and spectra 10 to 17 are the affected ones in both.

| Test | Simulated | Wall | Result |
|---|---|---|---|
| compare, intervals 3 to 10 | 30.8 ms | 233 s | 19 pass |
| frame_loss, spectra 10 to 17 flagged | 51.3 ms | 395 s | 21 pass |
| pri_change, spectra 10 to 17 invalid, 18 restarts | 57.2 ms | 445 s | 20 pass |
| lane_step, 164 pulses | 13.1 ms | 96 s | 14 pass, 4 known failures |
| reset | 8.2 ms | 49 s | 10 pass |

## Causes found and fixes

**SDRAM read data one edge early in the bench.** The first comparison of FFT windows showed every window one pulse ahead of the model, with the 16th word of each burst reading the bench's undriven value:

```
FFT input windows: 0x000000 interval 3, slot 0, word 0: got 0x0034000c, expected 0x00000000
FFT input windows: 0x000001 interval 3, slot 0, word 1: got 0x00040018, expected 0x0034000c
```

The SDRAM model drives read data from one pin-clock edge to the next with no delay. With the pin clock 3.3 ns ahead of `clk_sdram`, the word then met the FPGA input register one edge earlier than the 6.1 to 8.1 ns arrival of the clock plan, while the controller reads it at `READ_LATENCY` 5 as the plan intends. The bench now returns read data 9.9 ns after the pin edge (4.0 ns clock out and trace, 5.4 ns tAC, 0.5 ns trace) and holds it 7.5 ns past the next edge. The design was not changed.

| Comparison, compare run | Before | After |
|---|---|---|
| FFT input windows | 187,315 of 196,608 words differ | equal |
| FFT outputs | 360,979 of 393,216 differ | equal |
| estimator results, bank, fits | differ from interval 5 on | equal |

**Fit of the interval before a PRI change.** In R6 the fit blocks of interval 5 differed by the ratio 5,120/6,400 (A0 0x5AE4B in the RTL, 0x48B6F in the model). The pass of interval 5 runs after the change at pulse 192. The profile fit specification has a fit job use the mode sampled at the start of its own interval, which the RTL does, while the system model took the pulse interval in use when the job ran. The system model now keeps a mode sample per probe and interval parity and fits with it. The model tests and `make accuracy-short` still pass.

**R1 at target offset 6.** After the right ADC retrains at offset 6, its words reach the front ends one `clk_sample` cycle earlier than the documented latency:

```
pulse 0 cycle 2491 probe 5: sample 0x0009, driven 0x000d
```

The ADC specification states that the latency moves with the target offset (a word at offset `t` waits `7 - t` more bits) but gives the figure for offset 3 only, so the reference cannot follow the move without looking at the data. The sample-phase count does increment at the retrain, so the shift is flagged. The four checks that follow from it (the right words, gate records, notched records and tiles) are listed in `tb/top/known_failures.txt`. One run on a tree with other units' unfinished changes also showed the left probes' tiles differing while their gate records were equal. On the committed tree the left records and tiles equal the model, so that run is not counted.

## Checks seen to fail

Faults were planted in a copy of the RTL and built into a separate bench, one at a time. Flipping bit 0 of Q in the tile writer failed the tile comparison (98,304 of 99,840 words) and everything downstream of it. Writing the spectra bank at the address read three cycles earlier failed the bank hazard check (`spectra bank hazard at 0x0006: write while a read of the address is in flight`). Writing it at the address read in the same cycle was first missed, because the check, like the unit's, counted only reads of earlier cycles. The check now counts the read of the same cycle and catches that fault too (`spectra bank hazard at 0x0009`). The early runs above are the failing runs of the window, FFT, estimator, bank and fit comparisons, and the first R6 run is that of the fit comparison across a PRI change.

The first version of the stimulus returned zero for every sample, because it took a negative first sample index (the first fire puts sample -3 on the probe words) for "not aligned yet". Every comparison passed on zeros. Each comparison now prints how many of its expected words are nonzero, which shows such a run at once.

## Not checked

The DAC words, audio outputs and capture downloads are not compared, and no audio request stamps are logged. The `clk_adc` and `clk_audio` resets and the software resets through `RESET` are not run with data. A `clk_sdram` reset drops the windows of the intervals that need its lost tile, and those passes are not compared. The reset test takes its accesses through the USB pins, so the first strobe after a `clk_sample` reset comes 12 cycles after the release, not in its first cycle. The first-cycle case is left to the bridge co-simulation.

## ADC latency per target offset and accesses at the end of each reset

The four `lane_step` failures are gone, and the reset test now reaches the first cycle after each domain reset through the real ports. `make top-test` passed on commit 5034e78 with no listed failure, in 250 s of tests. Other units' unfinished RTL changes (clock and reset, top level, pulse timer, dual-clock FIFO) were in the working tree at the time, and the same tests had passed at 17decf9 with a different set of them.

| Test | Simulated | Wall | Checks | Result |
|---|---|---|---|---|
| infrastructure | | | 53 | pass |
| compare | 18.0 ms | 157 s | 19 | pass |
| frame_loss (R3) | 30.8 ms | 235 s | 21 | pass |
| pri_change (R6) | 34.2 ms | 250 s | 20 | pass |
| lane_step (R1) | 6.7 ms | 62 s | 18 | pass, none listed |
| reset (R2) | 12.0 ms | 105 s | 17 | pass |

The six ran side by side with planted-fault benches on the same machine, so each made 110 to 140 µs per second instead of 180.

**R1 latency.** The ADC specification gave the latency for target offset 3 only, and the reference applied it to both ADCs at every start. Followed through the gearbox, the marked start and the FIFO, sample `k` is on the probe words from the fourth `clk_sample` edge after `A + (106.5 - t)` bit periods past its sampling instant, where `A` is the delay to its first bit at the pins and `t` the target offset. With the bench's arrival of 3.70 to 4.15 ns this gives 19 periods for offsets 0 to 3 and 18 for offsets 4 to 7, so the right ADC at offset 6 is one cycle early by the rule and not by a fault. The rule and a table per offset are now in the latency paragraph of the ADC specification. The reference anchors every start of each ADC by that rule, with the target offset last written to `CONTROL` and the arrival time of the pin model, and never looks at the data or the sample-phase count. The count says only that the latency can have changed.

```
  left ADC starts at 44.891 us, target offset 0, arrival 3790 ps: sample 2854, latency 19.00 periods
  right ADC starts at 45.406 us, target offset 6, arrival 4059 ps: sample 2888, latency 18.00 periods
  right ADC starts at 4207.672 us, target offset 6, arrival 3850 ps: sample 269273, latency 18.00 periods
  gate records by probe and pulse: 664 equal to the model, 0 flagged, 0 shifted after a sample-phase change, 0 shifted silently
```

| lane_step | Before | After |
|---|---|---|
| right probe words against the driven samples | 2 shown, shifted one sample | equal |
| gate records | 33,466 of 127,488 words differ | equal |
| notched records | 17,936 of 84,992 differ | equal |
| SDRAM tile and status words | 13,344 of 33,280 differ | equal |
| listed known failures | 4 | 0 |

**R2 first cycle.** An access cannot reach the register bus in the first `clk_sample` cycle after `rst_sample` falls. The clk_sample half of the register crossing is held three more cycles by its own reset synchronizer, the clk_usb half leaves reset three `clk_usb` cycles after `rst_sample` falls, and a request then needs two synchronizer stages. The test therefore sends each access in 5 ns steps from 200 ns before to 50 ns after the relock of the sample PLL, a read and a write of `SCRATCH` at each step, every one across its own reset, and watches the crossing decide edge by edge. An access taken in the last `clk_usb` cycle of the crossing reset is refused with status 3 and leaves `SCRATCH` at 0. One taken in the first cycle after is carried out, reaches the decoder in `clk_sample` cycle 7 after the release and the unit in cycle 9, and a read returns the reset value 0. No unit is strobed while `clk_sample` is in reset.

```
  write sent -100 ns from the relock (in reset): refused in clk_usb cycle 0 of the crossing, status 3, SCRATCH 0x00000000 after
  write sent  -90 ns from the relock (in reset): taken in clk_usb cycle 1 of the crossing, on the bus in clk_sample cycle 7 and at the unit in 9, status 0, SCRATCH 0x5c000023 after
  read  sent  -51 ns from the relock (in reset): taken in clk_usb cycle 1 of the crossing, on the bus in clk_sample cycle 7 and at the unit in 9, status 0, SCRATCH 0x00000000 after
```

The writes passed through cycles -1, 0, 1 and 2 in order, but no read of the sweep was taken in cycles 1 to 5. A read refused in cycle 0 became, one step later, a read taken in cycle 6. In that case the crossing was ready in every cycle and the request itself came five cycles later, so the delay lies in the FIFO chip model or the bridge's read cycle. It was not traced further. The test then repeats a missed case at 1 ns steps around its last refusal, each series with the relock moved by 100 ns against `clk_sample` and after 100 µs of idling, in which `clk_usb` (30 ppm off) drifts 3 ns against the relock grid. The read reached cycle 1 in the fifth series, and all 161 accesses of the run were right (90 refused, 71 carried out). The PLL model updates `LOCK` only every 100 ns, so every hold is dropped just before a point of that grid, and relocks fall on multiples of 500 ns (32 sample periods) so that the release meets the same `clk_sample` phase each time. Without that, the first version of the sweep scattered its offsets by up to one grid step.

For `clk_usb`, a read of `VERSION` is sent at 9 ns steps from 150 ns before to 150 ns after the USB PLL relocks, 34 resets in all. A read that reaches the FIFO chip during the reset waits there, and the bridge strobes `usb_rd_n` for it in `clk_usb` cycle 6 after `rst_usb` falls. All 34 reads return `VERSION` once, with no stray word.

For `clk_sdram`, a second reset is held from the first notched record of pulse 111 until the tile writer holds the hand-over of tile 6 (pulses 96 to 111). The hand-over is sent in the first `clk_sample` cycle after the writer's crossing reset ends and reaches the ring in `clk_sdram` cycle 8 or 9 after the release. Tile 6 is written whole at ring slot 0 and tile 7 at slot 1, both equal to the model, and the SDRAM model sees no violation. The reset test now runs to pulse 132 before its `clk_sample` reset, so the three tiles after the first `clk_sdram` reset are still compared.

**Checks seen to fail.** Each fault below was planted in a copy of the tree and built into its own bench. The first row was run with the bench of 944f3da, the others with that of 5034e78.

| Planted fault | Failing checks |
|---|---|
| reference ignores the target offset (always 3) | `lane_step`: right probe words, gate records, notched records, tiles |
| register crossing takes an access during its reset instead of refusing it | `reset`: the sweep (reads answered status 0 after a refusal cycle), first-cycle and last-cycle checks |
| tile writer sends its hand-over while its crossing is in reset | `reset`: hand-over in the first cycle, tile 6 written at slot 0 |
| USB receive queue leaves reset holding one word | `reset`: the `clk_usb` sweep (wrong answers) and every later host check |
| decoder and the clk_sample half of the crossing left out of reset | `reset`: read during the reset, read as the reset ends, the sweep, and no unit strobed in reset (14 strobes) |

## Full run after these changes

`make top-test-full` on commit 17decf9 fails two checks, both outside this work. The infrastructure, `pri_change`, `lane_step` (18) and `reset` (17) runs pass. In `compare` (18 of 19) and `frame_loss` (20 of 21), "spectra bank words equal the model" fails, because the extra bank slot that the full run reads after each pass is read across the next pass:

```
[compare]     spectra bank: slot read at 0x90112 across interval 3 to 4
[compare]   spectra bank: 9216 words compared (771 expected nonzero), 8 mismatches
[frame_loss]   spectra bank: 2304 words compared (752 expected nonzero), 2 mismatches
```

The testbench of commit 5d6aa95, from before these changes, fails the same check in the same way on the same RTL (8 slots across a pass, 309 s). The read after each pass now takes 1,270 µs in the short run and 2,430 µs in the full run. The record above gives 1.09 ms for a read of all results at a577d64, which suggests that slower register answers push the last slot past the next pass, but the figures do not cover the same reads and the cause was not checked. The full run took 11 min 17 s (599 s of tests).

## Not checked here

An access in the literal first `clk_sample` cycle after `rst_sample` falls is not possible through the pins, as explained above, and the test does not force one. The tile whose SDRAM write a `clk_sdram` reset cuts is still never written again, and the specification still does not say whether it should be.

## Line coverage and the netlist

`make coverage` runs the short tests with line coverage and `make netlist-smoke` runs the infrastructure test on the synthesized netlist. On a clean copy of commit 3877a16 the short tests reach 90.55 % of the 5,442 lines in `rtl/`, and the netlist answers all 53 infrastructure checks as the RTL does. The least covered files are the flash programmer (22.7 %), the host settings registers (55.7 %) and the capture download path, which no short test drives. The runs and their causes are in `runs/release_checks.md`.

## Full-run bank reads, the cut tile and resets with data running

This work fixes the bench cause of the full run's bank failure, makes a `clk_sdram` reset write the tile whose write it cuts again (RTL, commit badcad3), and adds the `soft_reset` test. The figures are from the bench of commit cce8b7d unless a row names another.

**Bank slots read across a pass.** The 8 and 2 "mismatches" of the full run were the notes that the bench counts when a slot's two header reads differ, one for the first extra slot of every full read. No bank word differed:

```
    spectra bank: slot read at 0x90112 across interval 3 to 4
    ...
    spectra bank: slot read at 0x81920 across interval 10 to 11
  spectra bank: 9216 words compared (771 expected nonzero), 8 mismatches
```

The bench started each read after the fits of the pass, 16 pulses after the pass had opened, and read the echo block, the fit blocks, the estimator results and then the bank slots. The interface specification answers a bank or result read that meets a pass only when that pass closes, and the RTL did so. The read that crossed took 1,160 µs longer (2,430 µs in the full run against 1,270 µs in the short one), one pass and two slots. The bench was wrong and the RTL and model were not changed. The bench now sends the echo reads from pulse 32m + 34, waits until it has seen the first FFT output of interval m, sends the estimator header read (answered when the pass closes), reads the estimator and bank ranges, and reads the fit blocks last. In the full run the estimator and bank reads end 1,138 µs after the pass closes, and the next pass opens about 1,500 µs after it at PRI 5,120.

```
  headers 3 to 3, read in 2157 us: pass open at 229 us, closed at 989 us, estimates and bank read by 2127 us
```

| Full run, bank check | Before (5d6aa95 bench) | After (44208c2 bench) |
|---|---|---|
| compare | 9,216 words, 8 slots across a pass, fails | 10,240 words, none across, passes |
| frame_loss | 2,304 words, 2 slots across a pass, fails | 2,560 words, none across, passes |

**Tile cut by a `clk_sdram` reset.** The writer freed every handed-over buffer at a crossing reset, so the tile whose SDRAM write the reset cut was never written and none of its pulses was reported as an overrun. The requirements ask for two seconds of gate I/Q in SDRAM and for lost data to be flagged, not lost silently, and the specification already had the writer keep its tile in collection through the reset. The tile's data are still whole in its buffer, since a `clk_sdram` reset does not touch the `clk_sample` side. The specification (SDRAM, "Resets") now says that no collected tile is lost to a `clk_sdram` reset alone. `tile_writer` frees no buffer during a crossing reset and marks every buffer that is neither free nor being filled for a second hand-over, which it sends in the first cycle after the crossing reset. The change is four lines. `make cosim-sdram` passes all 10 phases with it, and `make lint` is clean.

```
  tile 2 had 2828 of 8320 words written when the reset came
  ring slot 0 holds tile 2
  ring slot 1 holds tile 3
```

| `reset` test, first `clk_sdram` reset | Before | After |
|---|---|---|
| ring slot 0 | tile 3 | tile 2, equal to the model |
| tile 2 (pulses 32 to 47) | lost, not reported | written whole |

**Resets through `RESET` with data running.** The `soft_reset` test sets up the probes as the compare test does and writes each bit of `RESET` with the pulses, the ADCs and the audio clock running. The ADC domains and `clk_audio` can be reset alone only this way. For each bit it measures, on one reset, the delay from the `RESET` strobe to the release of the reset that guards the port, and the delay from sending an access to its arrival at the port. It then sends one access per reset across the end of 16 to 31 resets, each aimed at an offset from the release, and records the cycle in which it reaches the port (1 is the first cycle after the release, 0 the last reset cycle). An aimed port is tried again at corrected offsets until one access lands in cycle 1 and one in cycle 0.

| Bit | Port and guard | Access | Cycles reached | Result |
|---|---|---|---|---|
| 1, 2 | ADC registers, ADC crossing's `clk_sample` half | write of `DELAY0` | -2 to 3 | each target reaches the tap in use, 16 of 16 on each side |
| 5 | event and audio registers, audio crossing's `clk_sample` half | read of `AUDIO_REQUESTS` | -6 to 1 | 16 of 16 answered, each count between the one read before the reset and that plus the requests since |
| 3 | capture registers, corner turn crossing's `clk_sample` half | read of 0x00200 | -3 to 3 | link up read 0 up to cycle 0 and 1 from cycle 1, 16 of 16 |
| 4 | USB pins, `rst_usb` | read of `VERSION` | first read strobe in cycle 6 | 31 of 31 answered once, all sent during the reset |
| 0 | register crossing, its `clk_usb` half | read or write of `SCRATCH` | -3 to 5 | refused with status 3 up to cycle 0, carried out from cycle 1, 17 of 17 |

The strobe is taken at the unit, behind its register slice. For `clk_usb` the access in the first cycle after the reset is a command word that waits in the FIFO chip when the reset ends, and the bridge strobes `usb_rd_n` for it in cycle 6. After the ADC resets the gate records, notched records and tiles equal the model, each ADC's probes show frame loss in every pulse of its own sweep while the other ADC's probes stay valid in the pulses outside theirs, and each ADC counts 17 slips of cause 5.

```
  left ADC reset in pulses 20 to 23, its four probes flagged with frame loss in pulses 20 21 22 23
  right ADC reset in pulses 23 to 26, its four probes flagged with frame loss in pulses 23 24 25 26
  17 releases of clk_audio in the sweep, word clock first high 10.58 to 10.59 us after each, 17 missed frames reported, 24 requests in 500 us after the sweep, ERRORS 0x0030 then 0x0030
```

After each `clk_audio` reset the word clock first rises 10.58 to 10.59 µs after the release (the left slot and the output register), and exactly one missed frame is reported per reset (17 for 17). That frame is the second after the release, because the first frame's request is sent while the audio crossing is still in reset. The host specification now states this. A `clk_sdram` reset in the middle of a tile write writes the cut tile again at slot 0 (tile 3, 2,710 of 8,320 words written when the reset came).

**Checks seen to fail.** Each fault was planted in a copy of the tree and built into its own bench.

| Planted fault | Failing checks |
|---|---|
| the tile writer as before badcad3 | `reset` and `soft_reset`: the cut tile written again at slot 0 (`reset` finds tile 3 at slot 0, `soft_reset` no tile at all) |
| the capture registers' link-up bit tied to 1 | `soft_reset`: the capture state read up to the last reset cycle shows the link up |
| the register crossing takes an access during its reset instead of refusing it | `soft_reset`: the `clk_sample` sweep (19 of 29 accesses never answered) |
| the I2S master leaves reset at the start of the right slot | `soft_reset`: the left slot after a `clk_audio` reset (word clock high 0.16 µs after the release) |
| the FIFO gives a restart after a reset the cause of a restart request (4) | `soft_reset`: both ADCs' slip of cause 5 |
| the ADC domain drops bit 6 of each tap target | `soft_reset`: the tap targets of both ADCs (`DELAY0 0x10040 after a write of 64`) |
| the audio interpolator, and so `AUDIO_REQUESTS`, reset by the audio crossing reset | `soft_reset`: the request count read across each `clk_audio` reset (`AUDIO_REQUESTS 103 before the reset and 0 after`) |
| the front end ignores `started` for frame loss | `soft_reset`: both ADCs' frame-loss flags, and the gate records, notched records and tiles against the model |

The first two faults were planted alone, and the others three to a copy, since each of the three sits in its own unit and fails its own checks. The bench of 44208c2 ran the first five rows and that of cce8b7d the last three. The bench of 115016e passed the last copy on the tap and request-count checks, because every target lay below 64 and each count was compared with the count read across the reset before it, so both checks were made stronger in cce8b7d and run again. The 48 kHz request rate, the missed-frame count and the `clk_usb` sweep were seen to fail only on the bench's own mistakes while it was written (`ERRORS` bit 2 not cleared before the rate was measured, the power-on release counted as a reset, and a read sent before the `clk_usb` reset had started, which was lost with its command as the host specification says). No RTL fault was planted for those three.

**Results.** `make top-test` on commit cce8b7d passed with no listed failure, 175 checks in 574 s of tests (9 min 36 s with the build up to date). The machine had a load of 45 to 55 from other jobs, so each run made 30 to 59 µs per second instead of about 180. The same run on 115016e, before the tap and request-count checks were made stronger, also passed 175 checks, in 433 s.

## Capture download and field update

Two more tests drive paths that no earlier top-level test reached. `capture` trips the event detector with emboli in the scenario, downloads each capture over the USB FIFO pins and compares it with the model's stream, and `field_update` writes an update image into the configuration flash through the flash programmer. Both are in `TOP_TESTS`, so `make top-test` runs their short forms and `make top-test-full` their long ones.

**capture.** The test adds emboli to `tests/cases/mixed_vessels.scn` (24 pulses each, 48 dB above the blood echo, at 0.3 of the radius). Each is centred on pulse 32 k, so the taper of the FFT window keeps it out of interval k - 1 and interval k is the first to hit. The detector takes probes 0, 1, 2 and 4 (`EVENT_PROBES` 0x17). Probe 5 was left out because in a model run of the long form its Doppler power passed four times its idle level by itself from interval 11 on, and as a second rising probe it turned the later emboli into artifacts. The host reads with capture reads of 256 words, holds the FIFO chip's `txe_n` high for 2 to 10 µs inside every response, and runs with random flag gaps (10 % on `txe_n`, 5 % on `rxf_n`). A read that ends with status 4 and fewer words, which the interface gives when the stream stays empty for 64 cycles, is repeated. The model's ring follows the host's writes to 0x00201 to 0x00203, and the expected stream is the model's download at the moment its ring freezes.

| Step | Short form | Full form |
|---|---|---|
| notch settling count, first valid interval | 20, 5 | 135, 9 |
| first capture, settings and trigger | 2 + 1 tiles, interval 6 | 8 + 4 tiles, interval 10 |
| triggers ignored | interval 7, during the download | interval 11 while collecting, 13 during the download |
| release, then the second capture | 8 + 1 set, trigger in interval 8 | 16 + 2 set, trigger in interval 17 |
| release during the second download | after 4,096 words | after 4,096 words |

The last 256 words of the first capture are read only after a trigger has come during the download, so the ignored trigger never depends on how fast the host reads. The release is written at pulse 4 to 10 of a tile, and the test checks that every tile is written on the same side of the release in the ring and in the model, which takes the write at the next fire. The capture lengths are far below the two seconds (1,563 tiles) of the defaults, because a full capture would take 2 s of simulated time, four hours or more at the bench's speed. The short form is the shortest useful one. The detector can first trigger at the end of the pass of interval 6 (pulse 238, 19 ms), since the spectra are valid from interval 5 and the idle levels load there. At about 140 µs per second this alone takes over two minutes, so the short form runs for about three minutes instead of one. It runs beside the other tests, of which `pri_change` takes longer.

**field_update.** The flash model holds a fallback pattern in the first 64 KiB and in the last sector below 0x400000, and checks every command strictly: its length, its opcode, any program or erase below 0x400000, a write enable that no program or erase follows, and any command but read status after a program or erase until a status read has shown busy clear. The test also compares the commands that each host command puts on the pins with the ones it implies (read status, write enable and the write for a program or erase, read status alone for a refusal for busy, nothing for any other refusal). The short form erases, programs and reads back 8 KiB, the full form 64 KiB. The programmer does not drive `reconfig_n` (PROGRAMN), so the test checks that the pin stays high and stops after the image has been read back.

## Causes found and fixes in the capture ring

**No windows for three intervals after a release.** After the release of the first capture, the detector missed the second embolus, and the model's pass existed for intervals that the design never read:

```
    interval 8: no estimator result, the model has its pass
    interval 9: no estimator result, the model has its pass
    interval 10: no estimator result, the model has its pass
    interval 11: no estimator result, the model has its pass
capture: events 2 (model 3), artifacts 0 (model 0), ignored 1 (model 1), last event probe 1 interval 7 ...
```

The ring started an interval's windows when the capture history before its last tile had reached seven. A release clears the history, as the corner turn specification requires for the pre-trigger length, but the tile table that the windows read stays, so the intervals whose eight tiles were all in the table were not read. The results from interval 12 on differed from the model (1,093 of the 4,096 compared), which the three missed intervals of the average can explain. That was not traced further. The ring now starts an interval when its last tile follows on and the seven before it are in the table, which is the rule of the specification and the one the ring model checks. Without a release both conditions are the same.

**Download done set early.** The capture interface states that bit 4 of 0x00200 is 1 when the whole stream has entered the download FIFO. The ring set it at the grant of the last burst, so with 256 words still outside the 16-word FIFO it read 1:

```
capture: 24712 of 24968 words read at pulse 269, 0x00200 reads 0x00000116
  FAIL  capture: download done reads 0 while 256 words of the stream have not entered the FIFO
```

It now comes from the same condition that decides whether a release drops words. The SDRAM path co-simulation, whose check reads the bit after the whole download, passes with both changes.

The before column comes from the committed test run on copies of the tree with each change undone in turn.

| capture, short form | Before | After |
|---|---|---|
| 0x00200 with 256 words outside the FIFO | 0x00000116 | 0x00000106 |
| intervals read after a release at tile 16 | none of 8 to 11 | every one |
| second capture | never triggered (2 events, the model 3) | frozen at pulse 305 |
| checks with the old window start | 13 of 21 pass | 21 of 21 pass |
| checks with the old download done | 20 of 21 pass | 21 of 21 pass |

The first runs, which found both faults, had the third embolus in interval 9. It was moved to interval 8 afterwards, which shortens the short form by 32 pulses.

Two bench errors were found on the way. The first reader took a capture read that ended with status 4 for the end of the stream and stopped after 16,136 of 24,968 words, although the interface only says that the stream stayed empty for 64 cycles. The release check first counted the ring's releases after the write command had been answered and missed the one it was looking for.

## Results of the capture and field update tests

`make top-test` passed on commit 6c3aa46 with 190 checks and no listed failure, in 391 s of tests. An earlier run on ab0db50, which differs only in a comment, passed the same checks in 694 s. The machine carried a load average of 17 to 30 from other jobs during the later run (35 to 57 during the earlier one), so each test made only 50 to 90 µs per second, about half the speed in the records above, and the wall times below are long for that reason.

| Test | Simulated | Wall | Checks | Result |
|---|---|---|---|---|
| infrastructure | | | 53 | pass |
| compare | 17.6 ms | 440 s | 19 | pass |
| frame_loss (R3) | 30.4 ms | 552 s | 21 | pass |
| pri_change (R6) | 33.6 ms | 574 s | 20 | pass |
| lane_step (R1) | 6.7 ms | 226 s | 18 | pass |
| reset (R2) | 12.0 ms | 372 s | 18 | pass |
| soft_reset (R2) | 6.3 ms | 228 s | 26 | pass |

`make top-test-full` on commit cce8b7d, run right after it, passed with no listed failure, 175 checks in 654 s of tests (10 min 54 s), with the load falling from 55 to 28.

| Test | Simulated | Wall | Checks | Result |
|---|---|---|---|---|
| infrastructure | | | 53 | pass |
| compare, intervals 3 to 10 | 30.6 ms | 423 s | 19 | pass, bank 10,240 words equal |
| frame_loss, spectra 10 to 17 flagged | 51.0 ms | 614 s | 21 | pass, bank 2,560 words equal |
| pri_change, spectra 10 to 17 invalid | 56.8 ms | 653 s | 20 | pass, bank 2,560 words equal |
| lane_step, 164 pulses | 13.1 ms | 218 s | 18 | pass |
| reset | 12.0 ms | 208 s | 18 | pass |
| soft_reset | 6.3 ms | 117 s | 26 | pass |

**Not checked.** After its `clk_sdram` resets `soft_reset` compares only the cut tile with the model, and after the `clk_usb` and `clk_sample` resets it compares no data. It reads no pass, so the spectra, estimator and flow are not checked across its resets, and the audio output words are not compared (as before). No test makes the two hand-overs of one `clk_sdram` reset arrive a cycle apart, or loses a written toggle with a reset, so the second write of a finished tile is not run. An ADC domain is reset only through `RESET`, not by a stopped bit clock. The first `clk_sample` cycle after a reset of `clk_sample` is still out of reach through the pins, and the `clk_sample` sweep lands in the first cycle of the crossing instead, as the `reset` test does.

## STATUS bits 5 and 6

The interface document had `STATUS` bit 5 as "capture frozen" and bit 6 as "SDRAM initialised", while the top level wires `sdram_ready` to bit 5 and `capture_frozen` to bit 6, and no check read either bit. The document now follows the RTL, and the SDRAM bring-up of the infrastructure test reads `STATUS` 40 µs after the mode register is set and expects bit 5 set and bit 6 clear. On the tree of this change `make test` passed with 54 infrastructure checks, one more than before. With the check changed to the document's old order (bit 6 set, bit 5 clear) in a working copy, the infrastructure run ended with `FAIL  STATUS shows the SDRAM initialised in bit 5 and no frozen capture in bit 6` and `53 passed, 1 failed`. That copy was not committed. The netlist smoke test was not rerun, so its figure of 53 checks stands for commit 3877a16.

## Transmit and audio at the pins

Two more tests drive the whole design through its pins and compare what leaves the DAC and I2S pins with the model. Both are in `make top-test` and `make top-test-full`, and each runs in its own process like the others (`--test transmit`, `--test audio`).

`transmit` writes a burst program into both banks of every probe through the USB pins (1,316 words in the short run and 6,221 in the full run), then enables all eight probes with odd probes on `FREQ1` and bank 1. In the next interval it writes new programs into the idle banks and switches every probe's frequency select, and in the one after it disables probes 2 and 5, writes probe 4's enable and probe 1's frequency select without their `APPLY` bits, and applies probes 2 and 5 only. Probe 7's bank 1 holds a loop of 12,800 cycles, which every fire must cut. The full run adds a bank of 512 words without an END that wraps, enables probes 2 and 5 again, and resets `clk_sample` in cycle 272 of pulse 133, while bursts play, after which the programs must play unchanged once the enables are applied again. The model is the pulse timer, front end select and sequencer model of every probe, clocked once per `clk_sample` cycle from the first fire after each reset, with every host write applied as the register bus strobes it. Every DAC pin word of every cycle is compared with the model's `dac_data` of the cycle before, because the pins are registered in their I/O cells. The test also checks from the pins alone that every enabled probe has word 0 of its bank in cycle 6 of each pulse, the same sample count on all eight, and 0 in cycles 4 and 5. The transmit specification now states the pin cycle.

`audio` sends the echoes of `tests/cases/mixed_vessels.scn`, sets the receivers and notches as the data path tests do, and plays gates 30, 33, 28, 35, 31, 34, 29 and 32 with audio shift 2 from pulse 32. The audio clock runs 100 ppm fast until pulse 80 (160 in the full run) and 100 ppm slow after it. Gates 26, 40 and 21 are written to probes 0, 3 and 6 in pulse 34 (98) and load at pulse 64 (128). The full run also sets shift 3 from pulse 192. The I2S receiver model logs every frame with the time at which its left slot begins, and the testbench logs every request stamp (`stamp_valid`, `stamp`, `stamp_pulse`) with its time and gives it to the system model. The master sends a request at the start of a frame and plays its answer from the next one, so each frame is compared with the answer to the one request logged between 1.5 and 0.5 frame periods before it, or with silence when there is none. Both channels of every probe are compared with two models: the whole system model, fed from the ADC samples, and the audio model alone, fed with the design's own notched records, which tells a fault of the audio path from one upstream. A third copy of the audio model keeps the gates of before the change, to show that the change is heard from its boundary on probes 0, 3 and 6 and on no other probe.

### Results

`make top-test` passed on commit 9bc1efe, with only the document changes of this record uncommitted and all eight tests pinned to four cores (`taskset -c 0-3`). It took 8 min 24 s, 503 s of it in the tests, since the bench was already built. Every test passed with no listed known failure: infrastructure 53, compare 19, frame_loss 21, pri_change 20, lane_step 18, reset 17, transmit 16 and audio 11 checks, 175 in all. The same run passed on commit 24e5c63 in 576 s of tests, and on 4874488, which changes only a comment of the audio test, in 794 s of tests with the machine more heavily loaded (13 min 28 s with the rebuild of the bench). The short forms of the two new tests were also run on 9bc1efe two at a time, and the full forms one or two at a time on 9bc1efe and on 24e5c63, with the same results.

| Test | Pulses | Simulated | Wall, two at a time | Wall in `make top-test` | Checks | Result |
|---|---|---|---|---|---|---|
| transmit | 100 | 7.93 ms | 56 s | 168 s | 16 | pass |
| transmit, full | 171 | 13.55 ms | 174 s | | 20 | pass |
| audio | 114 | 9.13 ms | 64 s | 236 s | 11 | pass |
| audio, full | 258 | 20.66 ms | 142 s alone | | 12 | pass |

Other jobs ran on the machine during every run. In `make top-test`, with eight tests on four cores, each test ran three to four times slower than with two at a time, and pri_change was the longest at 502 s.

| Compared, short run | Words | Nonzero in the model | Differ |
|---|---|---|---|
| DAC pin words, 8 probes in every cycle from the first fire | 4,060,856 | 361,893 | 0 |
| I2S words, whole-chain model, audio clock fast | 4,928 (308 frames) | 2,676 | 0 |
| I2S words, whole-chain model, audio clock slow | 1,968 (123 frames) | 1,956 | 0 |
| I2S words, audio model on the notched records | 6,896 (431 frames) | 4,632 | 0 |

The full transmit run compared 6,934,224 DAC words (1,595,566 nonzero) and the full audio run 984 frames, 15,744 words, with no difference. In the short transmit run 68 pulses carried bursts, 64 of them on all eight probes, and none started outside cycle 6. Probe 7's long burst was cut at 32 fires, each time playing into cycle 3 of the next pulse and 0 in cycles 4 and 5. In the full run a burst was at the pins when the reset came, the pins read 0 from the first cycle of the reset, the enable read 0 after it, and every probe played word 0 of its bank 0 program, written before the reset, from the first boundary after the enable was applied again.

```
[transmit] transmit: 100 fires, 4060856 DAC words compared (361893 nonzero in the model), 0 differ
[transmit]   68 pulses with bursts, 64 of them on all eight probes, 0 misplaced, 0 disabled probes not silent
  a burst played at the pins as the reset came, and they read 0 from cycle 1 of the reset
```

The stamps follow the audio clock. Over the short run consecutive requests were 1,333.199 sample cycles apart with the clock fast and 1,333.467 with it slow, against 1,333.200 and 1,333.467 from the 100 ppm offsets, and no step lay outside 1,332 to 1,335. `ERRORS` bit 2 stayed clear from pulse 8 to the end and `STATUS` showed audio running.

```
[audio]   audio clock fast, whole-chain model: 308 frames, 4928 words compared (2676 expected nonzero), 0 differ
[audio]   against the settings before the change: 0 of 3936 words differ before pulse 64, and after pulse 66, by probe 111 0 0 318 0 0 24 0 of 175 frames
[audio]   requests 1333.199 sample cycles apart with the audio clock fast, 1333.467 slow, 0 steps outside 1,332 to 1,335
```

The design and the models agreed on every word in every run, so no RTL, model or bench error was found and nothing was added to `tb/top/known_failures.txt`.

### Gate change

The first form of the gate-change check looked for a change on probes 0, 3 and 6 in the 14 pulses after the boundary, and found one on probe 3 only. The direction split delays I by 63 pulses and weighs the newest Q samples with the smallest coefficients (1, 5 and 12 at the ends of the table), so the rounded output of a weak gate can stay the same for many pulses after the new gate's first record. Probes 0 and 6 did not change at all in those 14 pulses. This is the filter as specified, not a fault. The change was moved to pulse 64, which leaves 46 pulses after it in the short run, and all three probes then differ from the held settings (111, 318 and 24 of 175 frames) while the other five do not. The first record of the new gate belongs to the pulse before the boundary, because it reaches the audio path after the load, so the new gate is heard from one pulse after the boundary. The check compares frames up to the boundary and from two pulses after it.

### Checks seen to fail

Each fault below was planted in a copy of the tree and built into its own bench, and only the test named was run. The copies were taken from the working tree while the tests were written. The bank fault was run again on 24e5c63 after the check of both banks was tightened, and the reset fault on the test code of 9bc1efe. The table gives the last run of each fault.

| Planted fault | Test | Failing checks |
|---|---|---|
| sequencer fetches bank 0 whatever the select (`bank <= 1'b0`) | transmit | DAC words (277,414 differ), word 0 in cycle 6 (68 pulses), enable at the first boundary, bank switch at the boundary, both banks played, cut burst |
| sequencer loads its enable at every boundary, not only at its mode load | transmit | DAC words (1,032 differ), word 0 in cycle 6 (4 pulses), enable or select without `APPLY` |
| I2S master swaps the left and right slots | audio | both whole-chain comparisons, the notched-record comparison, the gate change |
| stamp published as `sample_count + 1` | audio | both whole-chain comparisons (14 and 46 words), the notched-record comparison (60 words), the gate change |
| audio output given gate 32 for every probe | audio | both whole-chain comparisons, the notched-record comparison, the gate change |
| DAC pin registers left out of the `clk_sample` reset | transmit, full | DAC pins 0 in every cycle of the reset (0 from cycle 2) |

Two checks first missed their fault. The check that every probe plays both banks passed with the bank fixed at 0, because it took the bank from the model and only asked for a nonzero burst. It now also asks for word 0 of that bank at the pins, and fails on that fault. The reset check passed with the DAC pin registers out of the reset, because the sequencer's own reset clears `dac_data` and the pins follow one cycle later. It now asks for 0 from the first cycle of the reset, as the reset level table of the clock plan states, and fails on that fault.

### Not checked

The design has no setting that moves a probe to another I2S line, so the audio test changes gates and the shift, not the probe. Neither test resets `clk_audio` or uses the software resets, and the audio test does not reset `clk_sample`. Host writes are sent well inside a pulse, so a setting strobed in the last cycles before a boundary fire is not exercised at the top level. The audio runs last 9 and 21 ms, so the drift of a fixed resampling step that R4 describes, one sample every 0.8 s, cannot appear in them. They show instead that every frame equals the model at its own stamp while the stamps move with the clock, and the 2 s run of the audio co-simulation covers the long drift. Pin timing of the DAC and I2S outputs is not simulated, since the pins are sampled at the clock edges only.

| compare | 18.0 ms | 282 s | 19 | pass |
| frame_loss (R3) | 30.8 ms | 366 s | 21 | pass |
| pri_change (R6) | 34.2 ms | 391 s | 20 | pass |
| lane_step (R1) | 6.7 ms | 136 s | 18 | pass |
| reset (R2) | 12.0 ms | 219 s | 17 | pass |
| capture (R5) | 25.0 ms | 331 s | 21 | pass |
| field_update | 6.4 ms | 116 s | 21 | pass |

On a lightly loaded machine the short `capture` took 202 s for 27.5 ms (with the third embolus in interval 9) and `field_update` 38 s. The long forms were run once each, two at a time, with a bench that differed from ab0db50 only by a debugging print that was switched off, and `make top-test-full` was not run as a whole.

| Long form | Simulated | Wall | Checks |
|---|---|---|---|
| capture, captures of 8 + 4 and 3 + 2 tiles | 49.3 ms | 919 s | 21 pass |
| field_update, 64 KiB image | 48.8 ms | 803 s | 21 pass |

In the short `capture` run the first capture is tiles 12 to 14 (24,968 words) and the second is tile 17 and tile 18 (16,648 words). Both are equal to the model in every word that the host read:

```
  header 43415054 1 12 2 1 14 12 24960
  first capture: 24968 words compared (24625 expected nonzero), 0 mismatches
capture: released in pulse 276, 0x00200 reads 0x00000104, ERRORS 0x0004
  the ring takes the release at 22.083 ms, after tile 16
capture: second capture frozen at pulse 305, trigger taken 2.11 ms after the release
  header 43415054 2 17 1 1 18 17 16640, 1 tiles written between the release and the trigger
capture: released after 4096 of 16648 words, 13 more came from the FIFO, 0x00200 reads 0x00000204, ERRORS 0x0404
  second capture: 4109 words compared (4068 expected nonzero), 0 mismatches
capture: 3072 estimator results compared over 6 intervals, 0 differ, 0 missing
capture: events 3 (model 3), artifacts 0 (model 0), ignored 1 (model 1), last event probe 4 interval 8 ...
```

The second capture was set to 8 pre-trigger tiles and holds one, the only tile written since the release. The trigger during the download was ignored, counted in 0x00209 and set bit 9 of `ERRORS`. The release after the whole download set no error, and the release in mid-stream left 13 words in the FIFO, set bit 10 and gave one `capture_dropped` strobe. In the long form the first capture holds 8 + 4 tiles (99,848 words), the trigger in interval 11 comes while it collects and the one in interval 13 during its download, and the second capture holds the 3 tiles written in the 4.66 ms since the release out of 16 set.

The `field_update` short run sent 126 flash commands, which put 189 commands on the flash pins, each the one expected. The erase of the first sector answered while the flash was busy and took three status polls, and a page program sent during it was refused with status 5 after one status read. The image read back equal through the host and in the flash array, the program at 0x3FFF00, the erases at 0x000000 and 0x3FFFFF and a program of 65 words were refused with status 6, an unknown sub-command with status 1, and the fallback pattern was unchanged. The flash model's busy time counts its own calls, one per time step of the bench, so a program or erase stays busy for microseconds only (one to three status polls), far less than a real flash.

`make coverage` on the worktree at 2452ba0, whose RTL and bench are those of 6c3aa46, ran the eight short tests with line coverage and passed with 96.40 % of the 5,447 lines in `rtl/`, against 90.55 % at 3877a16. The flash programmer is at 98.9 %, the command parser at 98.7 %, the capture ring at 99.4 % and the capture registers at 100 %. The least covered files are now the global registers (63.8 %) and the host settings registers (69.3 %). `make synth check-pins pack` passed on the same tree with both ring changes: 39,449 LUT4, 6,541 CCU2C and 50,214 flip-flops against 39,437, 6,546 and 50,206 at 63861cb. No place and route was run with them.

## Checks of these tests seen to fail

Each fault below was planted in a copy of the tree as of ab0db50 and built into its own bench, and the named test was run once. The copies for the two flash faults still had a debugging print in the capture test, which they do not run. The runs of the old window start and the old download done, in the last two rows of the table of causes, were made in the same way.

| Planted fault | Test | Failing checks |
|---|---|---|
| the parser protects the flash below 0x3FF000 instead of 0x400000 | field_update | 6: the program at 0x3FFF00 carried out and the erase at 0x3FFFFF answered with status 5 behind it, the fallback array changed, the commands on the pins, and the flash model (`command 0x02 at 0x3fff00, 260 bytes: program or erase in the protected range`) |
| the programmer ignores the busy bit of its status read | field_update | 4: the program during the erase taken, the commands on the pins, and the flash model (`command 6 while busy`, `sent before a status read showed the last program or erase finished`) |
| the ring keeps its capture history at a release | capture | 2: R5 (the header gives 8 pre-trigger tiles from tile 10, written before the release) and the second capture's words |
| bit 0 of every download word flipped while the ring fetches the second tile | capture | 1: the first capture's words (`word 7816 (tile 0, word 7808): got 0x00000005, expected 0x00000004`) |

## Not checked by these tests

A capture of the default two seconds was not run, nor the maximum of 2,000 tiles and the wrap of the writer round a capture at the end of the ring. A `clk_usb` or `clk_sdram` reset during a download, a trigger and a release in the same round, and writes to 0x00202 and 0x00203 during a capture are not run at the top level. The SDRAM path co-simulation runs a `clk_usb` reset during a download. The host never reads the capture state registers 0x00204 to 0x00207 here. The start of a reconfiguration through PROGRAMN is not tested, because no unit drives `reconfig_n` yet. A program or erase across a `clk_usb` reset, a flash read while the flash is busy and a program that wraps inside its page are not run.

## Lane training

`make top-test` now also runs `lane_training` (commit 5596d1d). It gives every lane of both ADCs its own skew, with eye middles at taps 20 to 100, and 250 ps of edge jitter, trains the frame lanes through the USB pins and the data lanes against the probe words, and checks every tap against the eye that the skews and the 25 ps tap step give. The other tests keep every lane at skew 0 and tap 0, so their results do not depend on the training. The record of the ADC receiver gives the method and the co-simulation's figures.

```
[lane_training]   right lane 0: window 0 to 55 (eye 0 to 54), tap 27, +175 ps from the middle
[lane_training]   left: 2560 clean words, 20480 of 20480 lane words right at lag 17, 0 flagged
[lane_training] top_tb lane_training: 8 passed, 0 failed
```

The 156 checks of the seven tests pass in 15 min wall on 4 cores at a machine load average of 45. After a change to its printout only, `lane_training` alone passed its 8 checks again on aaa2384. The test reads the probe words, which the netlist does not keep, so it is not built against the netlist. `make coverage` on 8e81b31 ran the seven tests, which all passed, and reached 90.81 % of 5,454 lines in `rtl/`.

## ADC serial control, restart and lane check

Five tests drive the three new functions through the pins of the whole design. `serial_control`, `restart` and `lane_check` run from power-up with the reset settings of the front ends, and `lane_window` and `lane_mode2` run the data path of `tests/cases/mixed_vessels.scn` against the system model as the other data path tests do. They were written from the specification's check tables ("Run-time lane check" and "Restart and fallback") and from the covering tests of review entries N1 to N13.

Three pin models were added for them. `tb/adc_serial_model.*` holds both ADCs on the shared serial pins, checks every frame cycle by cycle against "Frame" and in picoseconds against the assumed ADC figures, keeps the assumed register map, drives the byte of a read from the falling edge at cycle 128, keeps SDIO for three cycles (46.9 ns) after CSB rises and counts every cycle with two drivers. A write of 0x08 or 0x00 to register 0x0D switches the ADC lane model to the user pattern or back, 64 sample periods after CSB rises unless a test sets another latency. `tb/programn_model.*` records each low pulse of `reconfig_n` with its width in `clk_usb` cycles and the image that the device would load by the assumed behaviour. The SPI flash model gained locked ranges, the preamble check of the first 512 bytes and the jump table in the form of `runs/flash_layout.md`.

### Results

`make top-test` passed on commit 81117d4 from an empty `build/tests`, with the two listed failures of the continuous mode flag (below). The Verilator build took 3.5 min and the eleven tests 439 s, all at once on four cores. Commit 6d2a3ec then fixed the flag in the RTL and removed the two lines, and 9d4ff6d added the frame check of mode 2 to `lane_mode2`. The five new tests were run again on 9d4ff6d from an empty `build/tests`, at once on four cores, and every check passed with none listed. `make top-test` on 478a69a, which changed documents only, then passed all eleven tests (320 checks, none listed) in 554 s on four cores.

| Test | Simulated | Wall, 81117d4 | Checks, 81117d4 | Wall, 9d4ff6d | Checks, 9d4ff6d |
|---|---|---|---|---|---|
| serial_control | 0.49 ms | 20 s | 28 pass | 3 s | 28 pass |
| restart | 14.77 ms | 253 s | 32 pass | 84 s | 32 pass |
| lane_check | 13.53 ms | 239 s | 80 pass, 2 listed | 75 s | 82 pass |
| lane_window | 18.02 ms | 295 s | 19 pass | 127 s | 19 pass |
| lane_mode2 | 29.85 ms | 402 s | 10 pass | 205 s | 11 pass |

In the run of 81117d4 the six older tests passed with the same counts as before (53, 19, 21, 20, 18 and 17).

| Check of the specification | Test | Outcome |
|---|---|---|
| write frame at the pins | serial_control | the set-up sequence of "Setting up the ADCs" (soft reset, chip ID reads, 0x14, 0x21, 0xFF and the four pattern registers) reaches the pins as 11 frames with the right chip selects, register and byte, with no timing error |
| read frame | serial_control | SDIO released from cycle 126, `SPI_STATUS` holds 0x93 and 0x5C, the bytes each ADC model drove |
| refused commands | serial_control | mask 0, a read of both ADCs, length 01 and 10, and a command behind a running frame are refused with no frame |
| restore after reset | serial_control | chip selects high and SCLK low throughout, the cut frame discarded, the restore frame 1,027 cycles after the last reset cycle, the command after it, a second command refused, `CHECK_CONTROL` in force from the next fire, and both ADCs back to normal data after a reset between the check frames |
| clean check, modes 1 and 2 | lane_check, lane_window, lane_mode2 | mode 1 with the reset window: 3 checks in 3 pulses, none skipped (N1), frames at `s` + 4 and `e` - 332 at the pins. Mode 2 with the scenario window: frames in the last pulse of each interval only, 9 from pulse 32 to 383 (the skipped pulse 255 has none) |
| one-bit slip of each lane | lane_check | every left lane late and early and every right lane late, rotation 1 or 6, only its channel flagged from exactly `e` - 128, fail count and `ERRORS` bit set |
| every rotation | lane_check | lanes moved by 2 to 5 bits read 2 to 5, and a pattern with bit 0 flipped reads 7 on every lane B |
| fault cleared | lane_check | the next check passes and the flag is absent from exactly `e` - 128 |
| skipped checks | lane_check | `e` above `P`, `e` - `s` of 1,023, a FIFO restart at `s` (left ADC only) and no legal window (below), each with no frame to the skipped ADC, the skip counted, a standing fault kept and every channel without a fault flagged from `min(e, P)` - 128 |
| void check | lane_check | a FIFO restart, a frame loss and a reset of the left ADC domain inside the compare range, each with the off frame sent and no fault |
| host frame against the schedule | lane_check | commands strobed every 25 cycles from `s` - 300 to `s`, none overlapping a check frame, the late ones after the on frame, no check skipped |
| continuous mode | lane_check | only the slipped lane counts (0x195D errors on lane 3), every word of both ADCs flagged, no check frame |
| latency bound | lane_check | clean checks pass at 0 and at 64 sample periods |
| window at the top level | lane_window | window `s` = 4,055, `e` = 5,120 in mode 1, 224 checks passed, and every gate record (344,064 words), notched record, tile, FFT window and output, estimator result and fit equals the model |
| mode 2 at the top level | lane_mode2 | left lane 1 late in pulses 176 to 191, pulse 191 shows frame loss for probe 0 only, spectra 5 to 10 of probe 0 invalid and its flow held |
| accepted restart | restart | status 0 with no data after a 512-byte read of 0x400000, the pulse 1,029 `clk_usb` cycles after the header reached the host, exactly 128 cycles low |
| restart held | restart | of six restarts sent across checked pulses, three were held and pulsed at cycle 4,997, 9 cycles after the off frame ended, and none fell between the frames (N13) |
| stalled header | restart | no pulse after 1,004,119 cycles from the answer, the flag set, commands taken after |
| missed restart | restart | the read status sent after the pulse is answered 100,105 cycles after the release with bit 8 set, and the next one with it clear, `SCRATCH` kept (N9) |
| wrong key, command word | restart | 32 one-bit keys and 0 refused with status 6, the restart word with bit 0 set refused and the following read parsed (N12) |
| busy flash, no update image | restart | status 5 after a sector erase, status 6 for an erased region and a preamble at byte 509, status 0 at byte 508 |
| protected last sector | restart | six programs and erases of the jump table sector and the fallback refused with no SPI command, the program at 0xFFEFFF carried out |
| reset of `clk_usb` | restart | in the wait: no pulse, `SCRATCH` kept, flag clear. In the pulse: released as the reset is seen, after 46 of the 128 cycles. After it: the pulse whole. Commands taken after each resynchronisation |
| image slot | restart, image_slot | `IMAGE` reads 0, and 1 in the bench that `make top-test-full` builds with `IMAGE_SLOT` 1 (72fa373) |

In `lane_mode2` a window that starts at cycle 1,024, before the last gate of the scenario, is written in cycle 4,435 of pulse 254 together with a host command, so the check of pulse 255 is skipped. Pulse 255 shows frame loss on every probe, and spectra 7 to 10 of every probe are invalid with the flow held (N2). The skip comes from the window start and not from the host frame, because a host frame can run into the next pulse by 207 cycles at most and the scenario's gates end far later. The 14 records of probe 0 from pulses 177 to 190 carry slipped samples with the valid bit, as "Limits" allows in mode 2, and every spectrum that holds them is invalid.

With 64 gates at `D` = 78 on the left ADC there is no legal window. In mode 1 every left check is skipped and flags its pulse, and in mode 0 a one-bit slip of left lane 0 gives 5,068 wrong samples of 5,120 on channel 0 with no flag, no fault and no check made.

```
[lane_check]   slipped left lane 0 in mode 0: 5068 of 5120 channel 0 samples wrong, 0 flagged, sample offset -19
[restart]   restart sent at cycle 853: status 0, pulse seen at cycle 4997 of pulse 167, 4810 clk_usb cycles after the header
[lane_mode2]   left CHECK_STATUS after pulse 255: 0x30000
```

### Full run

The full forms ran with `tb/top/run_tests.sh --full` on the bench of 81117d4, the five tests at once on four cores (811 s). They add the settling count of 135, the read-back of every pattern register, 40 restart points, a command at every cycle from `s` - 300 to `s`, the early slips of the right lanes, and one more interval of results.

| Test | Simulated | Wall | Checks | Result |
|---|---|---|---|---|
| serial_control | 0.58 ms | 11 s | 29 | pass |
| restart, 40 points, 23 pulses held | 27.34 ms | 415 s | 32 | pass |
| lane_check, 301 commands | 62.17 ms | 813 s | 98 | 96 pass, 2 listed (the flag above) |
| lane_window, intervals 3 to 10 | 32.00 ms | 576 s | 19 | 18 pass, spectra bank fails |
| lane_mode2 | 55.45 ms | 380 s | 11 | pass on 77dda1b |

`lane_window` fails "spectra bank words equal the model" with 8 of 9,216 words, the same count as the full `compare` run of known issue 7, because the extra bank slot of the full run is read across the next pass. The full `lane_mode2` first failed "the spectra after the affected intervals are valid again", because the test expected the spectra back four intervals after the skipped check, while with the settling count of 135 a flagged pulse keeps them invalid for eight. The test now reads to interval `(pulse + 96 + settling) / 32 + 1`, as `frame_loss` does, and on 77dda1b spectrum 20 is valid again for every probe after spectra 11 to 19 of all probes were invalid. The short form is unchanged by this.

### Continuous mode flag

The first run found the continuous mode flag one cycle late at both ends. "Continuous mode" has it from cycle 2 of the first pulse in mode 3 to cycle 1 of the first pulse after it, and the RTL of 81117d4 flagged cycles 3 to 2:

```
[lane_check]   mode 3 from pulse 153: left channel 0 flagged from cycle 3, right from 3, pulse 154 flagged in 5120 cycles, 1 frames for 1 commands
[lane_check]   mode 1 again from pulse 156: left channel 0 flagged in 2 of cycles 0 and 1, 1 of 2 to e - 129
```

The same bench found the fault flag at exactly `e` - 128 and the skip flag at exactly `min(e, P)` - 128, so the reference cycle of the bench was not the cause. Both checks were listed in `tb/top/known_failures.txt` until 6d2a3ec loaded the flag from the mode shadow in the fire cycle. On 9d4ff6d:

```
[lane_check]   mode 3 from pulse 153: left channel 0 flagged from cycle 2, right from 2, pulse 154 flagged in 5120 cycles, 1 frames for 1 commands
[lane_check]   mode 1 again from pulse 156: left channel 0 flagged in 2 of cycles 0 and 1, 0 of 2 to e - 129
```

### Checks seen to fail

Three faults were planted together in a copy of the tree, each in the part that only one test drives, and the copy's bench was built and run on its own. Its first `serial_control` run crashed in `PortWatch::sample_edge`, because the copy had been refreshed with the file times of the tree and kept an object built against an older `tb/top/port_watch.h`. It was rebuilt with its bench objects removed before the runs below.

| Planted fault | Failing checks |
|---|---|
| `reconfig_n` low for 127 cycles | `restart`: exactly 128 cycles, and the pulse whole after a reset (2 of 32) |
| rotation reported as 7 - `r` | `lane_check`: every one-bit slip and rotation 2 to 5 (28 checks), besides the two continuous mode checks, which the copy did not yet list |
| SDIO released at cycle 128 in a read | `serial_control`: the frame timing checks (3 of 28), `SDIO driven by the FPGA` at frame cycles 126 and 127 |

The first runs of the new tests failed too. `reconfig_n` read as 0 at the top-level port in every cycle, because Verilator does not carry the tristate of an output port to the bench, so every pulse check failed until the tristate register of the pin was made readable in `tb/top/top.vlt`. The flipped-pattern check first expected lane 1 alone, but the pattern is common to all channels and the RTL rightly failed all four lanes B. The stalled-header check first released the stall about 15,600 cycles before the bound, because the bound runs from the answer, which comes after the 512-byte read of the update region, and the restart then pulsed as it should.

### Not checked

* The tap sweep of continuous mode is not made, because the `DELAYF` model counts taps without delaying the data. The lane counters are checked with a slipped lane instead.
* `IMAGE_SLOT` 1 needs a second build of the top level (about 2 to 4 min), so only the full run makes it. On 72fa373 `image_slot` passed in both builds, and the IMAGE check of `restart` failed on the update build, as it must.
* "Pin never driven high" is checked on the tristate register in two-state simulation, where the driven level is the constant 0 of the pin's buffer. The four-state part is left to `make fourstate`.
* The loading of images, the jump table and the fall back are the device's part and cannot be simulated. The PROGRAMN model only names the image that the assumed behaviour would load, which was the update for every pulse. N8 and N10 need a board.
* The short run sends the restart at 6 points of a checked pulse and commands at every 25th cycle from `s` - 300 to `s`. The full run (`make top-test-full`) takes 40 points and every cycle, and also slips every right lane early.
* Through the pins, the earliest command after a `clk_sample` reset is strobed in cycle 19 after it, and the `clk_usb` reset after the pulse is asserted 18 cycles after the pulse ends, since the bench resets a domain by unlocking its PLL. The first cycle itself is not reached.
* N3 (a window start below 208) needs gates that end before cycle 208 and is left to the unit bench.

### Weaknesses found

The example of "Placing the window" with no legal window, 64 gates at `D` = 79, cannot be set, because 79 is prime and `D` is a product of four decimations of at most 16. The test uses `D` = 78 (13 × 6).

## Software resets with delaying lanes

After the lane delay work and the `soft_reset` test met on one tree, `soft_reset` failed five checks: the probe words against the driven samples, the SDRAM tiles, the gate records, the notched records and the tile cut by the `clk_sdram` reset. The merged tree also did not build, because the lane model's pattern switch still called `bit_period()`, which the skew change had renamed `bit_period_ps()`. The call was renamed and nothing else in the lane model changed.

```
    pulse 21 cycle 898 probe 0: sample 0x1fff, driven 0x3fff
    gate records: 0x000000 pulse 21, slot 0 status: got 0x0000080e, expected 0x0000080a
  gate records by probe and pulse: 413 equal to the model, 7 flagged, 68 shifted after a sample-phase change, 0 shifted silently
```

The ADC reset sweeps write a tap target into `DELAY0` across the end of each reset and read it back, with targets `1 + (37 p mod 127)` so that every bit of the target is exercised. While the `DELAYF` model passed its input straight through, these targets did not matter. With 25 ps per tap and every lane at skew 0, lane 0 is sampled in the right bit only for taps below about 44. The third target (75) put lane 0 one bit behind the frame lane, so the upper seven bits of probes 0 and 4 were damaged with the frame still locked and no flag set. The last target of each sweep (48) left the lane outside its eye for the rest of the run, which is why the tiles of pulse 48 differed too. The saturation bit (0x4) in the gate status is a result of the damaged samples. The specification says that you must not move a tap across the edge of its eye while the probe words are in use, so the bench was at fault. The RTL behaved as specified in the failing run. Every target written reached its tap, each reset was counted as a slip of cause 5, the probes of the reset ADC were flagged with frame loss, and every start came back at 19 periods at offset 3.

The test now leads lane 0 of each ADC by 900 ps, which puts its eye at taps -8 to 80 against the frame lane at tap 0, and takes its targets as `1 + (43 p mod 72)`. Every target then lies 216 ps or more inside the eye, and targets 70 to 72 still set bit 6. The other lanes stay at skew 0 and tap 0, and the other data path tests are unchanged. After an ADC reset the taps walk back at most 72 steps (2.6 µs), within the 4.5 µs that the specification allows.

The merged tree also failed two `field_update` checks. That test sent sub-command 0x5 as an unknown flash sub-command. Code 0x5 is now the restart, and a restart without its key is refused with status 6. It now sends 0x6. It also read `reconfig_n` at the port, which reads 0 in a two-state simulation whenever the open-drain output is released, so it now reads the pin's tristate register, as the restart test does.

| Test | 7536972 (merged tree, build fixed) | afa2e02 |
|---|---|---|
| `soft_reset` | 21 passed, 5 failed | 26 passed |
| `soft_reset` records against the model | 413 equal, 68 shifted after a sample-phase change | 488 equal |
| `field_update` | 19 passed, 2 failed | 21 passed |

No RTL was changed. `make cosim-adc` passed on 7536972 and again on 6a66375 (3,207 µs simulated, both resets and the random impairments clean).

**Checks seen to fail.** Each fault was planted in a copy of the tree under `build/` and built into its own bench, the first on 7cb2273 and the second on afa2e02.

| Planted fault | Failing checks |
|---|---|
| the ADC domain drops bit 6 of each tap target | `soft_reset`: the tap targets of both ADCs (`DELAY0 0x00848 after a write of 72`), 24 passed, 2 failed |
| the open-drain tristate flop takes `drive_low` instead of its inverse | `field_update`: reconfig_n stays high, 20 passed, 1 failed |

The probe word check and the model comparisons were seen to fail on the old targets, in the run above.

**Results.** `make top-test` on afa2e02 passed all 17 tests with no listed failure, 425 checks in 716 s wall on 4 cores of a shared machine (15-minute load average 23 at the end). The full run, coverage, the netlist smoke test and the four-state run were not rerun after these changes.

**Weakness.** The check that no pulse is shifted without a flag passed on the damaged run, because the resets had changed the sample-phase count, and the 68 damaged records were counted as shifted after that change. Only the probe word check and the model comparisons caught the damage.

## Grade 7 timing round

The changes of design review rows T11 to T16 (event detector, event register reads, profile fit sequencer, notch locator entry and tracker shift, and the reset copies of the profile fit's sequencer and the capture ring) leave every result in the same cycle except the two reset copies, which release their loads one `clk_sample` or `clk_sdram` edge after the domain reset. `reset` takes both copies through resets in mid-stream: `clk_sdram` in pulse 48 after 19,588 SDRAM writes and again from the first record of pulse 111, and `clk_sample` in pulse 132 and 102 times more with accesses around the end of each. `soft_reset` resets the ADC domains and `clk_audio` only.

**Results.** `make top-test` on the tree of ab41046 ran 14 of the 17 tests to a pass: infrastructure (54 checks), `compare`, `lane_step`, `reset` (18), `soft_reset` (26), `transmit`, `audio`, `capture` (21), `field_update`, `lane_training`, `serial_control`, `restart`, `lane_check` and `lane_window`. The machine had a load of 55 to 75, the bench made 10 to 13 µs of simulated time per second, and `frame_loss`, `pri_change` and `lane_mode2` reached the 30-minute limit of `tb/top/run_tests.sh` at 28 ms simulated with no failed check. These three were run again from the same binary without the limit, one process each, and passed (21, 20 and 11 checks). All 17 tests passed, 425 checks. The full run, coverage, the netlist smoke test and the four-state run of the whole top level were not run.

## Grade 7 path changes

The changes of the design review's rows T1 to T5 move three latencies that the top level sees: the audio direction split answers one cycle later, the ADC registers answer in the second cycle after the strobe, and the aligner takes a new target offset one `clk_adc` cycle later. No expectation of the top-level bench was changed for them. The unit benches that check them were changed: the serial and lane check bench expects the ADC registers' answer in the second cycle and the serial control's in the first, and the four-state receiver bench reads in the second cycle.

`make top-test` on the tree of 3506f23 passed all 17 tests with no listed failure, 425 checks in 1,741 s wall on a shared machine at a load average of about 55. `make fourstate` passed on the same tree, no unknown control output in 250 µs after reset (584 s wall), and `make lint` passed. The full run, coverage and the netlist smoke test were not rerun.

## Low pulse rate

`low_rate` (commit b4fde29) runs the compare sequence at a pulse interval of 9,600 cycles (6.67 kHz) from pulse 32, reads passes 3 to 5 through the pins and checks, besides the model comparisons, that no slot of a pass reads "no history". On the RTL before 8705589 it failed six checks: probe 0's 64 slots had no verdict in every pass, because the validity tracker closed an interval only at the first record of the next one. The cause, the fix and the deeper write prefetch that first showed it are in the tile write speed record. The test simulates 28.8 ms.

`make top-test` on c9dba85 passed 17 of its 18 tests. `pri_change` was stopped by the 30-minute limit of `tb/top/run_tests.sh` at 31.4 of 33.6 ms, with the machine at a load average of about 70 and the tests making 13 to 17 µs per second, and it passed its 20 checks when run alone in 320 s. `make top-test` on 7329c7b, which changes only comments and documents after c9dba85, passed all 18 tests, 444 checks with none listed as a known failure, in 1,339 s of tests at a load average of 50 to 70. The WRITE check of the corner turn held through every test.

## Frequency switch

The `freq_switch` test switches six probes at different boundaries with the echoes of `tests/cases/mixed_vessels.scn` at the ADC pins, and compares the design with the system model word for word. For every probe that switches, the echoes of each pulse are rendered at the frequency that the probe transmits in that pulse, from a copy of the scenario with `f0` and `FREQ1` set to the second word, so the fits after a switch see real blood at the new frequency. The same echoes feed a second model run in which every `FREQ_SELECT` write is left out, and the two probes that never switch (0 and 6) are compared with it. The DAC pins are compared with a cycle model of the pulse timer, front ends and sequencers in which a mode shadow write reaches its front end `j + 1` cycles after the decoder strobe. The I2S frames are compared with the model, and with an audio model of the bench that applies the mute of the audio specification to the design's own notched records.

| Probe | Words | Case | Checks |
|---|---|---|---|
| 4 | `0x10000000` to `0x0A3D70A4` | switch at `j`, inside the capture, with a power step on the probe and on probe 0 in interval `j`; back with the `PRI` change at `j + E + 3` | F1 to F3, F6 to F12, F13 (artifact rule), F14, F16 |
| 1 | `0x14000000` to `0x1C28F5C3` | switch at `j + 1` | F1 to F3, F6 to F12 (F17) |
| 5 | `0x10000000` to `0x20000000` and back | switch at `j` and back at `j + 1` | F1 to F3, F6, F15, F16 (1 to 0), F19 |
| 2 | `0x20000000` to `0x18000000` | switch at `j + 3` while the capture is downloaded | F1 to F3, F16 |
| 7 | `0x18000000` to `0x0C000000` | `FREQ_SELECT` landed at the decoder in cycle `P - 4` of pulse `32 (j + 3) - 1`, so it reaches the front end in the fire cycle of a boundary that loads the probe; a `clk_usb` reset; loaded by the `PRI` write | F4, F23, F1 to F3 |
| 3 | `0x20000000` to `0x14000000` | `FREQ_SELECT` without `APPLY` before `j - 1`, loaded by the `PRI` write; in the full run 15 more loads with the gate delay changed | F5, F14, F20 |

`j` is the second interval after the first valid spectrum of the set-up, 6 in the short run (settling count 20, `E` = 3) and 10 in the full run (135, `E` = 7). A `clk_audio` reset comes in pulse `c + 3` of the switch at `j` (F25), and a `clk_sample` reset 48 pulses after the `PRI` change in the short run and after a last switch of probe 4 in the full run, followed by a switch of probe 1 requested with the first access (F18, F22, F24). The write for F4 is aimed by calibration writes of the old value sent a whole number of 250 ns periods ahead, in which `clk_usb` and `clk_sample` both make whole cycles, so the real write meets the clock phases of the last calibration write:

```
  aim 0x01702 at pulse 287 cycle 5116: calibration 104 periods ahead lands in cycle 3450, 218750 ps after its send
  aim 0x01702 at pulse 287 cycle 5116: calibration 88 periods ahead lands in cycle 3708, 218750 ps after its send
freq_switch: FREQ_SELECT of probe 7 strobed at the decoder in pulse 287 cycle 5116, aimed at cycle 5116
```

### Results

The short run below is `build/top/tb/Vflow_monitor_top --test freq_switch` on commit 0ca559d, which holds the RTL and model of the switch (273219e) and the fixed specification (e87d96d), on a shared machine with a load average near 80.

| Run | Pulses | Simulated | Wall | Checks | Result |
|---|---|---|---|---|---|
| short | 432 and 40 after the reset | 38.7 ms | 497 s | 88 | pass |

| Compared with the model | Words | Nonzero in the model |
|---|---|---|
| gate records | 658,944 | 631,727 |
| notched records | 439,296 | 432,633 |
| tile data and status | 208,000 | 201,474 |
| FFT input windows | 655,360 | 641,562 |
| FFT outputs | 1,310,720 | 1,096,514 |
| estimator results | 10,240 | 7,066 |
| wall, fit and flow blocks | 648 | 492 |
| DAC pins | 18,093,688 | 16,776,552 |
| capture download | 41,608 | |
| I2S frames (1,690) | 27,040 | 21,755 |

Probes 0 and 6 equal the run without the switches in every stream (164,736 gate record words, 327,680 FFT output words, 162 block words, every audio frame). Against the same run, the frames of the switching probes differ (4,468 words), and the audio model without the mute differs from the design in 11,296 words, which shows that both comparisons can tell the cases apart. The first valid blocks after the switches carry `FLAGS` 0x001D020D (probe 4, interval 10) and 0x0019020D (probe 1, interval 11): valid, restarted and bit 9 set. The capture of 4 + 1 tiles from tile 10 holds the switches at pulses 192 and 224, whose status words read 0x2060 after 0x1001 (0 to 1) and 0x3020 after 0x2041 (probe 5, 1 to 0).

The run on 5bce36f, before the echo block check was added, passed its 86 checks in 508 s with the same figures. After the later averaging changes of the switch RTL were merged (45f5777), the short run passed its 88 checks again in 494 s. The full run (`--full`) used the bench of 5bce36f, alone in its process beside the short runs, and passed its 88 checks: the 86 of the short run, the whole invalid run and restart of F14, and F20, whose first valid spectrum and result after the 16 loads of probe 3 (interval 43) restart their averages.

| Run | Pulses | Simulated | Wall | Checks | Result |
|---|---|---|---|---|---|
| full, 5bce36f | 1,488 and 143 after the reset | 147.5 ms | 2,015 s | 88 | pass |

Its comparisons cover 2,280,960 gate record words, 5,636,096 FFT output words, 2,952 block words and 69,534,168 DAC pin words, none different. The 2,015 s on this loaded machine are more than the 30-minute limit that `run_tests.sh` gives each test, so `make top-test-full` would stop it as a failure under the same load. The run was made with the binary directly, not through `make top-test-full`, and the echo block check of 0ca559d has not run in the full form. An earlier full run with the bench before 5bce36f was stopped at pulse 592, and its results are not used.

### Checks seen to fail

The first run of the test, on commit bcd08a1, had the RTL and model from before the switch additions. It failed `est_flags` bit 6 (F8) and `FLAGS` bit 9 (F10) for probes 4 and 1, the restart of the first valid block (F10, F15, `FLAGS` 0x00190009 for probe 1), the mute after the switch (F12, 11,299 frame words against the muting model) and after the reset (F22), all of which the switch RTL adds. It also found five faults of the bench, fixed in 5bce36f: the tracker rule took the 24-bit phase unsigned, a bank word of 8,900 wrapped in the 14-bit DAC word, the reset at bring-up was counted as a `clk_sample` reset, the first aimed write missed by 602 cycles (its initial latency guess was 2.5 µs, and the calibration takes 219 ns), and the frame cut by a `clk_audio` reset was compared. No fault was planted in the switch RTL itself.

### Not checked

F12 at `S` = 255, F21 (the walls taken out for one interval) and F26 (place and route at grade 7) are not in the test, and neither is the growth of the front ends and sequencers. F24 is checked for the select and the audio only, because the model does not follow a `clk_sample` reset: the restart of the averages at the first valid spectrum and result after the reset is not checked. The accesses after the `clk_usb`, `clk_audio` and `clk_sample` resets are sent as the reset ends (the `FREQ_SELECT` read after the `clk_usb` reset was taken in `usb_clk` cycle 6, the first access after the `clk_sample` reset was strobed in cycle 21 of pulse 0), but they are not swept across the release edge as in `soft_reset`. The F13 artifact case could not be shown against the run without the switches, because that run gets the echoes of probe 4 at the frequency of the switched run and sees no power step on it. F19 takes the wall phase of the stimulus as below 0.01 cycle per pulse from the scenario's wall motion, rather than measuring it.

## Register map, shadow writes at the boundary and the full lane window

Two tests cover the open review rows C2 and C7, and the full form of `lane_window` now reads the spectra bank only between passes. Both new tests are in `TOP_TESTS`, so `make top-test` runs their short forms and `make top-test-full` their long ones. They were written from the register tables and "Requests that meet" of the interface specification and from the pulse timer text of the front end specification.

**register_map (C2).** The test runs the plain top level with the bench's test tone on every ADC channel and no data path model. After power-up it reads every offset 0x00 to 0xFF of every probe, then writes a pattern to offsets 0x00 to 0x7F of every probe and reads them all back, and does the same with the complement. Each pattern word holds the probe number in every aligned group of three bits, XORed with a hash of the offset, so any field of three bits or more differs between probes and between neighbouring offsets, and every bit is written both ways. The offsets are visited one at a time with single-word commands, and the probes of one offset in ascending order for even offsets and descending order for odd ones, so every probe is accessed right after another probe of its own chain. The status of every single access is checked. The burst programs are written and read in commands of 256 words with the probes interleaved, and the status of each command is checked.

| Offsets | Expected |
|---|---|
| read/write registers (front end, `TX_ENABLE`, notch, spectra store, profile fit, `AUDIO_GATE`) | reset value after power-up, then each pattern masked to the field bits |
| 0x08 to 0x0D, `TX_ENABLE_ACTIVE` | the settings in use: reset values, then the mode loaded at the boundary |
| `STATUS` | the specification's fields for the last complete pulse (valid or settings change, select, the ADC's sample-phase count read from its `STATUS`, generation), and the word carried by that pulse's gate records |
| `GATE_OVERRUN` | 1 exactly when `(gd + 64) D + 23 > P` for the loaded mode, kept by a write of 0, cleared by a write of 1 and set again by the next pulse |
| `ACTIVE_WALLS` | the working walls of the last record boundary, from the host walls, the follow bit and the locator results seen on the `wall_*` port |
| `TRACK_PROXIMAL`, `TRACK_DISTAL` | the last report of the probe on the `track_*` port |
| no register in 0x00 to 0x7F | 0 with status 0, writes ignored |
| 0x80 to 0xFF | status 2 and zero data, each access counted in `UNMAPPED` and `ERRORS` bit 1 set |
| burst program words | each pattern masked to bits 17:0 |

Reads of `STATUS`, `GATE_OVERRUN`, `ACTIVE_WALLS` and the tracker phases are held until cycle 1,200 to `P` - 400 of a pulse, away from the fire and the tracker updates after gate 63. At the end every probe gets a mode of its own (even probes keep 64 gates at `D` = 16, odd ones lose gates at `D` = 80), `TX_ENABLE` on four probes and follow off, and `APPLY` 0xFF. `GENERATION` must then read 0x11111111 and every read is repeated against the loaded mode. The short form writes the complement pattern to one block of 256 program words per probe and, after the read at power-up, touches four of the offsets 0x80 to 0xFF, and the full form writes every program word with both patterns, every offset 0x80 to 0xFF in every round and a third round with the first pattern again.

**shadow_cutoff (C7).** The test runs the data path of `tests/cases/mixed_vessels.scn` against the system model, as the compare test does. Before each boundary `32 m` one probe is made pending by `APPLY` early in the interval, and its `FREQ0` is then written so that the decoder strobes it in a chosen cycle of pulse `32 m - 1`. The short form takes the last cycle that loads (`P - 2 - j`) and the first that misses (`P - 1 - j`) for each chain position `j`, one on each chain, eight boundaries in all. The full form takes both cycles for every probe, the last cycle `P - 1` for probe 3 and the fire cycle of pulse `32 m` for probe 4, 18 boundaries. A write that misses keeps its probe pending for the next boundary, where its word must load. After each boundary the test reads the active `FREQ0` (offset 0x08) and `GENERATION`, takes the model's active frequency word, and at the end compares every gate record, notched record, tile and FFT window with the model.

To place a strobe in a chosen cycle, `PortWatch::write_in_cycle` sends the write just before a rising edge of the board's `usb_clk`. The decoder strobes it at the first `clk_sample` edge that follows that edge by a fixed delay, which the bench learns from eight `SCRATCH` writes sent at spread phases of the two clocks and narrows with every later write. It then sends each write before the first `usb_clk` edge whose delay bounds fall, with 400 ps to spare, inside the cycle before the target. After calibration the delay was known to 575 ps (212,341 to 212,916 ps), and every write of the short and full forms was strobed in the cycle it was aimed at.

**The bench's model took late writes at the wrong boundary.** The data path bench gave the model every register write at the fire after the pulse in which the decoder strobed it. For a mode shadow of probe `k` the specification moves that cutoff to cycle `P - 2 - j` of pulse `32 m - 1` with `j = k mod 4`, because the strobe reaches the probe `j + 1` cycles after the decoder's. The model therefore loaded every late write one boundary early. The bench now gives such a write to the fire after the next one (commit 378e344), which the system model's interface (writes tagged with the pulse before whose fire they are strobed) allows without a change to the model. No earlier test strobes a shadow write in those cycles. The RTL loads every write at the boundary the specification gives, and no RTL fault was found by either test.

| shadow_cutoff, short form | Bench model at the next fire (as before) | Bench model with the cutoff |
|---|---|---|
| model's active `FREQ0` after the four late writes | the late word, at the boundary the probe misses | the old word, as the RTL |
| gate records | 11,094 of 396,288 words differ | equal |
| notched records, tiles | 5,879 of 264,192 and 5,773 of 124,800 differ | equal |
| checks | 8 passed, 4 failed | 12 passed |

**lane_window in the full form.** `make top-test-full` on the release tree failed "spectra bank words equal the model" in `lane_window` with 8 slots read across a pass. The test ran to the pulse of the fits of each interval (`32 m + 49`) before it started its reads, so the echo, estimator and bank reads of 2,430 µs began 15 pulses after the pass had opened and the last bank slot of the full form ran into the pass of the next interval, which opens at pulse `32 m + 66`. The interface specification holds a bank read that meets a pass until the pass closes, so the two header reads around that slot differed and the bench counted the slot as a mismatch, one per interval:

```
    spectra bank: slot read at 0x98176 across interval 3 to 4
    ...
    spectra bank: slot read at 0x89984 across interval 10 to 11
  spectra bank: 9216 words compared (741 expected nonzero), 8 mismatches
```

The bench was at fault, with the same pattern that commit 44208c2 removed from the compare and frame loss tests, and the RTL and model were not changed. `lane_window` now starts each read at the pulse at which the pass opens (`32 m + 34`), as the compare test does, so the estimator header read is answered as the pass closes and the bank reads end about 1,140 µs later, before the next pass (commit 79f9a19). The printed slot address is the decimal word address with a `0x` prefix (98176 is 0x17F80, gate 63 of probe 3).

| lane_window, full form | Before (bench of 827ab50) | After (bench of 79f9a19) |
|---|---|---|
| reads of each interval | start at pulse `32 m + 49`, 2,430 µs | start at pulse `32 m + 34`, pass closed after 990 µs, bank read by 2,131 µs |
| bank slots across a pass | 8 | none |
| spectra bank | 9,216 words compared, 8 mismatches | 10,240 words, equal |
| checks | 18 passed, 1 failed | 19 passed |

### Results

`make top-test` on d5876b3, with only the document changes of this record uncommitted, passed all 19 tests with no listed failure: 451 checks in 1,136 s of tests (18 min 56 s), with the bench already built. The machine carried a load average of 40 to 80 from other jobs, so each test made only 13 to 30 µs per second. The 17 older tests passed with the same counts as on e13614e (425 checks), none of them affected by the bench rule for late shadow writes. `make top-test-full TOP_TESTS=lane_window` on the same tree passed `image_slot` on the update build (2 checks) and the full `lane_window` (19 checks, 1,085 s). The full forms of the two new tests were run on their own with the bench of 2402d69, not through `make top-test-full`.

| Test | Form | Simulated | Wall | Checks | Result |
|---|---|---|---|---|---|
| register_map | short, alone | 14.10 ms | 246 s | 14 | pass |
| register_map | short, in `make top-test` | 14.10 ms | 810 s | 14 | pass |
| register_map | full, alone | 29.86 ms | 973 s | 14 | pass |
| shadow_cutoff | short, alone | 20.74 ms | 209 s | 12 | pass |
| shadow_cutoff | short, in `make top-test` | 20.74 ms | 985 s | 12 | pass |
| shadow_cutoff | full, alone | 46.32 ms | 1,201 s | 12 | pass |
| lane_window | full, alone (bench of 79f9a19) | 30.56 ms | 304 s | 19 | pass |
| lane_window | full, in `make top-test-full` | 30.56 ms | 1,085 s | 19 | pass |

| Compared, register_map | Short form | Full form |
|---|---|---|
| single accesses to offsets 0x00 to 0x7F, status | 6,209 | 8,257 |
| read/write register values | 896 | 1,120 |
| offsets with no register | 2,816 | 3,520 |
| accesses to offsets 0x80 to 0xFF (status, data and `UNMAPPED`) | 1,152 | 7,168 |
| read-only values (active, `TX_ENABLE_ACTIVE`, `STATUS`, `ACTIVE_WALLS`, tracker phases, `GATE_OVERRUN`) | 416 | 520 |
| burst program words | 10,240 | 24,576 |
| strobes into the probe chains | 22,888 | 52,328 |

In both forms `GENERATION` read 0x11111111 after the load, probes 1, 3, 5 and 7 showed `GATE_OVERRUN` with 1 before and after a write of 0, 0 after a write of 1 and 1 again after the next pulse, and probes 0, 2, 4 and 6 showed 0 throughout. The chain assertion of the top level held through every access.

In `shadow_cutoff` every write was strobed in the cycle it was aimed at. The writes strobed in cycle `P - 2 - j` were loaded at their boundary and those strobed in `P - 1 - j`, in `P - 1` and in the fire cycle were not, for every probe that the form takes. A late word was loaded at the next boundary wherever no newer write to the same probe came first (3 cases in the short form, 5 in the full form), and the model agreed with the registers at every boundary. The short form compared 396,288 gate record words, 264,192 notched record words and 124,800 tile words with the model, with no difference.

```
shadow_cutoff: probe 7 (position 3) FREQ0 0x18700000 aimed at cycle 5115 of pulse 223, strobed in 5115, status 0, loaded at boundary 224
  probe 7 active FREQ0 0x18700000, model 0x18700000, expected 0x18700000
  probe 6 active FREQ0 0x18600000, model 0x18600000, expected 0x18600000
shadow_cutoff: probe 3 (position 3) FREQ0 0x20800000 aimed at cycle 5116 of pulse 255, strobed in 5116, status 0, misses boundary 256
  probe 3 active FREQ0 0x20000000, model 0x20000000, expected 0x20000000
```

### Checks seen to fail

Each fault was planted in a copy of the tree of 2402d69 under `build/faults/` and built into its own bench, and the named test was run once in its short form.

| Planted fault | Test | Failing checks |
|---|---|---|
| the front end answers a read of `FREQ1` with `FREQ0` | register_map | read/write registers, 32 of 896 (`probe 7 FREQ1, after power-up: got 0x08000000, expected 0x10000000`) |
| probe 5's receiver also takes the settings of probe 6 | register_map | the chain assertion stopped the run at 263.8 µs (`register chains: an answer with no access pending`), exit 1 with no summary |
| `TX_ENABLE_ACTIVE` reads the enable shadow | register_map | active values and `TX_ENABLE_ACTIVE`, 8 of 224 (`probe 7 TX_ENABLE_ACTIVE, after pattern 0: got 0x00000001, expected 0x00000000`) |
| the front end loads a `FREQ0` write strobed in the fire cycle | shadow_cutoff | the active `FREQ0` after the four late writes (`probe 4 active FREQ0 0x10200000, model 0x10000000`), tiles, gate records and notched records (8 passed, 4 failed) |
| the bench gives the model every write at the next fire, as before 378e344 | shadow_cutoff | the model's boundary, tiles, gate records and notched records (8 passed, 4 failed) |
| nine faults in one copy, none of them on another's check: `STATUS` with bit 12 flipped, offset 0x07 reading the gate shadow, `GATE_OVERRUN` cleared by bit 1, the tracker phases swapped, the walls swapped, program bit 17 dropped on reads, `UNMAPPED` not counting writes, `GENERATION` with bit 0 flipped, and the bench's probe order always ascending | register_map | the nine checks of those registers and of the chain order (5 passed, 9 failed), for example `probe 0 STATUS, after power-up: got 0x00001001, expected 0x00000001` and `UNMAPPED 0 before and 1088 after 1152 accesses` |
| the bench aims every write one cycle early, with `GENERATION` bit 0 flipped | shadow_cutoff | the aimed cycle (`aimed at cycle 5118 of pulse 31, strobed in 5117`), the late load, which no write then needed, and `GENERATION` (9 passed, 3 failed) |
| the bench leaves the late probe out of the next `APPLY` | shadow_cutoff | the active `FREQ0`, the late load, the model's boundary and `GENERATION` (8 passed, 4 failed) |

The last three rows were planted in copies of a74eb20, whose RTL and bench code are those of 2402d69 apart from a comment. The checks that every access in 0x00 to 0x7F is answered with status 0 and that the FIFO chip model saw no protocol error were not seen to fail here. The second is the infrastructure test's check.

### Not checked

* The wall locator sent no result in the `register_map` runs, whose ADC input is the bench's test tone, so `ACTIVE_WALLS` was compared with the host walls only, and the follow path with a locator result is not read back.
* The status of a burst program access is checked per command of 256 words, not per word.
* `shadow_cutoff` aims `FREQ0` only. The other front end shadows and `TX_ENABLE` take the same chain, but no test aims them at the cutoff, and no DAC word is compared in it. The transmit test's own model applies every write at the decoder's strobe, so it would load a late `TX_ENABLE` or `FREQ_SELECT` one boundary early. No test sends one.
* The cutoff of `APPLY` and `PRI` (pulse timer, behind its register slice) is not aimed at.
* `PortWatch::write_in_cycle` needs an idle bus and FIFO chip flags without random gaps, and it counts pulses of 5,120 cycles, as the rest of `PortWatch` does.

### Weaknesses found

* The data path bench gave late mode shadow writes to the model one boundary early (above). The transmit test's model has the same rule and is not changed.
* The interface table of requests that meet gives the cutoff of `APPLY`, `PRI` and the mode shadows as "up to the last cycle of pulse `32 m - 1`" without saying where the strobe is counted. Only the pulse timer text of the front end specification moves it to cycle `P - 2 - j` at the decoder for the shadows.
* The test tone of the `register_map` runs never makes the wall locator send a result. A test of the follow path needs echoes with walls, as the data path tests have.

## All 21 tests on the final tree of the session

`make top-test` on 1f7bee3 (the settings write decode of the profile fit with no reset term, design review row T17) passed all 21 tests, 558 checks, in 343 s wall with no listed failure. The same 21 tests had passed on 9a22811 (1,489 s at a load average of about 55) and on 253023f (600 s), and `make test` passed from clean clones of 926a2b3, 7257d4e and ae302bf.

## Bit-clock dropouts across a FIFO restart and the lane check clear

Two tests were added for the defects that commit 8de20f1 fixed in the ADC receive path. They were written on the tree before the fix (edace29) from "Sample FIFO", "Fill check" and "Latency" of the ADC specification and "When requests meet" of the interface, and run there before the fix was merged.

`fill_restart` runs the data path of `tests/cases/mixed_vessels.scn` against the system model, as `lane_step` does. From pulse 35 it stops one bit clock for whole words and stops it again in the same pulse, the second time swept one `clk_sample` cycle at a time across the FIFO restart that the first dropout starts. The sweep is placed by a lone dropout first, which gives the time from the end of the dropout to the start of reading (30 to 35 cycles). The short form takes the left ADC with 14-bit dropouts at every cycle from 10 before that start to 20 after it, and the right ADC with 28-bit dropouts at every third cycle of the same range. The full form takes both ADCs with both lengths at every cycle from 14 before to 24 after. For each pair the test reads `STATUS`, `SLIP_COUNT` and `FILL` before and after, counts the probe words that break the latency rule in the pulse of the pair and in the next, and compares the gate records of both pulses with the model.

`check_clear` runs from power-up with the reset check settings (mode 1, `s` = 2,304, `e` = 5,120) and left lane 7 six bits late, so every check fails. The clear of `CHECK_CONTROL` (0x131) is aimed cycle by cycle from 8 cycles before the result cycle `e` - 129 to 8 after it, one pulse in two. The bench reads `check_clear` and both `check_done` at the top level (`tb/top/top.vlt`), so each point is judged by where the clear fell against the result it met. After each point it reads `CHECK_STATUS` to `CHECK_SKIP_COUNT` of both ADCs and follows the flag of channel 3 into the next pulse. The full form sweeps 20 cycles either way and adds right lane 0 one bit late at 4 either way.

### Results

The short forms ran both at once through `tb/top/run_tests.sh`. "Before" is the bench of this record on the RTL of edace29, built in a copy of the tree, with an empty known-failure list. "After" is the same bench on the merged tree.

| Test | Form | Simulated | Wall | Before the fix | After the fix |
|---|---|---|---|---|---|
| fill_restart | short | 10.25 ms | 65 to 92 s | 14 passed, 13 failed | 24 passed, 3 listed |
| check_clear | short | 3.36 ms | about 25 s | 9 passed, 2 failed | 11 passed |
| fill_restart | full | 29.29 ms | 230 s | not run | 40 passed, 3 listed |
| check_clear | full | 9.04 ms | under 230 s | not run | 17 passed |

Before the fix, the second dropout was missed wherever it began between 3.1 cycles before and 7.8 cycles after the start of reading (left, 14 bits, 13 points) or between 0 and 5.2 cycles after it (right, 28 bits, 3 points). The ADC counted one slip, `FILL` read the lost slots in its reference, and every later probe word of that ADC came 2 (or 4) samples early in valid pulses, until the next restart. The next points (9.8 and 10.3 cycles after the start) were caught, after 17 and 15 wrong words of the four channels.

```
pulse 57, cycle 502, offset +0: second dropout 35.3 cycles after the first and +0.3 from the start of reading at 35.0: 1 slips, phase 11 to 12, cause 2, FILL level 9, sum 38, reference 38
  offset +0: 5316 probe words wrong from cycle 502 of pulse 57 up to cycle 2687, 5634 in pulse 58, status 0x1c0a, then 0x1c01 not both valid and equal to the model
pulse 112, cycle 258, offset +2: second dropout 32.1 cycles after the first and +0.0 from the start of reading at 32.1: 1 slips, phase 5 to 6, cause 2, FILL level 7, sum 30, reference 30
```

After the fix, every second dropout that began after the start of reading was a second slip with cause 2 and a second step of the sample-phase count, `FILL` read a sum of 46 with the reference on it after every pair, as after power-up, and the pulse after every pair was valid and equal to the model on all four probes.

```
pulse 57, cycle 502, offset +0: second dropout 35.3 cycles after the first and +0.3 from the start of reading at 35.0: 2 slips, phase 0 to 2, cause 2, FILL level 11, sum 46, reference 46
```

`check_clear` on edace29 read `CHECK_STATUS` 0x28000 for a clear in the result cycle, with the rotation 0xC00000 and both counts at 1, and channel 3 unflagged in the next pulse until its check. After the fix the same point reads 0x28080 with the channel flagged, every clear up to `e` - 129 kept the result (9 points), and every later clear (8 points) left the status, rotation and counts at 0. The clean right ADC kept its own result (0x10000, count 1) up to the same cycle. A clear in `e` - 130 or `e` - 129 leaves the flag of channel 3 on through the pulse, because the result of that check sets the same fault.

### Loss during the FIFO fill

Before the start check (next section), three checks of `fill_restart` failed on the merged tree and are listed in `tb/top/known_failures.txt`. A second dropout that loses slots after the write side has started on its marked slot and before reading starts is not a slip, and nothing in the specification makes it one. It delays the start of reading by the lost slots. The words read ahead of the gap come out that many samples late with no slip flag, and the words after the gap are at the latency of the rule again.

```
offset -9: 41 probe words wrong from cycle 1027 of pulse 39 up to cycle 1075 (most 2 samples late), 0 in pulse 40, status 0x130a, then 0x1301 valid and equal to the model
offset -4: 36 probe words wrong from cycle 1083 of pulse 108 up to cycle 1135 (most 4 samples late), 0 in pulse 109, status 0x140a, then 0x1401 valid and equal to the model
```

The short form found 246 such words in 9 of 42 pairs and the full form 772 in 38 of 156. Every one lay in a pulse that the restart had already flagged (status 0x..0a, no valid bit), and the next pulse was valid and equal to the model, so no valid gate took them. They still break "Latency", which gives the time from the pins for every word without the slip flag whatever the history of restarts. The RTL of edace29 behaves the same way here, so this is not part of the fixed defect. The design, or the specification's promise, needs a decision.

| Listed check | Failures, short form |
|---|---|
| in the pulse of the dropouts, every unflagged probe word carries the driven sample at the documented latency | 246 words in 9 pairs |
| every unflagged probe word of both ADCs carries the driven sample at the documented latency | the same words |
| every gate record equals the model | 71 of 195,072 words, in the flagged pulses of those pairs |

### Start check

The FIFO now also checks each start against the first written window of the fill (specification, ADC receive path, "Fill check"): two cycles after the start, the sum of the last four fill levels must exceed that window's sum by 4 per cycle between them, within 1. The model test `fill_loss_before_start` loses 1, 2 or 4 slots at every fill cycle after the first write and expects a slip; with the check taken out of the model 10 of its checks fail. `cosim-adc` and `cosim-lane-check` pass with the model's start check beside the RTL's.

The short forms of `fill_restart`, `check_clear`, `lane_step`, `soft_reset`, `restart`, `lane_training`, `lane_check`, `lane_window` and `infrastructure` ran on the tree with the start check. The two latency checks listed above passed (so their lines were taken out of the known-failure list), and every sweep point whose second dropout fell in the fill now counts two slips with cause 2:

```
pulse 39, cycle 1027, offset -9: second dropout 26.1 cycles after the first and -9.4 from the start of reading at 35.5: 2 slips, phase 3 to 5, cause 2, FILL level 11, sum 46, reference 46
```

`fill_restart` gave 24 passed, 2 failed (the two listed checks that now pass) and 1 listed: every gate record equals the model still fails on 28 of 195,072 words, all in pulses 37, 39 and 41, the points whose second dropout fell 8 to 10 cycles before reading started. There the start check restarts the FIFO after one word, which carries the slip flag and so promises nothing about its sample, while the reference takes the sample at the documented latency. That cause was read from where the mismatches lie and not traced word by word. The other tests passed with their earlier counts (11, 18, 26, 32, 8, 82, 19 and 54 checks).

### Other ADC tests on the merged tree

`lane_step`, `soft_reset` and `lane_training` ran at once (50 s wall), then `restart`, `lane_check` and `lane_window` (124 s wall), in their short forms on the merged tree: 18, 26, 8, 32, 82 and 19 checks, all passed with none listed.

### Specification tests of the fill check

After the merge `spec_adc_gearbox` failed in `fill_reference`, `fill_levels` and `fill_tracking` (10 checks), because they started the check with `start()` alone and expected the reference sixteen cycles later. The three were rewritten from the new "Fill check" text. A stream of the 7:4 write pattern fills the FIFO to level 10, gives the fill levels to `fill()` and the reading levels to `clock()`, and shows each level one cycle late, as the read side registers it. `fill_reference` expects the reference to be the sum of the four levels up to and including the start cycle plus 10, equal to the sum while reading, for four write patterns at four phases, and the arming in the sixth cycle counted from the start cycle. `fill_levels` gives levels 0, 1, 13, 14 and 15 before the arming, when only the level rule can act. `fill_tracking` drifts two phases up and two down and expects the reference two higher or lower after three windows. A new case, `fill_loss_after_start`, loses 1, 2 or 4 slots at every cycle from the start to four cycles past the arming, and expects a slip from the arming on within 8 cycles, and none on a clean start. All 14 cases pass.

### Checks seen to fail

Each fault was planted in a copy of the tree under `build/faults/`, whose bench was built and run on its own with an empty known-failure list.

| Planted fault | Failing checks |
|---|---|
| RTL of edace29 in `adc_sample_fifo.v` and `adc_lane_check.v` | `fill_restart` 13 of 27 (above), `check_clear` 2 of 11 (above) |
| sample-phase count never stepped, fill reference offset 8 instead of 10, front end slip bit never set, lane check result one cycle late | `fill_restart` 12 of 27: the lone dropout and every pair (no step), `FILL` after the left pairs, the slip bit of the pulse of the pair, the words and the model comparisons; `check_clear` 2 of 11: the result cycle and the flag into the next pulse |
| clear held for two cycles, a fault of lane 7 flagging every channel of its ADC, a clear in the result cycle winning in the register block | `check_clear` 4 of 11: one clear per write, the kept result, the passing ADC's result and the other channels |
| check count not cleared, bench aiming every clear one cycle early | `check_clear` 4 of 11: the kept and cleared results, the passing ADC and the aimed cycle |
| model: reference from the reading sum 15 cycles after the start, no offset | `fill_reference` and `fill_loss_after_start` (28 of 33 losses never found) |
| model: tracking window of 8,192 cycles, near-full level 15 | `fill_levels` (level 14) and `fill_tracking` |

### Not checked

* The precondition checks of both tests (alignment at power-up, the failing lane before the sweep) and the check that the restart after a lone dropout reads the fill sum of power-up were not seen to fail. A reference offset of 8 was raised to 45 by the drift tracking before `FILL` was read, within the tolerance of one that a marginal write edge needs.
* "No pulse is shifted without a flag or a change of the sample-phase count" passed on the RTL of edace29 as well, because the first dropout of each pair steps the count, so it cannot see this defect. The comparison of the next pulse with the model does.
* The sweep places the second dropout by the measured start of the lone restart, which moves by up to 4 cycles with the phase of the marked slot. Which pairs fell into the fill is read from the results, not aimed at.
* The short form reaches both ADCs and both lengths, but the left 28-bit and right 14-bit dropouts only in the full form. No dropout other than 14 and 28 bits was made.
* `check_clear` sweeps a failing check only. A clear across a passing, skipped or void result is not swept.
