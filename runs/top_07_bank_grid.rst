Placement on the bank grid
==========================

This is the committed flow (``make top-place``) on the synthesized top of
19,424 cells and the views of the placed bank, with the bank columns on the
1.728 um grid of sites and vertical tracks. The figures rest on a bank
without a clock tree and are estimates.

::

    floorplan: die 436.212 x 228.420 um, core 431.892 x 224.100 um
    floorplan: spine 32.94 um (wires 685 need 32.6 um, cells 12.7 um), channels 6.588 um
    place: 26451 cells, 3601 um2 of cells, utilization 79.1%, cells 15.1% of the room beside the banks
    place: setup WNS -491.1 ps, TNS -16228.5 ps, hold WNS 22.5 ps on placement estimates
    place: setup WNS -465.4 ps, TNS -20683.2 ps on global routes

The worst paths at placement, by register::

    slack    register                  from                      logic   buffer  wire   distance
    -491.1   u_counters.line_count_q   u_l2_port.valid_q         512.7   795.1   91.7   473.34
    -177.4   u_desc_queue.ready_q      u_desc_queue.read_ptr_q   616.2   256.2   190.0  9.32
    -171.4   u_counters.busy_q         u_desc_queue.count_q      333.9   523.5   185.2  178.65
    -142.6   u_desc_queue.count_q      u_desc_queue.read_ptr_q   598.2   256.2   191.2  8.24
    -126.0   u_unstripe.end_q          u_desc_queue.read_ptr_q   687.7   177.0   162.4  16.23
     -86.4   l2_active                 u_reset_sync.stage2_q     9.5     435.3   58.6   288.01
     -83.2   l2_valid                  u_reset_sync.stage2_q     17.3    423.7   59.1   287.91

The same netlist gave -226.9 ps in run top_06_rtl_update, before the bank
columns moved to the grid. The difference is where the placer put the
counters and the reset synchronizer, so these paths are set by the RTL, not
by the floorplan.

Causes that need the RTL:

- ``vsc_counters`` takes the L2 port's line pulse across the die into a
  32-bit increment in the same cycle, and the busy bit is an OR of terms from
  both ends. Registering the five inputs at the counters cures both
  (top_05_counter_inputs).
- ``vsc_desc_queue`` derives its count and ready registers from the read
  pointer through about 600 ps of logic at graded SS, and X1's address, end
  and remaining registers follow from the same pointer through 480 to
  690 ps (820 ps from the element width in top_06_rtl_update). These are
  logic depth, not distance, and go beyond what timing repair usually
  recovers.
- ``l2_valid`` and ``l2_active`` are gated by the synchronized reset from the
  single synchronizer, placed 288 um away in the spine, and miss by 86 ps.
  The same net is the synchronous reset of every register, and in run
  top_06_rtl_update it reached the arbiter's ready counters at the east end
  46 ps late on global routes.
  Registered copies of the synchronized reset, cleared by ``rst_n`` and of
  equal depth for every register, would give the east end a local source
  while assertion stays immediate and release stays on one edge.

The crossbar and drain paths that the plan names as risks have room on
global routes at this stage:

=============================  ===========
endpoints                      worst slack
=============================  ===========
X2 rotate registers            +120 ps
X3 pack registers              +180 ps
S1 distributor registers       +109 ps
S2 column registers            +360 ps
bank beat pins                 +292 ps
gather stages                  +390 ps
L2 port registers              +213 ps
bank grant pins                +149 ps
arbiter registers              +33 ps
=============================  ===========

The bank pins will lose the bank's clock insertion once the views come from
a bank with a tree, unless the top's tree reaches the bank pins that much
earlier, as planned; the placement step already sets that latency on the
bank clock pins from the view's measured mean.

The routes end without overflow. The tightest place is at the north end of
the west column's register window, at 123% of what detailed routing fills
with ease; 0.3% of the die is above 100%.

The bank was then placed again at 98.50 x 98.55 um, and run
top_08_bank_98um took its new views: a die of 449.712 x 234.360 um, setup
WNS -282.9 ps at placement and -241.5 ps on global routes, hold +23.0 ps, and
the same four causes at the head of the list, in the same order.
