Leakage stage timing against sign-off
=====================================

Each level has a routed stage that moves LVT cells to their RVT twins while
setup at SS stays above a floor. In release 1.2 the floor was 12 ps in the bank
and 30 ps at the top. The top's floor had been raised from 15 ps after sign-off
read the gather valid into the busy flag 12.4 ps below the stage's own timing
(run top_23_levers), with no cause found. This run compared the two timings on
the release 1.2 layouts, found the cause, and set both floors from what is left.

What was compared
-----------------

Sign-off timing ran alone on each level's release 1.2 layout
(``signoff run signoff/vsc_bank.toml --only timing --out build/so_bank``, and
the same for the top into ``build/so_top``). Both passed and read the figures of
run release_1_2::

    figures: period_ns=1 setup_slack_ns=0.019694 hold_slack_ns=0.009014 timed_endpoints=27038 exceptions=4 excepted_endpoints=0
    figures: period_ns=1 setup_slack_ns=0.019538 hold_slack_ns=0.011057 timed_endpoints=32282 exceptions=10 excepted_endpoints=628 max_delays_ns=1

A session with the leakage stage's settings (graded SS and stock FF cells
together, the constraints read once for both corners, the bank's SS and FF views
at the top, and the flow's own parasitics) was opened on the same final
databases. In the functional mode at SS it reported the 20 worst setup paths of
sign-off and its own 20 worst, and the slack of every endpoint that sign-off
timed. Each path was split into launch clock, cell delays, wire delays, capture
clock, reconvergence credit and setup time, and compared with the same path in
the session.

Sign-off times one corner a session. It reads the graded RVT and LVT cells, the
bank's SS view, the same SDC with its SS derates, and parasitics that it
extracts itself from the DEF with the open extractor, the kit's rules and the
cut resistances of the kit's RC settings. It reads the parasitics before the
SDC.

Cause
-----

For setup at SS the two sessions take the same cells, bank view, clock
uncertainty (30 ps) and derates: 1.05 late on cells and nets (the grade is in
the graded views), 0.95/1.04 early on clock cells and 0.95 early on clock nets.
The parasitics differ. With sign-off's own SPEF read into the stage's session,
its worst setup became 19.7 ps at both levels, within 0.2 ps of sign-off's.

The layout tool's extraction and the open extractor use the same rules file
and cut resistances, but they disagree on capacitance by layer. For nets of at
least 20 um with 80% or more of their wire on one layer, sign-off's
capacitance over the flow's is:

=====  ======  ======  ==========================
layer  bank    top     nets there
=====  ======  ======  ==========================
M2     none    0.86    short local nets
M3     0.91    0.93
M4     0.94    0.95
M5     0.96    0.94
M6     1.03    1.03    spine buses, clock trunks
M7     none    1.03    clock trunks
=====  ======  ======  ==========================

Nets under 0.5 fF carry about a fifth more capacitance in the flow's
extraction than at sign-off, and sign-off reads up to 2% more resistance on
every layer. Over all nets the flow's extraction gives the bank 31.48 pF
against 28.88 pF and the top 80.32 pF against 74.25 pF.

The bank's critical paths are chains of small gates on short nets. On its 20
worst paths the cells were 9.7 ps slower on average in the stage's session,
and the session read setup 6.3 to 11.7 ps below sign-off.

At the top the clock trunks on M6 and M7 reached the registers about 10 ps
earlier in the session, at launch and capture alike, so register-to-register
paths on the spine mostly cancelled. The repeated spine wires on M6 do not.
On the gather valid into the busy flag, whose wire is repeated by eleven
buffers, each repeated net has 1 to 15% more capacitance at sign-off. One
stage, timed in the session with each set of parasitics::

    flow's     6.98 fF   rebuffer10358/Y (BUFx6f_ASAP7_75t_R)   wire to rebuffer10361/A 2.90 ps
    sign-off's 7.86 fF   rebuffer10358/Y (BUFx6f_ASAP7_75t_R)   wire to rebuffer10361/A 3.54 ps

Along the path the cells lost 5.4 ps and the wires 5.2 ps, so the session read
30.4 ps where sign-off reads 19.5 ps. This is the path and the cause of the
12.4 ps of run top_23_levers, measured here as 10.9 ps on the release 1.2
layout.

A second, smaller difference came from the order of reading. The port budgets
count from the register nearest the mean clock arrival, which the SDC picks
when it is read. The stage read the SDC before its parasitics, so at the top it
picked ``u_rotate.out_be[16]``, whose late arrival at SS is 3.3 ps after that
of sign-off's ``u_distributor.out_tag[15]``. The top's input paths read 3.3 ps
low in the session, and its output paths, which have over 100 ps to spare,
3.3 ps high.

Fix
---

The leakage stage of each level now writes the DEF of its routed layout and
has the open extractor (OpenROAD, with the kit's rules and cut resistances)
write the SPEF it times with, for both corners. The parasitics are read before
the constraints. The SPEF that the stage wrote was compared with sign-off's for
the same wires, and every net's capacitance and resistance are equal. The
extraction adds about 15 s to the bank's stage and 25 s to the top's.

Timed so, on the same final layouts, the session reads:

========================================  ================  ================  ================  ================
figure                                    bank, before      bank, after       top, before       top, after
========================================  ================  ================  ================  ================
worst setup in the session                12.3 ps           19.7 ps           28.7 ps           19.7 ps
worst setup at sign-off                   19.7 ps           19.7 ps           19.5 ps           19.5 ps
session minus sign-off, 20 worst paths    -11.7 to -6.3     -2.1 to +0.0      -8.2 to +10.9     -0.8 to +0.4
mean of the same                          -10.1             -0.2              -5.3              -0.1
every endpoint under 100 ps at sign-off   -22.7 to -4.0     -13.9 to +0.2     -21.2 to +10.9    -12.3 to +0.4
========================================  ================  ================  ================  ================

The bank's 20 worst paths at sign-off, setup slack in ps:

========================================== ======== ======== ========
endpoint                                   sign-off   before    after
========================================== ======== ======== ========
``u_drain.owed_q[5]$_DFF_P_/D``                19.7     13.4     19.7
``u_drain.owed_q[6]$_DFF_P_/D``                21.2     14.2     20.5
``u_close.close_entry_q[0]$_DFF_P_/D``         22.1     14.1     19.9
``u_queue.count_q[2]$_DFF_P_/D``               23.2     13.9     23.1
``stat_busy_q$_DFF_P_/D``                      23.4     14.0     23.3
``u_cam.byte_valid_q[30][25]$_DFFE_PP_/D``     23.9     13.0     23.8
``u_cam.byte_valid_q[30][26]$_DFFE_PP_/D``     24.0     13.0     24.0
``u_cam.byte_valid_q[30][56]$_DFFE_PP_/D``     24.2     12.5     24.1
``u_cam.byte_valid_q[30][23]$_DFFE_PP_/D``     24.3     12.8     24.4
``u_cam.byte_valid_q[30][27]$_DFFE_PP_/D``     24.6     13.6     24.5
``u_cam.byte_valid_q[30][59]$_DFFE_PP_/D``     24.7     13.5     24.6
``u_cam.byte_valid_q[30][19]$_DFFE_PP_/D``     24.7     13.1     24.7
``u_cam.byte_valid_q[30][24]$_DFFE_PP_/D``     24.8     13.9     24.8
``u_cam.byte_valid_q[30][31]$_DFFE_PP_/D``     24.8     13.8     24.8
``u_cam.byte_valid_q[30][57]$_DFFE_PP_/D``     24.9     13.8     24.9
``u_cam.byte_valid_q[30][29]$_DFFE_PP_/D``     25.0     14.2     25.0
``u_cam.byte_valid_q[30][58]$_DFFE_PP_/D``     25.3     14.1     25.3
``u_cam.byte_valid_q[30][61]$_DFFE_PP_/D``     25.3     14.2     25.3
``u_drain.head_q[2]$_DFF_P_/D``                25.3     18.6     25.3
``u_close.pressure_q$_DFF_P_/D``               25.4     15.2     25.2
========================================== ======== ======== ========

The top's 20 worst paths at sign-off, setup slack in ps:

============================================ ======== ======== ========
endpoint                                     sign-off   before    after
============================================ ======== ======== ========
``u_counters.busy_q$_DFF_P_/D``                  19.5     30.4     19.7
``u_flush_control.drained_q$_DFF_P_/D``          32.4     31.1     32.6
``u_counters.line_count_q[31]$_DFF_P_/D``        32.9     32.1     32.1
``u_desc_queue.single_q[3]$_DFFE_PP_/D``         35.6     28.7     35.9
``u_desc_queue.single_q[1]$_DFFE_PP_/D``         35.6     28.7     36.0
``u_desc_queue.stride_q[2][25]$_DFFE_PP_/D``     35.8     32.8     35.9
``u_pack.out_valid$_DFFE_PP_/D``                 36.1     30.1     35.5
``u_counters.beat_count_q[30]$_DFF_P_/D``        36.3     29.3     36.1
``u_desc_queue.single_q[2]$_DFFE_PP_/D``         36.4     29.4     36.8
``u_lane_queue.pred_q[0][19]$_DFFE_PP_/D``       36.8     30.5     36.8
``u_desc_queue.single_q[0]$_DFFE_PP_/D``         36.8     29.6     37.2
``u_counters.error_count_q[31]$_DFF_P_/D``       37.5     31.2     36.7
``u_desc_queue.ready_q$_DFF_P_/D``               38.2     30.3     37.5
``u_lane_queue.data_q[0][194]$_DFFE_PP_/D``      38.3     31.2     38.3
``u_desc_queue.unit_q[1]$_DFFE_PP_/D``           38.4     30.6     38.7
``u_desc_queue.stride_q[0][31]$_DFFE_PP_/D``     38.4     34.2     38.5
``u_desc_queue.strided_q[0]$_DFFE_PP_/D``        38.7     31.0     38.6
``u_counters.beat_count_q[26]$_DFF_P_/D``        39.0     31.2     38.9
``u_counters.desc_count_q[31]$_DFF_P_/D``        39.2     31.0     38.3
``u_desc_queue.unit_q[2]$_DFFE_PP_/D``           39.3     31.9     39.7
============================================ ======== ======== ========

Floors
------

With the fix, the stage's session read at most 0.17 ps (bank) and 0.44 ps (top)
more setup slack than sign-off on any endpoint with under 100 ps of slack at
sign-off. Each level must keep +10 ps at sign-off, so both floors are now 10.5
ps. The stages were run with these settings in a scratch copy of the build
folder, from the release 1.2 routed databases, and the results were timed by
sign-off alone (``build/so_bank_trial`` and ``build/so_top_trial``, rows
bank_17_correlation and top_26_correlation in ``runs/runs.csv``):

==============================  ===============  ===============
figure                          bank             top
==============================  ===============  ===============
setup before the swaps          35.2 ps          36.4 ps
LVT cells moved to RVT          1,288 of 1,405   724 of 943
the same in release 1.2         1,273            626
setup after the swaps           10.5 ps          10.7 ps
sign-off setup                  +10.8 ps         +10.8 ps
sign-off hold                   +9.0 ps          +11.1 ps
==============================  ===============  ===============

Not checked, and what remains
-----------------------------

The session still reads some paths low. On the same parasitics the layout
tool's timer gives some complex gates slower arcs than OpenROAD's timer, which
gives sign-off's slacks. For example AO332x1 A2 to Y into
``u_close.order_q[30][4]`` takes 61.2 ps against 55.1 ps, so that endpoint
reads 21.5 ps in the session and 28.1 ps at sign-off. This only costs recovery,
and the floors ignore it. Hold at FF reads 1.5 to 1.8 ps below sign-off in the
session. The cause is probably the session's single set of derates, which takes
the graded corner's early clock derate (0.95/1.04) at FF too, but this was not
checked. The hold floor is the session's own routed figure, so it stays on the
safe side.

Only setup in the functional mode at SS was compared path by path. The shift
mode and the TT and FF corners were not. The routing stage's repair, the
bank's ECO, the finish stages' reports and the bank's timing views still use
the layout tool's extraction, so the finish logs keep the old differences.
The trial layouts were timed only: no finish stage, GDS, layout checks, power
or whole sign-off ran on them, and the top's trial used the release 1.2 bank
views. The leakage saved by the extra swaps was not measured.
