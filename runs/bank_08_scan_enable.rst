Scan enable tree and the first sign-off of the routed bank
==========================================================

The first sign-off of the routed bank (``--only slack,electrical,clocks``)
passed timing and the clock checks and failed the slew limit on one branch
of the scan enable::

    FAIL  electrical   11 of 13 items passed, 212 s
            fail slew/func/SS: 39 pins over; worst u_cam.write_data_q[248]$_DFF_P_/SE 0.2073 ns (at most 0.15)
    PASS  slack        36 of 36 items passed, 213 s
    PASS  clocks       10 of 10 items passed, 872 s
    figures: period_ns=1 setup_slack_ns=0.051684 hold_slack_ns=0.009667

A BUFx2 left by setup repair after the tree drove 21 scan enable pins over
16 um. ``scan_en`` is held by case analysis in both modes, so the flow's
repairs took its buffer tree for untimed and thinned it for area, and their
reports never showed the slew. The tree and route stages now free
``scan_en`` from its case analysis before they repair, as the bank's
constraints allow for a layout step, and repair slew and load before setup
and hold. The net then keeps its limit, and the shift paths into the scan
inputs get their hold repair with the rest.

The whole sign-off then ran on that layout. Placement, grid, macros,
routing, DRC, LVS, parasitics, corners, slack, electrical, clocks, sdc,
constrained and exceptions passed, with these figures in its report::

    setup_slack_ns=0.05547 hold_slack_ns=0.009446 clock_latency_ns=0.2266
    clock_skew_ns=0.0189 port_skew_ns=0.0114 clock_slew_ps=33.1
    utilisation_pct=55.6 router_violations=0 drc_violations=0

==========================  ==============  ==============
figure                      scan_en held    scan_en freed
==========================  ==============  ==============
scan enable pins over slew  39 (207 ps)     0
setup slack, SS             +51.7 ps        +55.5 ps
hold slack, FF              +9.7 ps         +9.4 ps
clock skew                  18.3 ps         18.9 ps
mean clock arrival, SS      226.5 ps        226.6 ps
hold buffers                884             944
==========================  ==============  ==============

What failed is outside the layout. The bench did not build (``tb/vsc_tb.sv``
refers to ``desc_t`` before its declaration), so bench, coverage, mutants,
gatesim, power and IR drop could not run. Equivalence with the synthesized
netlist failed on 4,640 registers, exactly those behind the 584 inferred clock
gates: the scan stage ties the gates' test enable to ``test_mode``, and the
sign-off configuration holds only ``scan_en`` at 0. With ``test_mode = 0``
held as well, the same check passed on the next layout (run
bank_09_rebuilt). The RTL check also failed, since the bank RTL had changed
after this layout was synthesized. The record check wants a row in
``runs/signoff.csv``.
