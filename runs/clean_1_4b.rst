Release 1.4 against the corrected aging check: not signed off
==============================================================

Run clean_1_4b is one ``make signoff`` from a clean clone of commit ca18da3,
with ``build/`` empty, ending with ``make release`` in the same build. That
commit differs from commit 763fce2 (run clean_1_4) only in the locked bench
and the pending list: ``tb/vsc_tb.sv`` is the locked copy, whose
``test_age_threshold`` leaves the first two stores of its stream out of the
common drain time, and the rows that rested on the old check left
``signoff/pending``. RTL, constraints and layout scripts are unchanged.

Result
------

The run took 90 minutes (``real 89m57s``, four threads for each layout tool)
and ended::

    SIGNOFF PASS vsc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: 9 passed, 1 failed
    SIGNOFF PASS vsc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 7 passed, 1 failed

The first two lines are the recorded sign-off runs (``--record``), the last
two ``make release`` (``signoff run --release``) in the same build. The one
failed step is the own checks, on the hand-off check alone::

    handoff liberty: SS: 1614 port slacks compared, largest gap -8.39 ps
    handoff liberty: SS: scan_in[2] setup 370.7 in the view against 379.0 ps routed

That is the gap of run clean_1_4, and it stays in ``signoff/pending`` as
``handoff_liberty_ss``. At TT and FF the largest gaps are 5.62 and 4.64 ps.
Its likely cause, as that row gives and not yet shown by a run, is the long
wire from the pin to its first buffer in the spine, with no buffer beside
the pin, which the view lumps into the pin's capacitance. While that check
fails, release 1.4 is not signed off, although both levels gave SIGNOFF PASS
and passed the release bars in this run.

Layouts
-------

Both final DEFs are the files of run clean_1_4: the bank's is
``fe703fa3...`` (the same as release 1.3) and the top's ``42ee83f2...``
(MD5). Every layout figure therefore equals that run's, and
``runs/signoff.csv``, which the run rewrote with ``--record``, came out
unchanged.

=====================================================  ====================
figure                                                 clean_1_4b
=====================================================  ====================
setup slack, graded SS, func (bank / top)              +10.8 / +11.0 ps
hold slack, FF (bank / top)                            +8.9 / +10.8 ps
setup slack, shift, SS (bank / top)                    +4536 / +548 ps
clock insertion / skew over 54,411 registers           459.9 / 63.2 ps
flat setup func SS / hold FF                           +11.5 / +8.9 ps
trunk layers (bank / top)                              98.97% / 98.63%
idle share of full load at SS, TT, FF                  11.1%, 9.3%, 9.4%
static IR drop, VDD (bank / top / together)            0.56% / 1.07% / 1.64%
static IR drop, VSS (bank / top / together)            0.55% / 1.09% / 1.65%
cells synthesized (bank / top)                         21,499 / 20,127
cells placed (bank / top)                              26,551 / 36,904
chains (bank; top 16 to 18, 19)                        3,016; 2,053, 2,047, 2,053; 193
=====================================================  ====================

Bench, coverage and mutants
---------------------------

All twelve runs of the locked bench pass at both levels, at RTL (bench
check 15 of 15 items at the bank and 16 of 16 at the top) and on the
synthesized and final netlists (gate-level check 24 of 24 at each level).
``+test=age_threshold,credit_after_drop`` reports "aged 256 lines after 27
to 27 cycles".

========================  =================  =================  =================  =================
figure                    bank, sign-off     bank, release      top, sign-off      top, release
========================  =================  =================  =================  =================
lines / branches covered  99.0% / 99.1%      99.0% / 99.1%      99.7% / 99.7%      99.7% / 99.7%
mutants, all              30 of 30           28 of 30           29 of 30           27 of 30
mutants, control          20 of 20           20 of 20           17 of 20           17 of 20
========================  =================  =================  =================  =================

The bars are 90% for coverage, 85% of all mutants and 70% of control
mutants. The sign-off draw counts the extra benches' kills; the release
draw counts the design's own bench alone and draws again. The one line and
branch left uncovered at both levels is ``rtl/vsc_bank_drain.sv`` lines 146
and 147, the release of an entry for a line with no half to read.

Survivors, and what catches each outside that draw:

- Top, sign-off draw: #9 and #96 (a column register's load enable stuck on,
  for its byte enables and its tag), #101 (the drain read pointer's wrap at
  31) and #109 (the close order matching a slot past its count): the
  survivors of releases 1.3 and 1.4, as the README lists them.
- Top, release draw: #9, #96 and #109 again; #18 (the distributor's wake
  stuck on), #22 (a bank root gate's test enable inverted) and #106 (the
  reset terms of a bank's gate enable stuck at 1). Each of the last three
  only keeps a clock running. The gating check catches the same mutations
  on a copy of the RTL (cases ``wake_advance_stuck_high``,
  ``root_gate_test_enable_inverted`` and ``gate_enable_reset_terms_stuck_high``
  passed as caught in this run), but that check is not part of the
  release draw.
- Bank, release draw: #17 (the reset term of the gate enable inverted),
  which the gating check's ``gate_enable_reset_inverted`` catches, and #20
  (one bit of the close order match inverted), which the bank's close order
  case catches; both are extra benches, counted in the sign-off draw (30 of
  30) but not at a release.

Own checks
----------

Nine of ten passed: four-state reset at RTL and netlist, SLVT 0.00%, clock
tree, flat timing in four sessions, trunk layers, idle power, IR split, scan
shift (2 bank chains and all 20 top chains shift 128 bits), the stand-alone
SDC check at both levels, and the gating check, 38 of 38 runs as listed
(its ``+test=age_threshold,credit_after_drop`` run passes with 11 idle
windows). The hand-off Liberty check failed as above. The placed top's
spare-cell check (``top-check``) passed.

Not run here: the DRC on the rest of the top's windows (221 of 1104 ran),
``make mutant-proofs`` and ``make close-order-proof``.
