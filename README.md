# Eight-probe Doppler volume-flow monitor

This repository holds the FPGA image of a volume-flow monitor for vascular labs and cardiac surgery suites. One LFE5U-85F in the CABGA756 package drives eight Doppler probes, one per vessel. Every probe fires on the same sample count and receives at 64 Msps with 14 bits from two quad ADCs. Each channel keeps 64 gates across its vessel at pulse rates up to 12.5 kHz. A clutter notch follows the wall echo of every gate, a 128-point spectrum of the latest 128 pulses is made every 32 pulses, and the averaged spectra give the walls, a fitted velocity profile and the volume flow of each vessel. A transient detector freezes two seconds of gate I/Q in a 32-bit SDRAM for the host, one gate per probe plays as forward/reverse stereo audio over I2S, and a USB FIFO bridge carries the register bus and the captures. The image closes first at speed grade 8 and then at grade 7 with every rate unchanged.

The documents are in `doc/`: `specification.rst` and `specification/*.rst` state what every unit computes and when, `interface.rst` and `interface/*.rst` give the ports, registers and host protocol, and `design_review.rst` keeps the review of the plan. The hand-off plans are `doc/specification/clocks.rst` (clocks and resets), `pins.rst` (pins and banks), `floorplan.rst` and `io_timing.rst` (interface timing budgets) in the same folder, and the generated pin table is `doc/interface/ports.rst`. The demodulator, corner turn, direction split and wall location follow "Embedded System for Real-Time Digital Processing of Medical Ultrasound Doppler Signals" (Ricci et al., EURASIP Journal on Advances in Signal Processing, 2008), sections 2.1 to 2.4 and 3.2.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | Verilog 2005 of every unit, the top level `flow_monitor_top.v` and `clock_reset.v` |
| `rtl/common/` | shared primitives (synchronizers, reset synchronizers and reset stage copies, toggles, dual-clock FIFO, register bus slices, fan-out registers) |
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
make top-test      # the short top-level testbench, 17 tests through the pins: data path, DAC words,
                   # audio and capture downloads compared with the model, resets with data, field
                   # update, ADC lane training, serial control, restart and lane check
make top-test-full # the same tests with the reset settling count, more host reads, longer
                   # captures and a larger update image, and the image slot on an update build
make full-length   # full-size runs at the stated rates and a two-second capture, outside CI (hours)
make faults        # plant each fault of tests/mutation/faults.tsv and expect its check to fail
make io-budget     # recompute every interface timing margin, fails on a negative one
make io-budget-faults # the same on five planted faults, each of which must fail
make hold-check-fault # route a planted hold violation and expect the pnr summary to fail on it
make accuracy      # flow accuracy of every case in tests/cases/ on the model (43 min with 4 threads)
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
make pin-table     # regenerate the LPF and the port table from the pin plan
make cases         # regenerate tests/cases/ from the scenario generator
```

CI runs `.ci/run`, which installs any missing base package, checks that the FPGA tools are on `PATH` and calls `make -j8 test`. It passes with `HOME` set to an empty folder. Synthesis, place and route and the checks rerun only when the content of their inputs changes, because each stage depends on a stamp file that holds a SHA-256 of its inputs.

`make release` runs its steps side by side, each in a make of its own, with the log and exit code of each in `build/release/steps/`. The place-and-route runs, the full-length runs, coverage, the netlist smoke test and the four-state run start together. The crossing check and flash image of a grade wait for its committed-seed run only, and they run on a routed design that missed a clock too. At the end every step is listed as passed, failed or not run, and the target fails if any step did not pass. `RELEASE_JOBS` (16) bounds the steps that run at once.

`make pnr` takes 30 to 70 minutes on a shared machine and is not part of CI. It places the 64 block RAMs of the spectra bank with `flow/ram_placement.py` and leaves the rest to the static placer (`PNR_FLOORPLAN=` places without it). The committed seed is 2 and the further seeds are 1, 3 and 4. It fails when a clock misses its target, a hold violation is reported or a section of the report is missing. It never uses `--timing-allow-fail` or `--lpf-allow-unconstrained`. A clock that misses its target makes nextpnr exit with an error after it has written the routed design and the report, so `flow/pnr.sh` keeps both and `flow/pnr_summary.py` reports the miss. `make crossings` reads the routed run of `build/top/seed2`, or the one named by `CROSSINGS_RUN`.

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

Every figure below names the commit of the tree it was measured on. The records behind them are in `runs/`: `synth_whole.md`, `pnr_grade8.md` and `pnr_grade7.md` for the whole design, `crossings.md` for the clock crossings, `release_checks.md` for coverage, the netlist smoke test and the four-state run, `top_testbench.md` for the top-level testbench, `full_length.md` for the runs at the stated rates, `new_functions.md` for the serial control, lane check and restart, `flow_accuracy.md` for flow accuracy, `io_budget.md` and `hold_check_fault.md` for the interface budgets and the hold check, `model_check.md` and `model_check_host.md` for the Murphi runs, and one `ooc_*.md` per unit for its out-of-context timing.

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

### Met

| Check | Result | Commit |
|---|---|---|
| `.ci/run` (`make -j8 test`) on a clean checkout with an empty `HOME` | passes, `make test` in 608 s (896 s on e35632d) | 5da8c98 |
| lint of the whole design | clean, with two waivers in `flow/lint.vlt` | fba38df |
| model unit tests and specification tests | every test passes, no listed miss | 252d4a0 |
| unit co-simulations against the model | every one matches word for word (ADC with delaying lanes, lane check, front ends, sequencers, notch, FFT, spectra store, profile fit, SDRAM path, host bridge with the restart, event detector, audio) | 252d4a0 |
| top-level testbench, short run | 17 tests, 425 checks pass, none listed as a known failure: infrastructure 54, compare 19, frame loss (R3) 21, PRI change (R6) 20, lane step (R1) 18, reset of each domain (R2) 18, software resets with data (R2) 26, transmit 16, audio (R4) 11, capture (R5) 21, field update 21, lane training 8, serial control 28, restart 32, lane check 82, lane check window 19, lane check mode 2 11 | e13614e |
| register and mode chains of the probes | simulation assertions (one answer per chain access within `2 (j + 1) + 3` cycles, table entries equal to the front ends once settled, no read within eight cycles of a change) held through every top-level test, and stopped the run on a planted mode hop fault | e13614e |
| Murphi model checks | ring ownership 39,918,288 states with the second hand-over after a `clk_sdram` reset, SDRAM command pipeline 930,092 states, register crossing 97,391 states, no error | c43db55, 596dcce, e8c9339 |
| out-of-context timing, grade 7 | every unit meets its target, among them the corner turn's `clk_sdram` at 134.35 MHz against 133 with the tile buffer copies, the serial control at 129.55 MHz and the ADC receiver's `clk_adc` at 158.96 MHz | d60602e, see `runs/ooc_*.md` |
| place and route, grade 8 | every clock met on the committed seed and one further seed of the release netlist (release section) | fba38df |
| interface timing budgets | 22 margins over every external interface, none negative, on assumed device and board figures, 5 of 5 planted faults caught | a99840e |
| hold check of the place-and-route summary | fails on a routed design with 4 planted hold violations and passes its clean twin | 81634fc |
| pin check and I/O register check | every port with a ball and a standard, the ADC serial pins and `reconfig_n` registered in their I/O cells | 252d4a0 |

### Whole-design figures

| Figure | Value | Commit |
|---|---|---|
| synthesis | 42,302 LUT4, 6,915 CCU2C, 411 DPR16X4, 52,448 flip-flops, 179 DP16KD, 57 MULT18X18D, 3 EHXPLLL | 252d4a0 |
| placed at grade 7, seed 2 | 62,224 of 83,640 LUT sites (74.4 %), 52,084 flip-flops, 411 distributed RAMs, 179 of 208 block RAMs, 57 of 156 multipliers, 3 of 4 PLLs, 260 I/O cells | 252d4a0 |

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

1. Grade 7 is not closed. The release netlist (fba38df) misses on both seeds it was routed on: seed 2 `clk_sample` at 62.05 MHz, on a path from the ADC register slice into the lane check's counters, and seed 1 `adc_left.clk_adc` at 111.63 MHz against 112.01. The netlist of 252d4a0, with the same logic, met every clock with no hold violation on seed 2 (0.61 MHz to spare on `clk_sdram`) and missed on seeds 1 (`clk_sample` 58.53, `clk_usb` 94.32 MHz) and 4 (`clk_sdram` 87.09 MHz), and seed 3 did not route. Three rounds of structural changes were placed and routed at both grades (`runs/pnr_grade7.md`, runs 17, 19 and 20): the probe chains took the front ends out of the routing congestion, and per-RAM copies took the tile buffer address out of the critical paths, but each round met every clock at grade 7 on one seed only. What limits the other seeds is a register, a decision of up to five LUTs and one or two nets of 5 to 7 ns in the capture ring, the event detector, the command parser or the ADC registers, a different one on every seed, and the 2,306 LUT4 of the serial control, lane check and restart took the routed figures down further (74.4 % of the LUT sites used). A fourth step would register those decisions one cycle earlier or cut the lane check's 1,000 LUT4 of counters and read multiplexers; neither was tried.
2. Grade 8 meets every clock on the committed seed 2 and on seed 3 of the release netlist. With the same logic, 252d4a0 missed `clk_sdram` on seeds 1 (94.93 MHz) and 4 (98.78 MHz), on the tile address net into a far RAM copy and on the ring's header selection, and the release netlist was not routed on those seeds. The placement estimate differs from the routed figure by up to 10 MHz, so only routed figures are quoted.
3. The later change of the closure plan is the per-probe switch between two transmit and demodulation frequencies, which is then closed again at grade 7 (it does not change any rate). It has not been built, although its registers and status bit exist.
4. A deeper write prefetch for the tile buffer (three cycles in eight entries, commit 639ee89) passed the SDRAM co-simulation and the Murphi pipeline model, but emptied interval 5 of the top-level `pri_change` test, the last interval before the PRI change, and closed every pass about 20 µs earlier. It was reverted, and its cause was not traced. It shows that some part of the spectrum path depends on the speed of the tile writes in a way that no test otherwise reaches.
5. Seven of 40 probes miss 5 % flow accuracy on the model (commit efb91e8, `runs/flow_accuracy.md`). mixed_vessels probe 4 (+8.3 %) and distending_walls probe 6 (+8.9 %) are 10 mm vessels at 60°, whose diastolic blood lies within two bins of the wall frequency, so the wall exclusion that the echo ratio asks for also removes slow blood. mixed_vessels probe 3 (−8.4 %) is a 4 mm vessel at 45°, where the 0.4 mm beam of the generator averages the profile and every mid-lumen gate reads low. The new held-out case held_out_mix, which was run once with the rules fixed, misses on four of eight probes, all reading low: probe 0 (3 mm at 40°) −5.7 %, probe 4 (6.5 mm at 48°, 62 dB of clutter) −7.2 %, probe 5 (3.5 mm at 62°) −7.2 % and probe 7 (5 mm at 68°) −9.0 %. Its traces were not read and the causes are not known. held_out passes on all eight probes. Five attempts on the development cases did not bring more probes within 5 %, so none was kept. The best figures on two-cycle runs were −1.6 % for mixed_vessels probe 3 with a correction of the fit for the sample volume, which also took flat_profile probe 0 to +8.8 %, and +5.8 % and +2.7 % for mixed_vessels probe 4 and distending_walls probe 6 with the CIC outputs rounded and the wall exclusion kept to the gates within 6 of the walls, which moved mixed_vessels probe 6 to −5.2 %. The CIC stages truncate, which leaves a 0 Hz line on every gate, so the exclusion is needed in the middle of the lumen as well as near the walls. The wall exclusion steps were chosen on the three development cases with one seed each.
6. Several units exceed the requirements' LUT estimates: the clutter notch (4,989 LUT4 out of context against 4,000, because two tracker engines are needed to finish eight probes inside a pulse), the host side (8,232 LUT4 against 5,500), the spectra store (4,765 logic cells against 3,500), the front ends (2,057 logic cells each against 1,500) and the ADC receivers with the lane check (1,744 LUT4 more for the check). The estimates were not used as limits.
7. The first `clk_sample` cycle after a reset of `clk_sample` cannot be reached through the pins, because the register crossing's `clk_sample` half stays in reset three more cycles. The earliest access is taken in the crossing's first cycle and reaches the units in cycle 9, and an access taken in the crossing's last reset cycle is refused with status 3, as the interface specification says. A `clk_audio` reset loses the request of the first frame, so the second frame after each audio reset is played as zeros and reported as missed (`ERRORS` bit 2), as the host specification now states.
8. A `clk_sdram` reset hands the tile whose write it cut, and the tile in collection, over again in the same cycle. The ring writes the older first when both toggles arrive together, but the synchronizers can take them a cycle apart, and the newer tile is then written first. The ring sees a sequence gap and the windows start one interval later, with no tile mixed. The ring model takes both orders, and no top-level test makes the two toggles arrive apart. The changed ring model was run with 4 threads on a loaded machine (947 s, `runs/model_check.md`), not under `make model`.
9. The serial control, lane check and restart are built and pass their unit benches (`runs/new_functions.md`) and 172 top-level checks (`runs/top_testbench.md`). Rows of their check tables that no bench makes: void checks from a slip flag or a frame error, the full slip checks of lanes 1, 2, 4, 5 and 7, a host command at every cycle before the window (the short form samples every 25th), the `SCRATCH` reads of review N9, and a reset in the first cycle after the pulse. The device's part of the restart and the fall back (review N8 and N10) has not been run on a board, and its figures are assumed. The flash image of the release was checked for its preamble, next boot address and jump table by the image script only. The data lanes cannot be trained in the field without the lane check's registers and the ADC test pattern, which the serial control now provides, but no host procedure uses them yet. The data path tests other than `soft_reset` and `lane_training` run every lane at skew 0 and tap 0.
10. The interface timing budgets use assumed device and board figures, marked in their document, because no external part has been chosen. nextpnr does not time I/O paths. The FPGA figures come from the Trellis timing database, which has no fast corner, and the family data sheet's switching table was not read, so the hold margins under 2 ns (SDRAM write, USB input, DAC) wait for it. The smallest margin is the SDRAM read setup at 0.96 ns. The flash read path was negative (-3.0 ns) until commit 8542e5b moved the `flash_miso` sample one `clk_usb` cycle later. That change passed the host bridge co-simulation, `make test` and the grade 8 run on seed 1 (`runs/io_budget.md`), but not seeds 2 to 4 or grade 7.
11. Parts of the release were run step by step, not as one `make release` from a clean checkout (release section); place and route, the crossing checks and the flash images ran on the shared machine's working copy. The netlist smoke test runs the infrastructure test only, because the data path tests read internal streams that the netlist does not keep. The crossing check proves the structure and the routed delay of every crossing, but it takes the Gray coding of a pointer and the holding of a handshake word from declarations. `make top-test-full` on the release tree (e35632d) passed 16 of its 17 tests and the image slot test on the update build; `lane_window` failed "spectra bank words equal the model" with 8 slots read across a pass, the same bench pattern that the bench fix of 44208c2 removed from the compare and frame loss tests, and it is not listed in `tb/top/known_failures.txt` because the list applies to the short run too, where the check passes. The cause in the lane window bench was not traced.
12. Review findings left open: no test strobes a shadow write in the last cycles before a boundary (C7), no register test reads back every register of every probe (C2), and the assertion on the prefetch word of C6 is not written.
13. The full-length runs were first made on the tree before the capture ring fix of commit 2e149ba, which lost four intervals of spectra after a capture release. `rates` and `overlap` were run again on commit 0fa4ead, whose RTL is the release's, and passed with no interval missing after the release (`runs/full_length.md`). No `capture` run has downloaded its two-second capture yet. The bench now runs about 1.8 times faster in CPU time, but at the 124 to 188 µs of simulated time per second of wall time measured on the shared machine the test takes 4.3 hours or more, and the run on 0fa4ead had reached 1.556 s of its 2.9 s when the record was written.
14. Weaknesses found by the unit tests and left open: a bit slip on one ADC data lane alone is found only by the lane check, and only where the gate settings leave a window of 1,024 unused cycles in every pulse. Drift faster than about 17 ps/µs can read as a slip, and a tap moved across its eye edge during use slips that lane without a flag. The notch settling count of 135 clears blood by only 0.6 dB in its model test. The spectra store excludes the bins around both walls for every gate rather than the nearer wall only, which gives the same bins in every case so far because the two wall bins never part. The profile fit's saturated-coefficient path is never reached in its co-simulation. The SDRAM co-simulation uses a 20-slot ring, so the full 2,016-slot wrap is not simulated there. The FFT model keeps one global peak value that parallel models would share. A planted hold violation shows that the hold check fails when nextpnr reports one (`runs/hold_check_fault.md`), but nextpnr 0.11.1 gives the skew between two clocks related through logic the wrong sign, so a hold problem on such a pair would be missed; the design has no such pair. In the notch's out-of-context run router2 met 85 MHz with 1.4 % to spare. The check "no pulse is shifted without a flag across the ADC domain resets" of `soft_reset` passed on a run with damaged records, which only the model comparisons caught.
