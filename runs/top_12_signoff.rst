Sign-off of the routed top
==========================

The first whole sign-off run of the routed top (on the bank's final views of
that time) passed slack, DRC and LVS, but three checks failed on cells that
sign-off cannot time. Its slow corner reads the graded RVT and LVT views
only, as synthesis maps, while placement and repair had taken 1,051 cells
from SLVT::

    fail arcs/SS: 312 arcs or checks are missing from this corner's Liberty
    fail views: 60 cells or macros on signal nets have no Liberty view: AND2x2_ASAP7_75t_SL, ...
    fail clock/func: 875 register clock pins have no clock
    fail port_buffers: 1 ports meet logic with no buffer or pad between: l2_valid

The port check counted the SLVT buffer in front of ``l2_valid`` as logic. The
scan stage now moves every SLVT cell to its LVT twin, and the later stages
bar SLVT, so the top has none.

The next partial run found the test mode tree too slow at its clock gates::

    fail slew/func/SS: 17 pins over; worst rebuffer14/A 0.2101 ns (at most 0.15)

Case analysis holds ``test_mode`` at 0, and repair leaves constant nets
alone, so nothing had mended that tree since the scan stage built it on
40 um bins. Its bins are now 20 um with BUFx4 leaves, and the tree stage
repairs it with the case lifted and a fifth of the limit in hand. A first
try that also repaired it on global routes buffered 4,158 nets that cross
the banks (``Found 4515 net(s) into or over blocks that need sharper edges``)
and lost 70 ps of setup, so the route stage does not.

==========================  ==============  ==============
figure                      first run       last run
==========================  ==============  ==============
SLVT cells                  2.8 %           0 %
setup slack, SS             +69.6 ps [1]_   +16.1 ps
hold slack, FF              +10.3 ps        +10.1 ps
slew over the limit         17 pins         0
clock latency, mean         432 ps          460 ps
clock skew, top registers   37 ps           21 ps
DRC markers (judged)        0               0
IR drop VDD / VSS           not run         2.04 % / 2.08 %
==========================  ==============  ==============

.. [1] With the SLVT paths untimed.

The last run also took newer RTL and the bank's later final views (die
451.8 x 235.4 um). It ended with 26 checks passed and these failed::

    FAIL  gatesim  0 of 24 items passed: vsc_bank.sv:295: Assertion failed in vsc_tb.dut.u_u_bank3.busy_exact
    FAIL  ir       fail drop/VDD: 2.0426 % (at most 2), 14.3 mV at u_bank4 (75.357, 53.373)
                   fail drop/VSS: 2.0816 % (at most 2), 14.6 mV at u_bank7 (391.581, 53.757)
    FAIL  levels   vsc_bank: build/signoff/vsc_bank/report.json says FAIL
    ERROR record   runs/signoff.csv has no row for the top

The gate-level failure is the bank's own assertion, in the synthesized and
the final netlist alike. The drop is worst under the south row of banks,
each of which draws 33.1 mW in its own run against about 15 mW in the plan,
282.6 mW in all; the grid and its bumps are the floorplan stages' and were
not changed here. The run used the structure, crossing and supply-source
entries and the ``test_mode`` hold that the configuration still lacks, and
a name of its own, so that it did not clear another run's folder.
