Release 1.1: one make signoff from a clean checkout
===================================================

Run clean_1_1 (rows bank_14_clean, top_21_clean, top_22_clean_1_1 and
release_1_1_clean in ``runs/runs.csv``). A fresh clone of commit 091cfba, with
an empty build folder, ran ``make signoff`` once, with the default thread
count (4). It rebuilt the bank, the 1.0 top and the 1.1 ECO layout from the
RTL and the patches, signed off all three with ``--record``, wrote the 1.1
views and ran every own check and both reports on the 1.1 layout. It took
152 minutes, from 01:55 to 04:27 on 2026-12-21::

    SIGNOFF PASS vsc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vsc_top_1_1: 30 passed; not applicable: antenna, rebuilt, faults, record
    own checks: 10 passed, 0 failed
    signoff: 7 passed, 0 failed

==========================  =========  ======================================
step                        minutes    what it gave
==========================  =========  ======================================
grading, synthesis, layout  8          bank, 1.0 top and 1.1 ECO to GDS
sign-off, bank              19         SIGNOFF PASS, 28 checks
sign-off, 1.0 top           29         SIGNOFF PASS, 29 checks
sign-off, 1.1 top           31         SIGNOFF PASS, 30 checks, frozen included
1.1 views                   1          ``build/handoff_1_1``
own checks on 1.1           64         10 of 10
reports                     under 1    trunk and idle reports of 1.1
==========================  =========  ======================================

The three layouts are the same files as those of the runs that the README
named before: the final DEFs of the bank, the 1.0 top and the 1.1 top have
the same MD5 sums (834dbbb7..., 205d75ed..., 0ba1a16d...) as the build that
gave runs bank_13_signoff, top_20_signoff and top_19_signoff_1_1, and as a
third build from an empty folder with ``make -j4`` after commit 12622d0. The
sign-off figures equal those already in ``runs/signoff.csv``, so ``--record``
left that file unchanged.

=========================  ==============  ==============  ==============
figure (sign-off)          bank            1.0 top         1.1 top
=========================  ==============  ==============  ==============
setup slack, SS            +48.6 ps        +29.1 ps        +30.0 ps
hold slack, FF             +9.5 ps         +10.8 ps        +10.8 ps
static IR drop             0.56%           1.09%           1.09%
cells placed               26,161          30,619          30,658
cells added, moved                                         39, 0
cells removed, resized                                     0, 0
nets rerouted                                              193
mutants, default draw      29 of 30        29 of 30        29 of 30
mutants, control draw      20 of 20        17 of 20        17 of 20
=========================  ==============  ==============  ==============

The mutant figures count the gating checks' extra bench with the design's
own bench, as in run mutants_gating; by the own bench alone they are 28, 27
and 28 of 30 and 20, 16 and 17 of 20. The survivors are those that the
README lists: #20 at the bank; #9, #96, #101 and #109 at the 1.0 top; #10,
#96, #101 and #109 at the 1.1 top. At each top the command proved one more
mutant of the default draw equivalent (a bank CAM reset term in the logic of
``u_flush_control.settled_q``) and left it out of the count.

Own checks on the 1.1 layout
----------------------------

Every own check read the 1.1 layout, its sign-off run and its views, and the
workload activity came from the 1.1 bench (``designs/vsc_top_1_1.json``), so
this run replaces run own_checks_1_1, which had read a partial sign-off run
and the 1.0 bench's activity. The gating check ran as an own check for the
first time on a release layout; it ran the bench with the gating binds on
the released RTL, which was then all that it could copy (it runs on the
patched copy since, run gating_checks_1_1)::

    PASS reset x (netlist): no control output unknown after reset
    PASS slvt share: 0.00 % within 28 %
    PASS clock tree: insertion 501.8 ps, skew 47.1 ps over 54276 registers
    PASS flat timing: no negative slack in 4 sessions
    PASS trunk layers: 98.20 % of 3594.8 um on M6/M7
    PASS idle power: idle draws 14.7 % of the workload's standard-cell power at TT
    PASS ir split: 2 rails within 1 %, 2 % and 3 % together
    PASS scan shift: 20 chains shift 128 bits each after their length
    PASS handoff liberty: every port slack of the views within 8 ps of the routed level
    PASS gating check: 23 of 23 runs as listed

=====================================  =====================================
figure (own checks, 1.1 layout)        value
=====================================  =====================================
flat setup, func SS                    +27.6 ps
flat hold, func FF                     +9.5 ps
idle power TT                          14.7% (7.374 of 50.098 mW)
idle power SS                          16.8% (6.861 of 40.719 mW)
idle power FF                          14.5% (9.435 of 65.006 mW)
IR, VDD and VSS together               1.635%, 1.646%
hand-off Liberty gap SS, TT, FF        -7.24, -4.78, -4.51 ps (8 ps allowed)
scan chains 16 to 19                   2,038, 2,037, 2,039 and 186 flops
=====================================  =====================================

The flat setup figure fell from +28.7 ps in 1.0 to +27.6 ps on the same path
(``desc_stride[6]`` into ``u_desc_queue.single_q[0]``), and run
top_18_eco_1_1 had left the cause untraced. The two path reports differ in
the input external delay alone (881.7 ps in 1.0, 882.8 ps in 1.1); every
cell and wire delay on the path is the same. The input delay comes from the
hand-off constraints, which add the measured mean clock arrival and half the
early-to-late spread at the register nearest that mean. On the 1.1 layout
they read ``core_mean`` 442.3 ps and ``core_spread`` 40.5 ps, against 442.2
and 39.5 ps in 1.0 (``vsc_top_func_SS.sdc`` of the two hand-offs). The 1.1 ps
is that budget, not a slower path. Which register stood nearest the mean in
each layout was not compared.

Release run
-----------

In the same build, after the sign-off of the 1.1 top and beside its own
checks, ``signoff run signoff/vsc_top_1_1.toml --release --out
build/release/vsc_top_1_1`` took 34 minutes and passed, its ``record``
check comparing the figures of ``runs/signoff.csv`` (19 items)::

    SIGNOFF PASS vsc_top_1_1: 31 passed; not applicable: antenna, rebuilt, faults

Not run here
------------

The bank and the 1.0 top were not run with ``--release`` in this build; their
release runs are those of release 1.0 (run release_1_0). The 1.0 views
(``make handoff``) were not rebuilt in this run. The top's DRC ran on the
command's sample of windows, as in every run before.
