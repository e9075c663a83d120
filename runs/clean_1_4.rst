Release 1.4 from a clean checkout
=================================

Run clean_1_4 is one ``make signoff`` from a clean clone of commit 763fce2,
with ``build/`` empty, ending with ``make release`` in the same build. Two
earlier clean runs on the way to that commit were stopped, and their causes
were fixed first.

First attempt
-------------

The first run, at commit 7537a13 (run clean_1_4a), built the same bank and
a top whose final DEF differed from the release's only in the threshold
flavour of cells that the leakage stage swapped. Both levels came out
SIGNOFF OPEN on the locked bench's ``test_age_threshold`` and the checks that
stop on it (run repairs_1_4), with the top at +10.8 ps of setup and hold.
Three own checks failed::

    FAIL flat timing: setup func_SS -4.8 ps
    handoff liberty: SS: scan_in[2] setup 370.7 in the view against 379.0 ps routed
    handoff liberty: SS: scan_in[3] setup 301.4 in the view against 310.2 ps routed
    FAIL gating check: 37 of 38 runs as listed

The flat check's miss was on the path from the core reset synchronizer to
``l2_active``. The flow's constraints count each port budget from a reference
register, which gives a port path the clock tree's reconvergence credit (35.5
ps on the top's outputs at SS here), while the hand-off constraints that the
flat check reads give the budget as a number. The leakage stage had moved the
six cells of that path to RVT within its 10.5 ps floor, with the credit. The
top's leakage stage now leaves every cell between a port and its first or
last register at its master (commit ebfa9c8).

A probe of the mutants check with the age test left out found that the flush
status bench did not build in the flattened copy that the check simulates,
because its core reset trials named two signals inside the design. The bench
now watches them through bound probes (commit b5deaf9). A second run from
that commit was stopped for the leakage fix before its own checks.

Result
------

The run took 71 minutes and ended::

    SIGNOFF OPEN vsc_bank (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN vsc_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: 8 passed, 2 failed
    SIGNOFF FAIL vsc_bank (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 6 passed, 2 failed

Everything open at both levels is on the locked bench's ``test_age_threshold``
(``tb/vsc_tb.sv`` line 1140), the rows ``vsc_*`` of ``signoff/pending``. The
release bars allow nothing open, so the bank's failed, and ``make release``
stopped before the top's. Run afterwards in the same build, ``make release-top``
gave ``SIGNOFF FAIL vsc_top (not signed off): 25 passed; failed: bench,
coverage, mutants, gatesim, levels``, the levels check on the bank's open
verdict. The own checks failed on the same
test in the gating check (37 of 38 runs as listed) and on the hand-off check::

    handoff liberty: SS: 1614 port slacks compared, largest gap -8.39 ps
    handoff liberty: SS: scan_in[2] setup 370.7 in the view against 379.0 ps routed

Every other own check passed: four-state reset, SLVT 0.00%, insertion
459.9 ps and skew 63.2 ps, flat timing +11.5 ps setup and +8.9 ps hold,
trunk layers 98.97% and 98.63%, idle power 11.1%, 9.3% and 9.4% at SS, TT
and FF, IR drop 0.56%/1.07% (VDD) and 0.55%/1.09% (VSS), and every chain
shifting 128 bits. The placed top's spare-cell check passed.

================================================  ==============  ==============
figure                                            clean_1_4a      clean_1_4
================================================  ==============  ==============
top setup / hold at sign-off                      +10.8/+10.8 ps  +11.0/+10.8 ps
flat setup func SS / hold FF                      -4.8/+8.9 ps    +11.5/+8.9 ps
LVT cells moved to RVT at the top                 2,924           2,627
hand-off Liberty gap at SS                        8.8 ps          8.4 ps
own checks passed                                 7 of 10         8 of 10
idle share at SS, TT, FF                          11.1, 9.3, 9.4  11.1, 9.3, 9.4
================================================  ==============  ==============

The bank's final DEF is that of release 1.3 (``fe703fa3...``) and the top's
is ``42ee83f2...``, the same as the scratch layout that tested the leakage
fix. Not run here: the top's and the bank's coverage and mutant draws, which
the command withholds while a run fails on the sources (a probe with the
age test left out is in run repairs_1_4), and the DRC on the rest of the
top's windows (221 of 1104 ran).
