# Flow accuracy runs

These runs put the five cases of `tests/cases/` through the scenario generator and the system model, eight probes each, and compare the mean flow and diameter with the set values over the whole cardiac cycles after the first. The bar is 5% on flow. The processing rules are chosen on mixed_vessels, distending_walls and flat_profile. held_out and held_out_mix are only run with the rules fixed. held_out_mix was written while the attempts on the three misses were made, with vessel sizes, angles, a pulse rate and a seed that no other case uses. It has been run three times, each time with the rules fixed, and no choice was made on it and none of its traces was read. You repeat the runs with `make accuracy`, which rewrites the results section below and leaves traces per probe and interval in `build/system/`. The switching case, in which every probe changes its transmit frequency during the run, is scored by its own rules and has its own results section, which `make accuracy-switch` rewrites alone.

## Results

Run on commit 32999f7a18f2e9690636d600715ed1dbbfcf1a19, with the model, scenario, tool, case and make files clean. Flow and diameter are averaged over the whole cardiac cycles after the first. The run used `--every-gate`, which leaves the lumen limits of that commit at 0, so the processing is that of a8bba16. The five cases ran as five processes with `--threads 3`, and their rows were put together here in case order.

| scenario | probe | angle | diameter set (mm) | diameter (mm) | diameter error | flow set (mL/min) | flow (mL/min) | error | held | result |
|---|---|---|---|---|---|---|---|---|---|---|
| distending_walls | 0 | 60 | 7.00 | 7.02 | +0.2% | 300.0 | 302.2 | +0.7% | 0 of 1953 | pass |
| distending_walls | 1 | 45 | 7.00 | 6.63 | -5.2% | 300.0 | 291.2 | -2.9% | 0 of 1953 | pass |
| distending_walls | 2 | 60 | 7.00 | 7.50 | +7.1% | 300.0 | 303.4 | +1.1% | 0 of 1953 | pass |
| distending_walls | 3 | 45 | 7.00 | 7.33 | +4.8% | 300.0 | 295.9 | -1.4% | 0 of 1953 | pass |
| distending_walls | 4 | 60 | 10.00 | 10.25 | +2.5% | 450.0 | 436.6 | -3.0% | 0 of 1953 | pass |
| distending_walls | 5 | 45 | 10.00 | 10.17 | +1.7% | 450.0 | 437.6 | -2.8% | 0 of 1953 | pass |
| distending_walls | 6 | 60 | 10.00 | 9.87 | -1.3% | 450.0 | 485.9 | +8.0% | 0 of 1953 | miss |
| distending_walls | 7 | 45 | 10.00 | 10.15 | +1.5% | 450.0 | 448.4 | -0.4% | 0 of 1953 | pass |
| flat_profile | 0 | 45 | 4.00 | 4.06 | +1.4% | 112.0 | 115.7 | +3.3% | 0 of 937 | pass |
| flat_profile | 1 | 60 | 7.00 | 7.39 | +5.6% | 343.0 | 337.9 | -1.5% | 0 of 937 | pass |
| flat_profile | 2 | 45 | 10.00 | 10.20 | +2.0% | 700.0 | 705.8 | +0.8% | 0 of 937 | pass |
| flat_profile | 3 | 60 | 4.00 | 4.39 | +9.8% | 112.0 | 110.6 | -1.3% | 0 of 937 | pass |
| flat_profile | 4 | 45 | 7.00 | 7.15 | +2.1% | 343.0 | 339.0 | -1.2% | 0 of 937 | pass |
| flat_profile | 5 | 60 | 10.00 | 10.06 | +0.6% | 700.0 | 690.0 | -1.4% | 0 of 937 | pass |
| flat_profile | 6 | 45 | 4.00 | 4.12 | +2.9% | 112.0 | 107.7 | -3.9% | 0 of 937 | pass |
| flat_profile | 7 | 60 | 7.00 | 6.99 | -0.2% | 343.0 | 336.2 | -2.0% | 0 of 937 | pass |
| held_out | 0 | 45 | 5.00 | 4.87 | -2.6% | 150.0 | 148.0 | -1.4% | 0 of 1624 | pass |
| held_out | 1 | 60 | 5.00 | 4.97 | -0.6% | 150.0 | 144.7 | -3.5% | 0 of 1624 | pass |
| held_out | 2 | 50 | 8.00 | 8.16 | +2.0% | 420.0 | 422.5 | +0.6% | 0 of 1624 | pass |
| held_out | 3 | 60 | 8.00 | 8.12 | +1.5% | 420.0 | 414.6 | -1.3% | 0 of 1624 | pass |
| held_out | 4 | 45 | 6.00 | 6.19 | +3.1% | 200.0 | 191.6 | -4.2% | 0 of 1624 | pass |
| held_out | 5 | 55 | 6.00 | 6.84 | +14.0% | 200.0 | 204.0 | +2.0% | 0 of 1624 | pass |
| held_out | 6 | 45 | 9.00 | 9.37 | +4.1% | 600.0 | 609.5 | +1.6% | 0 of 1624 | pass |
| held_out | 7 | 60 | 9.00 | 8.86 | -1.5% | 600.0 | 613.9 | +2.3% | 0 of 1624 | pass |
| held_out_mix | 0 | 40 | 3.00 | 2.95 | -1.7% | 45.0 | 42.5 | -5.7% | 0 of 1429 | miss |
| held_out_mix | 1 | 52 | 5.50 | 5.92 | +7.6% | 180.0 | 176.3 | -2.0% | 0 of 1429 | pass |
| held_out_mix | 2 | 58 | 8.50 | 8.54 | +0.5% | 400.0 | 396.1 | -1.0% | 0 of 1429 | pass |
| held_out_mix | 3 | 65 | 11.00 | 11.10 | +0.9% | 650.0 | 653.5 | +0.5% | 0 of 1429 | pass |
| held_out_mix | 4 | 48 | 6.50 | 6.59 | +1.3% | 240.0 | 222.7 | -7.2% | 0 of 1429 | miss |
| held_out_mix | 5 | 62 | 3.50 | 3.75 | +7.3% | 60.0 | 55.7 | -7.2% | 0 of 1429 | miss |
| held_out_mix | 6 | 42 | 9.50 | 9.76 | +2.7% | 520.0 | 530.4 | +2.0% | 0 of 1429 | pass |
| held_out_mix | 7 | 68 | 5.00 | 5.02 | +0.4% | 140.0 | 127.5 | -9.0% | 0 of 1429 | miss |
| mixed_vessels | 0 | 60 | 7.00 | 7.00 | -0.0% | 350.0 | 345.3 | -1.3% | 0 of 1628 | pass |
| mixed_vessels | 1 | 45 | 7.00 | 7.05 | +0.7% | 350.0 | 352.7 | +0.8% | 0 of 1628 | pass |
| mixed_vessels | 2 | 60 | 4.00 | 4.12 | +3.0% | 90.0 | 89.3 | -0.8% | 0 of 1628 | pass |
| mixed_vessels | 3 | 45 | 4.00 | 3.90 | -2.4% | 90.0 | 82.5 | -8.3% | 0 of 1628 | miss |
| mixed_vessels | 4 | 60 | 10.00 | 9.80 | -2.0% | 500.0 | 540.8 | +8.2% | 0 of 1628 | miss |
| mixed_vessels | 5 | 45 | 10.00 | 10.09 | +0.9% | 500.0 | 500.4 | +0.1% | 0 of 1628 | pass |
| mixed_vessels | 6 | 60 | 7.00 | 7.09 | +1.3% | 250.0 | 245.4 | -1.8% | 0 of 1628 | pass |
| mixed_vessels | 7 | 45 | 4.00 | 4.21 | +5.1% | 60.0 | 58.7 | -2.1% | 0 of 1628 | pass |

Residual wall power after the notch in the distending-wall case, relative to the blood power at mid-lumen, by gate offset from each located wall:

| probe | wall | gate offset | residual, two trackers (dB) | residual, one tracker (dB) |
|---|---|---|---|---|
| 0 | proximal | -3 | +11.8 | +11.8 |
| 0 | proximal | -2 | +10.3 | +10.3 |
| 0 | proximal | -1 | +16.4 | +16.4 |
| 0 | proximal | 0 | +13.2 | +13.2 |
| 0 | proximal | 1 | +16.0 | +16.0 |
| 0 | proximal | 2 | +9.2 | +9.2 |
| 0 | proximal | 3 | +10.5 | +10.5 |
| 0 | distal | -3 | +4.7 | +4.6 |
| 0 | distal | -2 | +9.9 | +15.0 |
| 0 | distal | -1 | +23.1 | +32.7 |
| 0 | distal | 0 | +22.7 | +37.0 |
| 0 | distal | 1 | +21.3 | +34.9 |
| 0 | distal | 2 | +12.7 | +29.8 |
| 0 | distal | 3 | +9.9 | +22.0 |
| 1 | proximal | -3 | +6.3 | +6.3 |
| 1 | proximal | -2 | +4.4 | +4.4 |
| 1 | proximal | -1 | +5.6 | +5.6 |
| 1 | proximal | 0 | +11.7 | +11.7 |
| 1 | proximal | 1 | +9.8 | +9.8 |
| 1 | proximal | 2 | +1.8 | +1.8 |
| 1 | proximal | 3 | +0.4 | +0.4 |
| 1 | distal | -3 | +8.1 | +21.3 |
| 1 | distal | -2 | +1.7 | +21.2 |
| 1 | distal | -1 | +9.8 | +24.9 |
| 1 | distal | 0 | +15.8 | +28.3 |
| 1 | distal | 1 | +7.0 | +26.6 |
| 1 | distal | 2 | +9.1 | +26.7 |
| 1 | distal | 3 | +11.8 | +25.5 |
| 2 | proximal | -3 | +4.9 | +4.9 |
| 2 | proximal | -2 | +5.1 | +5.1 |
| 2 | proximal | -1 | +18.4 | +18.4 |
| 2 | proximal | 0 | +16.0 | +16.0 |
| 2 | proximal | 1 | +17.6 | +17.6 |
| 2 | proximal | 2 | +5.6 | +5.6 |
| 2 | proximal | 3 | +9.5 | +9.5 |
| 2 | distal | -3 | +3.7 | +11.2 |
| 2 | distal | -2 | +5.5 | +24.5 |
| 2 | distal | -1 | +12.6 | +28.8 |
| 2 | distal | 0 | +12.2 | +31.0 |
| 2 | distal | 1 | +13.2 | +29.5 |
| 2 | distal | 2 | +8.3 | +23.7 |
| 2 | distal | 3 | +7.8 | +20.7 |
| 3 | proximal | -3 | +1.1 | +1.1 |
| 3 | proximal | -2 | +9.4 | +9.4 |
| 3 | proximal | -1 | +7.2 | +7.2 |
| 3 | proximal | 0 | +12.4 | +12.4 |
| 3 | proximal | 1 | +11.8 | +11.8 |
| 3 | proximal | 2 | +11.9 | +11.9 |
| 3 | proximal | 3 | +6.2 | +6.2 |
| 3 | distal | -3 | +9.3 | +22.5 |
| 3 | distal | -2 | +9.2 | +23.8 |
| 3 | distal | -1 | +9.8 | +24.8 |
| 3 | distal | 0 | +14.6 | +27.1 |
| 3 | distal | 1 | +9.6 | +24.9 |
| 3 | distal | 2 | +7.0 | +24.4 |
| 3 | distal | 3 | +8.8 | +22.4 |
| 4 | proximal | -3 | +1.0 | +1.0 |
| 4 | proximal | -2 | +4.5 | +4.5 |
| 4 | proximal | -1 | +7.6 | +7.6 |
| 4 | proximal | 0 | +10.4 | +10.4 |
| 4 | proximal | 1 | +6.2 | +6.2 |
| 4 | proximal | 2 | +7.0 | +7.0 |
| 4 | proximal | 3 | +0.6 | +0.6 |
| 4 | distal | -3 | +0.2 | +5.8 |
| 4 | distal | -2 | +5.6 | +16.4 |
| 4 | distal | -1 | +14.3 | +25.0 |
| 4 | distal | 0 | +14.2 | +26.2 |
| 4 | distal | 1 | +12.7 | +25.8 |
| 4 | distal | 2 | +6.1 | +25.2 |
| 4 | distal | 3 | +4.6 | +23.1 |
| 5 | proximal | -3 | +4.5 | +4.5 |
| 5 | proximal | -2 | +11.7 | +11.7 |
| 5 | proximal | -1 | +9.7 | +9.7 |
| 5 | proximal | 0 | +17.2 | +17.2 |
| 5 | proximal | 1 | +12.9 | +12.9 |
| 5 | proximal | 2 | +9.3 | +9.3 |
| 5 | proximal | 3 | +3.6 | +3.6 |
| 5 | distal | -3 | +2.9 | +4.5 |
| 5 | distal | -2 | +15.3 | +27.1 |
| 5 | distal | -1 | +11.4 | +30.5 |
| 5 | distal | 0 | +13.1 | +31.9 |
| 5 | distal | 1 | +8.5 | +30.0 |
| 5 | distal | 2 | +10.9 | +28.6 |
| 5 | distal | 3 | +6.3 | +22.1 |
| 6 | proximal | -3 | +7.1 | +7.1 |
| 6 | proximal | -2 | +9.8 | +9.8 |
| 6 | proximal | -1 | +14.6 | +14.6 |
| 6 | proximal | 0 | +18.3 | +18.3 |
| 6 | proximal | 1 | +17.2 | +17.2 |
| 6 | proximal | 2 | +6.9 | +6.9 |
| 6 | proximal | 3 | +1.9 | +1.9 |
| 6 | distal | -3 | +1.7 | +1.7 |
| 6 | distal | -2 | +10.8 | +24.0 |
| 6 | distal | -1 | +22.1 | +32.3 |
| 6 | distal | 0 | +25.2 | +34.0 |
| 6 | distal | 1 | +22.0 | +32.5 |
| 6 | distal | 2 | +13.9 | +28.8 |
| 6 | distal | 3 | +6.4 | +21.1 |
| 7 | proximal | -3 | +5.7 | +5.7 |
| 7 | proximal | -2 | +7.9 | +7.9 |
| 7 | proximal | -1 | +14.4 | +14.4 |
| 7 | proximal | 0 | +9.5 | +9.5 |
| 7 | proximal | 1 | +11.1 | +11.1 |
| 7 | proximal | 2 | +5.3 | +5.3 |
| 7 | proximal | 3 | +1.9 | +1.9 |
| 7 | distal | -3 | +1.5 | +4.3 |
| 7 | distal | -2 | +8.5 | +23.1 |
| 7 | distal | -1 | +5.6 | +26.0 |
| 7 | distal | 0 | +14.0 | +29.8 |
| 7 | distal | 1 | +10.5 | +24.0 |
| 7 | distal | 2 | +10.6 | +23.5 |
| 7 | distal | 3 | +2.3 | +12.1 |

## Results across frequency switches

Run on commit 3141892c75f7aec0896973f2686f06db5abef215, with the model, scenario, tool, case and make files clean. Switches are given by the interval `j` whose first pulse loads them, each hold by its length in results and its first interval. Flow and diameter are averaged over the whole cardiac cycles after the first, leaving out the held results only.

| scenario | probe | vessel | FREQ0, FREQ1 (MHz) | switches | holds specified | holds seen | other held | flow set (mL/min) | flow (mL/min) | error | diameter error | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| switching | 0 | 7 mm, 60° | 5, 6 | 330 | 8 at 330 | 8 at 330 | 0 of 1251 | 320.0 | 316.9 | -1.0% | +3.3% | pass |
| switching | 1 | 7 mm, 45° | 6, 5 | 420 | 8 at 420 | 8 at 420 | 0 of 1251 | 300.0 | 300.2 | +0.1% | +5.2% | pass |
| switching | 2 | 4 mm, 60° | 4, 8 | 300, 900 | 8 at 300, 8 at 900 | 8 at 300, 8 at 900 | 0 of 1251 | 80.0 | 78.3 | -2.1% | +1.2% | pass |
| switching | 3 | 5 mm, 45° | 7, 5.5 | 640, 641 | 9 at 640 | 9 at 640 | 0 of 1251 | 90.0 | 87.2 | -3.2% | +3.3% | pass |
| switching | 4 | 10 mm, 50° | 3.5, 6.5 | 760, 1100, 1300 | 8 at 760, 8 at 1100, 8 at 1300 | 8 at 760, 8 at 1100, 8 at 1300 | 0 of 1251 | 480.0 | 487.1 | +1.5% | +4.0% | pass |
| switching | 5 | 9 mm, 45° | 7, 6 | 470, 1180 | 8 at 470, 8 at 1180 | 8 at 470, 8 at 1180 | 0 of 1251 | 520.0 | 496.5 | -4.5% | -0.5% | pass |
| switching | 6 | 6 mm, 55° | 4.5, 8 | 1000 | 8 at 1000 | 8 at 1000 | 0 of 1251 | 200.0 | 195.8 | -2.1% | +1.7% | pass |
| switching | 7 | 5.5 mm, 50° | 6.5, 5.5 | 1380 | 8 at 1380 | 8 at 1380 | 0 of 1251 | 170.0 | 169.4 | -0.3% | +4.5% | pass |

## Frequency switch case

The switching case holds eight vessels of 4 to 10 mm at 45° to 60° with 80 to 520 mL/min, at 10 kHz (`PRI` 6,400) and 75 beats per minute for five cycles after the first, with seed 53. Each probe names its two frequencies and the first pulses of the intervals at which it changes select. There are 13 switches at boundaries 300 to 1,380. Probes 0, 1, 6 and 7 switch once, probes 2 and 5 switch and come back several hundred intervals later, probe 3 comes back at the next boundary, and probe 4 switches three times. Four probes go up in frequency at their first switch and four go down. The receiver of each probe is fitted to `FREQ0`, because a switch changes only the select, so each `FREQ1` was chosen before the run as one whose 2f image the first two CIC stages still attenuate by 30 dB or more.

The generator renders every pulse at the frequency that the probe transmits in it, from pulse `c` of a switch on. It keeps a second generator at `FREQ1` on the same seed, as the top-level `freq_switch` test does with its two renderings. Both generators step through every pulse, and the idle one moves the blood and draws the noise without rendering, so the blood is the same on both sides of a switch. The runner writes `FREQ_SELECT` and then `APPLY` of a switch at boundary `c` before the fire of pulse `c - 1`, a whole pulse ahead of the cutoff at cycle `P - 3` of pulse `c - 1`. After every pulse it checks that the front end of each probe demodulates with the select that its echoes were rendered at.

The rules for a switching probe are these:

- Each switch at interval `j` must hold results `j` to `j + 3 + floor(S / 32)`, 8 results with `S` = 135. A further switch at or before `j + 4 + floor(S / 32)` extends the hold, so the switch back of probe 3 gives 9.
- Every result of a hold must have `FLAGS` bits 1 and 6 set, the results on either side of it must not be held, and the result after it must restart the average (bit 2) with bit 9 equal to the new select.
- A held result in the averaged cycles that no switch explains fails the probe, and so does a pulse demodulated at the wrong select.
- The flow is averaged over the results without `FLAGS` bit 1 and must be within 5% of the set value.

Every probe passes, with flow errors from -4.5% (probe 5) to +1.5% (probe 4). All 12 holds were seen at their specified first interval and length, and no other result was held. In a one-cycle run of the same tree, probe 5 read -5.5%, so its margin depends on the length of the average. The flow of the valid results at each frequency, as the ratio of their summed flow to the summed set flow over the averaged cycles, is given below. It was computed from the traces after the run and is not a scored rule, because the segments are not whole cycles. Probe 3 has no valid result at `FREQ1`, since its one interval at `FREQ1` lies inside the hold.

| probe | FREQ0 (MHz) | results at FREQ0 | flow error at FREQ0 | FREQ1 (MHz) | results at FREQ1 | flow error at FREQ1 |
|---|---|---|---|---|---|---|
| 0 | 5 | 79 | -3.7% | 6 | 1,163 | -0.4% |
| 1 | 6 | 169 | +2.9% | 5 | 1,073 | -1.0% |
| 2 | 4 | 642 | -2.9% | 8 | 592 | -1.9% |
| 3 | 7 | 1,241 | -3.6% | 5.5 | 0 | |
| 4 | 3.5 | 701 | +2.1% | 6.5 | 525 | -0.3% |
| 5 | 7 | 532 | -4.2% | 6 | 702 | -3.8% |
| 6 | 4.5 | 749 | -1.0% | 8 | 493 | -3.9% |
| 7 | 6.5 | 1,129 | -0.2% | 5.5 | 113 | +1.6% |

`make accuracy-switch-faults` runs one cardiac cycle after the first with a planted fault and expects the hold rules to miss. With `APPLY` written in pulse `c`, after the cutoff (late-apply), each switch loads 32 pulses late. The result of interval 330 is still valid, because no mode change falls in its window, but the runner reports 32 pulses at the wrong select and a hold at 331 where 330 is specified. With the result after each hold marked as held (long-hold), the runner reports 9 results where 8 are specified. In both runs the four probes that switch within two cycles (0, 1, 2 and 5) miss.

```
== planted late-apply
  probe 0: 1 switches, holds 8 at 331 against 8 at 330 specified, 1 other held, 32 pulses at the wrong select: holds miss
  probe 5: 1 switches, holds 8 at 471 against 8 at 470 specified, 1 other held, 32 pulses at the wrong select: holds miss
== planted long-hold
  probe 0: 1 switches, holds 9 at 330 against 8 at 330 specified, 1 other held, 0 pulses at the wrong select: holds miss
  probe 5: 1 switches, holds 9 at 470 against 8 at 470 specified, 1 other held, 0 pulses at the wrong select: holds miss
accuracy-switch-faults: both planted faults caught
```

The planted runs were made on 601c264 and took 310 s together. The one later change to the runner, in 3141892, stops it counting the hold after reset as another hold, which only a smoke run reaches, so the averaged cycles of these runs are scored the same. The scenario reader also refuses a switch pulse that does not start an interval, switch pulses out of order and switch pulses without a second frequency, and each of the three was seen to stop `scenario_gen truth` on an edited copy of the case.

`make model-test spec-test accuracy-short` passes on a69c9aa and again on e08ecf9, with all 25 test programs and the smoke run of 8 probes, and a 400-pulse smoke run of distending_walls with the switching case, which writes both results sections into a copy of this record, passes on 3141892.

### Not run

The switching case ran alone with `--threads 3` (`make accuracy-switch`, 406 s on 3141892, with the same figures as on 601c264), and `make accuracy` was not run, so the other five cases keep their results of 32999f7. The case was run with one seed and the reset settling count only. No switch comes with a `PRI` change, and none comes before the host calibration at pulses 384 and 1,536. After a switch the notch gain, the noise threshold and the wall exclusion stay at the values calibrated on `FREQ0`. The model takes a write at any time before a fire, so the cycle of the cutoff itself is not exercised. The case was not run on the RTL, and `make top-test` was not run after the change to the generator, whose echoes are unchanged for a probe without switch pulses.

## Rounded CIC outputs and a narrower wall exclusion

The CIC stages truncated their outputs (`acc >> h`), so every stage output carried a bias of about half an output LSB below the true quotient, in I and Q alike and the same on every pulse. It reached the spectra as a line at exactly 0 Hz in every gate. Blood leaves the front end at only 0.4 to 8 LSB rms in many probes, so the line was a fair part of the blood power, and the wall exclusion had to cover the wall frequency in every gate, where it also took out the slowest blood in the middle of the lumen. The two probes that read high, mixed_vessels 4 and distending_walls 6, are 10 mm vessels at 60° whose diastolic blood lies within two bins of the wall frequency.

Commit 8b33d58 rounds every stage output half to even in the model and the RTL (front end specification, "CIC stages"). Rounding halves up, as 3ba0188 did, still leaves a bias of `2^-(h+1)` LSB. The RTL holds each moving sum with `2^(h-1)` added, loaded at a clear and during reset, so the shift itself rounds halves up, and clears bit 0 of the result where the dropped bits are zero. No adder follows the shifter, and the front end routes at 139.22 MHz out of context at grade 7 (out-of-context front end record, "CIC outputs rounded half to even"). Two model tests show that the 0 Hz line is gone. The first feeds one stage with 400,000 words of uniform zero-mean noise at nine lengths and shifts and compares each output with the exact quotient. The second runs Gaussian noise through the whole front end for 3,000 pulses at three settings and takes the mean of every gate over the pulses, which is what the spectra show at 0 Hz. Both bound the mean by four standard errors. Each was run on the rounding in use, on a truncating shift and on halves rounded up:

| test | half to even | truncating | half up |
|---|---|---|---|
| stage, mean error against the exact quotient (LSB), shifts 1 to 7 | -0.00038 to +0.00069, bounds 0.0018 to 0.0022 | -0.250 to -0.496 | +0.0046 to +0.250 |
| front end, mean of the gates over 3,000 pulses (LSB) | -0.013 to +0.018, bounds 0.019 to 0.046 | -0.76 to -1.31 | +0.18 (first setting) |

```
checking that zero-mean noise leaves no 0 Hz line
  lengths 5 3 6 1, gate shift 0, 4.8 LSB rms: mean I -0.0133 LSB, bound 0.0461
  lengths 8 4 6 2, gate shift 1, 4.8 LSB rms: mean I +0.0181 LSB, bound 0.0446
  lengths 16 8 4 2, gate shift 3, 1.2 LSB rms: mean I +0.0028 LSB, bound 0.0190
```

Both tests fail on the truncating and on the half-up model. `make cosim-front-end` passes both runs, and the RTL with the tie clear left out (half up) or with a zero sum at reset fails it at cycle 5,134 of the first run. `make top-test` passes on the kept tree (a8bba16) with all 17 tests and 425 checks, in 1,009 s of tests (21 min 20 s with the build) at a load of 25 to 50. On the tree with the lumen limits below (37b6405) 13 tests passed in the runner, and frame_loss, pri_change, capture and lane_mode2 were stopped by its 30-minute limit with no failed check, at a load of 58 to 90. Run again alone with a two-hour limit, those four passed too.

The rounding changes the raw echo power that the host reads, because the bias power no longer counts as lumen echo. Where the lumen leaves the front end weakest the echo ratio rises, in the two-cycle runs by 5.4 dB on mixed_vessels 6 (0.7 to 0.4 LSB rms, 76.7 to 82.1 dB, 3 bins either way) and by 0.1 dB on distending_walls 3 (59.9 to 60.0 dB), which takes that probe from 2 to 3 bins. No other development probe changed its width.

With the line gone, the exclusion is only needed where the wall residual reaches. Commit 37b6405 gave each probe two lumen limits in the spectra store (offset 0x44), strictly between which the gates keep every bin, and 32999f7 let the host of the runs set them from the mean located walls of intervals 2 to 11. The reach was chosen on two-cycle runs (`--cycles 2`) of the three development cases, among a fixed reach of 5 and 6 gates from the mean walls and a reach counted from the first gate inside each wall whose raw echo is within 3 dB of the lumen median, with and without one more gate. Flow error in %:

| case | probe | vessel | E | in use (827ab50) | rounding, exclusion in every gate | rounding, reach 6 (kept) | rounding, reach 5 | rounding, echo within 3 dB, 1 gate further | rounding, echo within 3 dB |
|---|---|---|---|---|---|---|---|---|---|
| mixed_vessels | 0 | 7 mm, 60° | 1 | -1.0 | -1.0 | -1.0 | -1.0 | -1.0 | -1.1 |
| mixed_vessels | 1 | 7 mm, 45° | 2 | +1.0 | +1.0 | +0.7 | +0.6 | +0.5 | +0.2 |
| mixed_vessels | 2 | 4 mm, 60° | 1 | -0.9 | -1.0 | -1.0 | -1.0 | -1.0 | -1.0 |
| mixed_vessels | 3 | 4 mm, 45° | 3 | -7.9 | -7.9 | -8.4 | -8.8 | -8.4 | -8.8 |
| mixed_vessels | 4 | 10 mm, 60° | 2 | +7.9 | +7.8 | +5.8 | +5.0 | +4.5 | +3.3 |
| mixed_vessels | 5 | 10 mm, 45° | 0 | +0.2 | +0.3 | +0.3 | +0.3 | +0.3 | +0.3 |
| mixed_vessels | 6 | 7 mm, 60° | 3 | -0.7 | -0.9 | -2.7 | -3.6 | -2.9 | -7.8 |
| mixed_vessels | 7 | 4 mm, 45° | 0 | -1.5 | -1.5 | -1.5 | -1.5 | -1.5 | -1.5 |
| distending_walls | 0 | 7 mm, 60° | 3 | +0.8 | +1.8 | -2.7 | -4.2 | -3.4 | stopped |
| distending_walls | 1 | 7 mm, 45° | 3 | -2.4 | -2.4 | -3.3 | -3.7 | -4.0 | stopped |
| distending_walls | 2 | 7 mm, 60° | 3 | +1.6 | +1.5 | -3.4 | -4.7 | -4.7 | stopped |
| distending_walls | 3 | 7 mm, 45° | 2, 3 with rounding | -2.5 | -0.6 | -2.6 | -3.8 | -4.0 | stopped |
| distending_walls | 4 | 10 mm, 60° | 1 | -2.6 | -2.6 | -3.2 | -3.5 | -3.9 | stopped |
| distending_walls | 5 | 10 mm, 45° | 3 | -2.1 | -1.5 | -4.5 | -5.5 | -7.3 | stopped |
| distending_walls | 6 | 10 mm, 60° | 3 | +11.5 | +9.0 | +2.5 | +0.4 | -3.2 | stopped |
| distending_walls | 7 | 10 mm, 45° | 2 | +0.3 | +0.1 | -1.1 | -1.5 | -1.7 | stopped |
| flat_profile | 0 | 4 mm, 45° | 2 | +3.7 | +3.7 | +3.6 | not run | +3.5 | stopped |
| flat_profile | 1 | 7 mm, 60° | 0 | -0.9 | -0.9 | -0.9 | not run | -0.9 | stopped |
| flat_profile | 2 | 10 mm, 45° | 1 | +0.6 | +0.7 | +0.6 | not run | +0.6 | stopped |
| flat_profile | 3 | 4 mm, 60° | 0 | +0.5 | +0.5 | +0.5 | not run | +0.5 | stopped |
| flat_profile | 4 | 7 mm, 45° | 1 | -0.7 | -0.7 | -0.7 | not run | -0.7 | stopped |
| flat_profile | 5 | 10 mm, 60° | 1 | -1.2 | -1.2 | -1.2 | not run | -1.3 | stopped |
| flat_profile | 6 | 4 mm, 45° | 1 | -3.6 | -3.6 | -3.6 | not run | -3.6 | stopped |
| flat_profile | 7 | 7 mm, 60° | 1 | -1.8 | -1.8 | -1.8 | not run | -1.8 | stopped |

The reach of 6 gates was kept for the full runs. It left mixed_vessels 3 (-8.4%) and 4 (+5.8%) outside 5% against three probes in use, and took distending_walls 6 from +11.5% to +2.5%. A smaller reach or the echo rule brought mixed_vessels 4 nearer but took distending_walls 5 (-5.5% with 5 gates, -7.3% with the echo rule) or mixed_vessels 6 (-7.8%) out. The rounding alone moved no development probe across the bar, and distending_walls 6 by 2.5 points. The reach and the echo rule were run once each, and the echo rule with no further gate was stopped after mixed_vessels, since it had already lost mixed_vessels 6.

The full runs of all five cases on 32999f7 did not keep the gain. distending_walls 6 came in (+8.9% to +1.0%) and mixed_vessels 4 came nearer (+8.3% to +6.2%), but distending_walls 5 went out (-2.6% to -6.2%) and six of the eight distending_walls probes read 3.6% to 4.3% low. The development cases kept three probes outside 5%, and their mean flow error rose from 2.60% to 2.82%. With the limits, the mid-lumen gates of distending_walls keep the bins at the wall frequency, and the low readings suggest that those bins still hold some wall residual there, but the traces were not read for it. The held-out cases read lower too: held_out 4 went from -4.3% to -8.4%, so 8 of 40 probes missed against 7. The five cases ran side by side, so the held-out results were printed before distending_walls had finished, and the decision does not rest on them. On the development cases alone the limits were no better, so they were taken out again (a8bba16). The limits stay in 37b6405 for a later attempt.

The rounding was kept. The full runs of the kept rules were made on 32999f7 with `--every-gate`, which leaves the lumen limits at 0 and so processes exactly as a8bba16 does, and they are the results above. Against 827ab50 no probe crosses the bar, distending_walls 6 moves from +8.9% to +8.0% and distending_walls 3 from -3.1% to -1.4%, and the mean flow error of the development cases falls from 2.60% to 2.46%. The held-out cases move by at most 0.2 point. Seven of 40 probes miss, the same seven as before.

held_out_mix was run twice in this work, in both full runs, and held_out for the third and fourth time. Their traces were not read and no choice was made on them, so both stay held out and no new held-out case was written.

Flow error of every probe in the full runs, before (the results on efb91e8, whose model, driver and cases are those of 827ab50), with the rounding (kept) and with the rounding and the lumen limits (not kept):

| case | probe | vessel | used for | flow error, 827ab50 | flow error, rounding (kept) | flow error, rounding and lumen limits (32999f7) | diameter error, 827ab50 | diameter error, rounding | result, 827ab50 | result, rounding | result, lumen limits |
|---|---|---|---|---|---|---|---|---|---|---|---|
| distending_walls | 0 | 7 mm, 60° | choices | +1.1% | +0.7% | -4.3% | +0.2% | +0.2% | pass | pass | pass |
| distending_walls | 1 | 7 mm, 45° | choices | -2.9% | -2.9% | -4.1% | -5.2% | -5.2% | pass | pass | pass |
| distending_walls | 2 | 7 mm, 60° | choices | +0.7% | +1.1% | -4.2% | +7.1% | +7.1% | pass | pass | pass |
| distending_walls | 3 | 7 mm, 45° | choices | -3.1% | -1.4% | -3.6% | +4.8% | +4.8% | pass | pass | pass |
| distending_walls | 4 | 10 mm, 60° | choices | -3.0% | -3.0% | -3.7% | +2.5% | +2.5% | pass | pass | pass |
| distending_walls | 5 | 10 mm, 45° | choices | -2.6% | -2.8% | -6.2% | +1.7% | +1.7% | pass | pass | miss |
| distending_walls | 6 | 10 mm, 60° | choices | +8.9% | +8.0% | +1.0% | -1.3% | -1.3% | miss | miss | pass |
| distending_walls | 7 | 10 mm, 45° | choices | -0.2% | -0.4% | -1.7% | +1.5% | +1.5% | pass | pass | pass |
| flat_profile | 0 | 4 mm, 45° | choices | +3.3% | +3.3% | +3.1% | +1.4% | +1.4% | pass | pass | pass |
| flat_profile | 1 | 7 mm, 60° | choices | -1.5% | -1.5% | -1.5% | +5.6% | +5.6% | pass | pass | pass |
| flat_profile | 2 | 10 mm, 45° | choices | +0.8% | +0.8% | +0.8% | +2.0% | +2.0% | pass | pass | pass |
| flat_profile | 3 | 4 mm, 60° | choices | -1.3% | -1.3% | -1.3% | +9.8% | +9.8% | pass | pass | pass |
| flat_profile | 4 | 7 mm, 45° | choices | -1.2% | -1.2% | -1.2% | +2.1% | +2.1% | pass | pass | pass |
| flat_profile | 5 | 10 mm, 60° | choices | -1.4% | -1.4% | -1.4% | +0.6% | +0.6% | pass | pass | pass |
| flat_profile | 6 | 4 mm, 45° | choices | -3.9% | -3.9% | -3.9% | +2.9% | +2.9% | pass | pass | pass |
| flat_profile | 7 | 7 mm, 60° | choices | -2.0% | -2.0% | -2.0% | -0.2% | -0.2% | pass | pass | pass |
| held_out | 0 | 5 mm, 45° | held out | -1.4% | -1.4% | -1.6% | -2.6% | -2.6% | pass | pass | pass |
| held_out | 1 | 5 mm, 60° | held out | -3.5% | -3.5% | -3.6% | -0.6% | -0.6% | pass | pass | pass |
| held_out | 2 | 8 mm, 50° | held out | +0.5% | +0.6% | -0.4% | +2.0% | +2.0% | pass | pass | pass |
| held_out | 3 | 8 mm, 60° | held out | -1.3% | -1.3% | -1.3% | +1.5% | +1.5% | pass | pass | pass |
| held_out | 4 | 6 mm, 45° | held out | -4.3% | -4.2% | -8.4% | +3.1% | +3.1% | pass | pass | miss |
| held_out | 5 | 6 mm, 55° | held out | +2.0% | +2.0% | +2.0% | +14.0% | +14.0% | pass | pass | pass |
| held_out | 6 | 9 mm, 45° | held out | +1.6% | +1.6% | -0.1% | +4.1% | +4.1% | pass | pass | pass |
| held_out | 7 | 9 mm, 60° | held out | +2.3% | +2.3% | +0.0% | -1.5% | -1.5% | pass | pass | pass |
| held_out_mix | 0 | 3 mm, 40° | held out | -5.7% | -5.7% | -5.8% | -1.7% | -1.7% | miss | miss | miss |
| held_out_mix | 1 | 5.5 mm, 52° | held out | -2.0% | -2.0% | -2.4% | +7.6% | +7.6% | pass | pass | pass |
| held_out_mix | 2 | 8.5 mm, 58° | held out | -1.0% | -1.0% | -1.0% | +0.5% | +0.5% | pass | pass | pass |
| held_out_mix | 3 | 11 mm, 65° | held out | +0.5% | +0.5% | -0.3% | +0.9% | +0.9% | pass | pass | pass |
| held_out_mix | 4 | 6.5 mm, 48° | held out | -7.2% | -7.2% | -8.6% | +1.3% | +1.3% | miss | miss | miss |
| held_out_mix | 5 | 3.5 mm, 62° | held out | -7.2% | -7.2% | -7.3% | +7.3% | +7.3% | miss | miss | miss |
| held_out_mix | 6 | 9.5 mm, 42° | held out | +1.8% | +2.0% | -0.5% | +2.7% | +2.7% | pass | pass | pass |
| held_out_mix | 7 | 5 mm, 68° | held out | -9.0% | -9.0% | -9.1% | +0.4% | +0.4% | miss | miss | miss |
| mixed_vessels | 0 | 7 mm, 60° | choices | -1.3% | -1.3% | -1.4% | -0.0% | -0.0% | pass | pass | pass |
| mixed_vessels | 1 | 7 mm, 45° | choices | +0.7% | +0.8% | +0.4% | +0.7% | +0.7% | pass | pass | pass |
| mixed_vessels | 2 | 4 mm, 60° | choices | -0.8% | -0.8% | -0.8% | +3.0% | +3.0% | pass | pass | pass |
| mixed_vessels | 3 | 4 mm, 45° | choices | -8.4% | -8.3% | -9.0% | -2.4% | -2.4% | miss | miss | miss |
| mixed_vessels | 4 | 10 mm, 60° | choices | +8.3% | +8.2% | +6.2% | -2.0% | -2.0% | miss | miss | miss |
| mixed_vessels | 5 | 10 mm, 45° | choices | +0.1% | +0.1% | +0.1% | +0.9% | +0.9% | pass | pass | pass |
| mixed_vessels | 6 | 7 mm, 60° | choices | -2.7% | -1.8% | -3.6% | +1.3% | +1.3% | pass | pass | pass |
| mixed_vessels | 7 | 4 mm, 45° | choices | -2.1% | -2.1% | -2.1% | +5.1% | +5.1% | pass | pass | pass |

The misses left are those of 827ab50, for the causes given below: mixed_vessels 4 and distending_walls 6 lose diastolic blood to the exclusion, which still applies to every gate, and mixed_vessels 3 reads low because the beam averages the profile of a 4 mm vessel.

### Not checked

The choices rest on two-cycle runs with one seed per case, and each alternative was run once. The two-cycle errors of the reach of 6 differ from its full runs by up to 1.7 points (distending_walls 5, -4.5% against -6.2%), as much as the margins that decided between the reaches. The full runs of the five cases ran as five processes side by side with `--threads 3`, each writing its rows to its own copy of this record, and the rows were put together in case order. The kept rules were run as 32999f7 with `--every-gate` and not as a8bba16 itself. The rounding was judged by its model tests and the flow runs, and the spectra of a run were not read again for the 0 Hz line. The spectra store with the limits was not placed and routed out of context again. Its RTL is that of 3ba0188 apart from a comment, and that store gave 112.60 MHz. The front end was routed out of context on the default seed only, and the whole design was neither synthesized nor placed and routed with the rounding.

## Before and after, efb91e8

The results run before the CIC rounding was made on efb91e8 with `--threads 4`, once the sample volume correction had been taken out. The CIC rounding with lumen limits was evaluated on the development cases while it ran and was not kept either, so efb91e8 (and 7afef02, whose model, driver and cases are the same) holds the rules in use. The model, the scenario generator and the driver are those of 1fd8b62 in everything that a case sees, and every probe of the four earlier cases gives the same figures as the run on 1fd8b62. held_out was run for the second time and was not used for any choice. held_out_mix was written in 1cc35d3 and first run in this run.

| case | probe | vessel | used for | flow error, 1fd8b62 | flow error, efb91e8 | diameter error, 1fd8b62 | diameter error, efb91e8 | result |
|---|---|---|---|---|---|---|---|---|
| distending_walls | 0 | 7 mm, 60° | choices | +1.1% | +1.1% | +0.2% | +0.2% | pass |
| distending_walls | 1 | 7 mm, 45° | choices | -2.9% | -2.9% | -5.2% | -5.2% | pass |
| distending_walls | 2 | 7 mm, 60° | choices | +0.7% | +0.7% | +7.1% | +7.1% | pass |
| distending_walls | 3 | 7 mm, 45° | choices | -3.1% | -3.1% | +4.8% | +4.8% | pass |
| distending_walls | 4 | 10 mm, 60° | choices | -3.0% | -3.0% | +2.5% | +2.5% | pass |
| distending_walls | 5 | 10 mm, 45° | choices | -2.6% | -2.6% | +1.7% | +1.7% | pass |
| distending_walls | 6 | 10 mm, 60° | choices | +8.9% | +8.9% | -1.3% | -1.3% | miss |
| distending_walls | 7 | 10 mm, 45° | choices | -0.2% | -0.2% | +1.5% | +1.5% | pass |
| flat_profile | 0 | 4 mm, 45° | choices | +3.3% | +3.3% | +1.4% | +1.4% | pass |
| flat_profile | 1 | 7 mm, 60° | choices | -1.5% | -1.5% | +5.6% | +5.6% | pass |
| flat_profile | 2 | 10 mm, 45° | choices | +0.8% | +0.8% | +2.0% | +2.0% | pass |
| flat_profile | 3 | 4 mm, 60° | choices | -1.3% | -1.3% | +9.8% | +9.8% | pass |
| flat_profile | 4 | 7 mm, 45° | choices | -1.2% | -1.2% | +2.1% | +2.1% | pass |
| flat_profile | 5 | 10 mm, 60° | choices | -1.4% | -1.4% | +0.6% | +0.6% | pass |
| flat_profile | 6 | 4 mm, 45° | choices | -3.9% | -3.9% | +2.9% | +2.9% | pass |
| flat_profile | 7 | 7 mm, 60° | choices | -2.0% | -2.0% | -0.2% | -0.2% | pass |
| held_out | 0 | 5 mm, 45° | held out | -1.4% | -1.4% | -2.6% | -2.6% | pass |
| held_out | 1 | 5 mm, 60° | held out | -3.5% | -3.5% | -0.6% | -0.6% | pass |
| held_out | 2 | 8 mm, 50° | held out | +0.5% | +0.5% | +2.0% | +2.0% | pass |
| held_out | 3 | 8 mm, 60° | held out | -1.3% | -1.3% | +1.5% | +1.5% | pass |
| held_out | 4 | 6 mm, 45° | held out | -4.3% | -4.3% | +3.1% | +3.1% | pass |
| held_out | 5 | 6 mm, 55° | held out | +2.0% | +2.0% | +14.0% | +14.0% | pass |
| held_out | 6 | 9 mm, 45° | held out | +1.6% | +1.6% | +4.1% | +4.1% | pass |
| held_out | 7 | 9 mm, 60° | held out | +2.3% | +2.3% | -1.5% | -1.5% | pass |
| held_out_mix | 0 | 3 mm, 40° | held out, new | not run | -5.7% | not run | -1.7% | miss |
| held_out_mix | 1 | 5.5 mm, 52° | held out, new | not run | -2.0% | not run | +7.6% | pass |
| held_out_mix | 2 | 8.5 mm, 58° | held out, new | not run | -1.0% | not run | +0.5% | pass |
| held_out_mix | 3 | 11 mm, 65° | held out, new | not run | +0.5% | not run | +0.9% | pass |
| held_out_mix | 4 | 6.5 mm, 48° | held out, new | not run | -7.2% | not run | +1.3% | miss |
| held_out_mix | 5 | 3.5 mm, 62° | held out, new | not run | -7.2% | not run | +7.3% | miss |
| held_out_mix | 6 | 9.5 mm, 42° | held out, new | not run | +1.8% | not run | +2.7% | pass |
| held_out_mix | 7 | 5 mm, 68° | held out, new | not run | -9.0% | not run | +0.4% | miss |
| mixed_vessels | 0 | 7 mm, 60° | choices | -1.3% | -1.3% | -0.0% | -0.0% | pass |
| mixed_vessels | 1 | 7 mm, 45° | choices | +0.7% | +0.7% | +0.7% | +0.7% | pass |
| mixed_vessels | 2 | 4 mm, 60° | choices | -0.8% | -0.8% | +3.0% | +3.0% | pass |
| mixed_vessels | 3 | 4 mm, 45° | choices | -8.4% | -8.4% | -2.4% | -2.4% | miss |
| mixed_vessels | 4 | 10 mm, 60° | choices | +8.3% | +8.3% | -2.0% | -2.0% | miss |
| mixed_vessels | 5 | 10 mm, 45° | choices | +0.1% | +0.1% | +0.9% | +0.9% | pass |
| mixed_vessels | 6 | 7 mm, 60° | choices | -2.7% | -2.7% | +1.3% | +1.3% | pass |
| mixed_vessels | 7 | 4 mm, 45° | choices | -2.1% | -2.1% | +5.1% | +5.1% | pass |

held_out_mix misses on four of its eight probes, and all four read low: probe 0 (3 mm at 40°) by 5.7%, probe 4 (6.5 mm at 48°, 62 dB of clutter) by 7.2%, probe 5 (3.5 mm at 62°) by 7.2% and probe 7 (5 mm at 68°) by 9.0%. Its traces were not read, so that the case stays held out, and the causes are not known. The two smallest vessels read low as the small vessels of the development cases do before a sample volume correction, and probe 7 has the steepest angle of all the cases.

## Attempts on the three misses

Five changes were tried on mixed_vessels 3 (4 mm at 45°, -8.4%), mixed_vessels 4 (10 mm at 60°, +8.3%) and distending_walls 6 (10 mm at 60°, +8.9%). None of them brought more probes within 5% than the rules of 1fd8b62, so none was kept. The model and the RTL are those of 6eb3073, and the specification only gained notes on the truncating CIC stages and on the held-out cases. Every choice was made on two-cycle runs (`--cycles 2`) of the three development cases, mixed_vessels, distending_walls and flat_profile, or on offline refits of their traces. held_out was not run during the choices. held_out_mix was written in 1cc35d3 and was first run in the results run on efb91e8.

Flow error of the two-cycle runs, in %, with the exclusion width `E` that the echo ratio gives. The first column is the model in use, the second adds the sample volume correction, the third the CIC rounding without it.

| case | probe | vessel | E | in use | sample volume correction | CIC rounding |
|---|---|---|---|---|---|---|
| mixed_vessels | 0 | 7 mm, 60° | 1 | -1.0 | +0.8 | -1.0 |
| mixed_vessels | 1 | 7 mm, 45° | 2 | +1.0 | +2.6 | +1.0 |
| mixed_vessels | 2 | 4 mm, 60° | 1 | -0.9 | +3.2 | -0.9 |
| mixed_vessels | 3 | 4 mm, 45° | 3 | -7.9 | -1.6 | -7.8 |
| mixed_vessels | 4 | 10 mm, 60° | 2 | +7.9 | +8.8 | +7.8 |
| mixed_vessels | 5 | 10 mm, 45° | 0 | +0.2 | +1.2 | +0.3 |
| mixed_vessels | 6 | 7 mm, 60° | 3 | -0.7 | +1.3 | -1.5 |
| mixed_vessels | 7 | 4 mm, 45° | 0 | -1.5 | +2.3 | -1.5 |
| distending_walls | 0 | 7 mm, 60° | 3 | +0.8 | +2.8 | +0.3 |
| distending_walls | 1 | 7 mm, 45° | 3 | -2.4 | -0.4 | -2.4 |
| distending_walls | 2 | 7 mm, 60° | 3 | +1.6 | +3.5 | +1.0 |
| distending_walls | 3 | 7 mm, 45° | 2 | -2.5 | -0.5 | -2.4 |
| distending_walls | 4 | 10 mm, 60° | 1 | -2.6 | -1.7 | -2.6 |
| distending_walls | 5 | 10 mm, 45° | 3 | -2.1 | -0.8 | -1.8 |
| distending_walls | 6 | 10 mm, 60° | 3 | +11.5 | +12.6 | +9.2 |
| distending_walls | 7 | 10 mm, 45° | 2 | +0.3 | +1.4 | +0.1 |
| flat_profile | 0 | 4 mm, 45° | 2 | +3.7 | +8.8 | |
| flat_profile | 1 | 7 mm, 60° | 0 | -0.9 | +1.4 | |
| flat_profile | 2 | 10 mm, 45° | 1 | +0.6 | +2.0 | |
| flat_profile | 3 | 4 mm, 60° | 0 | +0.5 | +5.1 | |
| flat_profile | 4 | 7 mm, 45° | 1 | -0.7 | +1.4 | |
| flat_profile | 5 | 10 mm, 60° | 1 | -1.2 | -0.1 | |
| flat_profile | 6 | 4 mm, 45° | 1 | -3.6 | +2.4 | |
| flat_profile | 7 | 7 mm, 60° | 1 | -1.8 | +0.3 | |

### Exclusion around the nearer wall

The spectra store excludes the bins around both wall bins in every gate. Excluding only around the wall whose echo reaches the gate would differ only where the two wall bins differ. In the tracker traces of the two-cycle runs the proximal and the distal wall bin were both 0 in every interval of every probe (981 intervals per probe of mixed_vessels, 1,176 of distending_walls and 567 of flat_profile). A 10% distension over a one-second cycle moves a 10 mm wall at about 1.6 mm/s, a tenth of a bin at 5 MHz and 12.5 kHz, so the wall bins do not part, and the nearer-wall rule gives the same bins and the same results in every case. It was therefore not built.

### Sample volume correction

A gate measures the power-weighted mean velocity over its sample volume. For Gaussian offsets of variance `ka` across the lumen in the scan plane and `ky` normal to it, in units of R², a profile `a0 + a2 r² + a4 r⁴` is seen as

```
m4 = a4
m2 = a2 + (6 ka + 2 ky) a4
m0 = a0 + (ka + ky) a2 + (3 ka² + 2 ka ky + 3 ky²) a4
```

so a parabolic profile loses `(ka + ky) vmax` at every gate and its flow reads low by `2 (ka + ky)`. With `B = σ²/2` of the beam and `A` the axial variance of the squared burst envelope through the CIC boxcars, `ka = (A sin²θ + B cos²θ) / R²` and `ky = B / R²`. For mixed_vessels 3 (`B` = 80,000 µm², `A` = 7,047 µm², R = 1.95 mm) that is 6.5%. Its mean frequencies read 0.26 to 0.58 bins low from the centre out to |r| = 0.7 (0.52 of 17.7 bins at the centre), close to the 0.58 bins that the offset predicts.

The unit inverted these relations on the fitted coefficients with two new settings (`BEAM_SPREAD`, `RANGE_SPREAD`), which the driver derived from the beam and the receiver settings. It was built in the model, the specification and the RTL (5cad3f6), its co-simulation matched word for word and it met 85 MHz out of context (`runs/ooc_profile_fit.md`). A model test fed with profiles averaged as above gave the flow within 0.03% for parabolic and blunt profiles of 4 and 10 mm.

It took mixed_vessels 3 from -7.9% to -1.6%, but flat_profile 0 from +3.7% to +8.8% and flat_profile 3 from +0.5% to +5.1%, so four probes missed instead of three. The inversion assumes that the profile continues past the wall. In the gates next to a wall, part of the sample volume lies in the wall, where there is no blood, and those gates read higher than the averaged profile. In the blunt 4 mm profiles of flat_profile the gates at |r| = 0.9 and 1.0 of probe 0 read 0.8 and 3.5 bins above the set profile, so its flow read right without the correction only because the two errors cancelled. Two other fits were tried offline on the traces of the same runs, with the correction applied to their coefficients:

| fit | probes outside 5% (two cycles) |
|---|---|
| in use, no correction | mixed_vessels 3 (-7.9%) and 4 (+7.9%), distending_walls 6 (+11.5%) |
| all gates, corrected | mixed_vessels 4 (+8.8%), distending_walls 6 (+12.6%), flat_profile 0 (+8.8%) and 3 (+5.1%) |
| gates within `1 - √ka` of the axis only, corrected | mixed_vessels 4 (+10.0%), distending_walls 6 (+11.0%), flat_profile 0 (+5.5%) |
| profile held at zero on the walls, corrected | mixed_vessels 4 (+7.4%), distending_walls 2 (+6.4%) and 6 (+13.0%), flat_profile 0 (+7.5%) |

The offline refit is made in floating point and reproduces the corrected run within 0.2 point. The correction was taken out again (efb91e8).

### Filling the excluded bins

The excluded bins were filled from the two bins just outside them, with a constant level or a straight line, so that slow blood in the gap would count again. On mixed_vessels with the correction, the constant fill took probe 4 to -11.6% and probe 6 to -15.9%, and the straight line to -8.6% and -12.5%, because the bins beside the gap hold notch residual as well as blood. It was not kept.

### Exclusion only near the walls

The wall exclusion was applied only to gates within 4 gates of the nearer located wall, where the raw echo power of the development cases falls to the lumen level. With the correction, mixed_vessels 4 read +4.9% and distending_walls 6 -0.1%, but mixed_vessels 6 read -35.2%, mixed_vessels 3 -5.8% and distending_walls 0, 2 and 5 -10.8%, -7.6% and -6.2%. The mean frequencies of distending_walls 0 then read 0.3 to 2.0 bins low from the centre out to |r| = 0.6, far from any wall echo.

### CIC rounding

The averaged spectra of a run with no exclusion show why. The gate at the centre of distending_walls 0 holds a line at exactly 0 Hz with the Hann window shape (bins -1, 0 and 1 at 1,868, 7,069 and 1,807 in interval 160), about 20% of the blood power. It comes from the CIC stages, whose outputs are `acc >> h` and so carry a bias of about half an output LSB in both I and Q. Blood leaves the front end at only 0.7 to 8 LSB rms in many probes, and the notch, whose zero follows the moving wall and not 0 Hz, does not take the line out. A model run with each stage output rounded (`(acc + 2^(h-1)) >> h`) left 124, 401 and 108 in the same bins, while the gate 6 gates inside the proximal wall kept a wall line (5,924 in bin 0). With the exclusion steps unchanged, the rounding alone moved distending_walls 6 from +11.5% to +9.2% and no other probe by more than 0.8 point (table above), so on its own it changes no miss.

With the rounding, the exclusion can be limited to the gates near the walls. A first model run applied it only within 6 gates of the nearer located wall of each interval (4 gates, where the raw echo power reaches the lumen level, plus 2 for the placement of the located wall). The version that was then built (3ba0188) rounds every CIC stage output and gives each probe two lumen limits in the spectra store (offset 0x44), between which the bins near the wall frequency are kept. The host sets them 6 gates inside the mean located walls of intervals 2 to 11, so the store needs no new port. Probes outside 5% in two-cycle runs:

| case | rounding, 6 gates from the walls of each interval (model) | the same with the correction (offline) | rounding and lumen limits, as built |
|---|---|---|---|
| mixed_vessels | 3 (-8.5%), 4 (+5.8%) | 4 (+6.7%) | 3 (-8.5%), 4 (+5.8%), 6 (-5.2%) |
| distending_walls | none (-4.5% to +2.3%) | none (-3.0% to +3.4%) | none (-4.6% to +2.7%) |
| flat_profile | none (as in use within 0.1 point) | 0 (+8.7%), 3 (+5.1%) | none (as in use within 0.1 point) |

The built version leaves three probes outside 5%, as the rules in use do. The co-simulations of the front end and of the spectra store matched the model, and a lumen limit compare planted as `<=` in place of `<` failed the spectra co-simulation at once (`result slot 288 interval 5 power 25165728 freq -555`, expected `power 21757869 freq 185`). Out of context on grade 7 the front end reached 91.65 MHz with 2,422 logic cells, against 145.24 MHz and 2,057 cells in its out-of-context record, because the rounding adder sits in the stage output path (`stage[3].cic.out_i`, 10.91 ns). The spectra store gave 112.60 MHz and 4,938 cells against 103.47 MHz and 4,753 cells for the store in use, both runs made on this machine. The change was taken out again (7afef02). A rounding that costs no adder, by starting each moving sum at `2^(h-1)` instead of 0, and a reach that follows the located walls of each interval, as in the first model run, are the next steps.

### Not checked

The two-cycle runs hold one seed per case and score two cycles, so their errors differ from the full runs by up to 2.6 points (distending_walls 6, +11.5% against +8.9%). The fill, the 4-gate reach and the 6-gate reach were run once each, and the reach was tried at 4 and 6 gates only. The offline refits use the estimator traces and floating-point least squares, not the unit's arithmetic. The rounding alone was run on mixed_vessels and distending_walls, and with either reach on all three development cases. The 0 Hz line was read in the spectra of distending_walls 0 only. The out-of-context runs were made once, on the default seed. The nearer-wall rule was judged from the tracker traces and not run. The range variance of the correction was computed from the burst envelope and the CIC boxcars of the settings and was not measured on the generator.

## Interface wall and exclusion steps

The diameter outliers of the development cases in the run on d775887 (flat_profile probes 1, 2 and 6, mixed_vessels probe 5) came from the generator. When the wall echo was moved to the blood interface, the wall amplitude was made to fall as exp(-d / 0.12 mm) from the clutter level. That leaves the echo energy of 0.06 mm of wall instead of 0.7 mm, 10.7 dB less, while the tissue behind the wall kept its level. At 45 dB of clutter against 35 dB of tissue, the wall gate was then no brighter than the tissue speckle inside the wall search. The echo power of flat_profile probe 1, averaged over the run and taken relative to mid-lumen, shows this (expected walls at gates 18.2 and 46.2):

| gate | 10 | 11 | 14 | 15 | 17 | 18 | 47 | 48 | 51 | 52 |
|---|---|---|---|---|---|---|---|---|---|---|
| d775887 (dB) | 38.7 | 39.1 | 39.9 | 38.3 | 33.2 | 36.6 | 34.6 | 36.0 | 41.7 | 40.0 |
| interface scaled (dB) | 38.7 | 39.1 | 40.0 | 38.9 | 43.9 | 47.3 | 45.3 | 45.5 | 41.7 | 40.0 |

The locator took the tissue peaks near gates 14 and 48. The generator now scales the interface amplitude by 3.42, so that the wall layer returns the same echo energy as a uniform 0.7 mm layer at the clutter level. That is what the clutter level of a case stood for when the cases were written, and an arterial wall is brighter than the tissue around it. The echo still comes from the interface. The mean located walls of the outlier probes (gates, averaged over the scored results) moved as follows.

| probe | expected | d775887 | interface scaled |
|---|---|---|---|
| flat_profile 1 | 18.2, 46.2 | 14.32, 47.69 | 17.86, 47.42 |
| flat_profile 2 | 19.6, 44.1 | 17.47, 48.49 | 19.94, 44.92 |
| flat_profile 6 | 21.8, 41.4 | 21.19, 44.89 | 21.23, 41.39 |
| mixed_vessels 5 | 20.0, 44.5 | 15.02, 47.97 | 19.99, 44.69 |

The brighter wall raised every wall-to-lumen echo ratio by about 10 dB (on flat_profile from between 35.4 and 45.5 dB to between 45.7 and 56.1 dB), and with the old exclusion steps the full run on 37890c7 passed 25 of 32 probes. Its misses were flat_profile 0 and 6 (-6.7% and -7.4% with 1 and 0 bins), distending_walls 6 (+8.9% with 3), mixed_vessels 3 and 4 (-8.4% and +8.3%), and held_out 1 and 4. In a two-cycle run of that commit, the mean frequencies of flat_profile 6 read 1.2 to 2.0 bins low in the two gates inside each wall, which is the notch residual, and the flow of mixed_vessels 4 read 56% high in the fifth of the cycle with the least flow, which is slow blood lost in the excluded bins. To place the steps again, every development case was run for two cardiac cycles at each fixed width. Flow error by width, sorted by echo ratio:

| echo ratio (dB) | probe | 0 bins | 1 bin | 2 bins | 3 bins |
|---|---|---|---|---|---|
| 45.7 | flat_profile 3 | +0.5 | +6.2 | +18.4 | |
| 46.5 | flat_profile 1 | -0.9 | +2.5 | +10.4 | |
| 47.0 | mixed_vessels 5 | +0.2 | +2.4 | +10.0 | +18.5 |
| 47.9 | mixed_vessels 7 | -1.5 | +2.1 | +8.8 | +14.8 |
| 48.2 | flat_profile 7 | -3.5 | -1.8 | +3.2 | |
| 49.5 | flat_profile 2 | -1.0 | +0.6 | +4.8 | |
| 49.5 | flat_profile 4 | -2.4 | -0.7 | +2.6 | |
| 50.0 | flat_profile 5 | -2.5 | -1.2 | +3.4 | |
| 51.3 | mixed_vessels 2 | -3.0 | -0.9 | +4.0 | +8.1 |
| 51.6 | mixed_vessels 0 | -2.7 | -1.0 | +4.4 | +7.7 |
| 52.8 | flat_profile 6 | -6.8 | -3.6 | +2.0 | |
| 54.5 | distending_walls 4 | -5.4 | -2.6 | +5.9 | +3.7 |
| 56.1 | flat_profile 0 | -10.4 | -5.5 | +3.7 | |
| 58.7 | mixed_vessels 4 | -3.3 | -0.9 | +7.9 | +14.2 |
| 58.9 | mixed_vessels 1 | -5.4 | -3.3 | +1.0 | +3.0 |
| 59.6 | distending_walls 7 | -12.6 | -8.1 | +0.3 | +2.4 |
| 59.9 | distending_walls 3 | -13.4 | -9.9 | -2.5 | -0.7 |
| 62.7 | distending_walls 5 | -16.9 | -11.8 | -3.5 | -2.1 |
| 63.3 | distending_walls 1 | -13.8 | -10.5 | -4.4 | -2.4 |
| 64.5 | distending_walls 2 | -17.4 | -11.6 | -2.0 | +1.6 |
| 66.8 | distending_walls 6 | -15.2 | -9.5 | +1.2 | +11.5 |
| 67.7 | mixed_vessels 3 | -27.0 | -19.2 | -10.3 | -7.9 |
| 72.2 | distending_walls 0 | -28.6 | -19.7 | -4.0 | +0.8 |
| 76.7 | mixed_vessels 6 | -52.6 | -34.2 | -5.5 | -0.7 |

The steps now sit where the best width changes, at 48, 55 and 60 dB, 4 to 6 dB below the steps found with the uniform wall. The explanation is that the interface echo sits at the lumen edge and reaches more lumen gates at the same peak ratio, but that was not measured on its own. Two probes do not follow the echo ratio. mixed_vessels 4 (58.7 dB) wants 1 bin where mixed_vessels 1 (58.9 dB) wants 2, and distending_walls 6 (66.8 dB) wants 2 where its neighbours want 3. Both are 10 mm vessels at 60° and 4 to 5 MHz, whose mid-lumen mean frequency (over 8 intervals) falls to 2.1 and 1.4 bins in diastole against 2.3 to 4.2 bins for the other probes with 2 or 3 bins, so the excluded bins take their slowest blood. No step in echo ratio alone can serve them, and a cap from the diastolic frequency would rest on these two probes. Their misses stay.

mixed_vessels 3 (4 mm at 45° and 8 MHz) misses for another reason. Its mean frequencies read 0.52 to 0.85 bins low in every gate from 25 to 39, 3.4% of the centre frequency, and the error falls from -27% to -7.9% as the width grows to 3 bins without reaching zero. A parabolic profile averaged over a sample volume keeps its shape and loses a constant, here set by the 0.4 mm beam across a 2 mm radius, so the fit reads the flow low by twice that fraction, about 7%. A two-cycle run of a local build with the beam σ halved to 0.2 mm and 3 bins forced cut the offset to 0.07 to 0.24 bins, about a quarter, as the square of the beam width predicts, and read the flow of this probe +3.9%. The other probes of that run do not compare, because the narrower beam also changes their clutter. The loss is a property of the beam and the vessel size, and none of the processing settings can take it out.

Many probes now run with the notch gain at its limit of 65,535, because their lumen leaves the front end at 0.7 to 8 LSB rms. mixed_vessels 6 (0.7 LSB) passes at -2.7%, so no miss was traced to it.

With both changes the run on 1fd8b62 passes 29 of 32 probes, and held_out passes all eight. The steps were committed (763c580) before the held_out results of the run on 37890c7 were printed, and no held_out trace was read. The three misses are mixed_vessels 3, mixed_vessels 4 and distending_walls 6, for the causes above. The largest diameter errors left are held_out 5 (+14.0%, +18.2% before), flat_profile 3 (+9.8%) and distending_walls 2 (+7.1%). Flow and diameter error per probe, before the changes (d775887), with the scaled interface alone (37890c7) and with the new steps (1fd8b62):

| scenario | probe | flow error, d775887 | flow error, interface energy | flow error, final | diameter error, d775887 | diameter error, final |
|---|---|---|---|---|---|---|
| distending_walls | 0 | +2.1% | +1.1% | +1.1% | +0.2% | +0.2% |
| distending_walls | 1 | -6.1% | -4.9% | -2.9% | -3.6% | -5.2% |
| distending_walls | 2 | -3.7% | +0.7% | +0.7% | +7.1% | +7.1% |
| distending_walls | 3 | -4.8% | -3.1% | -3.1% | +4.3% | +4.8% |
| distending_walls | 4 | -1.3% | -3.0% | -3.0% | +3.5% | +2.5% |
| distending_walls | 5 | -5.2% | -4.1% | -2.6% | +1.6% | +1.7% |
| distending_walls | 6 | -3.4% | +8.9% | +8.9% | -1.2% | -1.3% |
| distending_walls | 7 | -3.2% | -0.2% | -0.2% | +1.5% | +1.5% |
| flat_profile | 0 | -3.1% | -6.7% | +3.3% | +1.5% | +1.4% |
| flat_profile | 1 | +4.3% | -1.5% | -1.5% | +19.2% | +5.6% |
| flat_profile | 2 | +3.0% | -0.9% | +0.8% | +26.7% | +2.0% |
| flat_profile | 3 | +0.6% | -1.3% | -1.3% | +2.1% | +9.8% |
| flat_profile | 4 | +3.2% | -2.9% | -1.2% | +10.8% | +2.1% |
| flat_profile | 5 | +0.9% | -2.7% | -1.4% | +7.3% | +0.6% |
| flat_profile | 6 | +5.3% | -7.4% | -3.9% | +21.0% | +2.9% |
| flat_profile | 7 | -1.0% | -3.7% | -2.0% | -0.2% | -0.2% |
| held_out | 0 | -1.7% | -1.4% | -1.4% | -2.6% | -2.6% |
| held_out | 1 | -1.2% | -5.5% | -3.5% | -0.6% | -0.6% |
| held_out | 2 | -2.1% | -1.1% | +0.5% | +1.8% | +2.0% |
| held_out | 3 | +1.3% | -1.3% | -1.3% | +7.1% | +1.5% |
| held_out | 4 | -6.6% | -6.4% | -4.3% | +3.1% | +3.1% |
| held_out | 5 | +5.8% | +2.0% | +2.0% | +18.2% | +14.0% |
| held_out | 6 | -0.0% | +1.6% | +1.6% | +8.5% | +4.1% |
| held_out | 7 | -1.4% | -4.1% | +2.3% | +2.1% | -1.5% |
| mixed_vessels | 0 | -0.6% | -3.1% | -1.3% | -0.0% | -0.0% |
| mixed_vessels | 1 | -1.1% | +0.7% | +0.7% | +0.6% | +0.7% |
| mixed_vessels | 2 | -0.4% | -2.8% | -0.8% | +2.9% | +3.0% |
| mixed_vessels | 3 | -6.4% | -8.4% | -8.4% | -2.4% | -2.4% |
| mixed_vessels | 4 | -1.0% | +8.3% | +8.3% | -2.0% | -2.0% |
| mixed_vessels | 5 | +3.5% | +0.1% | +0.1% | +34.6% | +0.9% |
| mixed_vessels | 6 | -0.2% | -2.7% | -2.7% | +1.3% | +1.3% |
| mixed_vessels | 7 | +3.0% | -2.1% | -2.1% | +4.4% | +5.1% |

## Earlier causes and fixes

These causes were found on the three development cases with the uniform 0.7 mm wall layer of the first generator.

The first runs could not start, because the generator wrote the gate delay in samples while the front end counts it in stage 4 outputs. Every case asked for a delay of 1,054 to 1,310, beyond the legal 1,023, and its gates ran past the pulse interval. `fit_receiver` now centres the vessel axis on gate 32 in stage 4 outputs, counting the CIC group delay and half the burst, and refuses a probe whose 64 gates do not fit the interval. The cases were regenerated.

With the reset processing settings the errors ran from -10% to +35%. The traces showed three causes, each fixed by a processing setting.

1. Blood left the CIC at about 6 LSB rms against a wall at 10,000, so with the reset notch gain of 4 and power shift of 8 the bank held 0 to 10 per bin and the mean frequency came from a handful of counts. The driver now sets the notch gain from the raw lumen echo power so that the lumen leaves the notch at about 2,000 LSB rms, uses a power shift of 6, and sets the noise threshold to three times the median lumen bin.
2. With weights from Doppler power the fit follows the bright centre and overshoots at the lumen edge, where the gates hold a mix of blood and wall. Equal weights (`WEIGHT_SHIFT` 31) took 2 to 7 points off the overestimates.
3. The reset wall exclusion of 2 removes the wall bin and one bin on each side. At 40 to 50 dB of clutter those bins hold the slow blood of the near-wall gates, so their mean frequencies read high and the flow 9 to 13% high. At 60 dB they hold the notch residual, and without them the flow reads up to 20% low. The host now picks 0 to 3 bins from the wall-to-lumen echo ratio, which it reads from the echo power block. The third level (above 64 dB) was added after the first full run, where mixed_vessels probe 3 (4 mm, 60 dB clutter) missed at -5.6% with 2 bins.

One more miss came from the wall locator, which took a tissue speckle peak 10 gates outside the proximal wall in half of the intervals of flat_profile probe 4 (diameter 9.26 mm for 7 mm). The peak search is now bounded to the expected vessel around gate 32.

One-cycle runs of mixed_vessels, flow error per probe:

| Settings | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| reset processing settings | +13.4 | +10.1 | -9.3 | +6.0 | +11.5 | +9.0 | -5.5 | +28.7 |
| gain, power shift and threshold | +12.8 | +3.8 | +19.4 | -7.0 | +12.5 | +12.6 | -2.0 | +23.8 |
| and equal weights | +8.1 | +2.1 | +9.2 | -4.7 | +10.1 | +13.4 | -2.2 | +16.1 |
| and no wall exclusion | -0.4 | -3.1 | +1.6 | -17.5 | -2.0 | +0.5 | -20.0 | +3.1 |
| and exclusion from the echo ratio, bounded wall search | -0.6 | +2.0 | -0.1 | -4.7 | -2.0 | +0.4 | -2.2 | +3.1 |
| exclusion of 3 bins on every probe | +12.3 | +4.4 | +14.6 | -1.9 | +18.2 | +20.5 | +3.6 | +22.3 |

The last row shows why the width follows the clutter: 3 bins suit only the two probes with 60 dB of clutter. Four other changes were tried on the same case and kept out, because none moved the errors by more than their spread: stage 3 and 4 lengths of 1 (a shorter sample volume), a 2-cycle burst, a power floor at a quarter of the lumen power, and an averaging shift of 4.

The diameter stays high by 1% to 23%. The locator takes the echo power peak of each wall, which lies inside the 0.7 mm wall layer of the generator and not at the lumen edge, and because the wall is made of random scatterers the peak falls wherever the speckle is brightest. The traces show the lumen centre up to a gate away from the midpoint of the two peaks, on either side. The flow suffers much less than the area, because the fitted profile falls to zero across the extra ring, but the error grows as the vessel shrinks: the 4 mm vessels carry the largest flow errors. This is the behaviour of wall location by echo power on this wall model and not a fault of the locator arithmetic.

## Notch residual with two trackers

The distending-wall case runs a second clutter notch beside the one in the chain, fed with the same gate records. Its `CONTROL.follow` is off and both host wall positions follow the proximal wall that the locator finds, so both of its trackers take the proximal wall frequency. That is the closest the notch model comes to one tracker per probe. A tracker sitting midway between the walls would leave half the frequency error at each wall, so the single-tracker column overstates its distal residual and understates its proximal one. The table in the results gives the residual wall power in the gates around each wall, relative to the blood power in the middle of the lumen.

At the distal wall, where the single notch is off by twice the wall's Doppler shift, the two trackers leave 9 to 22 dB less residual in the three gates around it (for example probe 2 at gate offset -1: +12.6 dB against +28.8 dB). At the proximal wall both notches are the same by construction. Even with two trackers the residual in the three lumen gates next to each wall stays 0 to 23 dB above the mid-lumen blood, because the wall echo of this generator decorrelates as the wall scatterers move through the sample volume, which a first-order notch at pole radius 0.95 cannot follow. The wall exclusion in the estimator removes what is left near the wall frequency, and with it the flow of this case is within 5% on every probe but probe 6, whose slow diastolic blood the 3 excluded bins also remove.

## Angle

distending_walls holds each vessel at 60° (even probes) and 45° (odd probes), with the angle modelled in the generator by the geometry of the beam and the flow. mixed_vessels has the 7, 4 and 10 mm vessels at both angles as probes 0 and 1, 2 and 3, 4 and 5. The diameter uses sin θ and the velocity cos θ from the `ANGLE` register, and the pairs in the table agree within the spread of the other probes. The 60° probes average +1.4% and the 45° probes -2.3% over the two cases. The three misses (two at 60°, one at 45°) come from the blood frequency and the vessel size, not from the angle. A diameter taken along the beam without sin θ would have read the flow 33% high at 60° and 100% high at 45°.

## Not checked

The numbers in the results come from the run on the commit it names. The table of flow error by width comes from two-cycle runs on 37890c7 with the width forced from the first pulse, not from full runs with the calibration. Each case was run with one generator seed, so the echo ratios and located walls carry the speckle of one set of scatterers, and the steps at 48 and 55 dB sit between probes whose echo ratios differ by only 0.3 and 1.6 dB. A second seed was not run. That the interface wall reaches more lumen gates than the uniform wall is inferred from the lower steps and was not measured. The cause of the held_out 5 diameter (+14.0%) is not known, because its traces were not read. The pass timing of the system model (the pass of interval m starting two pulses after the fire of pulse 32m+32) is an assumption that stands for the corner turn's SDRAM timing. The single-tracker residual is the proximal-wall version described above, not a tracker between the walls.
