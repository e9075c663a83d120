Idle power of the signed-off layouts
====================================

The idle figure was measured on the routed netlists and extracted parasitics
that the whole sign-off runs top_15_signoff and bank_11_signoff left in
``build/signoff``. ``make own-idle`` made both activity dumps by gate-level
simulation (about 10 minutes) and ran the power session (about 24 minutes).
``make idle-report`` writes ``build/reports/idle_power.rpt`` from that run's
log, headed by the layouts and the conditions::

    layout: build/vsc_bank/final.def (sha256 7bb3a07e59ab3599), read by the sign-off run in build/signoff/vsc_bank (PASS)
    layout: build/vsc_top/final.def (sha256 6bd09a1f695b027a), read by the sign-off run in build/signoff/vsc_top (OPEN)
    corner: TT (0.70 V, 25 C), mode func, the SRAM on its only (typical) view
    power: workload standard cells   49.993 mW, macros  107.772 mW, 99.3 % of pins annotated
    power: idle     standard cells    7.341 mW, macros    4.807 mW, 99.3 % of pins annotated
    PASS idle power: idle draws 14.7 % of the workload's standard-cell power

The idle run is the reset bench with both clocks running and no transfer on
any port: both resets, then ``rst_n`` alone, then ``hresetn`` alone, each
followed by 2,000 cycles. Its four-state check passed on the netlists (6,027
cycles checked, no control output unknown). The full-load run is the
sustained workload of the top testbench, 2,304 unit-stride and 150 strided
transfers in 3,988 cycles, with 100% of beats in and out. Both dumps are
averaged over their whole run.

=====================  ============  ============
power at TT (mW)       idle          full load
=====================  ============  ============
sequential             3.721         20.194
combinational          0.068         11.339
clock                  3.553         18.466
standard cells         7.341         49.993
SRAMs (estimate)       4.807         107.772
=====================  ============  ============

Idle, the standard cells draw 14.7% of their full-load power, against the
limit of 15%. Almost all of it is the internal power of registers that are
still clocked and the clock tree that reaches them, since the logic behind
them no longer switches. The margin is 0.3 points, so a spine change that adds
registers outside a gated group can break the limit.

This run analysed TT only. SS and FF follow below, on the closure layouts.
The SRAMs' figures rest on their typical-only model and are estimates, and
they are left out of the ratio. The 0.7% of pins without activity lie on nets
that the dumps don't hold. The figures match those given before for these
layouts (14.7%, 7.34 of 49.99 mW).

The closure run (runs bank_12_closure and top_17_closure) ran the check and
the report again as steps of ``make signoff``, on the rebuilt top::

    layout: build/vsc_top/final.def (sha256 522b34c5bfa89634), read by the sign-off run in build/signoff/vsc_top (PASS)
    power: workload standard cells   50.095 mW, macros  107.772 mW, 99.3 % of pins annotated
    power: idle     standard cells    7.372 mW, macros    4.807 mW, 99.3 % of pins annotated
    PASS idle power: idle draws 14.7 % of the workload's standard-cell power


Idle power at SS, TT and FF
---------------------------

The check now analyses SS and FF as well as TT, with the same two activity
dumps, so that only the corner's Liberty views and parasitics change. It was
run on the layouts of the closure runs top_17_closure and bank_12_closure.
The extraction writes the same SPEF file for all three corners (the files are
byte-identical), so the Liberty views alone move the figures. ``make
own-idle`` ran the three corner sessions side by side in 24 to 28 minutes, and
``make idle-report`` wrote these lines::

    corners: SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), mode func, the SRAM on its only (typical) view at each
    power: SS workload standard cells   40.717 mW, macros  107.772 mW, 99.3 % of pins annotated
    power: SS idle     standard cells    6.859 mW, macros    4.807 mW, 99.3 % of pins annotated
    power: FF workload standard cells   65.001 mW, macros  107.772 mW, 99.3 % of pins annotated
    power: FF idle     standard cells    9.432 mW, macros    4.807 mW, 99.3 % of pins annotated
    power: SS idle draws 16.8 % of the workload's standard-cell power, above 15 %
    OPEN idle power at SS: 16.8 %, listed as idle_power_ss in signoff/pending
    power: TT idle draws 14.7 % of the workload's standard-cell power, within 15 % (judged)
    power: FF idle draws 14.5 % of the workload's standard-cell power, within 15 %
    PASS idle power: idle draws 14.7 % of the workload's standard-cell power at TT

=============================  ==========  ==========  ==========
standard cells (mW)            SS          TT          FF
=============================  ==========  ==========  ==========
idle                           6.859       7.372       9.432
idle leakage                   1.121       0.097       0.056
full load                      40.717      50.095      65.001
full-load leakage              0.995       0.087       0.051
idle share                     16.8%       14.7%       14.5%
idle share, leakage left out   14.4%       14.5%       14.4%
=============================  ==========  ==========  ==========

The TT figures are those of the closure run. Idle power is mostly the
internal power of registers that are still clocked and of the clock tree ahead
of the bank gates. It scales with the supply as full-load power does, so
without leakage the share stays at 14.4% to 14.5% at every corner. At SS
(100 C) the standard cells leak 11.6 times as much as at TT. That leakage is
16% of the idle figure but only 2.4% of full load, which lifts the share to
16.8%. At FF (0 C) the cells leak less than at TT and the share falls to 14.5%.

The specification names no corner for the idle limit, so it stays judged at
TT, the corner of the closure figure. SS is above the limit and stands in
``signoff/pending`` as ``idle_power_ss`` with its figure. The design was not
changed for it. The check fails when a corner other than the judged one is
above the limit and not listed, and when a listed corner is within it. Its
first run on these layouts, before the row was added, failed for that
reason::

    FAIL idle power: idle draws 16.8 % at SS, above 15 % and not listed as idle_power_ss

``make own-checks-selftest`` repeats both cases on a two-flop slice whose
idle dump holds the clock still, so that its leakage at SS alone lifts it
above a limit of 0.1%. ``idle_corner_unlisted`` and ``idle_row_stale`` fail
and ``idle_corner_listed`` passes, as they should.

Some points stay unchecked. The SRAM has a typical view only, so the macros'
figure is the same at every corner and stays out of the ratio. The sessions
read the kit's views without the grade, which scales delays and not power. The
dumps come from simulations without timing, so no corner's figure includes
glitch power.
