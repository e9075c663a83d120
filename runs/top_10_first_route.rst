First routed top and the trunk layers
=====================================

This run took the top through the tree and routing on the views of the
placed bank, whose clock latency is zero, so the tree balanced the bank pins
with the spine's registers. Global routing ended without overflow and
detailed routing without markers, in 25 s::

    route: 0 markers left by the router
    route: extracted at SS, setup WNS 45.8 ps, TNS 0.0 ps, hold WNS 30.9 ps, TNS 0.0 ps
    route: extracted at FF, setup WNS 274.3 ps, TNS 0.0 ps, hold WNS 9.6 ps, TNS 0.0 ps

The trunk-layer report of the routed DEF then failed. The router keeps its
clock layers (M6 and M7) only for clock nets that reach no register, and it
counts the clock pin of a clock gate or of a bank as a register's, so every
net into the 415 inferred gates and the bank stubs was routed as a leaf::

    trunk:   clknet_leaf_38_clk  34.3 of 34.3 um
    trunk:   clknet_leaf_39_clk  31.6 of 31.6 um
    FAIL trunk layers: 67.22 % of 3121.2 um on M6/M7, below 95 %

The tree stage checks that no clock net drives registers beside gates,
buffers or banks, so every clock net without a register load is a trunk
net. The route stage now lists those nets and holds them to M6 and M7 by
name through the route hook, as the bank does for M5 and M6. Each bank's
clock pin also gets its own copy of the column's clock buffer beside the
pin, so the run across the spine lies on the buffer's input net.

=====================  ===========  ===========
figure                 clock layer  held by name
=====================  ===========  ===========
trunk wire on M6, M7   67.22 %      98.57 %
trunk wire             3121.2 um    3165.3 um
setup WNS, SS          +45.8 ps     +45.7 ps
hold WNS, FF           +9.6 ps      +10.0 ps
router markers         0            0
=====================  ===========  ===========

The wire left off M6 and M7 is the bank stubs (1.2 to 2.2 um each) and the
vias' landings. Figures rest on the placed bank's views and are estimates.
