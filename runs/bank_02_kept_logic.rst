Bank outline from the placed area
=================================

The first outline took the synthesized cells (3,261 um2) times 1.15 as the
placed area, plus four SRAMs of 234 um2 each, at 54%. That gave a core of
93.2 x 93.4 um. The placed bank came out at 57.3%::

    place: 24260 cells, 4000.8 um2 of cells, 55.3 um2 of taps, 936.3 um2 of SRAM
    FAIL utilization: 57.3% of a 93.2 x 93.4 um core, target 54 +/- 2

Scan flops alone add 0.073 um2 to each of the 6,013 registers (13.5%), and
port buffers, timing-driven sizing and taps add the rest. Placed cells and
taps came to 1.24 times the synthesized cells, so the floorplan now grows the
synthesized area by 1.25.

=====================  ===============  ===============
figure                 growth 1.15      growth 1.25
=====================  ===============  ===============
core                   93.2 x 93.4 um   96.3 x 96.4 um
die                    95.4 x 95.6 um   98.5 x 98.6 um
utilization            57.3%            53.6%
setup WNS (ideal)      +85.7 ps         +33.6 ps
tightest routing area  129%             121%
=====================  ===============  ===============

The RTL changed between the two runs (20,879 to 21,067 synthesized cells),
so the slack does not compare. The clock tree, hold buffers and routing will
add more area. The outline is derived again from the placed area of the run
that follows them.
