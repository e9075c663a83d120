Top with the review cases
=========================

The spine took three changes from the second plan review: the ``lane_active``
output, the lone residue beat in X3, and the flush that holds the input ports
until every earlier beat has left on the L2 port (``vsc_flush_control``, with
FLUSH_DONE in STATUS). The bank's RTL did not change. Synthesis of the top
grew from 19,586 to 19,746 cells (6,251 to 6,302 registers, 2,986 to 3,023
um2 of cell area). The floorplan placed ``lane_active`` on the west edge with
the other lane ports, by its name.

The routed top met timing in the flow at once, with setup +30.9 ps at SS and
hold +7.1 ps at FF on its extraction, but a partial sign-off run failed the
slew of the test mode tree::

    fail slew/func/SS: 109 pins over; worst clockgate$_42/SE 0.1661 ns (at most 0.15)

Every failing pin is the test enable of a clock gate. The tree that the scan
stage builds from BUFx4 leaves had been shrunk by the later repairs, which
time no path through a constant net: the leaf ``test_enable_3`` was a BUFx2
and the repair buffer ``load_slew8552`` a BUFx3 driving 20 enables over 21 fF
of wire, with 115 ps at its input. Keeping two fifths of the limit in the
tree stage's repair instead of one fifth changed nothing (109 pins, worst
168.3 ps), since the buffers were shrunk after it. The tree stage now makes
the tree's 48 buffers BUFx6f and holds them.

==================================  ==================  ==================
figure                              first route         test tree held
==================================  ==================  ==================
slew over the limit (sign-off)      109 pins            0
setup slack, SS (sign-off)          +36.3 ps            +37.8 ps
hold slack, FF (sign-off)           +7.9 ps             +8.0 ps
setup, SS (flow, final)             +30.9 ps            +24.0 ps
hold, FF (flow, final)              +7.1 ps             +7.3 ps
==================================  ==================  ==================

The sign-off figures come from partial runs of ``electrical`` and ``slack``
(with ``parasitics``, ``corners``, ``clocks`` and ``sdc`` in the first). No
DRC, LVS or drop analysis was run on these layouts; the grid and clock tree
changes of runs top_13_grid and top_13_clock came after them.
