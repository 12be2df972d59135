# Growth of the units for the frequency switch

The requirement says that the per-probe frequency switch grows the front ends and the sequencers by under a tenth, and the frequency switch section of the specification bounds it as a LUT4 count with the second frequency below 1.1 times the count without it. Both units already carried `FREQ1`, the select and burst bank 1, so the cost was measured by building each unit without them. `rx_front_end` and `tx_sequencer` have a parameter `SECOND_FREQUENCY` (default 1). At 0 the front end has no `FREQ1` and no select (both registers read as 0 and the select is tied to 0), and the sequencer builds only bank 0 of its program RAM.

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 7 --out-of-context --placer static --freq 85` on the default seed, with `make ooc-front-end` (parameter 1) and `make ooc-front-end-single` (parameter 0) on a copy of commit b9d9aa5. The column "before" is the same run on a copy of b1eb102, the tree before the switch work, whose units have no parameter.

## Front end and sequencer

| Unit | Build | LUT4 | CCU2C | TRELLIS_COMB | FF | DP16KD | MULT18X18D | Fmax, grade 7 |
|---|---|---|---|---|---|---|---|---|
| rx_front_end | before (b1eb102) | 1,318 | 295 | 2,074 | 1,840 | 6 | 2 | 148.59 MHz |
| rx_front_end | `SECOND_FREQUENCY=1` | 1,319 | 295 | 2,075 | 1,840 | 6 | 2 | 153.19 MHz |
| rx_front_end | `SECOND_FREQUENCY=0` | 1,218 | 295 | 1,974 | 1,740 | 6 | 2 | 152.67 MHz |
| tx_sequencer | before (b1eb102) | 45 | 19 | 101 | 143 | 1 | 0 | 165.37 MHz |
| tx_sequencer | `SECOND_FREQUENCY=1` | 45 | 19 | 101 | 143 | 1 | 0 | 165.48 MHz |
| tx_sequencer | `SECOND_FREQUENCY=0` | 45 | 19 | 101 | 141 | 1 | 0 | 160.69 MHz |

| Unit | LUT4 with / without | Growth in LUT4 | Growth in FF | Growth in TRELLIS_COMB |
|---|---|---|---|---|
| rx_front_end | 1,319 / 1,218 | 8.3 % (limit 10 %) | 5.7 % | 5.1 % |
| tx_sequencer | 45 / 45 | 0 % | 1.4 % | 0 % |

Both units meet the bound, the front end with 21 LUT4 to spare (1.1 × 1,218 = 1,339.8). Neither needs another block RAM or multiplier for the second frequency, because the DDS table is shared by both words and the two burst banks of 512 words fill one DP16KD of 1,024 words.

The 100 flip-flops of the front end are the shadow and active copies of `FREQ1` (64), the shadow and active select (2), and the 32 of the DDS step register. Without a select the step always holds the active `FREQ0`, and the netlist of the build without it carries one register for both. The 101 LUT4 are the step multiplexer between the two words and the read-back of `FREQ1`, `FREQ_SELECT` and their active copies. The sequencer keeps the bank bit and one more bit of the host address, and its bank choice is absorbed into the RAM address.

With the parameter at 1 the front end differs from b1eb102 by one LUT4, because the `FREQ1` and select registers moved into a generate block, and the sequencer synthesizes to the same counts. The Fmax figures of the three builds lie within 5 MHz of each other, which is within the spread that other seeds of the same netlist have shown for this unit (`runs/ooc_front_end.md`).

## Units changed downstream

The spectra store, the profile fit and the audio output were changed for the switch. They were run with `make ooc-spectra_store`, `make ooc-profile-fit` and `make ooc-host-sample` on copies of the trees named in the table. The audio output has two clocks and is timed inside the host `clk_sample` bench (`host_sample_bench`, `clk_sample` at 85 MHz and `clk_audio` at 20 MHz), and its own size comes from `synth_ecp5 -nowidelut -top audio_output` with `stat`.

| Unit | Tree | LUT4 | CCU2C | TRELLIS_COMB | FF | DPR16X4 | DP16KD | MULT18X18D | Fmax, grade 7 |
|---|---|---|---|---|---|---|---|---|---|
| spectra_store | before (b1eb102) | 3,353 | 410 | 4,753 | 5,047 | 60 | 66 | 3 | 103.47 MHz |
| spectra_store | after (b044d5b) | 3,416 | 410 | 4,780 | 5,060 | 54 | 66 | 3 | 108.11 MHz |
| profile_fit | before (b1eb102) | 5,444 | 649 | 7,334 | 6,081 | 57 | 7 | 4 | 107.15 MHz |
| profile_fit | after (b044d5b) | 5,359 | 633 | 7,213 | 5,881 | 57 | 7 | 4 | 104.87 MHz |
| audio_output | before (b1eb102) | 2,192 | 240 | | 2,340 | 8 | 2 | 2 | synthesized only |
| audio_output | after (b9d9aa5) | 2,371 | 244 | | 2,454 | 8 | 2 | 2 | synthesized only |
| host_sample_bench | before (b1eb102) | 6,075 | 640 | 7,693 | 5,079 | 8 | 3 | 4 | 89.68 MHz (`clk_sample`), 124.88 MHz (`clk_audio`) |
| host_sample_bench | after (b9d9aa5) | 6,267 | 644 | 7,897 | 5,193 | 8 | 3 | 4 | 89.48 MHz (`clk_sample`), 132.24 MHz (`clk_audio`) |

The spectra store keeps the select in place of the 4-bit generation in each of its 32 verdicts, which frees six distributed RAM cells, and the 63 more LUT4 come with the restart-pending update and the select path. The profile fit lost its mode-load restart, which held a 32-bit change interval per probe, so it shrank by 200 flip-flops and 85 LUT4 although it gained `FLAGS` bits 9 and 10 and the skipped fit. The audio mute adds 114 flip-flops (eight 8-bit counts, the first-record flags and the 42-bit register stage in front of the direction split) and 179 LUT4.

Every unit still meets 85 MHz on grade 7. The host bench had only 5 % to spare before the change and has the same now. Its worst `clk_sample` path runs in the event detector (`events.next_quiet`), not in the audio path.

An intermediate version of the profile fit (b9d9aa5, with the mode-load restart kept beside the new one) reached 91.99 MHz, on a path from the job step decode into the divider width register. The version kept (b044d5b) is back at 104.87 MHz.

## On the tree with the rounded CIC stages

The CIC stages round half to even since commit 8b33d58, which added about 146 LUT4 to each front end whatever the parameter. `make ooc-front-end` and `make ooc-front-end-single` were run again on the merged tree of 9a22811, on a machine with a load average of 20 to 30:

| Unit | Build | LUT4 | CCU2C | TRELLIS_COMB | FF | DP16KD | MULT18X18D | Fmax, grade 7 |
|---|---|---|---|---|---|---|---|---|
| rx_front_end | `SECOND_FREQUENCY=1` | 1,434 | 297 | 2,194 | 1,842 | 6 | 2 | 135.24 MHz |
| rx_front_end | `SECOND_FREQUENCY=0` | 1,371 | 297 | 2,131 | 1,742 | 6 | 2 | 152.56 MHz |
| tx_sequencer | `SECOND_FREQUENCY=1` | 45 | 19 | 101 | 143 | 1 | 0 | 165.37 MHz |
| tx_sequencer | `SECOND_FREQUENCY=0` | 45 | 19 | 101 | 141 | 1 | 0 | 160.69 MHz |

The second frequency now costs the front end 63 LUT4 (4.6 %), 100 flip-flops (5.7 %) and 63 logic cells (3.0 %), and the sequencer two flip-flops (1.4 %), each under a tenth. Synthesis shared the step multiplexer with the rounding logic differently, so the LUT4 difference fell from 101 to 63. The lower Fmax of the build with the second frequency is one placement on one seed, and both builds keep more than 50 % above 85 MHz.

## Not checked

Only the default seed was placed, and nextpnr reports no hold figure in these out-of-context runs. The units were not placed together in the whole design, and the design with the switch has not been placed and routed at grade 7, which the frequency switch checks ask for (F26). The growth was measured on the LUT4 count that yosys reports, as the specification states it, and the counts after packing (TRELLIS_COMB) are given beside it.
