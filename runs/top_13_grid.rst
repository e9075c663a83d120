Top grid over the bank middles
==============================

The top of run top_12_signoff failed only the drop analysis among the layout
checks. The same layout, measured again on the bank's power run of 33.11 mW,
gave::

    fail drop/VDD: 2.0387 % (at most 2), 14.3 mV at u_bank4 (75.357, 53.373)
    fail drop/VSS: 2.0816 % (at most 2), 14.6 mV at u_bank7 (391.581, 53.757)

Both worst points are the middles of banks. The analysis feeds a bank's
current in at the middle of each of its 18 M6 pins of a net, and the top's M7
straps stood on a 10.8 um pitch of their own. At ``u_bank4`` the nearest VDD
straps were 3.4 um and 7.4 um away along each M6 pin, and its current file
shows the split::

    M6,67.9600,56.0730,M6,75.3570,56.0730,1.146e-03
    M6,75.3570,56.0730,M6,78.7600,56.0730,1.811e-03

A 0.288 um M6 pin has 1.32 ohm per um, so the 3.4 um run alone took 8.1 mV
of the 14.3 mV. With M8 on the 8 um bump plan, up to 4 um of M7 also lay
between an M6 pin and an M8 strap of its net.

The grid stage now finds the bank columns and the bank's pin rows by query.
It puts a VDD and a VSS strap on M7 0.432 um either side of every bank's
middle, nine pairs to a column pitch of 105.408 um, and lays M8 at the bank's
pin pitch of 5.4 um, with the VSS straps on the mean of both bank rows' VSS
pins. M9, the bumps and their feed points are unchanged, and so is the
generated supply-source table. The same M6 pin now carries 2.3 mA over
0.432 um::

    M6,74.9250,56.0730,M6,75.3570,56.0730,2.311e-03

The flow was rebuilt from the grid stage to the GDS. Trials in the same
solver, with the same resistances and feed points, showed that 2 um straps on
M8 and M9, or the bump array moved along x, gained less than 0.1% on either
rail, so neither was kept.

=================================  ==================  ==================
figure                             top_12 layout       top_13_grid
=================================  ==================  ==================
drop VDD                           2.04 %, 14.3 mV     1.07 %, 7.51 mV
worst VDD point                    u_bank4             u_bank0
drop VSS                           2.08 %, 14.6 mV     1.10 %, 7.67 mV
worst VSS point                    u_bank7             u_bank5
total power at TT                  283 mW              283 mW
M7 tracks under the grid           10.1 %              9.3 %
setup WNS, SS (flow, extracted)    +30.9 ps            +22.8 ps
hold WNS, FF (flow, extracted)     +7.1 ps             +9.9 ps
router markers                     0                   0
pins over limits (flow)            174                 38
=================================  ==================  ==================

The left column is a fresh build of the sources before this change, whose
drop was within 0.01% of run top_12_signoff's. The drop figures are
sign-off's, from partial runs on the bank's own power run. One partial run of
the new layout passed the drop analysis, DRC and LVS::

    PASS  lvs          7 of 7 items passed, 684 s
    PASS  ir           2 of 2 items passed, 1021 s
    PASS  drc          3 of 3 items passed, 4067 s
            note: the deck ran on 221 of the die's 1104 windows; --seed draws others
            note: 242794 markers lie in 17 rules that stock blocks break too, and are not judged

DRC saw a fifth of the die, so the new M7 pairs and M8 rows are checked there
and not everywhere. A second partial run passed the grid, routing, slack and
electrical checks, with setup slack of +15.9 ps and hold slack of +10.9 ps
(+16.1 ps and +10.1 ps in run top_12_signoff). No whole sign-off run has
followed.
