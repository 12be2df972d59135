# Release checks

Three checks of the release list run outside CI, each as one make target with its own pass or fail. You run them from a clean checkout with `make coverage`, `make netlist-smoke` and `make fourstate` (or `make release-checks` for all three). The runs below used `BUILD=/var/cache/flowmon-build/release`. Other units were being edited in the same tree during these runs, so the figures belong to the tree of the time given with each run, not to one commit.

| Check | Target | Result | Wall time |
|---|---|---|---|
| line coverage of the top-level testbench | `make coverage` | pass, 90.25 % of 5,366 lines in `rtl/` | 8 min 34 s, of which 444 s are the tests |
| infrastructure test on the synthesized netlist | `make netlist-smoke` | pass, 53 checks as on the RTL | synthesis 6 to 9 min, bench build 11 min 43 s, run 42 s |
| four-state run of the top level | `make fourstate` | fail, Icarus rejects `rtl/spectra_store.v` | under 1 s |
| the same with the declaration moved in a scratch copy | `make fourstate FOURSTATE_REPLACE=...` | pass, 250 µs checked | 119 s |

## Line coverage

`make coverage` builds the top-level testbench a second time with `--coverage-line` and otherwise the sources and flags of `top-tb`, runs the six tests of `top-test` through `tb/top/run_tests.sh` with the known-failure list, merges the counters with `verilator_coverage` and ranks the files. The testbench has its own `main` and never writes coverage, and its counters are lost with the model. A small module is therefore bound into `flow_monitor_top` (`tb/release/coverage_dump.sv`) whose `final` block writes them through DPI, one file per test process. A line is counted as covered when any coverage point on it was reached in any instance. Every file under `rtl/` counts, including `rtl/common/` and the two ROM include files of the FFT. The files under `tb/` (the seven primitive models and the dump module) are left out and nothing else.

The check fails below 90 %, when a test fails, or when fewer counter files than tests are written.

Run on the tree of 12:46 (commit 5d6aa95 with edits in progress to the SDRAM path), all six tests passed (lane_step with its four known failures):

```
top-level tests: 444 s wall
coverage: 6 counter files from 6 tests
| total rtl/ | 5366 | 4843 | 90.3 % |
coverage: passed, 90.25 % of 5366 lines in rtl/, threshold 90.0 %
```

The ten least covered files, and why:

| File | Lines | Coverage | Reason |
|---|---|---|---|
| `rtl/flash_programmer.v` | 185 | 22.7 % | no test sends a flash command, so the SPI engine never runs |
| `rtl/host_registers.v` | 88 | 55.7 % | the event detector and audio settings are never written through the bus |
| `rtl/global_registers.v` | 47 | 61.7 % | the ERRORS, TIMEOUTS and UNMAPPED reads and the RESET register write are never made |
| `rtl/host_command.v` | 153 | 68.0 % | no capture download or flash command is sent |
| `rtl/capture_ring.v` | 336 | 74.1 % | no capture is triggered, so the freeze, download and release paths stay idle |
| `rtl/common/async_fifo.v` | 23 | 78.3 % | its only instance is the capture download FIFO, which never carries a word |
| `rtl/clock_reset.v` | 15 | 80.0 % | no software reset request is made |
| `rtl/tile_writer.v` | 70 | 84.3 % | the SDRAM never falls behind, so the overrun path stays idle |
| `rtl/tx_sequencer.v` | 82 | 85.4 % | no transmit program is loaded and no DAC word is read back |
| `rtl/spectrum_validity.v` | 132 | 85.6 % | no tile overrun reaches the validity pipeline |

The margin is small. The two FFT ROM include files contribute 258 lines at 100 %, and without them the figure would be 89.8 %. A test of capture and download, and one of the flash command path, would raise the five worst files, which are all host-side paths that the short data path runs do not reach.

To see the check fail, the report was run on the same counters with the threshold at 95 %. It printed `coverage: FAIL 90.25 % of 5366 lines in rtl/, below 95.0 %` and exited with status 1.

## Netlist smoke test

`make netlist-smoke` synthesizes the top level with `flow/synth.tcl` as `make synth` does, reads the JSON netlist back into yosys and writes it with `write_verilog -noattr` (29.6 MB, hierarchy kept, since the flow maps with `-noflatten`). The top-level testbench's infrastructure run (`top_tb.cpp`, the `infrastructure` entry of `TOP_TESTS`) is then built against that netlist instead of the RTL, with the same Verilator flags as `top-tb`. The cell models are read in place from the yosys library, `cells_sim.v` with `NO_INCLUDES`, and the black boxes come from `tb/primitives/`. The same run on the RTL binary of `top-tb` gives the reference. The check passes when both runs end with no failure and list the same 53 checks with the same outcomes, which `tb/release/compare_checks.py` compares line by line.

The bench needs no new harness. The signals that it reads inside the design (`pll_locked`, the domain resets, the internal clocks, `flash_clock`, the crossing resets and the PLL models' `hold_unlock`) are ports or instance connections of modules that synthesis keeps, so their names survive in the netlist. The data path tests read internal streams and are not built, and `tb/release/netlist_datapath.cpp` stands in for them with a failure.

Three cells had no usable model, so each has one under `tb/release/primitives/`:

| Cell | Problem in the library | Model |
|---|---|---|
| `DP16KD` | `cells_sim.v` holds only an empty black box with its parameters | 1,024 words of 18 bits loaded from `INITVAL_*`, widths 1 to 36, the three write modes, byte enables, chip selects, both reset modes and the output register |
| `MULT18X18D` | black box only | the unregistered signed or unsigned product that synthesis uses, and a stop for any registered mode |
| `TRELLIS_IO` | compares `T` with Z, which Verilator cannot build on a top-level inout | `B = T ? Z : I`, as the project's `BB` model |

Verilator keeps the first of two declarations of a module, so these files come before `cells_sim.v` and `-Wno-MODDUP` is set. `make netlist-primitives`, which `netlist-smoke` runs first, checks the block RAM and multiplier models against synthesis. It maps a small design with a 16K x 4 memory (four blocks of width 1), a 1K x 18 memory read on both ports, a 512 x 36 table with contents and two multipliers, and runs the RTL and the netlist side by side for 100,000 clock edges of two unrelated clocks with random traffic. These are the widths and modes of the design's 179 blocks (x1, x18 and x36, read before write, asynchronous reset). All outputs were equal. With the upper half of the 36-bit read taken from the wrong word in a copy of the model, 99,996 edges differed.

The netlist model is large (340 MB of Verilog after elaboration, 211 C++ files). At `-O2` the files took one to six minutes each on the loaded machine, so the bench is compiled at `-O1`, with Verilator's slow-path code at `-O0`. The build then took 11 min 43 s and the run 42 s, against 3 s for the RTL.

Run on the netlist of the tree of 13:06 (commit 54ea3c1 with edits in progress to the SDRAM path and the testbench):

```
netlist-smoke: .../runs/rtl.log: 53 checks, top_tb: 53 passed, 0 failed
netlist-smoke: .../runs/netlist.log: 53 checks, top_tb: 53 passed, 0 failed
netlist-smoke: passed, the netlist answers the 53 checks as the RTL does
```

On the netlist, ID and VERSION read through the USB pins, SCRATCH reads back, STATUS shows the locks and the alignment at 37.1 µs, and the SDRAM mode is set after 22,646 SDRAM cycles with refreshes following and no violation, exactly as on the RTL.

To see the check fail, bit 1 of `reg_rdata` of `global_registers` was tied to 1 in a copy of the netlist (`connect -set reg_rdata[1] 1'1` in yosys). The run reported 45 passed and 8 failed, among them `ID reads 0x464C4D31`, `VERSION reads 0x00010000` and `SCRATCH reads back the written word`, and the comparison failed on the same eight checks.

## Four-state run

`make fourstate` compiles the whole top level with Icarus (`iverilog -g2012`, because the PLL model uses `fork ... join_none`) together with `tb/primitives/`, and runs `tb/release/fourstate_tb.v`. The bench drives the board clocks at their nominal rates (sample clock 64 MHz, USB clock 100 MHz, audio clock 12.288 MHz) and both ADCs with a counting sample pattern on every lane, the frame and a 224 MHz bit clock. The USB FIFO signals are idle (`usb_txe_n` and `usb_rxf_n` high), the data buses float, and the open-drain lines have pull-ups. The bench waits until the three PLLs report lock and the four domain resets are released, lets 64 `clk_sample` cycles pass (1 µs), and then watches every change of the checked ports for 250 µs, which covers the SDRAM power-up wait of 200 µs, the initialization commands and the first refreshes. It fails on any X or Z of a checked control port, on an X on a floating bus (a driver with an unknown enable or unknown data), if a domain goes back into reset, or if the resets are not released within 200 µs.

| Group | Ports checked |
|---|---|
| SDRAM | `sdram_clk`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n`, `sdram_dqm`, and X on `sdram_dq` |
| USB FIFO | `usb_wr_n`, `usb_rd_n`, `usb_oe_n`, `usb_siwu_n`, `usb_reset_n`, `usb_wakeup_n`, `usb_gpio`, and X on `usb_data` and `usb_be` |
| I2S | `i2s_bclk`, `i2s_lrclk` |
| flash | `flash_cs_n` |
| ADC serial control | `adc_spi_sclk`, `adc_spi_cs_n`, `adc_spi_sdio` |
| board | `reconfig_n`, `status_led` |

The top level has no DAC clock or enable pins, since the DACs are clocked by the board, so the eight DAC data words are watched with the SDRAM address, the I2S data and `flash_mosi` as data ports. An unknown data port is reported but does not fail the run.

On the committed RTL the check fails before simulation:

```
rtl/spectra_store.v:85: error: Unable to bind wire/reg/memory `write_word['sd4:'sd0]' in `fourstate_tb.dut.spectra'
rtl/spectra_store.v:104:      : A symbol with that name was declared here. Check for declaration after use.
fourstate: FAIL Icarus did not compile the top level
```

`write_word` is used in the settings block of `rtl/spectra_store.v` at line 85 and declared at line 104. Verilog 2005 requires the declaration first. Yosys and Verilator accept the order, and Icarus does not. The fix is to move the line `wire [31:0] write_word = reg_wdata;` above the settings block. It is listed here because the file belongs to the spectra unit.

With that declaration moved in a scratch copy, passed in with `FOURSTATE_REPLACE`, the run passes:

```
fourstate: resets released and PLLs locked at 2.524 us
fourstate: checking 30 control bits from 3.524 us
fourstate: 250.0 us checked, 0 unknown control events
fourstate: 10 SDRAM commands other than NOP (8 refreshes) and 12 I2S frames while checking
fourstate: passed, no unknown control output in 250.0 us after 64 cycles of settling
```

To see it fail, the reset value of `usb_oe_n` was removed from a scratch copy of `rtl/usb_bridge.v`, so the register stays X until the first read from the host. In a run of the 100 µs version of the bench, the check reported `FAIL usb_oe_n is x` from the first checked cycle and ended with `fourstate: FAIL 20615 unknown control output events` and a make error.
