# Release checks

Three checks of the release list run outside CI, each as one make target with its own pass or fail. You run them from a clean checkout with `make coverage`, `make netlist-smoke` and `make fourstate`, or with `make release-checks` for all three. The figures below come from a clean copy of commit 3877a16 (made with `git archive`), built with `BUILD=/var/cache/flowmon-build/release/clean2`, with the three targets running side by side on a shared machine.

| Check | Target | Result | Wall time |
|---|---|---|---|
| line coverage of the top-level testbench | `make coverage` | pass, 90.55 % of 5,442 lines in `rtl/` | 7 min 19 s, of which 383 s are the tests |
| infrastructure test on the synthesized netlist | `make netlist-smoke` | pass, 53 checks as on the RTL | 15 min 28 s, of which 62 s are the netlist run |
| four-state run of the top level | `make fourstate` | pass, 250 µs checked | 1 min 54 s |

A clean copy of the earlier commit 5034e78 gave 90.55 % of 5,439 lines and the same netlist result, and its four-state run failed to compile (below). The first runs on the shared working tree, with edits of other units in progress, gave 90.25 % of 5,366 lines.

## Line coverage

`make coverage` builds the top-level testbench a second time with `--coverage-line` and otherwise the sources and flags of `top-tb`. It runs the six tests of `top-test` through `tb/top/run_tests.sh` with the known-failure list, merges the counters with `verilator_coverage` and ranks the files with `tb/release/coverage_report.py`. The testbench has its own `main` and never writes coverage, and its counters are lost with the model. A small module is therefore bound into `flow_monitor_top` (`tb/release/coverage_dump.sv`), and its `final` block writes the counters through DPI, one file per test process. A line counts as covered when any coverage point on it was reached in any instance. Every file under `rtl/` counts, including `rtl/common/` and the two ROM include files of the FFT. The files under `tb/` (the seven primitive models and the dump module) are left out, and nothing else is.

The check fails below 90 % (`COVERAGE_THRESHOLD`), when a test fails, or when fewer counter files than tests are written.

```
top-level lane_step: datapath_tb lane_step: 18 passed, 0 failed (exit 0)
top-level tests: 383 s wall
coverage: 6 counter files from 6 tests
| total rtl/ | 5442 | 4928 | 90.6 % |
coverage: passed, 90.55 % of 5442 lines in rtl/, threshold 90.0 %
```

The ten least covered files, and why:

| File | Lines | Coverage | Reason |
|---|---|---|---|
| `rtl/flash_programmer.v` | 185 | 22.7 % | no test sends a flash command, so the SPI engine never runs |
| `rtl/host_registers.v` | 88 | 55.7 % | the event detector and audio settings are never written through the bus |
| `rtl/global_registers.v` | 47 | 61.7 % | the ERRORS, TIMEOUTS and UNMAPPED reads and the RESET register write are never made |
| `rtl/host_command.v` | 153 | 68.0 % | no capture download or flash command is sent |
| `rtl/capture_ring.v` | 354 | 78.0 % | no capture is triggered, so the freeze, download and release paths stay idle |
| `rtl/common/async_fifo.v` | 23 | 78.3 % | its only instance is the capture download FIFO, which never carries a word |
| `rtl/clock_reset.v` | 15 | 80.0 % | no software reset request is made |
| `rtl/tile_writer.v` | 70 | 84.3 % | the SDRAM never falls behind, so the overrun path stays idle |
| `rtl/tx_sequencer.v` | 82 | 85.4 % | no transmit program is loaded and no DAC word is read back |
| `rtl/spectrum_validity.v` | 132 | 85.6 % | no tile overrun reaches the validity pipeline |

The margin is small. The two FFT ROM include files contribute 258 lines at 100 %, and without them the figure would be 90.08 %. The five worst files are host-side paths that the short data path runs never reach, and a test of capture and download and one of the flash commands would raise them.

To see the check fail, the report was run on the counters of the first run with the threshold at 95 %. It printed `coverage: FAIL 90.25 % of 5366 lines in rtl/, below 95.0 %` and exited with status 1.

## Netlist smoke test

`make netlist-smoke` synthesizes the top level with `flow/synth.tcl` as `make synth` does, reads the JSON netlist back into yosys and writes it with `write_verilog -noattr` (29.7 MB, with the hierarchy kept because the flow maps with `-noflatten`). The infrastructure run of the top-level testbench (`top_tb.cpp`, the `infrastructure` entry of `TOP_TESTS`) is then built against that netlist instead of the RTL, with the Verilator flags of `top-tb`. The cell models are read in place from the yosys library (`cells_sim.v` with `NO_INCLUDES`), and the black boxes come from `tb/primitives/`. The same run on the RTL binary of `top-tb` is the reference. The check passes when both runs end with no failure and list the same checks with the same outcomes in the same order, which `tb/release/compare_checks.py` compares.

No new harness was needed. The signals that the bench reads inside the design (`pll_locked`, the domain resets, the internal clocks, `flash_clock`, the crossing resets and the PLL models' `hold_unlock`) are ports or instance connections of modules that synthesis keeps, so their names survive in the netlist. The data path tests read internal streams and are not built, and `tb/release/netlist_datapath.cpp` stands in for them with a failure.

Three cells had no usable model, so each has one under `tb/release/primitives/`:

| Cell | Problem in the library | Model |
|---|---|---|
| `DP16KD` | `cells_sim.v` holds only an empty black box with its parameters | 1,024 words of 18 bits loaded from `INITVAL_*`, widths 1 to 36, the three write modes, byte enables, chip selects, both reset modes and the output register |
| `MULT18X18D` | black box only | the unregistered signed or unsigned product that synthesis uses, and a stop for any registered mode |
| `TRELLIS_IO` | compares `T` with Z, which Verilator cannot build on a top-level inout (`Unsupported: tristate in top-level IO`) | `B = T ? Z : I`, as the project's `BB` model |

Verilator keeps the first of two declarations of a module, so these files come before `cells_sim.v` and `-Wno-MODDUP` is set. `make netlist-primitives`, which `netlist-smoke` runs first, checks the block RAM and multiplier models against synthesis. It maps a small design with a 16K x 4 memory (four blocks of width 1), a 1K x 18 memory read on both ports, a 512 x 36 table with contents and two multipliers, and runs the RTL and its netlist side by side for 100,000 edges of two unrelated clocks with random traffic. These are the widths and modes of the design's 179 blocks (x1, x18 and x36, read before write, asynchronous reset). All outputs were equal. With the upper half of the 36-bit read taken from the wrong word in a copy of the model, 99,996 edges differed.

The netlist elaborates to 340 MB and 211 C++ files of up to 5 MB. At `-O2` the files took minutes each on the loaded machine (37 of 227 in 17 minutes), so the bench is compiled at `-O1` with Verilator's slow-path code at `-O0`. The build then took 8 min 39 s, and the run 62 s against about 3 s for the RTL.

| Step | Wall time |
|---|---|
| model check of the primitives | under 1 min |
| synthesis (39,411 LUT4, 50,205 TRELLIS_FF, 179 DP16KD, 57 MULT18X18D) | 4 min 19 s |
| netlist bench build | 8 min 39 s |
| RTL bench build and RTL run | 50 s |
| netlist run | 62 s |

```
netlist-smoke: .../runs/rtl.log: 53 checks, top_tb: 53 passed, 0 failed
netlist-smoke: .../runs/netlist.log: 53 checks, top_tb: 53 passed, 0 failed
netlist-smoke: passed, the netlist answers the 53 checks as the RTL does
```

On the netlist, the PLLs lock at 2.60 µs, ID and VERSION read through the USB pins, SCRATCH reads back, STATUS shows the locks and the ADC alignment (0x009f at 37.1 µs), and the SDRAM mode is set after 22,646 SDRAM cycles with refreshes following and no violation, all as on the RTL.

To see the check fail, bit 1 of `reg_rdata` of `global_registers` was tied to 1 in a copy of the netlist of an earlier working-tree run (`connect -set reg_rdata[1] 1'1` in yosys). The run ended with 45 passed and 8 failed, among them `ID reads 0x464C4D31`, `VERSION reads 0x00010000` and `SCRATCH reads back the written word`, and the comparison failed on the same eight checks.

## Four-state run

`make fourstate` compiles the whole top level with Icarus (`iverilog -g2012`, because the PLL model uses `fork ... join_none`) together with `tb/primitives/`, and runs `tb/release/fourstate_tb.v`. The bench drives the board clocks at their nominal rates (sample clock 64 MHz, USB clock 100 MHz, audio clock 12.288 MHz) and both ADCs with a counting sample on every lane, the frame and a 224 MHz bit clock. The USB FIFO is idle (`usb_txe_n` and `usb_rxf_n` high), the data buses float, and the open-drain lines have pull-ups. The bench waits until the three PLLs report lock and the four domain resets are released, lets 64 `clk_sample` cycles (1 µs) pass, and then watches every change of the checked ports for 250 µs. That covers the SDRAM power-up wait of 200 µs, the initialization commands and the first refreshes. The run fails on any X or Z of a checked control port, on an X on a floating bus (a driver with an unknown enable or unknown data), if a domain goes back into reset, or if the resets are not released within 200 µs.

| Group | Ports checked |
|---|---|
| SDRAM | `sdram_clk`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n`, `sdram_dqm`, and X on `sdram_dq` |
| USB FIFO | `usb_wr_n`, `usb_rd_n`, `usb_oe_n`, `usb_siwu_n`, `usb_reset_n`, `usb_wakeup_n`, `usb_gpio`, and X on `usb_data` and `usb_be` |
| I2S | `i2s_bclk`, `i2s_lrclk` |
| flash | `flash_cs_n` |
| ADC serial control | `adc_spi_sclk`, `adc_spi_cs_n`, `adc_spi_sdio` |
| board | `reconfig_n`, `status_led` |

The top level has no DAC clock or enable pins, since the DACs are clocked by the board. The eight DAC data words are therefore watched as data ports, with the SDRAM address and bank, the I2S data and `flash_mosi`. An unknown data port is reported but does not fail the run, and none was seen.

On commit 5034e78 the check failed before simulation:

```
rtl/spectra_store.v:85: error: Unable to bind wire/reg/memory `write_word['sd4:'sd0]' in `fourstate_tb.dut.spectra'
rtl/spectra_store.v:104:      : A symbol with that name was declared here. Check for declaration after use.
fourstate: FAIL Icarus did not compile the top level
```

`write_word` was used in the settings block of `rtl/spectra_store.v` from line 85 and declared at line 104. Verilog 2005 requires the declaration first. Yosys and Verilator accept the order and Icarus does not. With the line moved in a scratch copy, passed in with `FOURSTATE_REPLACE`, the run passed, and commit 917144f then moved the declaration in the spectra store. On 3877a16 the committed RTL passes:

```
fourstate: resets released and PLLs locked at 2.524 us
fourstate: checking 30 control bits from 3.524 us
fourstate: 250.0 us checked, 0 unknown control events
fourstate: 10 SDRAM commands other than NOP (8 refreshes) and 12 I2S frames while checking
fourstate: passed, no unknown control output in 250.0 us after 64 cycles of settling
```

To see it fail, the reset value of `usb_oe_n` was removed from a scratch copy of `rtl/usb_bridge.v`, so the register stays X until the first read from the host. The run reported `FAIL usb_oe_n is x` from the first checked cycle and ended with `fourstate: FAIL 51554 unknown control output events` and a make error.

## Open points

- Line coverage is 0.55 points above the threshold. A change that adds untested host-side logic can take it below.
- Only the infrastructure run is made on the netlist. The data path tests compare internal streams by name and are not built against it.
- The DP16KD model packs widths below 18 without the parity bits and is exact only when both ports of a block have the same width, which holds for every block of the design today. It would report a block with two widths at start-up.

## After the lane delay changes

The three checks were run again in the working tree after the `DELAYF` model began to delay the data and the ADC receiver got its reset fixes (commits 8ac8d1f to 2489213, not a clean checkout). `make coverage` on 8e81b31 ran the seven short tests, the new lane training among them, and reached 90.81 % of 5,454 lines (`adc_receiver_core.v` and `adc_aligner.v` at 100 %). `make netlist-smoke` on 2489213 passed with the 53 infrastructure checks equal on the netlist and the RTL, and `make fourstate` on aaa2384 passed with no unknown control output in 250 µs. The ADC receiver's record gives the details.

## Release 1.0

The release checks were run on the release tree in the working copy of the shared machine, not from a clean checkout.

| Check | Tree | Result |
|---|---|---|
| `make coverage` (17 top-level tests) | e13614e, RTL of 252d4a0 | passed, 97.38 % of 5,906 lines of `rtl/`; least covered `host_registers.v` 79.5 %, `tile_writer.v` 84.5 %, `spectrum_validity.v` 85.6 % |
| `make fourstate` | fba38df | passed, no unknown control output in 250 µs after 64 cycles of settling |
| `make netlist-smoke` | netlist of fba38df | passed, the netlist answers the 54 infrastructure checks as the RTL does; the primitive models equal synthesis over 100,000 edges |

The four-state run first failed to compile on the merged tree, because the top level used the serial control's bus wires before declaring them:

```
rtl/flow_monitor_top.v:337: error: Net serial_stb is not defined in this context.
fourstate: FAIL Icarus did not compile the top level
```

With the declarations moved up (fba38df) it ran and failed on `reconfig_n`, which the restart drives as an open drain and the bench left floating (`FAIL reconfig_n is z`, 51,604 events). The bench now pulls the pin up as the board does, and the run passed.

Moving the two declarations changes no logic, but synthesis of fba38df maps the probes' strobe decode differently: the top module has 507 cells against 506 in 252d4a0, and ten decode LUTs of probes 2, 4 and 5 are named and split differently, while the other 189 modules of the netlist are equal once the source attributes are removed. The netlist of fba38df was placed and routed again on seed 2 at both grades, on seed 3 at grade 8 and on seed 1 at grade 7 (grade 7 record, run 21); the other routed runs of the release (run 20) are of 252d4a0's netlist. Declaring the wires on lines that kept every other source line in place gave 507 top-level cells again, so the order of the declarations itself steers the mapping.

The three checks were run once more from a clean clone of e35632d, whose RTL is that of fba38df, with `make -j3 coverage fourstate netlist-smoke`: coverage passed with 97.38 % of 5,906 lines, the four-state run passed with no unknown control output in 250 µs, and the netlist answered the 54 infrastructure checks as the RTL does.

## Coverage and four-state run after the frequency switch

`make coverage` and `make fourstate` were run on the tree of 1f7bee3, which carries the frequency switch, the validity close, the rounded CIC stages and the grade 7 path changes, on a machine with a load average of about 15. The netlist smoke test was not run on it.

```
coverage: 21 counter files from 21 tests
coverage: passed, 97.77 % of 6101 lines in rtl/, threshold 90.0 %
   82.5 %  rtl/host_registers.v (17 of 97 lines missed)
   82.7 %  rtl/spectrum_validity.v (26 of 150 lines missed)
   84.5 %  rtl/tile_writer.v (11 of 71 lines missed)
fourstate: 250.0 us checked, 0 unknown control events
fourstate: passed, no unknown control output in 250.0 us after 64 cycles of settling
```

The least covered files are the same three as at release 1.0. In the spectrum validity tracker no top-level test reaches the late close for a missing pulse `32 m + 31`, which came with the close at the interval's own last pulse, nor the path of an overrun report, so no short top-level test makes an overrun report reach the tracker.

## Release checks of 1052ce0

`make release-checks` ran on commit 1052ce0, the tree signed off in the grade 7 record, run 29, beside the place-and-route runs. All three checks passed:

```
coverage: 23 counter files from 23 tests
coverage: passed, 97.78 % of 6121 lines in rtl/, threshold 90.0 %
primitive_check: passed, 100000 edges equal
netlist-smoke: passed, the netlist answers the 54 checks as the RTL does
fourstate: passed, no unknown control output in 250.0 us after 64 cycles of settling
```

The netlist was that of the place-and-route runs. The least covered files are the same three as before, and `rtl/clock_reset.v` is covered in full with its new request stages. The new `reset_join` holds one continuous assignment, which Verilator's line coverage does not count.
