Floorplan
---------

The logic is placed by nextpnr's static placer without regions. The spectra
bank's block RAMs are fixed before placement, because the placer spread them
along their rows and the trees that feed them became the longest and most
congested nets. Everything else, the other 115 block RAMs, the multipliers
and the PLLs included, is left to the placer, apart from the PLLs' corners,
which ``BEL`` attributes in ``clock_reset`` fix.

The die of the LFE5U-85F is 126 columns by 95 rows of tiles. Its 208 block
RAM sites (``DP16KD``) lie on four rows, Y22, Y46, Y70 and Y82, with 52 sites
each between columns 4 and 120. The front ends and the ADC receivers sit in
the upper third next to their ADC banks, the SDRAM controller in the lower
left corner next to bank 6 and the host side in the lower right corner next
to bank 3. The gate stream crosses from both edges to the centre through the
registered stages of the collector, which the front-end section states.

Block RAM placement
~~~~~~~~~~~~~~~~~~~

``flow/ram_placement.py`` runs inside nextpnr before placement and sets the
``BEL`` of each RAM that it finds by its hierarchy name. The present
settings are:

======================  ===========================================  ====================================================
RAMs                    Sites                                        Reason
======================  ===========================================  ====================================================
spectra bank, 64        rows Y46 and Y70, two quarters of 16         each read group of four RAMs and each quarter of 16
                        neighbouring sites on each row, from the     sits together, in the middle of the die next to the
                        ninth site of the row                        spectra store
======================  ===========================================  ====================================================

The script fails, and with it the run, if it does not find exactly 64
spectra bank RAMs (``spectra.bank.blocks[n].memory.0.0``). When you rename
the hierarchy, change the pattern at the top of the script.

The tile buffer's 32 RAMs are left to the placer, which spreads them over
the rows at Y70 and Y82. Fixing them on the first 32 sites of Y82 pushed
other RAMs onto Y22, the front ends' delay lines away from their logic, and
routing at grade 7 diverged in the front ends (grade 7 record, run 17). The
read address reaches the RAMs through a register near the ring and a copy
per group of four instead, so a spread group still meets ``clk_sdram``.

Regions
~~~~~~~

``flow/floorplan.py`` runs ``flow/ram_placement.py`` first, so the spectra
bank's block RAMs are fixed as above, and then binds the edge units to four
regions next to their banks. The ADC banks are 7 on the left edge and 2 on
the right edge (rows 26 to 44), the SDRAM bank is 6 on the lower left edge
and the USB and I2S banks are 3 on the lower right edge. The shared units of
the centre are left free. A region does not keep other cells out, so the
placer can still fill its spare sites with the centre's logic.

Each region is sized for at most half of its logic sites and about 85 % of
its free block RAM sites, counted on the synthesized netlist. The script
counts each region's sites (the fixed spectra bank RAMs taken out), prints
its bound cells against them and stops the run when a region cannot hold its
cells. The figures below are those of the netlist of the grade 7 paths'
changes (design review, "Timing at grade 7").

==============  ===================  ===========================================  ======================================
Region          Columns, rows        Cells                                        Bound cells of sites
==============  ===================  ===========================================  ======================================
``left_edge``   0 to 50, 0 to 55     receive front ends of probes 0 to 3, left    LUT 9,576 of 19,600, FF 8,634 of
                                     ADC                                          19,600, EBR 24 of 29, MUL 8 of 44
``right_edge``  76 to 126, 0 to 55   receive front ends of probes 4 to 7, right   LUT 9,576 of 19,600, FF 8,634 of
                                     ADC                                          19,600, EBR 24 of 32, MUL 8 of 40
``sdram``       0 to 44, 58 to 94    the logic of the corner turn (``memory``)    LUT 3,043 of 11,352, FF 3,143 of
                                     but its download FIFO                        11,352, no EBR
``host``        88 to 126, 56 to 94  host side and audio output                   LUT 3,672 of 10,360, FF 3,504 of
                                                                                  10,360, EBR 3 of 27, MUL 2 of 15
==============  ===================  ===========================================  ======================================

The corner turn's 35 block RAMs are not bound. Next to bank 6 the rows Y70
and Y82 have 27 free sites, because the spectra bank takes 16 sites of Y70
there, and the tile buffer RAMs are left to the placer as before. The read
side of the corner turn's download FIFO (read pointer, write pointer
synchronizer, empty flag and storage), the two gates of the capture empty
flag and read strobe and the ``clk_usb`` half of the download reset crossing
belong to the host region, because the command parser decides on the empty
flag in every ``clk_usb`` cycle. Left free, they were placed beside the
corner turn and the empty flag reached the parser through 6.2 ns of routing.
The write side of the FIFO is left free, and the ``clk_sdram`` half of the
crossing belongs to the SDRAM region. The host region reaches down to row 56
so that it holds the multiplier row at Y58, which the audio output's two
multipliers need.

With these regions the static placer legalises the whole design at both
grades, and router1 routes it with every clock met on most seeds. Router2
converged on the netlist of the grade 7 path changes only with the regions,
and on the netlist with the frequency switch it diverged on most seeds with
or without them, where router1 converged on the same placements, so router1
is the default (grade 7 record, runs 22 to 28). On many seeds the strict
legalisation of the logic cells never ends, mostly because of the audio
output's cells in the host region (grade 7 record, run 29), so
``flow/pnr.sh`` stops and fails a run that has stayed in it for
``LEGALISE_LIMIT`` minutes (30), and a run on another seed is the remedy.

Each half of the download reset crossing joins the two resets with an OR of
its own, which lies in the region of that half, so neither reset runs to the
other region and back. The reset request of each ADC (``clocks.adc_left_request``
and ``clocks.adc_right_request`` with their last stages) belongs to the edge
region of that ADC.

An earlier set of regions (the edge regions 39 columns wide, both lower
regions from row 64) could not be legalised at 88 % of the LUT sites.
Counted against this netlist, its left region had exactly as many free block
RAM sites as the left front ends have RAMs (24), its SDRAM region 24 sites
for the corner turn's 35 RAMs, and its host region no multiplier site for
the audio output's two multipliers.

Choosing a floorplan
~~~~~~~~~~~~~~~~~~~~

The make variable ``PNR_FLOORPLAN`` names the script that ``flow/pnr.sh``
gives to nextpnr through ``--pre-place``. It is ``flow/floorplan.py``, the
regions with the RAM placement, by default. ``make pnr
PNR_FLOORPLAN=flow/ram_placement.py`` fixes only the spectra bank's RAMs,
and ``make pnr PNR_FLOORPLAN=`` places with no script at all. The
stamp of the place-and-route stage hashes both scripts and the choice, so a
change of either reruns the stage.

Each run writes the tile of each placed cell to ``placement.txt`` and the 500
longest predicted nets to ``long_nets.txt`` before routing, so a run whose
routing diverges still shows where its cells went. ``make pnr`` draws the
placement into ``build/top/placement.png``. Read the picture and the long
nets before you move a group of RAMs, and record the run in the place and
route record with its commit, its seeds and every clock, as the runs there
do.

Whether a placement routes at this size used to depend on the front ends,
whose 34,000 cells and delay line RAMs fill the upper third of the die. Their
register bus and their mode words now travel on chains of hops from probe to
probe (interface specification, "Register bus"), which took most of their
routing overuse away, and the congestion at grade 7 now lies mostly in the
notch, the profile fit and the spectra store. The grade 7 record gives the
runs, their seeds and the placement of the first run that met every clock at
grade 7.
