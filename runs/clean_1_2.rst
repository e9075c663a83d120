Release 1.2: one make signoff from a clean checkout
===================================================

Run clean_1_2 (rows bank_16_clean and top_25_clean in ``runs/runs.csv``). A
fresh clone of commit bbcc8b1, with an empty build folder, ran ``make
signoff`` once, with the default thread count (4). It rebuilt both levels
from the RTL, signed them off with ``--record``, wrote the views and ran every
own check and both reports. It took 142 minutes, from 09:45 to 12:08 on
2026-12-21, with CI and other runs sharing the machine for the first 20::

    SIGNOFF PASS vsc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: 10 passed, 0 failed
    signoff: 6 passed, 0 failed

==========================  =========  ======================================
step                        minutes    what it gave
==========================  =========  ======================================
grading, synthesis, layout  14         both levels to GDS
sign-off, bank              18         SIGNOFF PASS, 28 checks
sign-off, top               41         SIGNOFF PASS, 29 checks
views                       1          ``build/handoff``
own checks                  69         10 of 10
reports                     under 1    trunk and idle reports
==========================  =========  ======================================

The final DEFs have the same MD5 sums as the layouts built in the working
folder from the same sources (``198de23c...`` for the bank, ``56237188...``
for the top, runs bank_15_leakage and top_24_floor30). ``make release`` on
those layouts (run release_1_2) gave::

    SIGNOFF PASS vsc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The clean run's own ``make release`` was stopped in its first minutes, so
the release bars ran once, in the working folder.

=========================  ==============  ==============
figure                     bank            top
=========================  ==============  ==============
setup slack, graded SS     +19.7 ps        +19.5 ps
hold slack, FF             +9.0 ps         +11.1 ps
static IR drop VDD / VSS   0.56 / 0.55%    1.07 / 1.09%
cells placed               26,229          31,755
mutants, own bench         28/30, 20/20    28/30, 17/20
mutants, extra benches     29/30, 20/20    29/30, 17/20
=========================  ==============  ==============

Own checks on the layouts::

    PASS reset x (rtl): no control output unknown after reset
    PASS slvt share: 0.00 % within 28 %
    PASS clock tree: insertion 539.8 ps, skew 54.7 ps over 54281 registers
    FIGURE flat_setup_slack_func_SS_ps 20.7
    FIGURE flat_hold_slack_func_FF_ps 9.0
    PASS trunk layers: 98.96 % of 2345.3 um on M5/M6
    PASS trunk layers: 98.64 % of 3664.6 um on M6/M7
    PASS idle power: idle draws 9.1 % at TT, 10.8 % at SS, 9.1 % at FF of the workload's standard-cell power
    PASS ir split: 2 rails within 1 %, 2 % and 3 % together
    PASS scan shift: 20 chains shift 128 bits each after their length
    FIGURE handoff_liberty_gap_SS_ps -6.39
    PASS gating check: 38 of 38 runs as listed

=====  ============================  ============================  ======
corner idle (standard cells)         full load (standard cells)    share
=====  ============================  ============================  ======
SS     4.231 mW                      39.176 mW                     10.8%
TT     4.431 mW                      48.703 mW                     9.1%
FF     5.704 mW                      63.001 mW                     9.1%
=====  ============================  ============================  ======

Against release 1.1 (run clean_1_1) the idle share fell from 16.8%, 14.7%
and 14.5%. Setup fell from +48.6 and +30.0 ps, spent on leakage down to the
floors of the leakage stage, and the insertion delay rose from 501.8 to
539.8 ps with the bank's RVT tree, within the 595 ps cap. The top's DRC ran
on the command's sample of windows (221 of 1,104).

Weaknesses: the own bench's survivors are those of release 1.1 (#10, #96,
#101 and #109 at the top, #20 at the bank; see run mutant_proofs_g1). The
release runs did not run in the clean folder.
