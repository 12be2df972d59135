# Tile write speed and the spectrum validity

The deeper write prefetch of commit 639ee89 (the tile buffer address through a register near the ring, the controller's take three cycles after the fetch, eight queue entries) emptied interval 5 of the top-level `pri_change` test and was reverted in 2ec64a1. This record gives the cause, the fix in the validity tracker (commit 8705589), the test that reaches the fault with the RTL as it was (b4fde29), the check of the prefetch word (133eef0) and the prefetch applied again on the per-RAM address copies (c9dba85).

## Cause

The prefetch was applied again by hand on 827ab50, with the register near the ring feeding the 32 per-RAM copies. `pri_change` failed the same five checks as before: the estimator results, the bank words and the fit blocks against the model, "the spectra whose window meets the change are invalid for the mode change" and "the first valid spectrum after the change restarts the average". The windows and FFT outputs equalled the model, so the fault lay behind the FFT. Temporary `$display` lines in the tile writer, the ring, the FFT input buffer, the spectra store and the validity tracker (not committed) gave, around the change to 6,400 cycles at pulse 192 (times in µs):

```
prefetch on 827ab50                                   RTL of 827ab50
15368.563 writer hand over (tile 11)                  15368.563 writer hand over (tile 11)
15453.554 ring job done seq 11                        15460.625 validity close probe 0 interval 5 pulse 192
15459.828 store head interval 5                       15474.264 ring job done seq 11
15459.844 store probe 0 interval 5 verdict 10000      15480.563 store head interval 5
15460.625 validity close probe 0 interval 5 pulse 192 15480.578 store probe 0 interval 5 verdict 00001
15588.844 store probe 1 interval 5 verdict 00001
```

The tracker closed interval `m` of a probe at that probe's first record of interval `m + 1`, which comes one pulse interval after the record of pulse `32 m + 31`, less the 8 µs that a pulse's records take. The pass of `m` starts as soon as tile `2 m + 1` is in the SDRAM, and the store reads probe `k`'s verdict when the first bin of slot `64 k` reaches it. Nothing ordered the two. The prefetch shortened the tile write from 105.6 to 84.9 µs, so at 6,400 cycles the store read probe 0's verdict 0.8 µs before the close and took "no history" for every interval from 5 on. With the two-cycle take the margin at 6,400 cycles was 20.0 µs. The other probes were read 129 µs apart and were never reached.

From these times, the RTL of 827ab50 loses probe 0's spectra in every interval at pulse intervals above about 7,680 cycles (8.3 kHz), and probe `k`'s above `7,680 + 8,192 k`, so all eight at the longest interval of 65,535. Of these intervals only 9,600 cycles was run. The controller with four entries and a two-cycle take fetched four words in every five cycles, so a tile write took 10,570 cycles against the 8,422 of the bandwidth budget.

## Fix

The record of pulse `32 m + 31` now closes interval `m` with the counts it already held, and a record of a later interval closes the interval before its own only when that pulse never came. The tile of pulse `32 m + 31` is handed over after the record of slot 511 of that pulse, so every verdict of `m` is closed before the tile write starts, whatever its speed and the pulse interval. `S` is now the settling count of the closing record, the old `S` of the interval when the settings change at the next boundary. A report of a pulse not seen yet also counts as the latest pulse seen for the kept verdicts, as the specification says for the counts. The model (`ValidityTracker`) closes the same way. One model test fed pulses 0 to 255 and then read interval 3, whose verdict the close of interval 7 at pulse 255 now replaces, so it feeds pulses 0 to 223.

The spectra co-simulation used to send the records of the first pulse of `m + 1` before the pass of `m`, which hid the fault. It now sends them up to pulse `32 m + 31`, with the settling counts changed between two intervals.

## Tests

`low_rate` is a new top-level test in `make top-test`: the compare sequence (mode change at interval 1, passes 3 to 5 read through the pins) at a pulse interval of 9,600 cycles from pulse 32, with a check that no slot of a pass reads "no history". The bench's SDRAM pin model has no hold on the write speed, because the controller never waits for the SDRAM during a write burst and refresh takes about 1.6 µs of a tile write, so the test reaches the fault from the pulse interval instead: 9,600 cycles leaves the RTL of 827ab50 30 µs short and the prefetch 51 µs.

| Run | RTL | Result |
|---|---|---|
| `low_rate` | 827ab50 with the test | 13 passed, 6 failed, 64 slots of probe 0 without a verdict in intervals 3, 4 and 5 |
| `low_rate` | validity fix, two-cycle take | 19 passed |
| `pri_change` | prefetch, old tracker | 15 passed, 5 failed |
| `pri_change` | validity fix, two-cycle take | 20 passed |
| `make cosim-spectra` | old tracker with the new bench | 8,891 mismatches |
| `make cosim-spectra` | validity fix | 8,692 results, 0 mismatches |
| model test of the close and of `S` | old model | 3 checks fail |
| model test | new model | passed |
| `low_rate` | c9dba85 (validity fix and three-cycle take) | 19 passed |
| `pri_change` | c9dba85 | 20 passed |
| `make top-test` | c9dba85 | 17 of 18 tests passed, `pri_change` stopped by the 30-minute limit at 31.4 of 33.6 ms with the machine at a load average of about 70, and passed alone in 320 s |
| `make top-test` | 7329c7b (comments and documents after c9dba85) | 18 tests, 444 checks passed in 1,339 s at a load average of 50 to 70 |

## Prefetch word check and the deeper prefetch

A simulation check in `rtl/corner_turn.v` keeps copies of both tile buffers from the writer's side and the row of each bank's last ACTIVE, and stops the run when a WRITE carries anything but the buffer word of its own SDRAM address. The WRITEs of a burst that a crossing reset cut are not checked. `make cosim-sdram-fault` builds the SDRAM co-simulation with the controller's take one cycle early, and is part of `make test`:

```
tile write: WRITE to bank 0, row 0, column 1 carries 0x6ae54ca5, its buffer word is 0x07c7f767
cosim-sdram-fault: the WRITE check stopped the planted fault
```

On the two-cycle take, `make cosim-sdram` passed its 10 checks with the WRITE check over 949,667 writes. The deeper prefetch is kept. It takes the ring's address multiplexer out of the long nets to the RAM copies, the path that limited `clk_sdram` at grade 8 seed 1 in run 20 of the grade 7 record (0.75 ns of logic and 9.78 ns of routing), and a tile write now streams one word per cycle (84.9 µs). On c9dba85 the SDRAM co-simulation passed its 10 checks with the WRITE check over 951,898 writes, `make cosim-sdram-fault` stopped at the same WRITE with the take at `fetch_pipe[1]`, and the Murphi pipeline model explored 931,948 states with no error.

## Not checked

The design was not placed and routed with the prefetch, so its effect on `clk_sdram` at either grade is not known. `make accuracy` was not run with the new close, which changes a verdict only when the settling count changes at the boundary after an interval. The store still takes a probe's wall bins at its first bin, so which tracker report a pass uses depends on when the pass starts. The model starts the pass at a fixed pulse, and a wall bin that moves in the pulses between the RTL's start and the model's would differ, which no test reaches.
