# Out-of-context timing of the FFT and the spectra store

Both units were synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed by nextpnr-ecp5 on the LFE5U-85F, CABGA756, speed grade 7, with
`--out-of-context --placer static --freq 85`. You rerun them with
`make ooc-fft128` and `make ooc-spectra_store`. The target is 85 MHz, a third
above the 64 MHz of `clk_sample`. Both meet it on the default seed.

| Unit | LUT4 | CCU2C | TRELLIS_COMB | Flip-flops | DP16KD | MULT18X18D | Fmax, grade 7 |
|---|---|---|---|---|---|---|---|
| fft128 | 1,553 | 469 | 2,871 | 1,986 | 7 | 14 | 126.9 MHz |
| spectra_store (with estimator and validity) | 3,365 | 410 | 4,765 | 4,238 | 66 | 3 | 103.1 MHz |

TRELLIS_COMB counts every LUT4, both halves of each carry cell and the
distributed RAM logic, as nextpnr reports it.

## First runs

The first FFT run failed at 83.5 MHz. The twiddle tables had been inferred
as block RAMs, and their unregistered read port fed the multipliers directly:

```
Info:   clk-to-q  5.05  5.05 Source rotate_2.twiddle_rom.0.0.DOB13
Info:    routing  2.18  7.22 Net rotate_2.cosine[13] (51,46) -> (53,58)
Info:      logic  3.50  10.72 Source rotate_2.re_1_MULT18X18D_A9.P28
ERROR: Max frequency for clock 'clk': 83.53 MHz (FAIL at 85.00 MHz)
```

A register was added behind every table read (the three twiddle tables and the
window table), with the data delayed to match. This adds four cycles to the
FFT latency, now 280 cycles, and the FFT then closed at 130.0 MHz.

The first spectra store run failed at 53.4 MHz. The validity tracker handled
each status record or overrun report in one cycle: an 8:1 choice of the probe
state, 32-bit pulse arithmetic, the saturating ages and the verdict compares
all sat between two registers. Events are rare (records of gate 0 come at
least 64 cycles apart), so the tracker now runs one event at a time through
four register stages and holds one waiting record and one waiting report.
The store then closed at 94.8 MHz, with its worst path still in the tracker,
from the event's probe register through the kept verdicts (distributed RAM) to
the overrun update.

## Collision logic in the bank

A hierarchical synthesis of the store showed 2,444 LUT4 in the bank alone,
about twice what its multiplexer tree needs. Synthesis had added logic to
every block RAM that forwards the write data when the read and write ports
meet on one address, because the read is written as returning the old word.
The bank, the FFT delay lines, the reorder buffer and the result memory never
read an address in the cycle it is written, so they now carry the
`no_rw_check` attribute. The bank fell to 1,217 LUT4 and the store to 3,341.
The worst path of the store moved to the averaging step (the averaging shift
of the context, the 20-bit difference, the shift and the add), with 1.3 ns of
slack at 85 MHz:

```
Info:   clk-to-q  0.46  0.46 Source context_average[1]_TRELLIS_FF_Q_1.Q
Info: Max frequency for clock 'clk': 93.91 MHz (PASS at 85.00 MHz)
```

A later fix of the probe contexts (they now alternate by a select bit carried
with each bin, because a pass cut in probe 4 let probe 0 overwrite the context
that the last bins of probe 4 still used) left that path at 89.6 MHz, only 0.5
ns above the target. The averaging step was then split into two register
stages, the difference first and the shift and add second, which moves the
bank write one cycle later (commit at the eleventh edge). The store then
closed at 103.1 MHz, and its worst path is the frequency moment multiplier of
the estimator:

```
Info:   clk-to-q  0.46  0.46 Source estimate.bin_1_TRELLIS_FF_Q.Q
Info: Max frequency for clock 'clk': 103.08 MHz (PASS at 85.00 MHz)
```

| Run | fft128 | spectra_store | store LUT4 |
|---|---|---|---|
| first | 83.5 MHz, fail | 53.4 MHz, fail | not kept |
| table and tracker registers | 130.0 MHz | 94.8 MHz | 4,616 |
| `no_rw_check` on the memories | 126.9 MHz | 93.9 MHz | 3,341 |
| contexts by select bit, averaging in two stages | 126.9 MHz | 103.1 MHz | 3,365 |

| Store part | LUT4 | CCU2C | Flip-flops | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| bank and its trees (`no_rw_check`) | 1,217 | 0 | 1,707 | 64 | 0 |
| validity tracker | 848 | 194 | 619 | 0 | 0 |
| estimator | 227 | 107 | 495 | 0 | 1 |
| store pipeline, settings, results | 1,055 | 106 | 1,461 | 2 | 2 |

The part figures are from a synthesis of the final RTL without flattening, so
they differ a little from the flat run.

## Bank read-modify-write

The read-modify-write loop of the 64-RAM bank was the worst path only through
its averaging step, which sits between the last read register and the first
write register and now has two stages. The read address and the write are broadcast through two register
stages (4 then 16 copies, kept from merging by `keep`), every block RAM output
is registered once more beside its RAM, and the read data comes back through
three registered 4:1 stages, so no path between registers crosses more than a
quarter of the bank. No placement constraint was used. nextpnr reports only
the worst path of each clock, so the margin of the bank paths was not
measured. In the full design the bank should be placed in the centre with the
other shared units, and the trees must keep at least their present depth.

## Against the estimates

The FFT uses the 14 multipliers and fewer than the 8 block RAMs of its
estimate (the power squares are counted in the store). The store needs two
block RAMs beyond the 64 of the bank, to keep the 512 estimator results for
host reads, and 3 of its 4 multipliers. In LUT4 the FFT (1,553) is within its
estimate of 3,200 and the store (3,365) within 3,500, but counted with the
carry cells and distributed RAM (TRELLIS_COMB) they need 2,871 and 4,765, so
the store exceeds its estimate by that measure.

## Lumen limits, taken out again

A version of the store with per-probe lumen limits (3ba0188), between which the bins near the wall frequency are kept, was run out of context with the commands of `make ooc-spectra_store` on a copy of its sources, beside the store of 7afef02 on the same machine. It was taken out again with the CIC rounding that it went with (`runs/flow_accuracy.md`, "CIC rounding").

| Store | TRELLIS_COMB | Flip-flops | Fmax, grade 7 |
|---|---|---|---|
| 7afef02, in use | 4,753 | 5,047 | 103.47 MHz |
| 3ba0188, lumen limits | 4,938 | 5,264 | 112.60 MHz |

## Not checked

The store was run on the default placer seed only. The FFT was also run with
`--seed 2` and reached 129.5 MHz. Hold time was not looked at separately. The units were not yet placed together with the rest of the
design.

## Frequency select and restart-pending bit

The store now carries the frequency select of each verdict into `est_flags` bit 6 and restarts the average from a restart-pending bit per probe instead of a generation comparison. It was run with `make ooc-spectra_store` on a copy of b044d5b, beside the same command on b1eb102, on the default seed. It still meets 85 MHz on grade 7 with more to spare than before.

| Store | LUT4 (yosys) | TRELLIS_COMB | Flip-flops | DPR16X4 | Fmax, grade 7 |
|---|---|---|---|---|---|
| b1eb102, generation comparison | 3,353 | 4,753 | 5,047 | 60 | 103.47 MHz |
| b044d5b, select and pending bit | 3,416 | 4,780 | 5,060 | 54 | 108.11 MHz |

The figures of both units of the switch are in `runs/frequency_switch_growth.md`. Only the default seed was run.
