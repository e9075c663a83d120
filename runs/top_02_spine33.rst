Spine height from its wires
===========================

The first top placement used the planned spine height of 40 um. The floorplan
now derives the height from the wires that run along the spine: the beat bus
from the distributor to the four column registers and the drain bus from the
first gather stage to the L2 register, each with the per-bank control lines
beside it. Long wires are given a tenth of M2 and half of M4 and M6, so the
spine offers 21 tracks a micron::

    floorplan: bank pins beat 321 drain 321 other 28
    floorplan: spine 32.94 um (wires 685 need 32.6 um, cells 12.1 um), channels 6.912 um

Both runs used a stand-in bank abstract (95.04 um square, every port
registered at its edge) and a trial synthesis of the top, so their figures
are estimates. The global route of the derived spine ended without overflow,
and its busiest places are on M4 and M6 along the north row's drain pins::

    M4              876166        213865           24.41%             0 /  0 /  0
    M6              632269        139970           22.14%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (87.8, 125.4) (90.1, 127.7) um: 108% of what detailed routing can fill; 0.1% of the die is above 100%.

========================  ===============  ===============
figure                    spine 40.50 um   spine 32.94 um
========================  ===============  ===============
die                       427.7 x 234.9    427.7 x 227.3
setup WNS, placement      -32.2 ps         +43.1 ps
setup WNS, global routes  not run          +15.7 ps
hold WNS                  +22.4 ps         +22.0 ps
tightest routing area     106 %            108 %
========================  ===============  ===============

The worst path of the first run ran from the reset synchronizer to
``l2_active``. Its slack moved by 75 ps between the runs with the spine's
height, which shortens every vertical hop between the spine and the port
windows. The cell bound of 12 um is far below the wire bound, so the spine
stays wire-limited. The height is rederived from each netlist and bank
abstract, and ``SPINE_HEIGHT`` overrides it for a trial.
