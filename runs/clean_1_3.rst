Release 1.3 from a clean checkout
=================================

Run clean_1_3 is one ``make signoff`` from a clean clone of commit f3adf53,
with ``build/`` empty, which now ends with ``make release`` in the same build.
Two earlier attempts on the way to that commit failed, and their causes were
fixed first.

First attempt
-------------

The first ``make signoff``, at commit d4d9e2f, signed off the bank and failed
the top on one item::

    SIGNOFF PASS vsc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack        41 of 42 items passed, 158 s
            fail min_period/func/SS: -0.004739 ns (at least 0), u_bank0/clk; 8 of 8 endpoints miss, by 0.03791 ns in all
    SIGNOFF FAIL vsc_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The bank view that the top reads gives the bank's clock pin a minimum period
from the bank's worst internal path. The view was timed with the layout
tool's own extraction, which reads that path 17 ps below sign-off (run
timing_correlation_1_3), and with the bank closed at the new 10.5 ps floor
the period came to 1.0047 ns. The views now read the bank's final
extraction, from the open extractor, ahead of the constraints (commit
11ac382): the minimum period is 0.9886 ns.

The own checks that ran before the attempt was stopped gave, on that
layout: four-state reset PASS, SLVT 0.00%, insertion 549.5 ps and skew
39.1 ps, trunk layers 98.97% and 98.81%, idle power 11.0%, 9.3% and 9.3% at
SS, TT and FF, and a flat setup miss of -3.8 ps from the core reset
synchronizer to ``lane_active``, a port path whose budget counts from the
mean register arrival. The own scan check would have failed on the bank,
since it still read the scan stage's chain list, without the spare flops
that the placement stage splices in (fixed in commit c9c4bcf).

Second layout
-------------

With the new bank views the top was laid out again in a scratch folder. The
new placement gave a different tree: the spine's registers at a mean of
528.7 ps against 482.5 ps, and the own clock check read 610.5 ps of
insertion at a bank register of ``u_bank1``, past the 595 ps cap. Every top
clock buffer was RVT. The 156 buffers that drive no register now go to LVT
as soon as the tree is built (commit f3adf53). On that layout sign-off's
``slack``, ``electrical``, ``clocks`` and ``sdc`` checks passed with setup
+10.9 ps and hold +11.3 ps, the own clock check read 504.9 ps of insertion
and 54.6 ps of skew, and flat setup was +5.1 ps on
``u_flush_control.drained_q``.

The route stage's setup repair on that layout inserted 4,997 buffers, where
global routing had left setup at 7.1 ps, below the stage's 10 ps margin, so
the top has 36,295 cells against 31,755 in release 1.2.

The run
-------

At commit f3adf53 both final DEFs were those of the second layout with the
LVT trunk (``fe703fa3...`` for the bank, ``18a2d512...`` for the top)::

    SIGNOFF PASS vsc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=4245.1 ... power_mw=33.119 period_ns=1 setup_slack_ns=0.010761 hold_slack_ns=0.008852 ...
    SIGNOFF PASS vsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=19901 ... cell_area_um2=5012.7 ... power_mw=282.78 period_ns=1 setup_slack_ns=0.0109 hold_slack_ns=0.01126 ...
    own checks: 9 passed, 1 failed

==========================================  ===================  ===================
Figure                                      clean_1_2            clean_1_3
==========================================  ===================  ===================
setup, graded SS, bank / top                +19.7 / +19.5 ps     +10.8 / +10.9 ps
hold, FF, bank / top                        +9.0 / +11.1 ps      +8.9 / +11.3 ps
insertion, skew over every register         539.8, 54.7 ps       504.9, 54.6 ps
trunk layers, bank / top                    98.96 / 98.64%       98.97 / 98.61%
idle share at SS, TT, FF                    10.8, 9.1, 9.1%      10.7, 9.0, 9.0%
IR drop, VDD bank / top / together          0.56 / 1.07 / 1.63%  0.56 / 1.07 / 1.64%
flat setup (func, SS) / hold (FF)           +20.7 / +9.0 ps      +5.1 / +8.9 ps
cells placed, bank / top                    26,229 / 31,755      26,551 / 36,295
bank placed utilization                     53.3%                53.5%
chains 0 to 15 / 16, 17, 18 / 19            3,010 / 2,039,       3,016 / 2,051,
                                            2,040, 2,040 / 186   2,046, 2,052 / 192
==========================================  ===================  ===================

Idle power is 4.327 of 40.260 mW at SS, 4.501 of 50.045 mW at TT and 5.823
of 64.687 mW at FF, in standard cells. The 4,997 buffers of the top's route
repair raise the full-load figure more than the idle one, so the share fell.
The worst flat setup path, 5.1 ps, ends at ``u_flush_control.drained_q``;
the levels alone read +10.8 and +10.9 ps. The scan check shifted 128 bits
through both chains of the bank alone and all 20 chains of the top, and
traced the bank's chains against the placement stage's list. The floorplan
check passed on the placed top (2 of 2), and the gating checks 38 of 38.

The hand-off check failed on one figure. The top's Liberty view at SS gives
``scan_in[3]`` 322.2 ps of setup slack in the functional mode where the
routed top gives 330.8 ps, and ``scan_in[6]`` 101.0 against 109.4 ps, past
the 8 ps allowed. Every other port at SS, and every port at TT (5.7 ps) and
FF (4.7 ps), is within it, and the stand-alone SDC agrees with the project's
constraints within 0.07 ps at both levels. Both ports feed a bank's chain, and each
drives about 100 um of wire up the centre channel from its pin on the south
edge to its first buffer in the spine, with no buffer beside the pin (the
top's own chains 16 to 19 have one). The view gives such a pin its whole
wire as lumped capacitance (15.5 fF on ``scan_in[3]``), and the likely cause
is that the driving cell's delay into that reads longer than into the routed
RC network; no run has shown it yet. A buffer beside each bank chain's
``scan_in`` pin would then remove the gap. It was not made in this release, and the item stands in ``signoff/pending``.

Release bars
------------

``make release`` ran as the last step in the same build, on the layouts and
records of the two whole runs above, and passed on both levels::

    SIGNOFF PASS vsc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The whole ``make signoff`` took 143 minutes and ended with ``signoff: 7
passed, 1 failed``, the failed step being the own checks. The command does
not judge the project's own row in ``signoff/pending``. The top's DRC ran on
the deck's sample of 221 of 1104 windows, and the bank's on 36 of 100.
