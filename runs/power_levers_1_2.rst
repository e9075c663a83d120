Release 1.2 power levers: estimates and measured figures
=========================================================

The levers come from the breakdown of release 1.1 (run power_breakdown_1_1).
Each was estimated before its layout run from that breakdown, as a saving a in
idle and b in full load, and counted as a - 0.15b toward the 0.75 mW that 15%
needs at SS (1.16 mW for the 14% aim, counted as a - 0.14b).

Estimates
---------

Lever 1, leakage. The banks' clock tree is built from RVT buffers, with only
the buffers that drive nothing but buffers (14 a bank) on LVT to keep the
latency, and a stage after routing moves LVT cells to RVT wherever setup stays
above a floor and hold and the slew limits stay as routed. Clock gates and
clock buffers are left as the tree stage made them. A trial of the swap on the
1.1 bank moved 2,683 of 2,933 LVT cells and took the bank's leakage at SS from
94.7 to 54.9 uW. From the breakdown, the banks' LVT logic (34.3 uW a bank at
SS) and LVT tree buffers (14.5 uW) would fall to about a seventh, and the
clock gates (19.2 uW) stay. The RVT tree also draws less internal power, a
saving under load alone that the trial put at a tenth of the tree's.

Lever 2, the drain path's registers. The gather stages (4 x 324 registers)
and the L2 output register (326) load in every cycle in 1.1, and draw 1.55 mW
at SS idle with 0.21 mW more in their own leaf buffers. Each gets an explicit
clock gate that passes an edge only for a beat (and, at the L2 port, the edge
after it, to clear), with its sources masked by their valid bits. In idle the
gates stay shut. Under load stage c carries a beat in about (c+1)/4 of the
cycles, so it saves the clock of the other cycles; the last stage and the L2
port save nothing there.

The crossbar stages, the distributor and the column registers are already
behind synthesis' gates, and a root gate over them (lever 3 of the plan) would
save part of the 1.35 mW of the shared spine tree. It is held back until the
first two levers are measured.

=====  ============  ============  ==========  ============  ============  ==========  ======================
corner lever 1 a     lever 1 b     counted     lever 2 a     lever 2 b     counted     share, both levers
=====  ============  ============  ==========  ============  ============  ==========  ======================
SS     0.31 mW       0.86 mW       0.18 mW     1.76 mW       0.56 mW       1.68 mW     12.2% (from 16.8%)
TT     0.03 mW       0.65 mW       -0.07 mW    2.24 mW       0.71 mW       2.13 mW     10.5% (from 14.7%)
FF     0.02 mW       0.85 mW       -0.11 mW    2.85 mW       0.91 mW       2.71 mW     10.4% (from 14.5%)
=====  ============  ============  ==========  ============  ============  ==========  ======================

At TT and FF the leakage lever counts slightly against the share, since its
saving under load (the tree's internal power) outweighs its idle saving. It
stays for SS, where leakage is 16% of the idle draw.

Measured
--------

Both levers went into one layout of each level (runs bank_15_leakage and
top_23_levers), measured by ``make power-breakdown`` on the flow's netlists
and extraction with the activity of the locked bench. In uW, the bank rows
summing the eight banks:

=====  ========  ========================  ========================  ===================  =======================
corner run       all standard cells        gather stages and L2 port shared spine tree      leakage
=====  ========  ========================  ========================  ===================  =======================
SS     idle      6,861 -> 4,245            1,778 -> 50               1,346 -> 880         1,121 -> 773
SS     full      40,708 -> 39,632          3,380 -> 3,438            1,346 -> 880         995 -> 701
TT     idle      7,376 -> 4,451            2,238 -> 42               1,734 -> 1,132       97 -> 62
TT     full      50,108 -> 49,290          4,251 -> 4,329            1,734 -> 1,132       87 -> 56
FF     idle      9,442 -> 5,732            2,849 -> 53               2,254 -> 1,476       56 -> 38
FF     full      65,025 -> 63,717          5,393 -> 5,508            2,254 -> 1,476       51 -> 35
=====  ========  ========================  ========================  ===================  =======================

=====  ===============  ===============  ===============  ====================
corner saving a (idle)  saving b (full)  a - 0.15b        share (1.1 -> 1.2)
=====  ===============  ===============  ===============  ====================
SS     2.62 mW          1.08 mW          2.46 mW          16.9% -> 10.7%
TT     2.93 mW          0.82 mW          2.80 mW          14.7% -> 9.0%
FF     3.71 mW          1.31 mW          3.51 mW          14.5% -> 9.0%
=====  ===============  ===============  ===============  ====================

The idle saving is larger than estimated and the full-load saving smaller.
Two things differ from the estimate. First, the shared spine tree lost a
third of its power in idle and under load alike (0.47 mW at SS), because the
gather chain's 1,296 and the L2 port's 323 data registers now hang below
five gates instead of on the shared buffers; the estimate had left that out.
Second, under load the gather stages draw slightly more than in 1.1 (3.44
against 3.38 mW at SS): the masks before each OR toggle with the data, and
the gates' own leaf trees run in every cycle with a beat, which takes back the
clock edges that the gates save there. Leakage fell by 0.35 mW in idle and
0.29 mW under load at SS, close to the estimate of 0.31 mW. Under load the
banks' gated parts fell by 0.74 mW at SS, 0.27 mW of it leakage and 0.47 mW
dynamic, against the 0.55 mW estimated for the RVT tree.

Cost: the top has 31,755 cells against 30,658 in 1.1 (the masks and the five
gates with their trees), and the bank 26,229 against 26,161. Setup at sign-off
is +19.7 ps in the bank (+48.6 ps in 1.1) and +19.5 ps at the top (+30.0 ps),
above the +10 ps that the plan allows to be spent (runs bank_15_leakage and
top_24_floor30). With the sign-off extraction, one ``make signoff`` from a
clean checkout (run clean_1_2) gives 10.8% at SS (4.231 of 39.176 mW), 9.1%
at TT (4.431 of 48.703 mW) and 9.1% at FF (5.704 of 63.001 mW).

The shares are well within the 14% aim at every corner, so the third lever
(root gates for large spine subtrees) was not needed and was not tried. The
lane and descriptor queues (0.93 mW at SS idle) and the counters stay clocked
in idle, as they were in 1.1.
