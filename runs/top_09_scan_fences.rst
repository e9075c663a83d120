Scan twins and the column fences
================================

The first scan stage swapped every flop for its scan twin as a new instance.
The placed design still held the column regions of the floorplan, and the
legalizer treats a region as a fence: cells outside it may not enter its
rows. The new flops were members of no region, so legalization pushed all of
the west column's registers out into the spine::

    total displacement      81469.1 u
    max displacement           33.8 u

=========================  =======  =========
cell area in y 84 to 150   placed   after scan
=========================  =======  =========
x 2 to 20 um (column)      391 um2  14 um2
x 24 to 35 um (spine)      139 um2  326 um2
=========================  =======  =========

Keeping each twin in its flop's region put the registers back, but the
global route of the tree stage still ended with an overflow of 228 tracks,
all along the west column's east edge at x = 20 to 25 um::

    [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (24.5, 234.4) um:
    1697 nets must cross its edge, and at these settings the router counts 1819 tracks across it.

The same fence had kept X1's logic out of the column from the start, so the
lane queue, descriptor queue and X1 registers stood in the column while the
logic between them stood east of the banks' west edge, and most nets crossed
the 33 um mouth of the spine twice. Placement alone passed with two tracks
to spare; the scan twins, their scan inputs and the scan enable tree took
the rest. A routability-driven incremental placement with the regions kept
made it worse (341 tracks, 1710 nets).

The scan stage now releases both regions once the flops are swapped and
redoes the placement incrementally from where the cells stand, so that the
logic joins its registers. The port registers stay near their pins, since
the incremental placement starts from the fenced result.

============================  ==============  ==============
figure                        fenced          released
============================  ==============  ==============
global route overflow         228             0
total wire length             601.6 mm        490.6 mm
setup WNS after the tree, SS  +39.3 ps        +37.2 ps
setup WNS, global routes, SS  not routable    +27.5 ps
hold WNS, global routes, FF   not routable    +4.8 ps
cells after the tree          29,125          28,616
============================  ==============  ==============

Both runs used the views of the placed bank, so the figures are estimates.
The fence also holds in the placement stage itself, so the floorplan's
regions keep X1's logic out of the west column there too; that stage was
not changed.
