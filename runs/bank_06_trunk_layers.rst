Clock trunks held to M5 and M6
==============================

The route stage set M5 and M6 as the clock layers, but the router applies
that range only to clock nets that reach no clock pin of a register. The
clock pin of a clock gate counts as one, so the 49 nets that feed the 584
inferred gates were routed like signals. The trunk report on the first
routed bank::

    trunk: vsc_bank: 727 nets in the tree of clk, 74 of them trunk nets
    trunk: M3        427.2 um  18.25 %
    trunk: M4        641.3 um  27.39 %
    trunk: M5        798.9 um  34.13 % trunk layer
    trunk: M6        438.2 um  18.72 % trunk layer
    trunk:   clknet_leaf_47__06270_  32.8 of 32.8 um
    FAIL trunk layers: 52.85 % of 2340.8 um on M5/M6, below 95 %

The route stage now finds the trunk nets by query, every clock net that
drives only buffers and clock gates, and the route hook in ``tools/`` holds
each of them to M5 and M6 by name. Only the vias down to the gates' M1 pins
and their short landings stay below M5. The share is measured on the final
DEF by ``make bank-trunk``, which follows the tree from ``clk`` through
buffers and gates and sums each trunk net's routed wire by layer.

=====================  ================  ================
figure                 clock layers      held by name
=====================  ================  ================
trunk wire             2,340.8 um        2,365.5 um
on M5 and M6           52.85%            98.95%
router markers         0                 0
global overflow        0                 0
setup WNS (SS)         +38.1 ps          +38.1 ps
=====================  ================  ================

Both runs used the same tree, from the first, RVT, build of run
bank_05_rvt_tree. The rebuilt bank of run bank_09_rebuilt has 98.92% of
2,518 um on the trunk layers.
