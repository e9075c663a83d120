Registered counter inputs
=========================

This run checks the RTL change that top_04_port_regions asks for. A copy of
the RTL outside ``rtl/`` registers the five inputs of ``vsc_counters``
(``desc_pulse``, ``beat_pulse``, ``line_pulse``, ``error_pulse`` and
``busy_in``) before the increments and the busy register. Every count and the
busy bit then reach the status image one cycle later, which software cannot
tell from the crossing's own delay. The same synthesis script, floorplan and
placement were used.

===========================  ====================  =====================
figure                       counters as in rtl/   registered inputs
===========================  ====================  =====================
cells                        26252                 26608
setup WNS, placement         -455.4 ps             -22.6 ps
setup TNS, placement         -9470.2 ps            -37.6 ps
setup WNS, global routes     -422.0 ps             -33.8 ps
hold WNS                     +21.9 ps              +16.3 ps
===========================  ====================  =====================

The worst path is then the lane port's ``lane_valid`` into the write enables
of the 289-bit lane queue entries, 22.6 ps short before timing repair::

    u_lane_queue.data_q[1]  lane_valid  slack -22.6  logic 103.2  buffer 318.1  wire 122.6  distance 21.33

On global routes the misses are all in the west column: the descriptor
queue's count and ready registers and X1's address registers, fed from the
queue's read pointer through 12 to 16 gates. Those paths are short (1 to
26 um) and are left to the timing repair after the clock tree. The change to
``vsc_counters`` is requested from the RTL's owner; until it lands, the
committed flow shows the miss of top_04_port_regions.
