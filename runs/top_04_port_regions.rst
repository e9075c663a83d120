Port registers kept in their columns
====================================

With the views of the placed bank and the synthesized top, the worst path
was the L2 port's valid register driving ``l2_valid`` (run top_03_bank_place,
-103 ps at placement, -152 ps on global routes). The register stood at
x = 96.6 um, 330 um from its pin, because its other load, the line counter in
``u_counters``, sits beside the status crossing in the west column and pulled
it there::

    l2_valid  u_l2_port.valid_q  output_delay  slack -103.2  allowed 1000.0  uncertainty 30.0  setup 500.0

The floorplan now keeps the registers of the lane and descriptor queues and
X1 in the west column, and those of the L2 port and the arbiter in the east
column, each in the window of its pins around the spine (INCLUSIVE regions,
so other cells may still use the room). The columns are sized for those
registers at half utilization, which widened the west column to 20.7 um and
the east one to 8.6 um. The east column had first been dropped with the
channels' short rows, so a column is now kept wider than a channel.

The port paths then meet, and the cost moves to the line counter, whose
increment now starts 490 um away from its pulse::

    register                 start_register     slack   logic  buffer  wire  distance
    u_counters.line_count_q  u_l2_port.valid_q  -455.4  561.1  290.7   52.8  490.68
    u_counters.busy_q        u_arbiter.flight_q -27.6                        243.63

==========================  ==================  ===================
figure                      free placement      port regions
==========================  ==================  ===================
``l2_valid``                -103.2 ps           +37.5 ps
worst path                  ``l2_valid``        line counter, -455.4 ps
tightest routing area       not kept            131 % at the west column
==========================  ==================  ===================

The 32-bit increment takes about 550 ps of logic at graded SS, so the pulse
cannot also cross the spine in the same cycle wherever the counter stands.
The fix belongs in the RTL: see top_05_counter_inputs. Figures rest on the
views of the placed bank, which has no clock tree yet, and are estimates.
