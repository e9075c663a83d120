Bank clock tree from the clock pin
==================================

The first tree was built on the placed bank with the builder's own choices.
It moved ``u_root_gate`` from the clock pin to the middle of the bank, 40 um
up, and resized it to an LVT ICGx3 while ``u_always_gate`` stayed an RVT
ICGx2. The tree stage now places both gates in the lowest row beside the
clock pin, locks them and marks them dont_touch, so that they stay the same
cell at the same depth, as the specification's Bank clock gates section asks::

    cts: u_root_gate.u_icg at (51.084, 1.080), clock pin at x 52.044
    cts: u_always_gate.u_icg at (52.272, 1.080), clock pin at x 52.044

The SRAM clock pins are taken off before the tree and hung on the register
tree after it. Joined to the nearest register leaf, the two 25 fF pins of
``u_sram3`` took that leaf to 135 ps of slew (the clock limit is 80 ps) and
the SRAM's clock to 351 ps at graded SS. A buffer of its own at the same
depth as the leaf buffers still left the SRAM 24 ps behind the registers,
which every SRAM input pays in hold. Each clock pin now gets a buffer beside
it, fed one level above the register leaves, so the SRAMs are clocked about
30 ps before their registers. The paths into and out of the SRAMs keep over
360 ps of setup slack at SS, so the early clock costs nothing and saves hold
buffers.

Routed with the builder's RVT buffers, the latest register came 300.1 ps
after the clock pin at graded SS with the late derate, which is all of the
bank's 300 ps share of the insertion delay in the specification's Clock tree
section. Every stage of that tree took 40 to 65 ps. The tree is now built from
LVT buffers, and the latest register fell to 262 ps.

=============================  ==============  ==============  ==============
figure (graded SS, routed)     RVT tree        RVT, own SRAM   LVT, own SRAM
                               SRAM on leaf    buffers         buffers
=============================  ==============  ==============  ==============
latest register, late          263.1 ps        300.1 ps        262.3 ps
latest SRAM clock pin, late    350.7 ps        253.8 ps        236.4 ps
mean register arrival          \-              260.0 ps        225.3 ps
hold buffers after the tree    2,297           1,015           884
setup WNS, extracted           \-              +38.1 ps        +42.4 ps
hold WNS at FF, extracted      \-              +7.9 ps         +8.2 ps
=============================  ==============  ==============  ==============

The first column was timed on placement estimates only, the others on the
router's extraction. Sign-off later read the LVT tree at a mean arrival of
226.6 ps at SS, 18.9 ps of skew and 33 ps of clock slew at TT (run
bank_08_scan_enable). The top adds its own tree ahead of the bank pin, and
flat timing across both levels was not run here.
