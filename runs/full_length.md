# Full-length runs at the stated rates

`make full-length` builds the whole design into a testbench of its own and runs three tests side by side, each through the pins for as long as the stated rates need. Both drive the echoes of `tests/cases/mixed_vessels.scn` into the ADC pins and set the probes through the USB pins as the top-level data path tests do, so eight probes run with 64 gates each at a pulse interval of 5,120 cycles (12.5 kHz) and a notch settling count of 20.

| Test | Run |
|---|---|
| `rates` | compares intervals 3 to 12 with the system model word for word, as the `compare` test does, then stops the model, captures 16 + 16 tiles, downloads them while tiles and windows go on, releases the capture and runs eight more intervals |
| `overlap` | compares intervals 3 to 20 with the model while a capture of 8 + 8 tiles is downloaded through the passes of intervals 9 to 15, and pauses the download while the results of each pass are read |
| `capture` | stops the model at pulse 40, triggers after tile 800, waits for the default capture of 782 + 781 tiles (two seconds) to freeze, downloads all of it and releases it |

The bench is `tb/top/full_length_tb.cpp`, with its binary in `build/full_length/tb/` and the logs in `build/full_length/runs/` (`rates.log`, `overlap.log`, `capture.log`). It compiles the data path bench's file into its own binary, because the run class and its checks have no header, and adds its monitors as hooks on the clock edges of that class. On a quiet machine the `rates` and `overlap` tests take about 14 and 7 minutes, and about 19 and 13 minutes at a load average of 65. The `capture` test needs about 2.9 s of simulated time, which is several hours at any speed measured so far (capture run below). `FULL_TIMEOUT` (12 hours) stops a run that hangs.

## What is measured

| Figure | Where | How |
|---|---|---|
| passes | `fft_*` stream | every spectrum counted per probe and gate. Each of the 512 slots must give one spectrum of 128 bins per interval from interval 3 on, with no interval missing, and every pass must start at the same pulse of its interval and end inside its 32 pulses |
| SDRAM load | SDRAM command pins, each `clk_sdram` edge | a cycle is busy when it carries a command or lies in the wait that its ACTIVE, PRECHARGE, REFRESH or LOAD MODE starts (tRCD, tRP, tRFC, tMRD). READ runs of more than 16 columns of one row are download bursts and shorter runs are window taps. The controller's own `op` flag is counted beside the pins |
| USB rate | USB FIFO pins | words moved with `usb_wr_n` and `usb_txe_n` low, response headers included, from the first to the last word of the download. The host model keeps four capture reads of 256 words queued |
| download | host side of the FIFO model | every word against the SDRAM model's contents of its ring slot, each tile's sequence number against the header's first tile, and the header against the capture bounds |

The capture is started by flipping the level of the trigger toggle (`memory.trigger_send.level`) once after a `clk_sample` edge, which is what one `capture_trigger` strobe of the event detector does. The event detector itself is not used, because the scenario's flow gives no event at a known pulse.

## Build and speed

The full-length bench is built with `--timing` at Verilator's default inlining and `-O3` for the compiler, on one thread. Verilator's own `-O3` is not used, because it inlines every module, and the data path bench reads the ADC receiver core through that module's class (`Vflow_monitor_top_adc_receiver_core.h`), which the inlined build does not generate. The source list is the top-level bench's (`TOP_TB_SOURCES` and `TOP_TB_MODELS` in `mk/top.mk`) without `top_tb.cpp` and `datapath_tb.cpp`, so every test and pin model that the data path bench calls is linked. With `FULL_PGO=1`, the default, the bench is built twice. The first build is instrumented and runs a short capture (2 + 2 tiles, one interval after the release), and the second is compiled with the branch profile of that run.

The speed below was measured on commit 6c93229 with other sessions' jobs on the machine (load average 12 to 49 on 15 cores), so the figures move by about 10 % from run to run.

| Build and test | Simulated | Wall | Speed |
|---|---|---|---|
| top-level bench as in `mk/top.mk` (`-O2`), `compare` to pulse 208 | 16.64 ms | 123 s | 135 µs/s |
| the same sources with `-O3 --x-assign fast`, run beside it | 16.64 ms | 123 s | 135 µs/s |
| full-length bench, `capture` smoke run (2 + 2 tiles) | 23.20 ms | 187 s | 124 µs/s |
| the same bench with `--threads 2`, to pulse 32 | 2.56 ms | 38 s | 67 µs/s (24 s single-threaded) |
| full-length bench, `rates` | 97.20 ms | 820 s | 118.5 µs/s |
| full-length bench, `capture`, first 2,048 pulses | 163.84 ms | 1,269 s | 129 µs/s |

The optimization flags change nothing measurable and two threads halve the speed, because the time goes into many small evaluations. The bench evaluates the design at every bit-clock edge and data change of both ADCs, at every edge of the board clocks and at every edge that the PLL models schedule.

### Speed-up of the bench

A `perf` profile (`cpu-clock`, 90 s of the `capture` run after the model had stopped) of the bench of commit 1de0db4 showed three costs outside the design's own logic:

| Share | Where |
|---|---|
| 21.4 % | the 18 DELAYF models. Each released its queue after `wait (head != tail)`, and Verilator resumed and suspended that process at every evaluation of the design: 10.1 % in the 18 process bodies, 11.3 % in the trigger scheduler and coroutine handling |
| 12.3 % | the scenario stimulus (`ScenarioStimulus::code` and `rendered`, the recursive lock, the map look-ups and 1.8 % of echo rendering), which the lane model asked once per lane and bit, 14 times per sample |
| 8.4 % | the lane model's own event handling |

Verilator's active-region evaluation and trigger computation took 24 %. Three changes remove most of the first two costs and some evaluations, with the same waveform at the pins.

1. The DELAYF model sleeps on a named event, which the queueing process triggers with every edge that it queues (commit 0fa4ead). A process waiting on an event is resumed only when the event fires.
2. The lane model asks its source once per word and channel when `Config::word_cache` is set, and keeps the last two words of each channel, because two skewed lanes of one channel can be a word apart. The top-level harness sets it. The unit benches leave it off, because the lane check bench changes a word's pattern through its register writes. In the top-level benches a word's stimulus changes only at the alignment on the first fire, and that word is zero before and after it (the first echo sample of `mixed_vessels` lies about 900 samples into the pulse).
3. The event loop of `tb/top/top_bench.h` does not evaluate a time point at which no input moves and the design has no event of its own, mostly ADC data edges that repeat every lane's bit. It still evaluates the first point of each call and the point after any hook, because the caller or the hook may have changed the design's state. The flash model is stepped at every point, because it counts its busy time in calls.

After these changes the same profile reads:

```
    15.29%  Vflow_monitor_top___024root___eval_triggers_vec__act
    15.27%  Vflow_monitor_top___024root___eval_act
     4.32%  flowmon::AdcLaneModel::advance
     3.13%  flowmon::AdcLaneModel::lane_bit
     2.83%  VlTriggerScheduler::resume
     2.45%  flowmon::scenario::EchoGenerator::render
```

The DELAYF processes take 0.05 %, and the stimulus with its rendering 5.7 %. The scheduler's remaining share comes from the PLL models. The lane model (11.3 %) and the harness (4.6 %) are now the largest costs of the bench itself.

Speed was measured on one short run, `--test capture --pre 2 --post 2 --trigger-tile 0` (30.884 ms simulated, 386 pulses). Every build gave the same log, line for line apart from the wall-clock figures. Each pair below was run side by side, because the machine carried a load average of 45 to 73 from other sessions and the CPU time of one binary moved between 184 s and 255 s from run to run.

| Before | After | CPU time before | CPU time after | Ratio |
|---|---|---|---|---|
| bench of 1de0db4 | bench of 0fa4ead (all three changes) | 363.0 s (887 s wall) | 254.7 s (460 s wall) | 1.43 |
| word cache and skipped points only | the same with the DELAYF change | 269.4 s | 208.0 s | 1.30 |
| bench of 0fa4ead | the same with Verilator's `OPT_FAST` at `-O3` for the bench's own files | 184.3 s | 181.2 s | 1.02 |
| bench of 0fa4ead | the same with profile feedback, built by hand | 243.4 s (1,011 s wall) | 199.1 s (925 s wall) | 1.22 |
| bench of 0fa4ead (146.9 µs/s) | `make full-length-tb` with `FULL_PGO=1`, bench files at `-Os` | 209.3 s (210 s wall) | 178.9 s (179 s wall, 172.1 µs/s) | 1.17 |
| the same | `make full-length-tb` with `FULL_PGO=1` and `OPT_FAST=-O3`, as committed | 209.3 s | 168.1 s (169 s wall, 183.1 µs/s) | 1.25 |

The last three rows were run side by side at a load average of about 20, when each run had a core of its own. Together the changes take about 1.8 times less CPU time per simulated millisecond (1.43 × 1.25). Building with profile feedback takes about 8 minutes with two jobs, against 2.5 minutes for one build. The `capture` test needs about 2.9 s simulated, so it finishes within a session only where the bench gets about 230 µs per second of wall time, which the loaded machine did not give (capture run below).

## Rates run

`make full-length` on commit 6c93229, from a clean tree. The `rates` test gave 30 passes, no failure and one listed failure (below), in 820 s.

| Figure | Result |
|---|---|
| passes compared with the model | intervals 3 to 12, 10 per slot: 1,310,720 FFT output words, 655,360 window words, 459,776 notched and 689,664 gate record words, 224,640 SDRAM tile words, no mismatch |
| passes counted | 15,360 spectra, 30 for every one of the 512 slots, intervals 3 to 36, none short |
| intervals missing | none before the release, 29 to 32 in every slot after it (listed failure) |
| pass start and length | pulse 32 m + 33 in every interval, 66,047 to 84,562 `clk_sample` cycles |
| capture | 16 + 16 tiles from tile 14 at ring slot 14, frozen 21.0 ms after the trigger |
| download | 266,248 words (header and 32 × 8,320) equal to the SDRAM, sequence numbers in order |
| USB rate at the pins | 62.56 MB/s (269,007 words in 17.20 ms), against 40 MB/s required |
| SDRAM load during the download | 50.99 % busy at the pins, 52.06 % by the controller's flag, against 70 % |
| counters after the run | overruns 0, dropped words 0, ignored triggers 0, no SDRAM model violation, no FIFO protocol error |

The SDRAM load by phase of the run, from the pins:

| Phase | Length | Busy (pins) | Controller | Tiles | Windows | Download |
|---|---|---|---|---|---|---|
| bring-up and the compared stretch | 36.01 ms | 28.20 % | 29.22 % | 25.88 MB/s | 73.16 MB/s | 0 |
| collecting the post-trigger tiles | 21.01 ms | 37.47 % | 38.51 % | 25.34 MB/s | 106.23 MB/s | 0.02 MB/s |
| download | 17.21 ms | 50.99 % | 52.06 % | 25.14 MB/s | 98.79 MB/s | 61.86 MB/s |
| eight intervals after the release | 20.47 ms | 22.01 % | 22.99 % | 26.01 MB/s | 51.23 MB/s | 0 |

Refresh ran at 128.2 per ms (every 7.80 µs) in every phase. While tiles and windows alone run, the controller is busy in 38.51 % of its cycles, close to the 37.6 % of the SDRAM path co-simulation. The bandwidth budget of the specification gives 50.2 % with a download at 40 MB/s, and 55.8 % with the 61.86 MB/s measured here, so the measured 52.06 % lies inside it. The download moved 62.56 MB/s at the USB pins, near the 66 MB/s that the host specification gives for 256-word reads. Of the 2,759 capture reads, 1,712 came back empty with status 4, since the bridge ends a read whenever the download FIFO stays empty for 64 `usb_clk` cycles. Where in the SDRAM schedule those gaps come from was not traced.

A clean copy of commit 461945e (made with `git archive`) ran `make full-length FULL_TESTS="rates overlap"` in 15 minutes, of which 3 were the model library and the build, and gave the same figures word for word (`rates` 30 passes with the listed failure, `overlap` 19 passes).

### Rates and overlap on the release RTL

`make full-length` on commit 0fa4ead, whose RTL is that of release 1.0 (fba38df), ran the three tests side by side from 00:42 UTC with the machine at a load average of 55 to 73. Its bench had the speed-up above but not yet the profile feedback.

| Test | Result | Wall |
|---|---|---|
| `rates` | 31 passed, no failure and no listed failure: the same compared words as on 6c93229, 17,408 spectra, 34 for every slot in intervals 3 to 36, none skipped after the release, the 266,248 downloaded words equal to the SDRAM, 62.55 MB/s at the USB pins with the SDRAM 50.98 % busy at the pins (52.05 % by the controller's flag) | 1,119 s, 86.9 µs/s |
| `overlap` | 19 passed, no failure: 18 passes per slot equal to the model, intervals 9 to 15 during the download, 133,128 words equal to the SDRAM | 798 s, 70.7 µs/s |

The `overlap` figures equal those of c200c85 in every row of its table. Those of `rates` differ from 6c93229 by at most 0.01 (62.55 against 62.56 MB/s, 269,013 against 269,007 words at the USB pins), apart from the four intervals after the release (next section), since the capture ring changed in between.

## Overlap run

A download delays windows, because a download burst of one row holds the SDRAM for more than 512 cycles, so the passes that it runs through last longer than the 65,536 cycles of the system model. The `overlap` test, run alone on commit c200c85, compares such passes with the model. The model makes no capture, and its ring slots are those of the RTL until the writer wraps round the capture, which this run never reaches. It gave 19 passes and no failure in 419 s.

| Figure | Result |
|---|---|
| passes compared with the model | intervals 3 to 20, 18 per slot: 2,359,296 FFT output words, 1,179,648 window words, 18,468 estimator, 18,432 bank, 9,360 echo and 1,296 fit words, 357,760 SDRAM tile words, no mismatch |
| passes during the download | intervals 9 to 15, with the passes of the run taking 66,047 to 84,263 `clk_sample` cycles |
| download | 133,128 words (header and 16 × 8,320) equal to the SDRAM, sequence numbers in order |
| SDRAM load while downloading | 46.96 % busy at the pins, 48.11 % by the controller, download 31.95 MB/s on average with the pauses for the result reads |

The USB rate of this test (37.43 MB/s) includes those pauses and is not a sustained figure. The `rates` run gives the sustained one.

## Capture run

The `capture` test of the same `make full-length` (commit 6c93229) started at 17:57:40 UTC and was still running when this record was written, at 22:00 UTC. It had frozen the whole two-second capture and downloaded a quarter of it. Its speed rose from 120 to 190 µs/s as the other jobs on the machine finished, 153 µs/s on average.

| Step | Simulated | Wall | Result |
|---|---|---|---|
| trigger after tile 800 | 1.024 s (pulse 12,801) | about 6,900 s | |
| freeze after 781 post-trigger tiles | 2.025 s, 1,000.5 ms after the trigger | about 13,900 s | capture state 0x106 (frozen, link up, capture 1) |
| download, 3,145,736 of 13,004,168 words (12.6 of 52.0 MB) | 2.228 s | 14,570 s | 1,048,576 words every 67.9 ms, 61.8 MB/s |
| rest of the download, release and eight intervals | about 2.90 s | | not reached |

Up to pulse 25,600 (2.048 s) every one of the 512 slots had given at least 796 spectra with no interval missing and none short. The SDRAM load of the long phases, from the pins:

| Phase | Length | Busy (pins) | Controller | Tiles | Windows |
|---|---|---|---|---|---|
| up to the trigger | 1,020.9 ms | 36.34 % | 37.42 % | 26.01 MB/s | 101.68 MB/s |
| collecting the post-trigger tiles | 1,000.5 ms | 36.55 % | 37.62 % | 25.98 MB/s | 102.45 MB/s |

Over a second the windows move 102.45 MB/s and the tiles 25.98 MB/s, the 102.4 and 25.6 MB/s of the stated rates (the tile figure includes the status records). The run goes on in the background and writes to `build/full_length/runs/capture.log`, with the summary of `make full-length` in `build/full_length/make.out`. Its download, the checks of the downloaded words against the SDRAM, the load of the whole download and the final counters are therefore not in this record.

### Capture run on the release RTL

The `capture` test of the `make full-length` on commit 0fa4ead (bench without profile feedback) started at 00:42:40 UTC. A second `capture` run of the committed bench with profile feedback (commit c92e0dd, built in `build/fl_pgo2/`) started beside it at 01:55:49 UTC. Neither had finished when this record was written at 04:06 UTC, after the 3.5 hours that the first run was given.

| Step | Simulated | Wall, 0fa4ead bench | Wall, c92e0dd bench | Result |
|---|---|---|---|---|
| trigger after tile 800 | 1.024 s (pulse 12,801) | about 8,190 s | about 5,920 s | 800 tiles written, as on 6c93229 |
| last progress line, 0fa4ead bench | 1.556 s (pulse 19,456) | 11,913 s | | 1,215 tiles, at least 604 passes in every slot, no interval missing and no spectrum short |
| last progress line, c92e0dd bench | 1.311 s (pulse 16,384) | | 7,686 s | 1,023 tiles, at least 508 passes in every slot, the same |
| freeze, download, word checks, release | 2.025 to about 2.9 s | | | not reached |

Up to the trigger the SDRAM was 36.34 % busy at the pins (37.42 % by the controller's flag), with tiles at 26.01 MB/s and windows at 101.68 MB/s, the figures of the 6c93229 run.

The 0fa4ead bench ran at 81 µs/s over its first 1,024 pulses, while the rates and overlap runs, the speed pairs, `make top-test` and other sessions' jobs kept the load average between 45 and 73. Over later stretches of 1,024 pulses, with the load average between 10 and 25, it ran at 122 to 161 µs/s (124 µs/s over the last). Over the same stretches the c92e0dd bench ran 1.1 to 1.3 times faster, at 161 to 188 µs/s (161 µs/s over the last), against 1.25 times on the short run. At 161 to 188 µs/s the whole test takes 4.3 to 5.0 hours, so on this machine, shared with other sessions, it still does not finish within the 3.5 hours given here. Its logs are `build/full_length/runs/capture.log` (summary in `build/full_length/make.out`) and `build/fl_pgo2/runs/capture.log` (summary in `build/fl_pgo2/make.out`).

## Runs on the tree with the frequency switch

`make full-length` on commit 1052ce0, the RTL signed off in `runs/pnr_grade7.md`, run 29, started at 04:52 UTC with the bench built with profile feedback, beside up to twelve place-and-route runs (load average 9 to 21).

| Test | Result | Wall |
|---|---|---|
| `rates` | 31 passed, no failure and no listed failure: 17,408 spectra, 34 for every slot in intervals 3 to 36, none skipped after the release; 268,411 words at the USB pins at 63.92 MB/s, with the SDRAM 52.19 % busy at the pins during the download (51.70 % by the controller's flag) | 601 s, 161.0 µs/s |
| `overlap` | 19 passed, no failure: passes of intervals 3 to 20 equal to the model, intervals 9 to 15 during the download, 133,128 words equal to the SDRAM, 1,081,344 gate record words and 357,760 SDRAM tile words with no mismatch | 376 s, 150.2 µs/s |
| `capture` | 16 passed, no failure: triggered after tile 800 at 1.024 s, frozen after the post-trigger tiles, and the whole capture downloaded (13,004,168 words in 106,091 responses, none different from the SDRAM contents of its ring slot, sequence numbers consecutive) from 2.025 to 2.845 s at 63.89 MB/s at the USB pins, with the SDRAM 52.64 % busy; released, then eight more intervals; 571,388 spectra, none short and no interval skipped in any slot before or after the release | 16,241 s to 2.866 s, 176.4 µs/s |

Up to the trigger the SDRAM was 36.34 % busy at the pins, with tiles at 26.01 MB/s and windows at 101.69 MB/s, as on the earlier trees. The `rates` download is faster than on release 1.0 (62.55 MB/s). No probe of `mixed_vessels` switches its frequency, so these tests run the switch logic only in its idle state.

## No spectra for four intervals after a release

The `rates` run counted 30 spectra per slot where 34 intervals had passed. Every slot skips the same four intervals after the release:

```
    slot 0: interval 33 follows 28
    slot 64: interval 33 follows 28
  15360 spectra in all, 0 short, intervals skipped per slot 0 before the release and 2048 after it
  known rates: the spectra of every probe and gate go on without a gap after the release
```

The capture ring starts the windows of interval `m` at the end of the write of tile `2m + 1` only when `history >= 7` (`rtl/capture_ring.v`, window start in the tile write job), and a release sets `history` to 0, because the history also bounds the pre-trigger length of the next capture. The specification asks only that the seven tiles before `2m + 1` be in the tile table, and the table is cleared at a sequence gap alone. The system model reads the table (`CaptureRing::window_slots`) and goes on through a release. The RTL therefore loses the four intervals whose tiles span the release (10.24 ms of spectra of every probe and gate, and with them four estimator results and fits), while the model keeps them. No earlier test compared windows across a release. A fix would count the window history apart from the capture history, or take the window start from the table's valid bits. It was not made on that tree. The ring fix of commit 2e149ba came later, and on the release RTL (0fa4ead) the `rates` run gives every slot a spectrum in each of the 34 intervals with none skipped after the release, so the check passes without its listed failure.

| Interval after the release | 1 to 4 | 5 and later |
|---|---|---|
| RTL | no windows, no spectra | every slot |
| system model and specification | every slot | every slot |

## Checks seen to fail

Two runs of the `capture` test with 2 + 2 tiles, built from commit 68c72fa, planted faults in the bench's own view with `--plant`, `--load-limit` and `--download-limit-ms`. The post-release check fails on the design itself.

| Planted fault | Check that failed |
|---|---|
| header expects one more pre-trigger tile (`header`) | the download header gives the capture's bounds and length |
| expected words taken from the next ring slot (`slot`) | every downloaded word equals the SDRAM contents of its ring slot (32,131 mismatches) |
| expected sequence one higher (`sequence`) | the captured tiles carry consecutive sequence numbers |
| spectrum of slot 100 in interval 5 ignored (`pass`) | every probe and gate has a spectrum in every interval up to the release |
| host holds `usb_txe_n` high in 85 % of cycles (`usb`) | the capture download sustains at least 40 MB/s (13.94 MB/s measured) |
| download stopped after 1 ms, then released | the whole capture stream is downloaded, the download-done bit is set, no capture error is flagged (ERRORS bit 10 set by the early release) |
| load limit lowered to 30 % | the SDRAM is busy in at most 70 % of its cycles during the download |

The pass timing check, the capture freeze check, the status check of the capture reads and the `overlap` test's check that the download meets compared passes were not seen to fail. The `overlap` test's download check uses the counters that the `slot` and `sequence` faults made fail. The SDRAM and FIFO protocol checks come from the pin models and were not planted here.

## Not checked

The `capture` run on 1052ce0 (section "Runs on the tree with the frequency switch") is the first to have downloaded its whole two-second capture; the earlier trees' runs did not. The run on 6c93229 had taken 29.4 of 52.0 MB when the release was recorded, and the two runs on the release RTL had not frozen theirs when this record was written (capture run on the release RTL). On those trees the whole download, its word checks, the load of a download lasting many intervals and the release after it were not shown. The `capture` run stops the model at pulse 40, so none of its passes is compared with the model. Passes that a download runs through were compared with the model only in the `overlap` run, for seven intervals with a download at half rate. Both compared stretches use the short settling count of 20. Every run leaves `ERRORS` bit 2 (audio frame missed) set, which was not traced. DAC words and audio are not compared, as in the top-level bench.

The word cache relies on the stimulus of a word not changing while the word is on the pins. That was argued for the alignment at the first fire and confirmed by `make top-test` and the equal logs of the short run, but not checked bit by bit in a run. The DELAYF change was compared with the former model under Icarus once (20,000 random edges with the tap stepped between 0 and 41, 10,008 output changes, no difference, and the new model without its event trigger failed that comparison), and `make cosim-adc cosim-adc-fourstate cosim-lane-check`, `make fourstate` and `make lint` passed with it. That comparison bench is not in the repository, and the netlist smoke test was not run with the new model.
