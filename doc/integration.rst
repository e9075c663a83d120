Davenport-VSC integration notes
===============================

The SoC carries four collectors, one beside each vector processor. Each is one
instance of the hardened top ``vsc_top``, 451.818 x 235.440 um with about
250,000 cells and 32 SRAMs. Its lane and descriptor ports face the processor
on the west, its L2 port is on the east and its AHB-Lite port on the south.
Inside it the bank ``vsc_bank`` (98.874 x 99.090 um) is hardened once and
placed eight times. Both outlines were frozen with the RTL and do not move
with a new netlist. The cell count is eight banks of 26,551 cells and 36,904
cells of the top (run clean_1_4b).

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Instance
     - Cell
     - Placement
   * - ``vsc_top``
     - top
     - one for each vector processor
   * - ``u_bank0`` to ``u_bank3``
     - ``vsc_bank``
     - north row, R0, pins facing the spine
   * - ``u_bank4`` to ``u_bank7``
     - ``vsc_bank``
     - south row, MX, pins facing the spine
   * - ``u_bank<b>/u_sram0`` to ``u_sram3``
     - ``vsc_sram_64x64``
     - wrapper, one macro ``u_macro`` (``fakeregfile_64x64``) each

The ports, registers and reset behaviour are specified in the interface
specification. The floorplan, clock tree and power grid are derived in the
specification.


Release 1.4
-----------

Release 1.4 mends two faults of the RTL and one of the top's views, and lays
both levels out again. Ports, pins and pin order, outline, register map (ID
still reads 0x5653_0002), spare cells and throughput are those of release
1.3. The bank's layout is that of release 1.3, but its slow view is new, and
every view of the top is new, so take all of them from the 1.4 hand-off.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.3
     - Release 1.4
   * - FLUSH_DONE
     - could read 1 before the flush had completed, after two FLUSH writes
       five to seven ``hclk`` cycles apart or a FLUSH soon after a short
       ``hresetn``
     - reads 1 only once the second status image after CFG_PENDING has
       fallen shows no flush running (interface specification, STATUS and
       counters)
   * - a transfer taken with its descriptor on an idle collector
     - entered the pipeline one cycle late, so a flushed residue took 10
       cycles to its bank
     - enters at the next edge, as the beat pipeline gives it, and every beat
       keeps the 9-cycle bound
   * - descriptors taken ahead of their transfers
     - five (the interface said four)
     - five, as the interface now says
   * - bank view at SS
     - delay arcs without the long-life grade
     - delay arcs with the grade, written from the graded cells
   * - scan chains 16, 17, 18 and 19
     - 2,051, 2,046, 2,052 and 192 flops
     - 2,053, 2,047, 2,053 and 193 flops
   * - cells placed, bank / top
     - 26,551 / 36,295
     - 26,551 / 36,904
   * - idle standard-cell power, share of full load at SS, TT and FF
     - 10.7%, 9.0%, 9.0%
     - 11.1%, 9.3%, 9.4%
   * - top clock insertion and skew over every register at SS
     - 504.9 ps, 54.6 ps
     - 459.9 ps, 63.2 ps

The figures of release 1.4 are those of run clean_1_4b, which built both levels
from commit ca18da3 and gave SIGNOFF PASS at both and passed the release bars.
Release 1.4 is not signed off while the hand-off check fails on the arc below
(Davenport-VSC releases, section Release 1.4). Software that waits for
FLUSH_DONE sees it rise up to one status round trip later than in release 1.3,
because the first status image that arrives after the core has taken the FLUSH
is not counted. A test program built from the 1.3 views shifts the wrong number
of bits on the top's chains and must be regenerated from the 1.4 netlists and
chain lists (section Scan). The bank's chains are unchanged.

The top's Liberty view at SS gives ``scan_in[2]`` 8.39 ps less setup slack in
the functional mode than the routed top, more than the 8 ps that the hand-off
check allows, so that arc is pessimistic by that much. The pin drives a long
wire to its first buffer, which the view lumps into the pin's capacitance, the
likely cause, not yet shown by a run. Every other arc of the top's views is
within 8 ps of the routed top.

Release 1.3
-----------

Release 1.3 lays both levels out again with spare cells and a revision field
set in metal, with the function, ports, pins and pin order, outline, register
map (ID still reads 0x5653_0002), latency and throughput of release 1.2.
Every view of both levels is new, so take all of them from the 1.3 hand-off
(``make handoff`` after ``make signoff`` on a clean checkout of the release
commit).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.2
     - Release 1.3
   * - ID
     - 0x5653_0002, all bits from logic
     - 0x5653_0002, bits 3:0 the revision from four tie pairs that a metal
       fix can change
   * - spare cells, bank / top
     - none
     - 112 in four clusters / 371 in twelve clusters, the spine's buffer row
       and the revision ties, listed in ``spare_cells.rst``
   * - bank scan chains 0 to 15
     - 3,010 flops each
     - 3,016 flops each
   * - scan chains 16, 17, 18 and 19
     - 2,039, 2,040, 2,040 and 186 flops
     - 2,051, 2,046, 2,052 and 192 flops
   * - top clock tree
     - RVT buffers
     - LVT trunk (the buffers that drive no register), RVT leaves;
       insertion 504.9 ps and skew 54.6 ps over every register at SS
   * - idle standard-cell power, share of full load at SS, TT and FF
     - 10.8%, 9.1%, 9.1%
     - 10.7%, 9.0%, 9.0%
   * - cells placed, bank / top
     - 26,229 / 31,755
     - 26,551 / 36,295

The spare flops sit on the chains, so a test program built from the 1.2 views
shifts the wrong number of bits on every chain and must be regenerated from
the 1.3 netlists and chain lists (section Scan). The spare flops hold D low
and load it in capture like any other flop. A later fix that uses spare cells
changes only metal and vias, keeps every chain's length and comes as a new
release with its own views. The spare-cell report (``spare_cells.rst`` in the
hand-off) lists each cluster's cells, places, clock and chain position and
the control registers within 20 um of it.

The top's Liberty view at SS gives ``scan_in[3]`` and ``scan_in[6]`` up to
8.6 ps less setup slack in the functional mode than the routed top, more than
the 8 ps that the hand-off check allows, so those two arcs are pessimistic by
that much (Davenport-VSC releases, section Release 1.3). Both pins drive
about 100 um of wire to their first buffer, which the view lumps into the
pin's capacitance, the likely cause. Every other arc of
the top's views is within 8 ps of the routed top.

Release 1.2
-----------

Release 1.2 lays both levels out again to cut idle power, with the function,
ports, pins, outline, register map (ID still reads 0x5653_0002), latency and
throughput of release 1.1. Every view of both levels is new, so take all of
them from the 1.2 hand-off (``make handoff`` after ``make signoff`` on a clean
checkout of the release commit).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.1
     - Release 1.2
   * - idle standard-cell power, share of full load at SS, TT and FF
     - 16.8%, 14.7%, 14.5%
     - 10.8%, 9.1%, 9.1%
   * - drain path registers
     - load in every cycle
     - the gather stages' and the L2 port's data registers sit behind five
       clock gates that open only for a beat (specification, section Idle
       gating rules)
   * - threshold flavours
     - LVT bank clock tree, LVT where the repairs put it
     - RVT bank clock tree with an LVT trunk, LVT cells moved back to RVT
       where timing allows
   * - bank clock latency, pin to latest register, graded SS
     - 247.6 ps
     - 265.8 ps, which the bank's timing views carry
   * - scan chains 16, 17, 18 and 19
     - 2,038, 2,037, 2,039 and 186 flops
     - 2,039, 2,040, 2,040 and 186 flops
   * - bank scan chains 0 to 15
     - 3,010 flops each
     - 3,010 flops each

The five new gates take ``test_mode`` as their test enable, like every other
gate, so shift is unchanged, but their reset-tail flops join chains 16 to 18:
a test program built from the 1.1 views shifts the wrong number of bits on
those chains and must be rebuilt from the 1.2 netlist and chain list
(section Scan). ``l2_addr``, ``l2_data`` and ``l2_be`` still read zero
whenever ``l2_valid`` is low after a core reset.

Release 1.1
-----------

Release 1.1 changes one behaviour of the L2 credit port and leaves the ports,
pins, outline, bank, latency and throughput of release 1.0 as they were. It was
made as an ECO on the routed 1.0 top, so the 1.0 views of the bank still hold
and those of the top are replaced.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.0
     - Release 1.1
   * - credit at 255 unspent credits, no grant in that cycle
     - the count wraps to 0 and the drain stops
     - the credit is dropped and the count stays 255
   * - STATUS[4]
     - reads 0
     - CREDIT_ERROR: 1 once status taken after a dropped credit has arrived,
       cleared only by ``rst_n``
   * - ID
     - 0x5653_0001
     - 0x5653_0002
   * - scan chains 16, 18 and 19
     - 2,037, 2,038 and 185 flops
     - 2,038, 2,039 and 186 flops

The L2 must still never give more than 255 credits ahead of the beats it has
received. CREDIT_ERROR reports a credit that broke that rule, and the count
then lags the L2's by one for each dropped credit, so a set CREDIT_ERROR calls
for a core reset with the L2 credit procedure below. After ``hresetn`` alone,
CREDIT_ERROR reads 0, like BUSY, until the first status image arrives, within
16 ``hclk`` and 16 ``clk`` cycles of the release: read STATUS again after
that before you act on it. A test program built from the 1.0 views shifts the
wrong number of bits on chains 16, 18 and 19 and must be rebuilt from the 1.1
netlist and chain lengths (section Scan). At commit 091cfba, ``make
handoff-1-1`` writes the 1.1 views; one ``make signoff`` on a clean checkout
of that commit signed
off the bank, the 1.0 top and the 1.1 top, wrote those views and passed the
hand-off checks on them (run clean_1_1).

Views handed over
-----------------

``make handoff`` writes the views of both levels into ``build/handoff/vsc_bank``
and ``build/handoff/vsc_top``, with a checksum of each file in
``build/handoff/manifest.md5``. It reads the routed databases as they stand and
never reruns a layout stage. It stops if a level's GDS is older than its
database, or if the parasitics of the level's last sign-off run are, so run the
sign-off of a new layout first. A single view can be made by its file name, for
example ``make build/handoff/vsc_top/vsc_top_SS.lib``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Contents
   * - database
     - ``LEVEL.odb``
     - The routed database, in the layout tool's own format.
   * - GDS
     - ``LEVEL.gds``
     - The bank, and the top merged with the banks' layout and the kit's
       cells. The SRAM has no layout in the kit and stays an empty cell
       (``fakeregfile_64x64``) in both.
   * - LEF
     - ``LEVEL.lef``
     - Abstract of the level. The bank's pins are on its edges, its supply
       pins are its M6 straps, and M1 to M6 are closed. The top's signal pins
       are on its west, east and south edges as listed under Pins, and M1 to
       M8 are closed over the die, because M8 carries the top's grid at the
       banks' pin pitch. The top's supply pins are on M9 at the bump sites
       listed under Power, one port of two 1.6 x 16 um shapes for each bump.
       The M9 straps between the bumps are blockages, and M9 is open
       elsewhere.
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing model of the level in the functional mode, each corner written
       in a timer session of its own. The SS views are written from the
       graded slow cells, so their delay arcs carry the long-life grade's 4%,
       and the constraints' derates come on top as for any cell. The bank's
       views are the ones that the top was built and signed off with. The top's views are written from the final netlist and the
       sign-off parasitics under the stand-alone constraints, without the port
       drivers. The clock tree delay sits on the clock pin.
   * - netlist
     - ``LEVEL.v``
     - Verilog of the level, scan stitched, without fillers and taps.
   * - SPEF
     - ``LEVEL.spef``
     - Parasitics extracted by the level's last sign-off run. The kit has
       one set of extraction rules, so the file serves every corner.
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``
     - Stand-alone constraints for the modes ``func`` and ``shift`` at SS, TT
       and FF, described under Hand-off constraints.

``LEVEL`` stands for ``vsc_bank`` or ``vsc_top``. The delay arcs of the timing
views carry no on-chip variation derate, so apply the derates of the
constraints to their instances, as the top does to the banks. Their setup and
hold arcs already include the derated paths inside the block.

The grade script, the trunk-layer report and the idle-power figure are handed
over with the views. ``make trunk-report`` and ``make idle-report`` write the
two reports, and the idle figure is given under Power below.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - What the SoC must provide
   * - ``clk``
     - 1.0 GHz core clock, the clock of the lane, descriptor and L2 ports.
       The L2 and the processor's lane registers must launch and capture on
       this clock.
   * - ``hclk``
     - 250 MHz AHB-Lite clock, asynchronous to ``clk``. It must be the clock
       of the AHB fabric that drives the port. If the SoC divides it from a
       faster clock, the divided clock goes to this pin. Either clock may run
       at any frequency up to its rated one, in any ratio and phase to the
       other, and the bounds are given in cycles of each clock.
   * - ``rst_n``
     - Core reset, active low, at least 4 ``clk`` edges long with ``clk``
       running. Its release is synchronized inside and may come at any time.
       Assert it in step with ``clk``, or while the L2 is in reset too,
       because ``l2_valid`` falls with it without waiting for an edge.
   * - ``hresetn``
     - AHB-Lite reset, active low, asserted and released in step with
       ``hclk``, at least one edge long with ``hclk`` running.
   * - ``test_mode``, ``scan_en``
     - Held at 0 in functional operation, at 1 while shifting.

The two resets are independent and may be released in either order. No port
takes a transfer while the logic behind it is in reset. ``rst_n`` reaches
``lane_ready``, ``desc_ready``, ``lane_active``, ``l2_valid`` and
``l2_active`` within 1 ns, without a clock edge.

When ``rst_n`` can be asserted without resetting the vector processor, the
processor's store unit must follow ``lane_active``. Once it sees it low, it
abandons every store it has started to send and sends only whole stores after
it rises (interface specification, section Core reset and the store source).
The L2 must follow ``l2_active`` in the same way for its credits (interface
specification, section Credits). A FLUSH closes the lane and descriptor ports
until every store taken before it has reached the L2, so software that uses
it must allow the processor's stores to stall for that long.

The L2 grants one credit for each free slot of its buffer, and only while
``l2_active`` is high. While it is low, the L2 discards its count of owed
credits. When it rises, the L2 sets that count to its number of free slots,
the slots freed during the reset included, and then adds one for each slot
freed after that. It must never have more than 255 credits outstanding. To
take one half-line a cycle, it needs at least 11 credits in circulation plus
one for each cycle it takes to free a slot.

After either reset the block runs at once on the configuration that the AHB
registers hold, and software need not write anything. After a core reset
alone, the registers' image is sent again, and the core runs on the reset
values (AGE 0x408, THRESHOLD 14) until it arrives, at most 16 ``hclk`` and 16
``clk`` cycles after release. After an AHB reset the registers return to
their reset values and these are sent to the core. Software that uses other
values writes AGE and THRESHOLD after the AHB reset and reads STATUS until
CFG_PENDING is 0. A FLUSH still held back when an AHB reset comes is lost,
and must be written again. The interface specification (sections Reset behaviour and
CTRL and the configuration) gives the cycle-level rules.


Port timing
-----------

The budgets are external delays at the pins, counted from the mean arrival of
the clock at the block's registers, not from the ``clk`` pin. You must clock
the neighbouring registers that drive and capture these ports at that arrival
in each corner, within the skew limit of 100 ps. Registers balanced to the
``clk`` pin instead would launch and capture some 440 ps early at SS, so the
lane, descriptor and credit inputs would miss hold and the outputs would miss
setup. The budgets assume a BUFx4 cell driving each input and a 5 fF load on
each output.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 32

   * - Ports
     - Clock
     - Outside (max)
     - Inside
     - Notes
   * - ``lane_*``, ``desc_*``
     - ``clk``
     - 400 ps
     - 570 ps
     - Inputs go straight to registers. Ready outputs are a register ANDed
       with the reset.
   * - ``l2_*``
     - ``clk``
     - 500 ps
     - 470 ps
     - ``l2_credit`` goes straight to a register. Outputs come from the L2
       output register.
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1.8 ns
     - 2.08 ns
     - ``ahb_rdata`` is decoded from registers in the data phase.
   * - ``scan_in``, ``scan_out``
     - ``clk``, ``hclk``
     - 2.0 ns
     - 7.97 ns
     - ``shift`` mode, 10 ns period. Chain 19 is timed on ``hclk`` and has
       7.88 ns inside.

The inside figure is the period less the outside delay and the setup
uncertainty (30 ps on ``clk``, 120 ps on ``hclk``). The hold budget is 0 ps
outside. Signals between ``clk`` and ``hclk`` cross only inside the block,
through synchronizers and held handshakes bounded to 1 ns.

The arrivals below were measured on the routed top and bank of the closure
run (runs top_17_closure and bank_12_closure), with the parasitics of those
sign-off runs, at the register that the constraints take as their reference. The spread is half the gap between
the early and the late arrival, under the on-chip variation derates, at the
register nearest the mean. Both modes give the same arrivals.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Level
     - Clock
     - SS
     - TT
     - FF
   * - ``vsc_top``
     - ``clk``
     - 442.2 +/- 39.5 ps
     - 309.2 +/- 21.4 ps
     - 239.5 +/- 16.2 ps
   * - ``vsc_top``
     - ``hclk``
     - 125.9 +/- 14.4 ps
     - 84.8 +/- 8.0 ps
     - 63.6 +/- 5.6 ps
   * - ``vsc_bank``
     - ``clk``
     - 211.6 +/- 23.2 ps
     - 153.8 +/- 14.0 ps
     - 124.4 +/- 10.9 ps


Hand-off constraints
--------------------

The block's own constraints (``constraints/vsc_top.sdc``) take the arrivals
from the layout through a helper of the sign-off tools, which is not handed
over. The hand-off SDC holds them as numbers instead, rewritten from the
block's constraints by make for each mode and corner. The number is the
midpoint of the early and late arrival at the register that the block's
constraints take as their reference, the one nearest the mean, which lies
within a picosecond of the mean. An input delay adds it to the budget and an
output delay takes it off, and the spread is added on the setup side and taken
off on the hold side. For example, the lane inputs
at SS get a setup delay of 400 + 442.2 + 39.5 ps against the ideal ``clk``
edge. The clocks are propagated.

``make handoff-check`` times each level's final netlist under both files, one
mode and corner to a session, and compares the worst setup and hold slack at
every port. With clock reconvergence credit turned off in both sessions, the
port slacks must agree within 2 ps. With the credit on, as sign-off times,
the hand-off SDC must never be the looser one. The block's constraints then
credit each output path with the clock path that its launching register shares
with the reference register inside the block. A register outside shares no
part of that tree, so the hand-off SDC gives no such credit and is stricter on
outputs by that much.

The same target times each of the top's views in a wrapper under the hand-off
SDC, and every port slack must agree with the routed top's within 8 ps. The
view gives each port a lumped pin load, while the routed top has resistive
wire between the port and its first cell. On ``clk`` that wire is 9 ps, and
the port driver is 3.5 ps slower into the view's 12.8 fF, which moves every
arc of the view. The largest gap seen is 7.2 ps, and 8 ps stays below
the errors that the check must catch, such as a view of the wrong corner or
one that counts the port driver (some 20 ps on ``clk``). The clocks and
``rst_n``, whose bound ignores clock latency, are not compared.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Result
     - SS
     - TT
     - FF
   * - top, largest SDC gap, credit off
     - 0.05 ps
     - 0.07 ps
     - 0.04 ps
   * - bank, largest SDC gap, credit off
     - 0.06 ps
     - 0.06 ps
     - 0.02 ps
   * - top, output credit of the block's SDC
     - 55.3 ps
     - 42.8 ps
     - 20.8 ps
   * - top, worst port slack under the hand-off SDC (setup, hold)
     - 30.1 ps, 30.4 ps
     - 223.8 ps, 23.0 ps
     - 276.3 ps, 10.8 ps
   * - top view against the routed top, largest gap
     - -7.2 ps
     - -4.8 ps
     - -4.5 ps

The figures are from the functional mode, and the shift mode gave the same
gaps. A negative gap means that the view is the stricter. On the layout of
run top_15_signoff the views were in places up to 4.0 ps looser (input setup
at SS, output hold at TT). ``make handoff-selftest``, run on that layout,
feeds both checks a bad input, and both fail. A copy of
the SS constraints with the ``clk`` arrival 50 ps late moves 1,494 of 1,619
port slacks by 50 ps (those on ``hclk`` stay), and the FF view handed in as
the SS view misses at 1,604 of 1,614 port slacks, by up to 425 ps.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 40 16 28

   * - Edge
     - Ports
     - Count
     - Layers
   * - west
     - ``lane_*``, ``desc_*``
     - 382
     - M4
   * - east
     - ``l2_*``
     - 331
     - M4
   * - south
     - ``ahb_*``, ``hclk``, ``hresetn`` and scan chains 16 to 19 under the
       west column. ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and scan
       chains 0 to 15 at the foot of the centre channel.
     - 159
     - M5

The west and east pins lie in a window centred on the spine and twice its
height, about 66 um. The floorplan script places the pins, and their positions
are read from the top's DEF.


Power
-----

The block has one supply, VDD and VSS, at the kit's voltage (0.70 V typical,
0.63 V at SS). Its supply pins are bump sites on M9, each a 16 um pad over the
two M9 straps of its net. VDD bumps stand at ``(20 + 40i, 20 + 40j)`` um and VSS
bumps at ``(40 + 40i, 40 + 40j)`` um from the die's lower-left corner, wherever
the pad fits on the die. That gives 66 VDD and 55 VSS bumps on the frozen die.
The SoC's bump array, or the SoC's grid above the block, must feed these
points. Inside the block, M9 runs in vertical straps on the bump plan, M8 in
horizontal straps at the banks' pin pitch of 5.4 um, and M7 in VDD and VSS
pairs over the middle of each bank, nine to a column.

The block's static IR drop is held to 3% a rail, 1.0% in the bank and 2.0% at
the top, with each SRAM taken at 2 mW. The drop outside the block is the SoC's.
The workload draws 281 mW at TT, about 402 mA or 6 mA a VDD bump, each bank
at 33.0 mW, most of it in its four SRAMs (estimate, typical view). With that
current the top drops 1.07% on VDD and 1.09% on VSS, and the bank 0.56% and
0.55%, 1.63% and 1.64% together (run clean_1_2).

With no store in flight, every line buffer is empty and each bank's root gate
stays closed (specification, section Bank clock gates). The drain path's beat
gates stay closed too. Only the spine's remaining free-running registers (the
lane and descriptor queues, the counters, the arbiter and the crossing
registers), the banks' few always-on registers, the clock tree ahead of the
gates and leakage draw power. The standard cells then draw 10.8% of their
full-load power at SS, 9.1% at TT and 9.1% at FF, against a limit of 15% at
each corner (run clean_1_2; release 1.1: 16.8%, 14.7% and 14.5%).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Idle
     - Full load
   * - activity
     - Reset bench ``vsc_reset_x_tb``: ``clk`` at 1 GHz and ``hclk`` at
       250 MHz running, no store and no AHB transfer. Both resets, then
       ``rst_n`` alone, then ``hresetn`` alone, each followed by 2,000
       ``clk`` cycles (about 6,000 cycles in all).
     - Sustained workload of the top testbench (``+test=workload``): 2,304
       unit-stride and 150 strided transfers in 3,988 cycles at 1 ns, with
       100% of beats in and out.
   * - standard cells, SS
     - 4.231 mW
     - 39.176 mW
   * - standard cells, TT
     - 4.431 mW
     - 48.703 mW
   * - standard cells, FF
     - 5.704 mW
     - 63.001 mW
   * - SRAMs (estimate, typical view at every corner)
     - 4.807 mW
     - 107.772 mW

The figures come from one timer session a corner in the ``func`` mode, on
the routed netlists and the sign-off extraction of the top and the bank (run
clean_1_2). The activity is that of gate-level simulations of those netlists
from a random start, averaged over each whole run, and it reaches 99.4% of
the pins. The
standard-cell figure is the total less the macros, so the SRAMs, whose model is
typical only, are not part of the ratio. These flat figures don't compare with
the 283 mW above, which counts each bank at the power of its own sign-off run.

``make own-idle`` makes the activity dumps (about 10 minutes) and runs one
power session at each of SS, TT and FF, side by side (about 28 minutes).
``make idle-report`` then writes the figures of all three corners with these
conditions to ``build/reports/idle_power.rpt``.


Scan
----

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - Chains
     - Clock
     - Flops
     - Length
   * - 0 to 15
     - ``clk``
     - bank ``b`` on chains ``2b`` and ``2b+1``
     - 3,016 each (releases 1.0 to 1.2: 3,010)
   * - 16 to 18
     - ``clk``
     - top
     - 2,053, 2,047 and 2,053 (release 1.3: 2,051, 2,046 and 2,052;
       release 1.2: 2,039, 2,040 and 2,040;
       release 1.1: 2,038, 2,037 and 2,039; release 1.0: 2,037, 2,037 and
       2,038)
   * - 19
     - ``hclk``
     - top, AHB side
     - 193 (release 1.3: 192; releases 1.1 and 1.2: 186; release 1.0: 185)

Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` at 1, which opens all
clock gates. Each chain stays in one clock domain, so no lock-up latch is
needed between domains. The kit's scan flop has only an inverted output, so the
chains invert between flops. The chain order is read from the routed netlist.
The SRAMs are not on any chain. The 1.4 lengths are those of run clean_1_4b, in
which the own scan check shifted 128 bits through every chain of the routed
netlists in simulation, and the 1.3 lengths those of run clean_1_3. Release 1.4
adds four flops to the top's ``clk`` chains and one to its ``hclk`` chain
(specification, section Chain lengths by release). Release 1.3 splices each
spare flop into the nearest hop of a chain of its clock, and its top is
stitched anew by location. The bank's chain list is written by its placement
stage (``5_place_chains.txt``) and the top's by its scan stage
(``scan_chains.txt``). The 1.2 lengths are those of run clean_1_2, where the
top was stitched anew with the five reset-tail flops of the drain path's beat
gates. The 1.0 lengths are those of run top_17_closure, and the 1.1 lengths
those of the ECO's chain list (run top_18_eco_1_1). The two flops of the core
reset synchronizer have no scan twin and stay off the chains.


Long-life grade
---------------

The long-life grade adds 4% to every cell delay at SS, on top of OCV, and a
further 3% early derate on data paths for hold at FF. The SS part is carried
by graded copies of the kit's Liberty views, which the grade script
(``constraints/grade.py``) writes. The rest is in the block's SDC.

To grade the installed kit, give the script the folder for the copies, and
then check them::

   python3 constraints/grade.py build/grade
   python3 constraints/grade.py --check build/grade

The script reads the kit from ``$FLOW_HOME/platforms/asap7/lib/NLDM``, or from
the folder given with ``--kit``, and works on ``--jobs`` files at a time (4 by
default). ``make build/grade/check.log`` runs both steps for the build, and
every layout stage and both sign-off configurations read the copies from
``build/grade``.

The script changes exactly the following and copies every other line of each
file unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - In the graded copy
   * - files
     - The 15 SS views that the flow reads (families AO, INVBUF, OA, SEQ and
       SIMPLE, each in RVT, LVT and SLVT) and the SRAM's only view
       (``fakeregfile_64x64.lib``, typical), under the kit's file names and
       compressed where the kit's file is. The kit's TT and FF views, its
       ``_SRAM`` flavour and its ``DFFHQN*_FAKE`` views get no copy.
   * - ``cell_rise``, ``cell_fall``
     - Every value of the table times 1.04, written to six significant
       digits. The index rows are kept.
   * - library name
     - ``_graded`` appended, such as
       ``asap7sc7p5t_SEQ_RVT_SS_nldm_220123_graded``.

Transition tables, setup, hold and other constraint tables, power tables, pin
capacitances and operating conditions are the kit's. Note that the SRAM's view
is typical but is graded all the same, because it stands in for the SRAM at SS.

With ``--check``, the script compares each copy with the kit's file line by
line. It fails when a copy is missing or has a different line count, when a
library is not renamed, when any line outside a delay table differs, when a
delay row has a different number of values, when a delay differs from 1.04
times the kit's by more than 1 part in 100,000 (a zero must stay zero), or when
a file has no delay table. It fails on the ungraded kit and passes on the
copies (``make own-checks-selftest`` runs both cases).

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Folder checked
     - Result
     - Report
   * - the kit's own NLDM folder
     - fails
     - 0 of 16 files pass: each library is not named ``..._graded``, and the
       delay ratio is 1.00000 against the grade of 1.04
   * - ``build/grade``
     - passes
     - 16 of 16 files pass, 1,512,785 delays at a ratio of 1.03999 to 1.04001

The graded case was run on the copies that the sign-off runs bank_11_signoff
and top_15_signoff read (run grade_check).

Load the graded copies in place of the kit's SS views. The block's SDC finds
them by library name and sets the early cell derate at SS to 0.95 / 1.04, so
that the grade slows late delays only. Without them, the SDC puts the grade into
the late cell derate (1.092). At FF no copy is needed, and the SDC sets the
early derate of data cells and nets to 0.92. The SS timing views are written
from graded views, so the SoC's paths into and out of the block see the
grade. Apply the same grade to the SoC's side of those paths.


Figures and runs
----------------

Unless a section names another run, the figures above come from one
``make signoff`` on a clean checkout of commit 4174ded (runs bank_12_closure
and top_17_closure), which is release 1.0. Those that rest on the SRAM's
typical view are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Run or state
   * - die size, pin counts, bump count
     - the frozen outline, as built in top_17_closure
   * - mean clock arrivals, hand-off constraints
     - top_17_closure and bank_12_closure, from ``make handoff``
   * - power and supply current
     - top_17_closure, with each bank at the power of bank_12_closure
   * - idle power
     - top_17_closure and bank_12_closure, flat (own idle check), at SS, TT
       and FF in run idle_power
   * - IR drop
     - top_17_closure for the top, bank_12_closure for the bank
   * - Liberty arcs through the SRAMs
     - They stay estimates, because the SRAM has a typical view only.

What was not run or is an estimate:

- The top's DRC runs on the command's sample of windows (a fifth of the
  die's 10 um windows), not on every window. The bank's is whole.
- Every timing figure on an SRAM path, and the SRAMs' power, rest on the
  SRAM's typical-only view with the grade applied to it.
- Idle power is judged at SS, TT and FF with the activity of the bench's
  workload and of the reset bench's idle windows; a system's own idle
  pattern (hclk traffic, a bank woken now and then) is not measured.
- The top's LEF has not been read by a router outside this repository.
- The bank's timing views are handed over as the top used them and are not
  checked against the routed bank by a check of their own; the top's views
  are.
