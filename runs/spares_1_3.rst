Spare cells in the 1.2 layouts
==============================

Runs bank_18_spares and top_27_spares are the first layouts of both levels
with the spare clusters, the spine's buffer row and the revision ties, built
from the 1.2 sources with the revision wrapper and the new placement steps
(specification, section Spare cells). They still used the release 1.2
leakage stages, timed with the layout tool's own extraction and floors of
12 and 30 ps. Four faults of the first attempts were fixed on the way, and a
whole sign-off of the bank passed.

What failed on the way
----------------------

The first bank placement stopped in the splice::

    spares: spare_cam_SDFHx1_0 spliced into chain 0 between u_cam.closed_q\[25\]$_DFF_P_ and u_cam.tag_q\[10\]\[0\]$_DFFE_PP_
    Error: 5_place.tcl, 78 spares: u_cam.closed_q\[15\]$_DFF_P_ does not follow u_cam.open_q\[13\]$_DFF_P_ in chain 0

Timing-driven global placement repairs the design in place, and had buffered
some long scan hops. The splice now follows a scan input back through
buffers and inverters to the previous flop's output before it takes the hop.

At the top, ``u_ahb.u_revision0.u_low`` stood in the floorplan's DEF but not
in the placed one. It drives bit 0, which is 0, and repair in the placement
stage took it for a constant and removed it. The floorplan stage now puts all
eight revision ties under ``dont_touch`` and stops unless it finds eight.

The centroid of the core-side crossing registers fell at (49.6, 80.5) um,
over ``u_bank4``, because those registers stand both beside the AHB slave and
in the spine. A cluster whose centroid falls on a block is now set down at the
control register nearest the centroid, here (24.0, 39.1) um.

The stitching of the top's chains then stopped at a spare flop whose QN had no
net (ODB-0440), since only the splice created one. Every spare flop now gets
its QN net when it is made. The floorplan check's first count of the ``ahb``
cluster took the ``ahb_crossings`` cells in too (4 inverters for 2), and it
now matches a cluster's cell names exactly.

Equivalence came first. ``make bank-equiv`` proved the placed bank with its
four clusters equal to the RTL (scan_en and test_mode held at 0), and the
sign-off command's ``equiv`` and ``rtl`` checks passed on the routed bank
before the top was laid out (``signoff run signoff/vsc_bank.toml --only
equiv,rtl`` with an output folder of its own)::

    PASS  equiv        6 of 6 items passed, 32 s
    PASS  rtl          7 of 7 items passed, 171 s
            note: not a full proof: 1 of 18970 compare points rest on 20000 random cycles (u_close.pressure_q)

The spare flops needed no setting in either: with the scan enable held low
they load a constant and feed only the next flop's scan input. The records
of release 1.2 do not say whether its ``rtl`` check left the same compare
point to random runs, and that was not looked up.

Figures
-------

Flow figures are from the stage logs; sign-off figures from
``signoff run signoff/vsc_bank.toml`` on the bank layout, which passed::

    SIGNOFF PASS vsc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=4245.1 ... power_mw=33.119 period_ns=1 setup_slack_ns=0.019365 hold_slack_ns=0.008852 ...

=====================================  ====================  ====================
Figure                                 release 1.2           bank_18 / top_27
=====================================  ====================  ====================
bank cells placed, utilization         24,750, 53.3%         24,862, 53.5%
bank cells at finish                   26,229                26,551
bank setup at sign-off, graded SS      +19.7 ps              +19.4 ps
bank hold at sign-off, FF              +9.0 ps               +8.9 ps
bank chains                            3,010 flops each      3,016 flops each
top cells at finish                    31,755                33,162
top setup, leakage stage session       28.7 ps               29.4 ps
top chains 16 to 19                    2,039, 2,040,         2,051, 2,046,
                                       2,040, 186            2,052, 192
spare cells, bank / top                0 / 0                 112 / 371
=====================================  ====================  ====================

The top grew by 1,407 cells against 371 spares. Hold repair after global
routing inserted 1,514 buffers against 1,024 in release 1.2. The placement
differs throughout (setup -14.4 ps on placement estimates and -23.2 ps on
global routes, against -3.5 and -34.9 ps in release 1.2), and the cause of
the extra hold buffers was not traced. Skew, insertion, trunk share
and idle power were not measured on these layouts; the layouts of run
clean_1_3, with the leakage stages of run timing_correlation_1_3, replace
them. The top was not signed off.
