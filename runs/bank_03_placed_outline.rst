SRAM pairs against the bank's edges
===================================

With the outline at 54%, the SRAM pairs stood at a quarter and three
quarters of the width, each pair facing across its channel. The placement
picture showed the two north corners behind the outer SRAMs empty, about
2 x 12 x 28 um of rows that the placer never used, since nothing there talks
to an SRAM's back. The cells packed tighter elsewhere, and the busiest place
sat in front of ``u_sram1``'s pins::

    [INFO GRT-9041] The design will route. The tightest area, (29.6, 73.0) (31.9, 75.2) um,
    asks for 121% of what detailed routing fills with ease

The pairs now stand against the west and east edges of the core, with the
channels unchanged, and the middle of the north edge takes logic.

=====================  ==============  ==============
figure                 quarter points  edges
=====================  ==============  ==============
cells                  24,244          24,274
utilization            53.6%           53.5%
setup WNS (ideal)      +33.6 ps        +54.4 ps
tightest routing area  121%            116%
tracks over 115%       12              11
=====================  ==============  ==============

The worst path in both runs ends at ``u_close.close_entry_q``: the full-line
test over the byte-valid flops (OR trees) feeds a chain of nine AND-OR cells
(OA331, AO331 and the like) that picks the entry to close, 18 cells in all. It meets at placement,
but it has no room for the clock tree's skew and the routed wires, and a
tree-shaped pick, or the full flags registered a cycle ahead, would shorten
it in the RTL. Routing and the tree were not run.
