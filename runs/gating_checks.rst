Gating checks of the bench
==========================

The idle power figure (14.7% of full load at TT) holds only while each bank's
root gate closes when the bank idles and each column register holds its beat
while no beat is valid. No test checked either, and the mutants that break
them survived the sign-off command's default draws: at the top #9 and #96 (a
column register's load enable stuck on), #18 (the distributor's wake held on),
#22 (a root gate's test pin inverted) and #106 (a gate enable's reset terms
stuck on), and in the bank's own draw #17 (its gate enable's reset term
inverted).

The rules were read from the RTL of ``vsc_bank``, ``vsc_clock_gate``,
``vsc_distributor`` and ``vsc_column_reg`` and are stated in the
specification (section Idle gating rules). ``tb/vsc_tb_gating.sv`` checks
them:

==================================  ======================  ====================================
check                               attached to             fails when
==================================  ======================  ====================================
root gate rule                      ``vsc_bank`` ports and  an edge passes or stops against
                                    the root gate cell      ``stat_busy`` one cycle and ``wake``
                                                            two cycles before it, outside reset
reset clause                        ``vsc_bank`` ports and  an edge stops although ``rst_n`` was
                                    the root gate cell      low at one of the two edges before
                                                            it (run gating_reset_clause)
beat taken in time                  ``vsc_bank`` ports      ``beat_valid`` without ``wake`` the
                                                            cycle before, or without the edge
                                                            that takes the beat
idle windows                        the bench, each gate    a root gate edge after STATUS reads
                                    cell                    BUSY and CORE_IN_RESET low, before
                                                            the next lane or descriptor transfer
test pins                           each gate cell          the test enable differs from
                                                            ``test_mode``
column hold                         ``vsc_column_reg``      a beat output changes after a cycle
                                                            without ``north_load`` or
                                                            ``south_load``
==================================  ======================  ====================================

A STATUS read opens an idle window only 64 cycles or more after the last
transfer or reset, because the status image that it returns is older than
the read. The largest age seen in the bench was 49 cycles
(``idle_bank``, ``workload``, ``ahb_reset,l2_credit_reset``), and the
handshake's round trip bounds it near 53.

The checks cannot stand in the sign-off bench. With the file added to the
bench lists of both design files, the design check failed::

    fail bench/inside: 4 places where the bench reaches inside the design:
        tb/vsc_tb_gating.sv:291 bind vsc_tb, tb/vsc_tb_gating.sv:312 bind
        ICGx2_ASAP7_75t_R, tb/vsc_tb_gating.sv:318 bind vsc_bank,
        tb/vsc_tb_gating.sv:327 bind vsc_column_reg

The design files keep their bench lists, and ``make gating-check`` runs the
bench with the checks instead: all 12 runs on the RTL in the simulator, which
must pass, then each mutation of ``tests/cases/gating/cases.list`` on a copy
of ``rtl/``, which must fail with the listed message. It is one of the own
checks of ``make signoff``, and its bad input (a caught mutation claimed to
pass) fails in ``make own-checks-selftest``.

In that run, Verilator failed 4 of the 12 runs on "root gate passes 2 edges
in one cycle". It had skipped the checker's falling-edge process at
the instant when the bench's ``rst_n`` rose with the falling clock edge (a
release delay of exactly half a cycle), so one sample covered two cycles. A
sample that does not follow the last by one bench cycle now restarts the
history. All 12 runs then passed in Verilator (18.7 s together) and in the
simulator, and four runs each of ``core_reset,core_reset_source``,
``ahb_reset,l2_credit_reset``, ``registers,short_core_reset`` and
``idle_bank`` passed from random starts (seeds 1 to 3).

Outcome of ``make gating-check``::

    gating check: design +test=idle_bank: passes, 4 idle windows
    gating check: column_be_load_stuck_high +test=workload: caught, [68] ERROR
        vsc_tb.dut.u_column1.u_gating_check: beat outputs change after a cycle without a load
    gating check: wake_advance_stuck_high +test=idle_bank: caught, [92] ERROR bank 1:
        root gate passes an edge in an idle window
    gating check: root_gate_test_enable_inverted +test=idle_bank: caught, [1] ERROR
        vsc_tb.dut.u_bank0.u_root_gate.u_icg.u_gating_probe: test enable 1 with test_mode 0
    PASS gating check: 23 of 23 runs as listed

====================================  ========  ==================================
mutation (sed on every instance)      draw      caught by
====================================  ========  ==================================
column byte enables load every cycle  top 9     column hold
column tag loads every cycle          top 96    column hold
wake of X3's beat stuck on            top 18    idle windows
root gate test pin inverted           top 22    test pins, idle windows
gate enable reset terms stuck on      top 106   root gate rule, idle windows
gate enable reset term inverted       bank 17   root gate rule, idle windows
gate enable without the wake          none      beat taken in time
wake registered from S1 alone         none      beat taken in time
====================================  ========  ==================================

The sign-off command's default draws did not change, since its bench did not
(``signoff run signoff/vsc_top.toml --only lock,design,bench,coverage,mutants``
and ``signoff run signoff/vsc_bank.toml --only lock,design,bench,mutants``).
A trial with the checks as an ``[[extra_bench]]`` of the same 12 runs, in
configurations copied under ``build/`` and not kept, gave:

==============================  ===============  ==================
figure                          default draw     trial, extra bench
==============================  ===============  ==================
top, all modules                27 of 30         29 of 30
top, control logic              16 of 20         17 of 20
top survivors                   9, 18, 22, 96,   9, 96, 101, 109
                                101, 106, 109
bank, all modules               28 of 30         29 of 30
bank, control logic             20 of 20         20 of 20
bank survivors                  17, 20           20
==============================  ===============  ==================

The command counts an extra bench's kills everywhere but at a release
("all: 90.0% by the design's own bench alone, which is what binds at a
release"). In the trial, #18, #22 and #106 of the top each failed in the
first run (``registers,short_core_reset``), by idle windows and the test pin,
and the bank's #17 by the root gate rule. #9 and #96 survive because the
mutant runs simulate the top flattened, where the column registers' nets have
lost their names and no bind reaches them.

Not run or not checked: the routed netlists with the checks (only the
synthesized netlists of both levels, in ``idle_bank`` and ``workload``, from
a random start, where all eight root gates were found and the rule checked);
the rule's reset clause until run gating_reset_clause; ``wake`` low outside S1 and
S2 for a bank, checked only through the idle windows; and the bank's #20.
Each mutation script acts on every instance of its module, where the draw
mutates one.

Sign-off draws with the extra bench
-----------------------------------

The checks then became an ``[[extra_bench]]`` of the bank, 1.0 top and 1.1
top configurations, and the default draws ran again with no ``--seed`` (run
mutants_gating, ``--only lock,design,bench,coverage,mutants`` at each top,
``--only lock,design,bench,mutants`` at the bank)::

    vsc_top      note: all: 90.0% by the design's own bench alone, which is what binds at a release
                 note: survivor 9 (all): rtl/vsc_column_reg.sv:43: u_column2.south_load stuck at 1 ...
    vsc_top_1_1  note: all: 93.3% by the design's own bench alone, which is what binds at a release
    vsc_bank     note: survivor 20 (all): rtl/vsc_bank_close.sv:119: u_close.order_match[15] inverted

=====================  ====================  ====================
draw                   own bench alone       with the extra bench
=====================  ====================  ====================
1.0 top, all           27 of 30              29 of 30
1.0 top, control       16 of 20              17 of 20
1.1 top, all           28 of 30              29 of 30
1.1 top, control       17 of 20              17 of 20
bank, all              28 of 30              29 of 30
bank, control          20 of 20              20 of 20
=====================  ====================  ====================

The survivors are now #9 and #96 at the 1.0 top (#10 and #96 in the 1.1
draw, the same column register mutations), #101 and #109 at both tops, and
the bank's #20.

On the 1.1 sources
------------------

Run gating_checks_1_1. ``make gating-check`` copied ``rtl/`` of the released
sources alone, so on the 1.1 layout it had checked the 1.0 RTL (it did so
in run clean_1_1). The check now takes the design file and the folder whose
``rtl/`` it copies (``GATING_DESIGN``, ``GATING_ROOT``), and
``make own-checks-1-1`` gives it ``designs/vsc_top_1_1.json`` and the patched
copy in ``build/eco/src``, so the 1.1 bench, with its seven credit cases,
runs with the gating checks on the patched RTL and on each mutation of it.
``make gating-check-1-1`` runs it alone. In the build of run clean_1_1::

    gating check: 23 runs from tests/cases/gating/cases.list on build/eco/src/rtl (designs/vsc_top_1_1.json), ...
    gating check: design +test=idle_bank,credit_full_grant: passes, 7 idle windows
    gating check: design +test=ahb_reset,l2_credit_reset,credit_overflow,credit_error_ahb_reset: passes, 9 idle windows
    gating check: column_be_load_stuck_high +test=workload: caught, [68] ERROR
        vsc_tb.dut.u_column1.u_gating_check: beat outputs change after a cycle without a load
    PASS gating check: 23 of 23 runs as listed

Every sed mutation still changed its module in the patched copy, since the
patches touch the drain arbiter, counters, status image and register reads
only. A source folder without ``rtl/`` fails the check
(``gating_no_source`` in ``make own-checks-selftest``, 23 of 23 cases).

Reset clause
------------

Run gating_reset_clause. The root gate rule of the specification also says
that in reset the gate passes every edge from the second after ``rst_n``
falls to the second after it rises, and the checks had skipped it. Samples in
the middle of a cycle cannot tell on which side of an edge the bank's
``rst_n`` changed, since the top releases it just after an edge, so the bank
gate check now also samples ``rst_n`` at each edge, before the edge's own
updates, and requires edge *k* to pass when ``rst_n`` was low at edge *k-1*
or *k-2*. A missed edge sample starts the count again.

``make gating-check`` with two more mutations in ``tests/cases/gating``::

    gating check: gate_enable_without_reset +test=registers,short_core_reset: caught, [1061] ERROR bank 0:
        root gate stops an edge in reset
    gating check: gate_enable_without_reset_tail +test=idle_bank: caught, [27] ERROR bank 0:
        root gate stops an edge in reset
    PASS gating check: 25 of 25 runs as listed

The same 25 of 25 on the 1.1 sources (``make gating-check-1-1``). Over all
12 runs, the mutation without the registered reset term was caught in 6 (it
shows only at the second edge after ``rst_n`` falls, and only where the bank
is idle then) and the one without the reset tail in all 12. These runs used
the four-state simulator. In Verilator, as the sign-off command's extra
bench: ``signoff run signoff/vsc_bank.toml --only mutants`` passed with the
new checks, 29 of 30 and 20 of 20, the bank gate checks attached in every
run and no error on the design (survivor #20 as before); the CI run of the
change passed 9 of 9 in 22 minutes, its top mutants check with the same
survivors (#9, #96, #101, #109). At the top the mutant runs simulate a
flattened design, where the bank gate checks do not attach.

Drain path beat gates
---------------------

Run gating_beat_gates. Release 1.2 gates the data registers of the four
gather stages and of the L2 port, and the specification's fourth idle gating
rule says when each of those gates passes an edge. A new bench file,
``tb/vsc_tb_gating_drain.sv``, binds a probe to every gate cell and a
checker to each gather stage and to the L2 port. Each edge is judged at the
next falling edge: the gate must pass it exactly when a source was valid in
the cycle that it ends, ``test_mode`` was high, or ``core_rst_n`` was low at
that edge or the one before, with the reset sampled at each edge as in the
reset clause. The checker also holds the gated registers to their value at
every edge that the gate stops, and the L2 outputs to zero while
``l2_valid`` is low after a core reset. A run with ``+test_mode_window``
raises ``test_mode`` for eight cycles once the L2 port has been idle for 16,
which exercises the test enables. Nine mutations, each applied to all five
gates at once where it can, were added to ``tests/cases/gating``::

    gating check: beat_gate_enable_stuck_high +test=idle_bank: caught, [27] ERROR gather stage 0:
        beat gate passes an edge with no source valid
    gating check: l2_gate_enable_without_reset +test=registers,short_core_reset: caught, [1060]
        ERROR L2 port: beat gate stops an edge with core_rst_n low at it or at the edge before
    gating check: l2_gate_test_enable_tied_low +test=idle_bank+test_mode_window: caught, [39]
        ERROR L2 port: beat gate test enable 0 with test_mode 1
    PASS gating check: 38 of 38 runs as listed

Every design run's summary covers all five gates (in ``workload`` the L2
port's gate passed 3,534 of 4,047 edges checked). The twelve bench runs with
the window, and four tests each from random starts with seeds 2 and 3, also
pass. In Verilator, built by hand as the sign-off command's mutant build is,
the twelve runs and two with the window pass, and the mutation without the
L2 gate's reset term is caught at the same cycle. The selftest's two gating
cases pass with the new file.

Weaknesses: at the top the sign-off command's mutant runs simulate a
flattened design, where only the gate-cell probe attaches, so this file adds
no kill to the top's draws; the bank's extra bench runs the hierarchical RTL,
where all of it attaches. A test enable tied low shows only in a run with the
window, which the sign-off extra bench does not pass. L2 registers moved to
the free-running clock show in no check, because they would only load zero
at the edges that the gate stops; that costs power only. The mutation without
the L2 gate's reset term shows only at a core reset after the one at power-on.
``signoff run --only mutants`` with the new file in the extra bench was not run
on its own; the whole runs of run clean_1_2 include it.
