Bank rebuilt from the changed RTL
=================================

The bank RTL changed after run bank_08_scan_enable, so the bank was built
again from synthesis with ``make bank-final`` (synthesis to GDS in under two
minutes) and signed off whole. The stage reports::

    place: 24780 cells, 4026.6 um2 of cells, 45.9 um2 of taps, 936.3 um2 of SRAM
    cts: after repair at SS, setup WNS 35.6 ps, TNS 0.0 ps, hold WNS 15.8 ps, TNS 0.0 ps
    route: global routes with an overflow of 0
    route: 0 markers left by the router
    eco: routed at SS, setup WNS 65.0 ps, TNS 0.0 ps, hold WNS 31.7 ps, TNS 0.0 ps
    eco: routed at FF, setup WNS 278.6 ps, TNS 0.0 ps, hold WNS 7.8 ps, TNS 0.0 ps
    eco: nothing to mend
    finish: 26011 cells (4207.3 um2), 1575 taps, 144000 fillers
    PASS trunk layers: 98.92 % of 2518.3 um on M5/M6

Nothing was left for the ECO stage, which writes the routed layout through
unchanged. Sign-off passed placement, grid, macros, DRC (no marker outside
the stock rules), LVS, parasitics, corners, slack, electrical, clocks, sdc,
constrained, exceptions and crossings. Its routing check was killed once
with the machine out of memory and passed when run again alone.

=========================  ====================  ====================
figure                     bank_08_scan_enable   bank_09_rebuilt
=========================  ====================  ====================
placed cells               25,750                26,011
utilization                55.6%                 55.3%
setup slack, SS            +55.5 ps              +79.1 ps
hold slack, FF             +9.4 ps               +9.5 ps
mean clock arrival, SS     226.6 ps              215.2 ps
clock skew                 18.9 ps               18.6 ps
port skew                  11.4 ps               13.1 ps
clock slew at TT           33.1 ps               28.6 ps
trunk on M5 and M6         98.9%                 98.9%
=========================  ====================  ====================

The run is not signed off. The bench still does not build, so bench,
coverage, mutants, gatesim, power and IR drop did not run, and the bank's
static IR drop is unchecked. Equivalence and the RTL check fail on the 4,640
registers behind the inferred clock gates, whose test enable the scan stage
ties to ``test_mode``: a copy of the sign-off configuration that also holds
``test_mode = 0`` passed equivalence on this layout (6 of 6 items, 46 s). The
record check still wants a row in ``runs/signoff.csv``.
