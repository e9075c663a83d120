Bank placement keeps the synthesized logic
==========================================

The first bank placement was sized from the synthesized cell area times
1.15. Setup met at graded SS with ideal clocks, but the floorplan check found
scan chain 0 broken::

    FAIL scan chains: chain 0 splits or ends after 2585 flops (0 scan inputs follow)

The chain was stitched whole in the scan stage: there the scan input of
``u_queue.head_q[287]`` sat on the QN net of ``u_drain.enqueue_entry_q[3]``.
After timing-driven placement that QN drove only one inverter, and the
register's D pin had moved from its old net to an inverted copy of it. The
placer had rebuilt the cones around the register, so the flop now held the
complement of its RTL value, and the scan input hung four buffers behind the
inverter. A register that holds its complement breaks the register pairing of
the equivalence and RTL checks, not only the chain's polarity.

The layout hook now keeps the synthesized logic (``tools/README.rst``), and
the next run kept every register as synthesized, with both chains whole.

=====================  ==============  ==============
figure                 bank_01         bank_02
=====================  ==============  ==============
cells                  24,327          24,260
cell area              4,002.8 um2     4,000.8 um2
utilization            57.4%           57.3%
setup WNS (ideal)      +59.8 ps        +85.7 ps
scan chains            broken          2 of 3,006 and 3,007 flops
=====================  ==============  ==============

Both runs used the synthesized netlist of 20,879 cells. Hold at this stage is
read with ideal clocks and means little before the tree.
