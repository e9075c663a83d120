Release 1.1 ECO on the routed top
=================================

Release 1.1 drops a credit that would wrap the L2 credit count and reports
it in a sticky CREDIT_ERROR (STATUS[4]); ID reads 0x5653_0002. The change
is ``eco/rtl.patch`` on a copy of the released sources, and
``flow/eco/eco.tcl`` applies it to the routed 1.0 top (run top_17_closure's
layout, rebuilt by make) as an ECO stage. The patched copy, synthesized by
the unchanged script (19,747 cells, three registers more than 1.0), is the
netlist that the sign-off command proves the ECO layout against.

Choice of patch
---------------

The start's slack on the paths that the change touches, read from its own
extraction in the ECO stage's first step::

    eco: start, credit pulse path at SS, slack 571.8 ps, to u_arbiter.credit_count_q[3]$_DFFE_PP_/D
    eco: start, credit counter path at SS, slack 118.8 ps, to u_arbiter.credit_count_q[6]$_DFFE_PP_/D
    eco: start, credit counter path at FF, slack 44.6 ps, to u_arbiter.credit_count_q[0]$_DFFE_PP_/D
    eco: start, grant path at SS, slack 351.8 ps, to u_arbiter.grant_q[0]$_DFF_P_/D

The counter had 119 ps at SS, enough for three gate levels in front of its
increment, so the saturation is a gate on the credit pulse ahead of the
unchanged counter: the full count (NOR4 of the counter's complements) and
"no grant this cycle" (NOR4 of the grant registers' D inputs) make the drop
case, and an OR2 holds the pulse's complement high in it. Copying the
resynthesized counter cone instead would have left the 1.0 gates dead or
removed start cells. The error flop takes its core reset from the nearest
buffer of the reset synchronizer's tree, as an AND in D like the
resynthesized flop. The two status image bits hang on the clock gates of
bits 130 of ``held_q`` and ``image_out``, so they load with their group, and
the image bit takes its AHB reset from the NOR2 of its neighbour. No clock
gate is added. The read data get an index decode and gates on bits 0, 1 and
4 ahead of their port buffers.

ECO stage
---------

The stage adds 24 cells, stitches the three flops into the nearest chain
of their clock, places each new cell at its inputs' drivers with every start
cell held, routes the touched and new nets incrementally, repairs the new
cells only (start cells and nets are held), routes in detail, fills the rows
again and extracts::

    eco: u_arbiter.credit_error_q$_DFFE_PP_ stitched into chain 18 behind u_arbiter.credit_count_q\[0\]$_DFFE_PP_
    eco: u_stat_cdc.held_q\[131\]$_DFFE_PP_ stitched into chain 16 behind u_stat_cdc.held_q\[130\]$_DFFE_PP_
    eco: u_stat_cdc.image_out\[131\]$_SDFFE_PP0P_ stitched into chain 19 behind u_stat_cdc.image_out\[130\]$_SDFFE_PP0P_
    eco: wires of 35 touched start nets cleared, 59 nets touched
    eco: repair added 15 cells
    eco: 0 markers left by the router
    eco: 39 cells added in all, none of the start cells moved
    eco: extracted, credit counter path at SS, slack 61.2 ps, to u_arbiter.credit_count_q[6]$_DFFE_PP_/D

Repair added seven buffers on the 400 um wire from the error flop beside
the arbiter to the status image at the west end of the spine, a hold buffer
on the new scan hop behind the error flop, and three delay cells and sizes
on the drop case. The stage takes under a minute on four threads, detailed
routing six seconds of it.

A first version repaired only hold: the counter path then read -14.8 ps
after extraction, with the drop case on the weakest NOR4 and AND4 sizes. The
stage now starts them at NOR4xp75 and AND4x2 and repairs setup too, which
gave +61.2 ps. A first sign-off attempt stopped in every netlist reader,
because each new net had its driver's name and Verilog keeps cells and nets
in one name space; the nets now end in ``_net``.

Sign-off of the ECO layout
--------------------------

Partial runs on this layout (``--only logic,layout,timing`` and ``--only
decks``) passed first. The whole run of the 1.1 configuration with
``--record`` (run top_19_signoff_1_1) then gave::

    PASS  frozen       5 of 5 items passed, 362 s
    PASS  equiv        6 of 6 items passed, 647 s
    PASS  bench        16 of 16 items passed, 652 s
    PASS  gatesim      24 of 24 items passed, 710 s
    PASS  mutants      2 of 2 items passed, 1947 s
    PASS  drc          3 of 3 items passed, 2403 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS vsc_top_1_1: 30 passed; not applicable: antenna, rebuilt, faults, record

=========================  ==============  ==============
figure (sign-off)          1.0 (top_17)    1.1 (top_19)
=========================  ==============  ==============
setup slack, SS            +29.1 ps        +30.0 ps
hold slack, FF             +10.8 ps        +10.8 ps
static IR drop             1.09%           1.09%
port skew                  12.5 ps         12.4 ps
clock skew (sign-off)      32.7 ps         32.6 ps
cells placed               30,619          30,658
cells added                                39
cells moved, removed       0, 0            0, 0
cells resized                              0
nets rerouted                              193
mutants, default draw      27 of 30        28 of 30
mutants, control draw      16 of 20        17 of 20
=========================  ==============  ==============

The mutants check draws from the patched sources, so its mutants are not
those of 1.0. Five survive, all of the kinds listed for 1.0 in the README:
two column register load enables (#10, #96), the bank root gate's test pin
(#22), the drain pointer's explicit wrap (#101) and the close order's count
compare (#109).

The top's DRC ran on the command's sample of 221 of 1104 windows, as for
1.0.

Own checks on the 1.1 layout
----------------------------

``make own-checks-1-1`` ran every own check on the ECO layout (run
own_checks_1_1), reading the netlist and extraction of the partial sign-off
run of the same layout, before the 1.1 bench patch was merged, so the idle
check's workload came from the 1.0 bench on the 1.1 netlist::

    PASS reset x (rtl): no control output unknown after reset
    PASS clock tree: insertion 501.8 ps, skew 47.1 ps over 54276 registers
    FIGURE flat_setup_slack_func_SS_ps 27.6
    FIGURE flat_hold_slack_func_FF_ps 9.5
    FIGURE idle_power_pct_ss 16.8
    FIGURE idle_power_pct 14.7
    FIGURE idle_power_pct_ff 14.5
    PASS scan shift: 20 chains shift 128 bits each after their length
    PASS handoff liberty: every port slack of the views within 8 ps of the routed level
    own checks: 9 passed, 0 failed

Flat setup fell from +28.7 to +27.6 ps on the same path as in 1.0, from
``desc_stride[6]`` into ``u_desc_queue.single_q[0]``, which has no ECO cell
on it. Where the 1.1 ps came from was not traced. The scan check traced the ECO's chain list, with chains 16, 18 and 19
one flop longer.
