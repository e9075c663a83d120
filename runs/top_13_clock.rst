Bank latency from the extracted bank
====================================

The project's clock and flat timing checks were run on the routed top of
the current netlist (19,746 synthesized cells) and bank, built by the flow as
it stood. Both failed::

    clock:      623.5 ps  u_bank1/u_cam.write_be_q[20]$_DFF_P_/CLK
    clock:      496.9 ps  u_cfg_cdc.flush_base_q$_SDFFE_PP0P_/CLK
    FAIL clock tree: insertion 623.5 ps above 595 ps, skew 126.6 ps above 100 ps
    FAIL flat timing: setup func_SS -25.1 ps, hold func_FF -7.2 ps, hold shift_FF -7.2 ps

The tree stage had reported the bank registers 10.6 ps from the spine's
mean, but flat timing put every bank's registers 60 to 85 ps after the
spine's (late arrivals 579.5 to 623.5 ps against 496.9 to 539.4 ps). The
tree stage adds the bank's mean latency, written by the abstract step, to the
arrival at each bank pin. The abstract step extracted the bank but timed it
without the extracted wires, because the extraction reaches the timer only
once it is written and read back. It gave 150.1 ps at SS, where the bank's
own view step and flat timing give 200.3 ps. The tree stage therefore put two
delay stages of about 38 ps in front of every bank clock buffer, where none
was needed. The same fault left the bank's timing views without their wires.
The clock tree path of the SS view read 125 to 152 ps early and 192 to 223 ps
late, against 178 to 206 ps and 215 to 243 ps with the wires.

Both flat misses follow from the late banks. Port budgets count from the
mean register clock arrival, and in flat timing the 48,160 bank registers set
that mean, so the reference for ``desc_stride[27]`` was a bank register at
586.4 ps while ``u_desc_queue.single_q[0]`` captured at 435.7 ps (early
derate). The hold miss at FF was ``u_column1.beat_tag[6]`` into
``u_bank5/u_queue.slot_q[0][295]``, whose capture clock came 102 ps after the
launch.

The abstract step now writes its extraction and reads it back, which gives a
mean latency of 200.3 ps at SS, 146.6 ps at TT and 118.8 ps at FF, equal to
the bank's own views. With that, the banks stood 17.4 ps ahead of the spine
before any delay, and one stage moved them 38.6 ps. The first run kept that
stage and left the banks 21.2 ps behind::

    cts: bank registers 17.4 ps ahead of the spine's
    cts: one stage gives 38.6 ps, -1 more follow
    PASS clock tree: insertion 527.4 ps, skew 53.4 ps over 54277 registers

The tree stage now takes the number of stages that brings the means closest,
and takes the trial stage off again when that number is zero. The route stage
also reads its extraction back, so that its extracted slack is no longer the
global-route estimate. In the last run it equals the finish stage's.

=================================  ===============  ===============  ===============
figure                             before           views fixed      stages rounded
=================================  ===============  ===============  ===============
bank latency in the views, SS      150.1 ps         200.3 ps         200.3 ps
delay stages on each bank clock    2                1                0
skew, every register, flat         126.6 ps         53.4 ps          33.6 ps
insertion, flat                    623.5 ps         527.4 ps         497.6 ps
flat setup, func/SS                -25.1 ps         +18.6 ps         +46.4 ps
flat hold, func/FF                 -7.2 ps          +9.5 ps          +9.5 ps
flat setup and hold, shift         +581.2, -7.2 ps  +574.1, +9.5 ps  +591.6, +9.5 ps
flow setup WNS, SS, extracted      +30.9 ps         +41.3 ps         +29.6 ps
flow hold WNS, FF, extracted       +7.1 ps          +9.5 ps          +9.4 ps
sign-off slack, setup and hold     not run          not run          +34.4, +10.6 ps
top cells                          30,901           30,834           30,864
trunk wire on M6 and M7            not run          not run          98.52 %
=================================  ===============  ===============  ===============

In the last run the bank registers arrive 464.0 to 491.3 ps late and the
spine's 480.4 to 497.6 ps, so the latest register is a gather flop
(``u_gather1.out_data[78]``) and the earliest a bank CAM flop
(``u_bank5/u_cam.byte_valid_q[12][1]``). The banks of column 1 still arrive
3 to 8 ps before the others.

The descriptor port path now has 46.8 ps of flat setup slack into
``single_q[0]``, and the worst flat setup path is ``desc_vl[4]`` into
``u_desc_queue.bytes_q[2][6]`` at +46.4 ps. Before the change the
``desc_stride`` path held 12 cells and 419 ps from the port to D: the port
buffer, an OR4, OR5, OR5 and OR3 tree for the stride compare, and eight gates
through ``unit``, ``strided`` and ``single``. Wire adds little, so placement
near the west edge would not move it, and no constraint was changed.

The flat figures of the last run come from ``make own-flat``, which ended
with ``PASS flat timing: no negative slack in 4 sessions``. Those of the
first run come from the same script, its four sessions run side by side.
Sign-off ran parasitics, slack, clocks and electrical only, on the last run.
Slack and clocks passed (top clock skew 15.8 ps, port skew 7.5 ps).
Electrical failed on the test mode tree, whose ``SE`` pins at the clock gates
are slow once routed, as the finish stage also reports (90 pins here, 174 in
the layout before this change)::

    fail slew/func/SS: 90 pins over; worst clockgate$_378/SE 0.1678 ns (at most 0.15)

DRC, LVS, IR drop and the idle power were not rerun.
