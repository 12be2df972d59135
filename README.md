# Eight-probe Doppler volume-flow monitor

This repository holds the FPGA image of a volume-flow monitor for vascular labs and cardiac surgery suites. One LFE5U-85F in the CABGA756 package drives eight Doppler probes, one per vessel. Every probe fires on the same sample count and receives at 64 Msps with 14 bits from two quad ADCs. Each channel keeps 64 gates across its vessel at pulse rates up to 12.5 kHz. A clutter notch follows the wall echo of every gate, a 128-point spectrum of the latest 128 pulses is made every 32 pulses, and the averaged spectra give the walls, a fitted velocity profile and the volume flow of each vessel. A transient detector freezes two seconds of gate I/Q in a 32-bit SDRAM for the host, one gate per probe plays as forward/reverse stereo audio over I2S, and a USB FIFO bridge carries the register bus and the captures. The image closes first at speed grade 8 and then at grade 7 with every rate unchanged.

The documents are in `doc/`: `specification.rst` and `specification/*.rst` state what every unit computes and when, `interface.rst` and `interface/*.rst` give the ports, registers and host protocol, and `design_review.rst` keeps the review of the plan. The hand-off plans are `doc/specification/clocks.rst` (clocks and resets), `pins.rst` (pins and banks), `floorplan.rst` and `io_timing.rst` (interface timing budgets) in the same folder, and the generated pin table is `doc/interface/ports.rst`. The demodulator, corner turn, direction split and wall location follow "Embedded System for Real-Time Digital Processing of Medical Ultrasound Doppler Signals" (Ricci et al., EURASIP Journal on Advances in Signal Processing, 2008), sections 2.1 to 2.4 and 3.2.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | Verilog 2005 of every unit, the top level `flow_monitor_top.v` and `clock_reset.v` |
| `rtl/common/` | shared primitives (synchronizers, reset synchronizers, reset stage copies and joins, toggles, dual-clock FIFO, register bus slices, fan-out registers) |
| `rtl/stubs/` | placeholders for units whose RTL is not yet in the repository (none at present) |
| `model/` | bit-exact C++17 model (namespace `flowmon`), built as `build/libflowmodel.a`, with unit tests in `model/tests/` |
| `tb/` | Verilator testbenches: `tb/unit/` per unit, `tb/top/` for the whole design, pin models of the ADC, USB FIFO, SPI flash and I2S, behavioural ECP5 primitives in `tb/primitives/`, the release benches (coverage dump, netlist smoke test, four-state run) in `tb/release/` |
| `constraints/` | the pin plan and the generated LPF |
| `flow/` | synthesis, place-and-route, floorplan and check scripts |
| `mk/` | one make fragment per unit, included by the `Makefile` |
| `runs/` | records of the runs that decided something |
| `murphi/` | model checks of the capture ring and the SDRAM command pipeline |
| `tests/cases/` | test inputs written by the project |

## Building and testing

You need the tools listed below on `PATH`. Every target writes under `build/` only.

```
make test          # what CI runs: docs, lint, model and specification tests, co-simulations,
                   # the chained-model smoke run, top-level testbench, synthesis, pin check,
                   # pack, the planted faults and dry runs of release and full-length
make lint          # verilator --lint-only -Wall over the whole design
make model-test    # unit tests of the C++ model, by each unit's writer
make spec-test     # second set of model tests, written from the specification alone
make cosim         # every RTL-against-model co-simulation
make top-test      # the short top-level testbench, 23 tests through the pins: data path at 12.5 and
                   # 6.67 kHz, DAC words, audio and capture downloads compared with the model, resets
                   # with data, field update, ADC lane training, serial control, restart, lane check
                   # and its clear, two bit-clock dropouts across a FIFO restart, the frequency switch,
                   # the register map of every probe and mode shadow writes at the interval boundary
make top-test-full # the same tests with the reset settling count, more host reads, longer
                   # captures and a larger update image, and the image slot on an update build
make full-length   # full-size runs at the stated rates and a two-second capture, outside CI (hours)
make faults        # plant each fault of tests/mutation/faults.tsv and expect its check to fail
make cosim-sdram-fault # the SDRAM co-simulation with each write word taken one cycle early,
                   # which the WRITE check must stop
make io-budget     # recompute every interface timing margin, fails on a negative one
make io-budget-faults # the same on five planted faults, each of which must fail
make hold-check-fault # route a planted hold violation and expect the pnr summary to fail on it
make accuracy      # flow accuracy of every case in tests/cases/ on the model (43 min with 4 threads
                   # for the five cases without a frequency switch)
make accuracy-switch # flow accuracy and the holds of the switching case alone (8 min with 3 threads)
make accuracy-switch-faults # the switching case with a late APPLY and a long hold planted,
                   # each of which the hold rules must catch
make model         # Murphi model checks of the ring, the SDRAM pipeline and the register crossing
make synth         # whole-design synthesis, utilization in build/top/utilization.txt
make pack          # nextpnr pack-only with the constraints, and the I/O register check
make pnr           # full place and route at grade 8 on the committed seed, with summary and placement picture
make pnr-seeds     # the three further seeds at grade 8 side by side
make pnr7          # full place and route at grade 7 on the committed seed
make pnr7-seeds    # the three further seeds at grade 7 side by side
make crossings     # list, classify and bound every clock crossing of the routed design
make crossings-faults # the same with six planted faults, each of which must fail
make flash-image   # multi-boot flash image, fallback at 0 and update at 4 MiB
make coverage      # line coverage of rtl/ by the top-level testbench, fails below 90 %
make netlist-smoke # the infrastructure test on the synthesized netlist, compared with the RTL run
make fourstate     # Icarus run of the whole top level, fails on an unknown control output
make release-checks # coverage, netlist-smoke and fourstate
make release       # every full-size step: both grades on four seeds, crossings at both grades with
                   # the planted faults, both flash images, the release checks and the full-length runs
make release-parse # make -n of release and full-length in an empty build folder, fails on a make error
make diagnosis     # grade 7 on four seeds against every clock target raised by 10 %, then near-critical
make near-critical # every same-clock path of a routed run (NEAR_RUN) within 10 % of its target, grouped
make pin-table     # regenerate the LPF and the port table from the pin plan
make cases         # regenerate tests/cases/ from the scenario generator
```

CI runs `.ci/run`, which installs any missing base package, checks that the FPGA tools are on `PATH` and calls `make -j8 test`. It passes with `HOME` set to an empty folder. Synthesis, place and route and the checks rerun only when the content of their inputs changes, because each stage depends on a stamp file that holds a SHA-256 of its inputs.

`make release` runs its steps side by side, each in a make of its own, with the log and exit code of each in `build/release/steps/`. The place-and-route runs, the full-length runs, coverage, the netlist smoke test and the four-state run start together. The crossing check and flash image of a grade wait for its committed-seed run only, and they run on a routed design that missed a clock too. At the end every step is listed as passed, failed or not run, and the target fails if any step did not pass. `RELEASE_JOBS` (16) bounds the steps that run at once.

`make pnr` takes 50 minutes to 2 hours on a shared machine and is not part of CI. It places with `flow/floorplan.py`, which fixes the 64 block RAMs of the spectra bank and binds the front ends and ADC receivers, the SDRAM side and the host side to regions next to their banks, and leaves the rest to the static placer (`PNR_FLOORPLAN=flow/ram_placement.py` fixes the RAMs only, `PNR_FLOORPLAN=` places with no script). It routes with router1, which took 23 to 96 minutes of the run (`ROUTER=router2` selects the other router). The committed seed is 1 and the further seeds are 9, 3 and 5. On many seeds the placer's strict legalisation never ends (at grade 7 on seeds 3 and 5 of the further seeds), and `flow/pnr.sh` stops and fails a run whose log has ended in it for `LEGALISE_LIMIT` minutes (30). It fails when a clock misses its target, a hold violation is reported or a section of the report is missing. It never uses `--timing-allow-fail` or `--lpf-allow-unconstrained`. A clock that misses its target makes nextpnr exit with an error after it has written the routed design and the report, so `flow/pnr.sh` keeps both and `flow/pnr_summary.py` reports the miss. `make crossings` reads the routed run of `build/top/seed1`, or the one named by `CROSSINGS_RUN`.

## Tools

| Tool | Version |
|---|---|
| yosys | 0.69+post |
| nextpnr-ecp5 | 0.11.1 |
| ecppack, ecpmulti | Trellis 1.4-12-ge821bcb |
| Verilator | 5.046 |
| Icarus Verilog | 13 |
| g++ | 12.2 (C++17, never `-march=native`) |
| Python | 3 standard library only |

## Status

Every figure below names the commit of the tree it was measured on. The records behind them are in `runs/`: `synth_whole.md`, `pnr_grade8.md` and `pnr_grade7.md` for the whole design, `crossings.md` for the clock crossings, `release_checks.md` for coverage, the netlist smoke test and the four-state run, `top_testbench.md` for the top-level testbench, `full_length.md` for the runs at the stated rates, `new_functions.md` for the serial control, lane check and restart, `flow_accuracy.md` for flow accuracy, `io_budget.md` and `hold_check_fault.md` for the interface budgets and the hold check, `tile_write_speed.md` for the validity close and the write prefetch, `near_critical_grade7.md` for every grade 7 path within 10 % of its target, `frequency_switch_growth.md` for the growth of the units with the second frequency, `model_check.md` and `model_check_host.md` for the Murphi runs, and one `ooc_*.md` per unit for its out-of-context timing.

### This tree

The RTL of this tree is that of 1052ce0: release 1.0 with the frequency switch and the changes listed under "Since release 1.0", the last of them a reset join for each half of a crossing reset and the ADC reset requests released from `clk_sample` stages beside the receivers (design review rows T18 and T19). Its netlist (44,459 LUT4, 7,031 CCU2C, 381 DPR16X4, 53,899 flip-flops, 179 DP16KD, 57 MULT18X18D, 3 EHXPLLL) was placed with the committed regions and routed with router1 (`runs/pnr_grade7.md`, run 29). The steps were run one by one on this machine's working copy, not as one `make release` from a clean checkout.

| Step | Result | Commit |
|---|---|---|
| grade 8 | every clock met with no hold violation on the committed seed 1 and on seeds 3, 5, 9 and 11; seeds 2, 4, 8 and 10 stalled in the placer's strict legalisation and were stopped | 1052ce0 |
| grade 7 | every clock met with no hold violation on the committed seed 1 (`clk_sample` 82.71 MHz, `clk_usb` 120.83 MHz) and on seeds 9 and 10; seeds 2 to 8 and 11 stalled in strict legalisation and were stopped | 1052ce0 |
| clock crossings | grade 8 and grade 7 seed 1: 4,119 crossing inputs in 99 groups, all pass, 6 of 6 planted faults caught at each grade; grade 7 seed 9: all 99 groups pass | 1052ce0 |
| bitstream and multi-boot flash image, seed 1 at both grades | both images packed with next boot address 0x400000, placed at 0 and 0x400000, jump table at 0xFFFF00 naming address 0 | 1052ce0 |
| pin check, I/O register check, interface budgets | every port with a ball and a standard and the registered I/O cells (`make check-pins pack` in `make test`); 22 margins, none negative, 5 of 5 planted faults caught (`make io-budget io-budget-faults`) | 1052ce0 |
| line coverage of `rtl/` (23 short top-level tests) | 97.78 % of 6,121 lines, threshold 90 % | 1052ce0 |
| four-state run (Icarus) | no unknown control output in 250 µs after reset | 1052ce0 |
| netlist smoke test | the synthesized netlist answers the 54 infrastructure checks as the RTL does, and the block RAM and multiplier models match synthesis over 100,000 edges | 1052ce0 |
| top-level testbench, short run | 23 tests, 595 checks pass, one listed known failure (`fill_restart`, known issue 15), in 397 s (`make top-test`) | 1052ce0 |
| full-length runs | `rates`: 31 checks pass, a spectrum of every slot in each of intervals 3 to 36 with none missing after the capture release, the 32-tile download at 63.92 MB/s at the USB pins with the SDRAM 52.19 % busy; `overlap`: 19 checks pass, 133,128 words downloaded during compared passes with no mismatch; `capture`: 16 checks pass, the two-second capture (782 + 781 tiles, 13,004,168 words) frozen and downloaded whole at 63.89 MB/s with every word equal to the SDRAM and the SDRAM 52.64 % busy, and every slot's spectra going on without a gap through the download and after the release, in 4.5 hours | 1052ce0 |

| Grade, seed | `clk_sample` (64) | `clk_sdram` (100) | `clk_usb` (100) | `adc_left.clk_adc` (112) | `adc_right.clk_adc` (112) | `audio_clk` (12.288) |
|---|---|---|---|---|---|---|
| 8, 1 (committed) | 88.40 | 146.58 | 148.10 | 160.64 | 167.28 | 163.00 |
| 8, 3 | 91.79 | 129.30 | 143.91 | 167.95 | 155.69 | 156.47 |
| 8, 5 | 97.16 | 155.09 | 153.80 | 160.82 | 168.44 | 162.02 |
| 8, 9 | 99.57 | 147.36 | 143.55 | 175.78 | 173.25 | 159.64 |
| 8, 11 | 95.70 | 144.91 | 152.81 | 164.02 | 164.45 | 163.40 |
| 7, 1 (committed) | 82.71 | 121.86 | 120.83 | 139.37 | 147.75 | 136.72 |
| 7, 9 | 83.12 | 117.72 | 135.72 | 145.26 | 145.12 | 124.64 |
| 7, 10 | 83.38 | 114.65 | 119.29 | 143.82 | 155.26 | 138.01 |

The netlist of d32744e, one step earlier, met every clock and hold at both grades on seed 4 and at grade 7 on seed 2 but failed the crossing check at grade 7 on the right ADC's reset release (run 28), which the request stages of this tree remove. No layout of this or an earlier tree was changed by an ECO script or patch, so none is kept.

### Release 1.0

Release 1.0 is the RTL of commit fba38df. It has the logic of 252d4a0, whose netlist was placed and routed on every seed at both grades, with the declarations of two wires moved ahead of their first use so that Icarus reads the top level. That move changed how synthesis split ten decode LUTs (`runs/release_checks.md`), so the release netlist itself was placed and routed again on the committed seed and one further seed at each grade (grade 7 record, run 21). `make release` runs every full-size step. On this release the steps were run one by one on the shared machine rather than as one `make release` from a clean checkout, because the eight place-and-route runs and the full-length runs together take longer than the time available. The coverage, four-state and netlist smoke checks were also run from a clean clone of e35632d (`make coverage fourstate netlist-smoke`), and passed with the same figures. Each figure below says where it comes from.

| Step | Result | Commit |
|---|---|---|
| grade 8, release netlist | every clock met with no hold violation on the committed seed 2 and on seed 3; seeds 1 and 4 not run on it | fba38df |
| grade 8, same logic, every seed | every clock met on seeds 2 and 3; seeds 1 and 4 miss `clk_sdram` (94.93 and 98.78 MHz) | 252d4a0 |
| grade 7, release netlist | seed 2 misses `clk_sample` (62.05 MHz), seed 1 misses `adc_left.clk_adc` (111.63 MHz against 112.01); seeds 3 and 4 not run on it | fba38df |
| grade 7, same logic, every seed | every clock met with no hold violation on seed 2 only; seed 1 misses `clk_sample` and `clk_usb`, seed 4 `clk_sdram`, seed 3 did not route | 252d4a0 |
| clock crossings, seed 2 at both grades | grade 8: 4,113 crossing inputs in 93 groups, all pass, 6 of 6 planted faults caught; grade 7: 4,113 in 93 groups, all pass; the same on both netlists | fba38df, 252d4a0 |
| bitstream and multi-boot flash image, seed 2 at both grades | both images packed with next boot address 0x400000, placed at 0 and 0x400000, jump table at 0xFFFF00 naming address 0, on both netlists | fba38df, 252d4a0 |
| line coverage of `rtl/` (17 top-level tests) | 97.38 % of 5,906 lines, threshold 90 %, also from a clean clone | e13614e, e35632d |
| four-state run (Icarus) | no unknown control output in 250 µs after reset, also from a clean clone | fba38df, e35632d |
| netlist smoke test | the synthesized netlist answers the 54 infrastructure checks as the RTL does, and the block RAM and multiplier models match synthesis over 100,000 edges, also from a clean clone | fba38df, e35632d |
| full-length runs (`make full-length`, made before the ring fix of 2e149ba) | `rates`: eight probes, 64 gates at 12.5 kHz, a spectrum of every slot in each of intervals 3 to 36 except the four after a capture release (listed failure), 10 passes equal to the model, a 32-tile capture downloaded at 62.56 MB/s at the USB pins with the SDRAM 50.99 % busy; `overlap`: 18 passes equal to the model, 7 of them during a download; `capture`: the two-second capture froze all 782 + 781 tiles at 2.025 s simulated and had downloaded 29.4 of 52.0 MB, with every slot's passes going on and the SDRAM 52.2 % busy, when the release was recorded | 6c93229, c200c85, see `runs/full_length.md` |
| full-length runs on the release RTL | `rates`: 31 checks passed with no listed failure, a spectrum of every slot in each of intervals 3 to 36 with none missing after the release, 62.55 MB/s at the USB pins with the SDRAM 50.98 % busy; `overlap`: 19 checks passed, 18 passes equal to the model; `capture`: triggered at 1.024 s and collecting the post-trigger tiles at 1.556 s simulated, with no pass missing, when the record was written | 0fa4ead, see `runs/full_length.md` |

### Since release 1.0

The figures in this section come from the trees named in each row, all after release 1.0 and before a release 1.1, which has not been cut. `make release` has not been run from a clean checkout on these trees.

| Work | Result | Commit |
|---|---|---|
| frequency switch, specification | the frequency switch section of the specification and the unit and interface edits, reviewed from the requirements and the switch section alone: twelve findings (design review, frequency switch), every one fixed in the text | e87d96d, 1c96b6c |
| frequency switch, RTL and model | the spectra's frequency select in `est_flags` bit 6 and fit `FLAGS` bit 9, the skipped fit without a mode sample (bit 10), restart-pending bits for the spectral and flow averages in place of the generation compare, and the audio mute after a settings change or a reset, word for word in the model and the unit co-simulations | b044d5b |
| frequency switch, top-level test | `freq_switch`: six probes switch at different boundaries in both directions with data running, with a `PRI` change, a switch back at the next boundary, a write in the fire cycle, a capture and its download, and resets of `clk_usb`, `clk_audio` and `clk_sample`; 88 checks, every stream, DAC pin word, capture word and I2S frame equal to the model | 9a22811 |
| frequency switch, growth | front end 1,434 against 1,371 LUT4 without the second frequency (4.6 %), 1,842 against 1,742 flip-flops (5.7 %), no block RAM or multiplier; sequencer 45 and 45 LUT4, 143 and 141 flip-flops (`runs/frequency_switch_growth.md`) | 29bb496 |
| frequency switch, flow accuracy | the new case `switching`, in which every probe switches one to three times: all eight probes within 5 % (−4.5 % to +1.5 %) outside the holds, and every one of the 12 holds exactly as long as specified; a late `APPLY` and a long hold planted, each caught | 3141892 |
| CIC rounding | every CIC stage output rounds half to even in the model and the RTL, so no gate carries a 0 Hz line (mean error below 0.02 LSB against 0.76 to 1.31 LSB truncating); accuracy unchanged, 7 of 40 probes outside 5 %; the narrower wall exclusion that it allows was tried and taken out again (`runs/flow_accuracy.md`) | 8b33d58, a8bba16 |
| validity close | an interval is now closed by the record of its own last pulse, which a faster tile write or a pulse interval above 7,680 cycles had overtaken; the new `low_rate` test fails six checks without it; the three-cycle write prefetch is applied again (`runs/tile_write_speed.md`) | 8705589, c9dba85 |
| review rows C2, C6 and C7 | `register_map` writes and reads back every offset of every probe and every burst word, `shadow_cutoff` places a mode shadow write in the last loading and the first late cycle of each chain position, and a WRITE check in the corner turn stops `make cosim-sdram-fault` at the second WRITE | 0e66d0e, 133eef0 |
| `lane_window` full form | passes its 19 checks, 10,240 bank words compared, after the bench reads the results as each pass opens | 79f9a19 |
| grade 7 path listing | `make near-critical` times every same-clock end point of a routed run from its net delays and reproduces the report's worst path of every clock exactly; 26 groups within 10 % of their targets on the four seeds of the release netlist (`runs/near_critical_grade7.md`) | be5c089 |
| grade 7 path changes | design review rows T1 to T5 and T11 to T16: audio split and interpolator pipelined, ADC register accesses registered beside the block (586 LUT4 less), the aligner's target and the ADC domain reset copied beside their loads, the parser's capture flags a cycle ahead, the event detector, event register reads, profile fit step decision, notch locator entry and tracker shifts set a cycle ahead, reset copies for the profile fit and the ring; each unit meets its target out of context at grade 7 | 06306b4 |
| floorplan regions | the regions of `flow/floorplan.py` legalise and are used by every run from run 24 on; on the netlist of the path changes, grade 7 seed 2 converged with them and diverged without them (`runs/pnr_grade7.md`, run 22) | aa32cb0 |
| release checks on the final tree | line coverage of `rtl/` by the 21 short top-level tests 97.77 % of 6,101 lines (threshold 90 %); four-state run of the whole top level, no unknown control output in 250 µs after reset; the netlist smoke test was not run | 1f7bee3 |
| make release and full-length | `make release` parses and runs every step side by side with a log and status each, the full-length runs beside place and route; the full-length bench builds from the top-level bench's source list and takes about 1.8 times less CPU time per simulated millisecond (`runs/full_length.md`); `rates` and `overlap` pass again on release 1.0's RTL (0fa4ead); `make release-parse` in `make test` fails on a make error | fa74018 |
| ADC FIFO start and reference (review C10) | the fill reference is the sum of the four fill levels up to the start plus 10, armed six cycles after it, and each start is checked against the first written window of the fill; `fill_restart` sweeps a second bit-clock dropout across the restart of the first on both ADCs: 13 of 27 checks fail on the old FIFO, 26 pass with one listed check on this tree (`runs/top_testbench.md`) | 8de20f1, d32744e |
| lane check clear (review C11) | a clear in the cycle of a check result keeps the fault with the result; `check_clear` sweeps the clear across a failing result: 2 of 11 checks fail on the old lane check, 11 pass | 8de20f1 |
| documents | eleven places in the specification and the interface corrected or completed against the RTL (arrival time `A`, slip cause after a reset, flash byte timing, `ERRORS` bit 2 after configuration, `EVENT_ENABLE`, `check_hold` of a skipped check, ADC `STATUS` in reset, the restart of a cut average, missed frames across a `clk_sample` reset, lane error counts in a void check, the bound on an access wait) | 863454e, fa2c621 |
| router1 | the same placements routed by both routers: router2 diverged on grade 7 and grade 8 seed 2, router1 routed both with every clock met (`runs/pnr_grade7.md`, run 27); router1 is the default of `flow/pnr.sh` | aac739b |
| reset joins and ADC reset requests (review T18 and T19) | each half of a crossing reset joins the two resets beside its own synchronizer, and each ADC reset request is released from a `clk_sample` stage in the edge region of its ADC; grade 7 seed 1 meets `clk_usb` at 120.83 MHz where it missed at 98.28 MHz, and the right ADC's reset synchronizers are released 1.31 ns from their stage where the lock took 9.80 ns (`runs/pnr_grade7.md`, run 29, and `runs/crossings.md`) | 7c2aaac, 1052ce0 |
| full-length runs with the frequency switch | `rates` (31 checks), `overlap` (19 checks) and, for the first time to its end, `capture` (16 checks, the whole two-second capture downloaded) pass on the RTL of this tree (section "This tree") | 1052ce0 |

### Met

| Check | Result | Commit |
|---|---|---|
| `.ci/run` (`make -j8 test`) on a clean checkout with an empty `HOME` | passes, `make test` in 633 s (635 s on 9f28a04, 694 s on aac739b) | 911dd4d |
| lint of the whole design | clean, with two waivers in `flow/lint.vlt` | 926a2b3 (in `make test`) |
| model unit tests and specification tests | every test passes, no listed miss, among them the new tests of the rounded CIC stages, the frequency select, the restart-pending bits, the audio mute and the validity close | 926a2b3 (in `make test`) |
| unit co-simulations against the model | every one matches word for word (ADC with delaying lanes, lane check, front ends with the rounded stages, sequencers, notch, FFT, spectra store with the select and the restart-pending bit, profile fit with `FLAGS` bits 9 and 10, SDRAM path with the WRITE check and its planted early take, host bridge with the restart, event detector, audio with the mute) | 3aa577e, 926a2b3 |
| top-level testbench, short run | 23 tests, 595 checks pass, one listed known failure: infrastructure 54, compare 19, frame loss (R3) 21, PRI change (R6) 20, low rate 19, lane step (R1) 18, reset of each domain (R2) 18, software resets with data (R2) 26, transmit 16, audio (R4) 11, capture (R5) 21, field update 21, lane training 8, serial control 28, restart 32, lane check 82, lane check window 19, lane check mode 2 11, frequency switch (R6) 88, register map 14, shadow cutoff 12, fill restart 26 and one listed, check clear 11, in 397 s | 1052ce0 |
| validity close and write prefetch | `low_rate` at 9,600 cycles fails six checks without the close at pulse `32 m + 31` and passes with it; `make top-test` passes 18 tests, 444 checks; the WRITE check held through them and `make cosim-sdram` (951,898 writes) and stopped the planted early take | c9dba85, 7329c7b |
| frequency switch at the pins (R6) | `freq_switch` short run: six probes switch at different boundaries, with a `PRI` change, a capture and its download, and resets of `clk_usb`, `clk_audio` and `clk_sample`; 88 checks pass, every stream, DAC pin word, capture word and I2S frame equal to the model. The full run (5bce36f) passes 88 checks, among them the 16-load generation wrap, in 2,015 s, more than the 30-minute limit of `make top-test-full` on a loaded machine. The short run passes again on 45f5777 | 0ca559d, 45f5777 |
| register and mode chains of the probes | simulation assertions (one answer per chain access within `2 (j + 1) + 3` cycles, table entries equal to the front ends once settled, no read within eight cycles of a change) held through every top-level test, and stopped the run on a planted mode hop fault | e13614e |
| Murphi model checks | ring ownership 39,918,288 states with the second hand-over after a `clk_sdram` reset, SDRAM command pipeline 930,092 states (931,948 with the three-cycle write take of c9dba85), register crossing 97,391 states, no error | c43db55, 596dcce, e8c9339 |
| out-of-context timing, grade 7 | every unit meets its target, among them the corner turn's `clk_sdram` at 134.35 MHz against 133 with the tile buffer copies, the serial control at 129.55 MHz and the ADC receiver's `clk_adc` at 158.96 MHz | d60602e, see `runs/ooc_*.md` |
| place and route, both grades | every clock met with no hold violation on the committed seed 1 at both grades, on seeds 3, 5, 9 and 11 at grade 8 and on seeds 9 and 10 at grade 7, and the crossing check passes at both grades (section "This tree") | 1052ce0 |
| interface timing budgets | 22 margins over every external interface, none negative, on assumed device and board figures, 5 of 5 planted faults caught | a99840e |
| hold check of the place-and-route summary | fails on a routed design with 4 planted hold violations and passes its clean twin | 81634fc |
| pin check and I/O register check | every port with a ball and a standard, the ADC serial pins and `reconfig_n` registered in their I/O cells | 252d4a0 |

### Whole-design figures

| Figure | Value | Commit |
|---|---|---|
| synthesis | 42,302 LUT4, 6,915 CCU2C, 411 DPR16X4, 52,448 flip-flops, 179 DP16KD, 57 MULT18X18D, 3 EHXPLLL | 252d4a0 |
| placed at grade 7, seed 2 | 62,224 of 83,640 LUT sites (74.4 %), 52,084 flip-flops, 411 distributed RAMs, 179 of 208 block RAMs, 57 of 156 multipliers, 3 of 4 PLLs, 260 I/O cells | 252d4a0 |
| synthesis with the frequency switch and the path changes | 44,430 LUT4, 7,008 CCU2C, 381 DPR16X4, 53,870 flip-flops, 179 DP16KD, 57 MULT18X18D, 3 EHXPLLL | 253023f |
| placed at grade 7, seed 4, with the regions | 64,428 of 83,640 LUT sites (77.0 %), 53,497 flip-flops, 381 distributed RAMs, 179 of 208 block RAMs, 57 of 156 multipliers, 3 of 4 PLLs, 260 I/O cells | ade5494 |
| synthesis with the ADC start check | 44,454 LUT4, 7,031 CCU2C, 381 DPR16X4, 53,893 flip-flops, 179 DP16KD, 57 MULT18X18D, 3 EHXPLLL | d32744e |
| placed at grade 7, seed 4 | 64,488 of 83,640 LUT sites (77.1 %), 53,529 flip-flops, 381 distributed RAMs, 179 of 208 block RAMs, 57 of 156 multipliers, 3 of 4 PLLs, 260 I/O cells | d32744e |
| synthesis of this tree | 44,459 LUT4, 7,031 CCU2C, 381 DPR16X4, 53,899 flip-flops, 179 DP16KD, 57 MULT18X18D, 3 EHXPLLL | 1052ce0 |
| placed at grade 7, seed 1 | 64,493 of 83,640 LUT sites (77.1 %), 53,535 flip-flops, 381 distributed RAMs, 179 of 208 block RAMs, 57 of 156 multipliers, 3 of 4 PLLs, 260 I/O cells | 1052ce0 |

Routed, in MHz, with no hold violation reported in any run. The netlist of 252d4a0 on every seed (grade 7 record, run 20):

| Grade, seed | `clk_sample` (64) | `clk_sdram` (100) | `clk_usb` (100) | `adc_left.clk_adc` (112) | `adc_right.clk_adc` (112) | `audio_clk` (12.288) |
|---|---|---|---|---|---|---|
| 8, 2 (committed) | 78.88 | 120.73 | 121.74 | 165.21 | 159.57 | 132.29 |
| 8, 1 | 74.77 | 94.93, missed | 110.18 | 117.67 | 150.76 | 119.66 |
| 8, 3 | 72.87 | 111.51 | 132.57 | 131.65 | 155.16 | 133.33 |
| 8, 4 | 73.07 | 98.78, missed | 115.59 | 167.70 | 146.48 | 120.12 |
| 7, 2 (committed) | 67.76 | 100.61 | 110.12 | 140.27 | 128.07 | 105.54 |
| 7, 1 | 58.53, missed | 101.47 | 94.32, missed | 125.66 | 137.59 | 102.79 |
| 7, 3 | diverged | | | | | |
| 7, 4 | 65.23 | 87.09, missed | 102.87 | 140.39 | 119.40 | 91.97 |

The release netlist of fba38df, with the same logic (grade 7 record, run 21):

| Grade, seed | `clk_sample` (64) | `clk_sdram` (100) | `clk_usb` (100) | `adc_left.clk_adc` (112) | `adc_right.clk_adc` (112) | `audio_clk` (12.288) |
|---|---|---|---|---|---|---|
| 8, 2 (committed) | 67.48 | 106.68 | 134.77 | 161.47 | 168.01 | 121.42 |
| 8, 3 | 73.41 | 120.44 | 128.21 | 154.85 | 143.20 | 124.86 |
| 7, 2 (committed) | 62.05, missed | 108.00 | 117.15 | 129.42 | 139.49 | 114.10 |
| 7, 1 | 67.06 | 101.42 | 108.54 | 111.63, missed | 132.29 | 117.36 |

The LUT, RAM and multiplier counts of the requirements are estimates, and the design was neither padded nor cut to match them. The register bus and the probes' mode words travel on chains of hops from probe to probe, which took the front ends out of the routing congestion that had held grade 7 back (`runs/pnr_grade7.md`, run 17), and each tile buffer RAM has its own address copy.

### Known issues

1. Both grades are signed off on this tree: every clock and hold met on the committed seed 1 and on further seeds at each grade, and the crossing check passes with its planted faults caught at both grades on seed 1 (section "This tree"). What is left is the placer: the static placer's strict legalisation of the logic cells, which takes 2 to 7 minutes where it finishes, ran for 40 to 70 minutes without finishing on 12 of the 20 runs of run 29 (grade 8 seeds 2, 4, 8 and 10, grade 7 seeds 2 to 8 and 11), against 3 of 9 on the netlist before it, and those runs were stopped by hand. Placing grade 7 seeds 2 to 5 again with parts of the floorplan showed that the stalls come mostly from binding the audio output to the host region (3 of 4 seeds stalled with that alone, none with the host units or the SDRAM region alone, 1 of 4 with the edge regions alone, none with no region), but the loop inside the legaliser was not named, because the nextpnr binary has no symbols. Without any region, grade 7 seeds 2, 4 and 5 met every clock and the crossing check passed on seed 4, so a floorplan without the audio output in the host region, or without regions, is the next step; it needs sign-off runs of its own and was not made. `flow/pnr.sh` now stops and fails a run that has stayed in strict legalisation for 30 minutes, so `make pnr7-seeds` fails on seeds 3 and 5 instead of waiting on them; run 29 itself used the flow of 1052ce0, without that limit, and its stalled runs were stopped by hand. Router2, the router of all earlier runs, diverged on most seeds of the netlists with the frequency switch, where router1 routed the same placements with every clock met (`runs/pnr_grade7.md`, run 27), so the misses of runs 23 to 25 are not a measure of the design. The earlier approaches and their figures are in runs 22 to 28, among them a region of its own for the profile fit, which put half of the routing overuse on its own nets.
2. The release 1.0 netlist (fba38df) met grade 8 on seeds 2 and 3 and missed grade 7 on every seed with router2. Those runs were not repeated with router1.
3. The per-probe frequency switch, the later change of the requirements, is specified, reviewed (twelve findings, all fixed in the text), built in the RTL and the model and passes its top-level test `freq_switch` (88 checks) in the short and full forms, and the design that carries it meets every clock and hold at both grades on the committed seed and passes the crossing check at both grades. The full form took 2,015 s on a loaded machine, more than the 30-minute limit per test of `make top-test-full`. Checks F21 (walls taken out for one interval), F12 at `S` = 255 and F26 (grade 7) are not in the test, and after the `clk_sample` reset of F24 only the active select and the audio are compared, because the model cannot follow the reset. The specification's remaining limit on the tracker rescale is in the weaknesses below.
4. An interval is now closed by the record of its own last pulse (commit 8705589), after the deeper write prefetch of 639ee89 had shown that the pass could read a probe's verdict before it was closed (design review row C9). The bench has no setting that speeds the tile writes, because the controller never waits on the SDRAM pins during a write, so `low_rate` reaches the same race by a longer pulse interval. The effect of the three-cycle prefetch on the routed `clk_sdram` was not separated from the other changes. The store still takes a probe's wall bins at the probe's first bin, so which tracker report a pass uses depends on when the pass starts, in the RTL and not in the model, and no test reaches a wall bin that moves in those pulses.
5. Seven of 40 probes miss 5 % flow accuracy on the model (rules of a8bba16, `runs/flow_accuracy.md`), and the eight probes of the switching case pass. mixed_vessels probe 4 (+8.2 %) and distending_walls probe 6 (+8.0 %) are 10 mm vessels at 60° whose diastolic blood lies within two bins of the wall frequency, so the wall exclusion also removes slow blood. mixed_vessels probe 3 (−8.3 %) is a 4 mm vessel at 45°, where the 0.4 mm beam of the generator averages the profile and every mid-lumen gate reads low. The held-out case held_out_mix misses on probes 0, 4, 5 and 7 (−5.7 % to −9.0 %, all low), whose traces were not read, so the causes are not known. The CIC stages now round halves to even (8b33d58), which removes the 0 Hz line that had made the exclusion necessary in every gate, but keeping the exclusion to the gates within 6 of the walls (37b6405, 32999f7) left as many development probes outside 5 % on full runs and read distending_walls 3 % to 4 % low, so it was taken out again (held_out probe 4 also fell to −8.4 % with it). The rules were chosen on two-cycle runs of the three development cases with one seed each.
6. Several units exceed the requirements' LUT estimates: the clutter notch (4,989 LUT4 out of context against 4,000, because two tracker engines are needed to finish eight probes inside a pulse), the host side (8,232 LUT4 against 5,500), the spectra store (4,765 logic cells against 3,500), the front ends (2,057 logic cells each against 1,500) and the ADC receivers with the lane check (1,744 LUT4 more for the check). The estimates were not used as limits.
7. The first `clk_sample` cycle after a reset of `clk_sample` cannot be reached through the pins, because the register crossing's `clk_sample` half stays in reset three more cycles. The earliest access is taken in the crossing's first cycle and reaches the units in cycle 9, and an access taken in the crossing's last reset cycle is refused with status 3, as the interface specification says. A `clk_audio` reset loses the request of the first frame, so the second frame after each audio reset is played as zeros and reported as missed (`ERRORS` bit 2), as the host specification now states.
8. A `clk_sdram` reset hands the tile whose write it cut, and the tile in collection, over again in the same cycle. The ring writes the older first when both toggles arrive together, but the synchronizers can take them a cycle apart, and the newer tile is then written first. The ring sees a sequence gap and the windows start one interval later, with no tile mixed. The ring model takes both orders, and no top-level test makes the two toggles arrive apart. The changed ring model was run with 4 threads on a loaded machine (947 s, `runs/model_check.md`), not under `make model`.
9. The serial control, lane check and restart are built and pass their unit benches (`runs/new_functions.md`) and 172 top-level checks (`runs/top_testbench.md`). Rows of their check tables that no bench makes: void checks from a slip flag or a frame error, the full slip checks of lanes 1, 2, 4, 5 and 7, a host command at every cycle before the window (the short form samples every 25th), the `SCRATCH` reads of review N9, and a reset in the first cycle after the pulse. The device's part of the restart and the fall back (review N8 and N10) has not been run on a board, and its figures are assumed. The flash image of the release was checked for its preamble, next boot address and jump table by the image script only. The data lanes cannot be trained in the field without the lane check's registers and the ADC test pattern, which the serial control now provides, but no host procedure uses them yet. The data path tests other than `soft_reset` and `lane_training` run every lane at skew 0 and tap 0.
10. The interface timing budgets use assumed device and board figures, marked in their document, because no external part has been chosen. nextpnr does not time I/O paths. The FPGA figures come from the Trellis timing database, which has no fast corner, and the family data sheet's switching table was not read, so the hold margins under 2 ns (SDRAM write, USB input, DAC) wait for it. The smallest margin is the SDRAM read setup at 0.96 ns. The flash read path was negative (-3.0 ns) until commit 8542e5b moved the `flash_miso` sample one `clk_usb` cycle later. That change passed the host bridge co-simulation, `make test` and the grade 8 run on seed 1 (`runs/io_budget.md`), but not seeds 2 to 4 or grade 7.
11. No release after 1.0 has been cut. The sign-off steps of this tree (section "This tree") were run one by one on this machine's working copy, and `make release` has not been run from a clean checkout, because its eight place-and-route runs and the full-length `capture` run (4.5 hours) take about a working session together, and at grade 7 two of its three further seeds stall in legalisation (known issue 1). `make top-test-full` was run only for `lane_window` (passes), `fill_restart` and `check_clear` (pass, one listed check) and, outside make, for `freq_switch`, `register_map` and `shadow_cutoff`, on earlier trees. The netlist smoke test runs the infrastructure test only, because the data path tests read internal streams that the netlist does not keep. The crossing check proves the structure and the routed delay of every crossing, but it takes the Gray coding of a pointer and the holding of a handshake word from declarations.
12. Review findings C2, C6 and C7 are covered by the top-level `register_map` and `shadow_cutoff` tests and the WRITE check of the corner turn. Their limits: `register_map` never sees a wall locator result, so `ACTIVE_WALLS` is checked against the host walls only; `shadow_cutoff` aims only `FREQ0`, compares no DAC word and does not aim the `APPLY` cutoff; the access status and FIFO protocol checks of `register_map` were not seen to fail on a planted fault (`runs/top_testbench.md`).
13. The full-length runs take hours, so they are outside CI and `make test`. On this tree the `capture` test took 16,241 s of wall time for its 2.87 s of simulated time (176 µs/s), and the three tests pass; they run no frequency switch, because no probe of `mixed_vessels` switches. Cutting the bench's own share of the time further would gain little, because about 84 % of it is Verilator's evaluation of the design (`runs/full_length.md`).
14. Weaknesses found by the unit tests and the reviews and left open: a bit slip on one ADC data lane alone is found only by the lane check, and only where the gate settings leave a window of 1,024 unused cycles in every pulse. Drift faster than about 17 ps/µs can read as a slip, and a tap moved across its eye edge during use slips that lane without a flag. The notch settling count of 135 clears blood by only 0.6 dB in its model test. The spectra store excludes the bins around both walls for every gate rather than the nearer wall only, which gives the same bins in every case so far because the two wall bins never part. The profile fit's saturated-coefficient path is never reached in its co-simulation. The SDRAM co-simulation uses a 20-slot ring, so the full 2,016-slot wrap is not simulated there. The FFT model keeps one global peak value that parallel models would share. A planted hold violation shows that the hold check fails when nextpnr reports one (`runs/hold_check_fault.md`), but nextpnr 0.11.1 gives the skew between two clocks related through logic the wrong sign, so a hold problem on such a pair would be missed; the design has no such pair. In the notch's out-of-context run router2 met 85 MHz with 1.4 % to spare. The check "no pulse is shifted without a flag across the ADC domain resets" of `soft_reset` passed on a run with damaged records, which only the model comparisons caught. A frequency switch rescales the wall trackers exactly only while the wall phase per pulse at the higher frequency stays within half a cycle (a quarter cycle at the lower one for a 2:1 ratio). Beyond that, or on a wall line that the tracker acquired aliased, the notch sits off the wall after a down-switch, by half the pulse rate for 2:1, until the tracker pulls in again over about 2^k pulses, and the spectra of that time count as valid. Arterial wall motion (about 10 mm/s, 0.053 cycle per pulse at 4 MHz and the longest pulse interval) lies far inside the range. Found in this round: the floorplan keeps two corner-turn gates with the host region by matching names that synthesis makes (`capture_empty_LUT4_Z`, `capture_read_LUT4_C`), so a renaming would silently leave them free; the ADC register counters now clear synchronously, so only while `clk_sample` runs; the profile fit's `mode_load` input is no longer used; the growth build with `SECOND_FREQUENCY` at 0 aliases the host addresses of burst bank 1 onto bank 0; in the switching accuracy case probe 5 lies at −4.5 % (−5.5 % on a one-cycle run) and the host does not recalibrate the notch gain, noise threshold or wall exclusion after a switch, so the case uses frequency pairs whose second harmonic the first two CIC stages cut by 30 dB or more; the full forms of `freq_switch` (2,015 s) and `shadow_cutoff` (1,201 s) come near or above the 30-minute limit per test on a loaded machine.
15. The FIFO's start check finds a slot lost between the first write and the start of reading, except a single slot lost in the second written cycle, which moves the sum by one only; the one or two slots written before it are then read a sample late, the first with the slip flag. In `fill_restart` the check "every gate record equals the model" still fails on 28 of 195,072 words, all in three flagged pulses where the start check restarted the FIFO after one slip-flagged word; the reference takes that word's sample at the documented latency, and the cause was not traced word by word (`runs/top_testbench.md`).
16. No document read gives the time that the ECP5 sample PLL takes to drop its lock output when the board clock stops. A register access that waits at that moment is answered with status 3 only once `clk_sample` is in reset, so that time bounds the wait (0.17 to 0.25 µs in the top-level testbench with its PLL model). A PLL whose lock output holds while its input is stopped would leave the access waiting until the board clock returns, and the specification says so (host side, Register bus crossing).
