Repairs of release 1.4
======================

Release 1.4 mends two faults of the RTL and one of the flow, and lays both
levels out again. This record gives the benches that show each fault of the
RTL before and after its mend, and the two scratch layouts that decided the
flow's repair (top_30_graded_view and top_31_repairs). The clean run of the
release is recorded in run clean_1_4.

FLUSH_DONE from a stale status image
------------------------------------

The AHB side read FLUSH_DONE as 1 when the status image's flush toggle equalled
its own and no flush was running. An image taken before the core took the
latest FLUSH could match: after two FLUSH writes five to seven ``hclk`` cycles
apart the toggle was back to its old value, and after a short ``hresetn`` the
toggle of both sides was 0 again while images from before the reset were still
on their way. The AHB side now counts the status images that arrive while
CFG_PENDING is 0 and reads FLUSH_DONE from the second, which was requested only
after the first was acknowledged and so was taken after the core took the
FLUSH, at any clock ratio. The toggle left the status image.

The flush status bench (``tb/vsc_tb_flush_status.sv``) failed on the RTL before
the mend at every ratio, for example::

    [840] ERROR second FLUSH at h+5, delay 2: STATUS 0000000e after the FLUSH write and ID reads FLUSH_DONE 1 with 14 of 16 lines stored before the FLUSH write not yet on the L2 port
    [948] ERROR FLUSH 0 hclk cycles after hresetn, delay 1: STATUS 0000000e after the FLUSH write and ID reads FLUSH_DONE 1 with 16 of 16 lines stored before the FLUSH write not yet on the L2 port

=================================  =====================  ===============
run, ``hclk`` period in ``clk``     trials reading 1 early  after the mend
=================================  =====================  ===============
``two_flush`` at 4                  7 of 24                 none
``two_flush`` at 5.5                14 of 24                none
``two_flush`` at 10                 12 of 24                none
``flush_after_ahb_reset`` at 4      11 of 33                none
``flush_after_ahb_reset`` at 5.5    9 of 33                 none
``flush_after_ahb_reset`` at 10     7 of 33                 none
=================================  =====================  ===============

``make bench-flush-status`` repeats this on a copy of the sources, which must
pass all 12 runs, and on three patched copies: the toggle comparison (caught by
the six runs above), a count of one image instead of two (caught by
``flush_phase`` at ``hclk`` periods of 0.4 and 0.8 ``clk`` periods and by
``core_reset_flush`` at 0.4), and the count without its restart by a core
reset, which no run catches. That copy stays listed as a survivor. Its only
effect seen was FLUSH_DONE rising a few polls earlier after a core reset that
cut off a flush already started, which the interface allows. The one-image
copy shows only with ``hclk`` faster than half of ``clk``, because the stale
image must be started one ``clk`` edge after the core takes the FLUSH and
arrive after CFG_PENDING falls. The whole target takes 39 s.

A beat late from an idle X1
---------------------------

An idle X1 loaded the head descriptor at one edge and could issue a transfer
only at the next, so a transfer taken with its descriptor entered X1 at
``n+2``. X1 now works on the queue head while idle and issues its first step at
the edge that loads it. The new path runs from the queue registers through the
head multiplexer to X1, with no port input on it. A descriptor issued that way
keeps the address of its first step, and its later steps take the address from
the adder behind ``addr_q``, so no adder follows the queue head.

The beat latency bench (``tb/vsc_tb_beat_latency.sv``, AGE 0x001 and THRESHOLD
0 on an idle collector) failed on the RTL before the mend::

    [188] ERROR aligned beat, descriptor 0 edges ahead: l2_valid for 0000100000 at n+23, n+22 expected
    [189] ERROR flushed residue, descriptor 0 edges ahead: l2_valid for 0000200040 at n+24, n+23 expected
    [99] stream: transfers taken at n+0, n+1, n+3, n+4

After the mend the aligned line reaches ``l2_valid`` at ``n+22``, the flushed
residue's line at ``n+23``, a descriptor taken one to three edges ahead gives
the same, and a stream takes transfers at ``n`` to ``n+3``.
``make bench-beat-latency`` runs the four tests on the sources and on the RTL
before the mend in about 1 s. The top's synthesis grew from 19,909 to 20,135
cells with both mends.

The locked bench's ``test_age_threshold`` now fails at ``tb/vsc_tb.sv`` line
1140 at both levels. It streams one-transfer stores that each end with a
flush beat, and wants every line after the first to drain one common time
after its lane transfer. With the first store in X1 one cycle earlier, the
second store's transfer waits two cycles in the lane queue where every later
one waits three, so the lines drain 26, then 27 cycles after their stores
(25 to 27 allowed, one time for all). Before the mend the first line drained
at 26 and every later one at 27. The bench is locked, so the check stands as a
pending row, and with it the gate-level runs of that test, and the coverage and
mutant checks of both levels, which the command runs only when every run
passes on the sources.

The bank's slow view without the grade
--------------------------------------

The top's abstract stage wrote the bank's SS view in a session of the kit's
ungraded cells, where the constraints put the grade into the late derate
(1.092). The timing model leaves the derate out of its arcs, and the top's
later stages and sign-off derate the bank's arcs by 1.05 only, so the bank's
outputs and its clock arcs reached the top about 4% short. The slow corner of
the top's library reader now takes the graded cells, so the slow view carries
the grade in its arcs, and the top's early stages time the same cells as the
later ones.

Run top_30_graded_view laid the top out with that view on the RTL of release
1.3, in a scratch build with the bank of run clean_1_3 (its final DEF was
rebuilt byte for byte). Run top_31_repairs laid it out again with both mends
of the RTL.

=====================================  ============  ==================  ================
figure                                 clean_1_3     top_30_graded_view  top_31_repairs
=====================================  ============  ==================  ================
top cells, final                       36,295        31,304              36,904
setup at the finish stage, SS          +10.9 ps      +10.9 ps            +10.7 ps
sign-off setup / hold                  +10.9/+11.3   +11.0/+11.9 ps      +10.8/+10.8 ps
flat setup, func SS                    +5.1 ps       +8.3 ps             not run
flat hold, FF                          +8.9 ps       +8.9 ps             not run
top Liberty gap to the routed top, SS  8.6 ps        6.3 ps              not run
insertion, skew                        504.9, 54.6   454.7, 62.7 ps      not run
=====================================  ============  ==================  ================

In top_30_graded_view the whole top sign-off (without ``--record``) passed
every check but the record, whose cell area was that of release 1.3. The flat
check's worst setup moved from ``u_flush_control.drained_q`` to the
``l2_active`` output (+8.3 ps), and the hand-off check passed at every corner
(6.3, 5.9 and 5.2 ps at SS, TT and FF). In top_31_repairs the route stage's
setup repair saw the global routes 1.0 ps short of its 10 ps margin on
``u_flush_control.drained_q`` and resized the whole top, adding 4,809 buffers;
top_30_graded_view stayed 0.9 ps above 0 there and added few. Its sign-off
failed only the bench, gate-level, coverage and mutant checks on
``test_age_threshold``, and the levels and record checks, because that scratch
run took the bank's sign-off from another build.

Coverage and mutants without the age test
-----------------------------------------

The command gives no coverage or mutant figure while a run fails on the
sources. To see what the benches still catch on the mended RTL, a probe ran
``signoff run --only coverage,mutants`` on copies of both levels'
configurations that were not committed, in which the bench runs lost
``test_age_threshold`` alone (the top's run kept ``credit_after_drop``, and the
gating bench's the same). These figures are no sign-off result, since the
locked bench's runs are part of both levels' configurations:

==========================================  ==============  ==============
figure                                      top             bank
==========================================  ==============  ==============
lines / branches covered                    99.7% / 99.7%   99.0% / 99.1%
mutants with the extra benches, all         29 of 30        30 of 30
mutants with the extra benches, control     18 of 20        17 of 20
mutants by the own bench alone              27 of 30, 17    28 of 30, 17
                                            of 20           of 20
==========================================  ==============  ==============

The top's survivors are #9 and #96 (a column register's load enable stuck on)
and #109 (the close order's count term), as in release 1.3. The bank's three
control survivors, #98, #101 and #106, are aging terms of ``vsc_bank_close``,
which only the left-out test reaches. The first probe also found that the
flush status bench did not build in the flattened copy that the mutants check
simulates, since its core reset trials named ``dut.u_cfg_cdc.flush_base_q``
and ``dut.u_flush_control.request``. Those are now read through probes bound
to the two modules, and the second probe built and ran every bench.

Not run here: the own checks on top_31_repairs (they run in clean_1_4).
