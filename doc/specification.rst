Davenport-VSC specification
===========================

Davenport-VSC collects the vector stores of one long-vector processor and merges
them into cache lines before they reach the L2. The SoC has four vector
processors and one collector for each. Four lane register slices deliver 256
data bits and 32 predicate bits a cycle, and a second port delivers the store
descriptor. An address generator and a rotate-and-pack crossbar turn the
elements into aligned 32-byte beats with byte enables. A distributor sends each
beat by address to one of eight line-buffer banks. A bank matches the beat's
line in a CAM, merges its byte enables into byte-valid flops and writes the data
through the byte mask into its SRAMs. Full or aged lines drain through an
eight-way arbiter to the L2 over a credit-based port. Configuration and status
sit behind a 32-bit AHB-Lite port on a separate clock.

The block is built in ASAP7 and closes at 1.0 GHz at SS (0.63 V, 100 C) under
the long-life grade. It is hardened at two levels. The bank (``vsc_bank``) is
placed eight times, and the top (``vsc_top``) holds the ports, the crossbar, the
distributor and the arbiter in a spine between two rows of banks.

What is seen at the ports and registers is specified in the interface
specification.


Vector model
------------

The collector follows the vector model of the Vector Extension proposal slides.
Elements are striped across four lanes, element ``e`` in lane ``e mod 4``, as
in section "Higher Performance from Parallel Lanes". Stores are unit-stride or
constant-stride, as in section "Vector Loads and Stores". The indexed stores and
vector AMOs listed in that section are not handled by this block. Each element
has one predicate bit, as in section "Vector Predication", and an inactive
element leaves memory untouched. This is the first of the two choices in
section "Vector Predication and Vector Register Renaming", applied to memory.
Element widths (EW) of 8, 16, 32 and 64 bits are supported.

The lane layout, the predicate encoding and the four kinds of descriptor
(misaligned, empty, unit-stride and strided) are specified in the interface
specification, sections Lane port and Descriptor port. X1 handles them as
follows:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Kind
     - Handling at X1
   * - misaligned
     - The lane transfers are consumed one a cycle, and no beat is made.
   * - empty
     - No lane transfer is consumed, and the descriptor takes one cycle.
   * - unit-stride
     - One beat per lane transfer, packed with the residue at X3.
   * - strided
     - One element a cycle, each as a beat with only its bytes enabled.

X1 puts the elements of a transfer in memory order and gives each byte an
enable. All bytes of an element take its predicate bit, and bytes of elements
at or beyond ``vl`` are disabled. From X2 on, each enable travels with its byte.
In the bank it sets the byte's valid flop and drives eight bits of the SRAM
write mask, and on the L2 port it becomes ``l2_be``.


Beat pipeline
-------------

A beat is written into its bank at most 9 cycles after the lane transfer that
completes it, when nothing contends for the banks or the L2. The pipeline uses
8, so the spine path can't take another stage. Edges are counted from edge
``n``, at which the lane port takes that transfer.

.. list-table::
   :header-rows: 1
   :widths: 8 7 22 63

   * - Edge
     - Stage
     - Module
     - Work
   * - n
     - L0
     - ``vsc_lane_queue``, ``vsc_desc_queue``
     - Lane queue (2 entries) and descriptor queue (4 entries) with registered
       ready.
   * - n+1
     - X1
     - ``vsc_unstripe``
     - Pair the transfer with its descriptor, un-stripe to element order,
       form the byte enables from predicate and ``vl``, and compute the
       address (``base + 32k`` for transfer ``k``, or ``base + i*stride`` for
       element ``i``). Insert the residue flush pseudo beat when a store
       ends inside a beat.
   * - n+2
     - X2
     - ``vsc_rotate``
     - Rotate the bytes left by ``addr[4:0]``.
   * - n+3
     - X3
     - ``vsc_pack``
     - Merge with the residue, keep the spill as the new residue, form the beat
       address ``addr[39:5]`` and drop a beat with no byte enabled. Send a held
       residue alone in a cycle that brings no beat.
   * - n+4
     - S1
     - ``vsc_distributor``
     - Select the bank (``addr[8:6]``), check and spend its credit, raise its
       wake.
   * - n+5
     - S2
     - ``vsc_column_reg``
     - Column register, common to the two banks of a column.
   * - n+6
     - B0
     - bank input queue
     - Bank input register, head of the 5-entry input queue.
   * - n+7
     - B1
     - bank CAM
     - CAM match, byte-valid merge or allocation, write command register,
       ``credit_return``.
   * - n+8
     - B2
     - bank SRAMs
     - SRAM write through the byte mask.

Both input queues have registered ready, so each keeps one place for the
transfer that arrives in the cycle in which ready falls. Two places sustain one
lane transfer a cycle. Four descriptor places let the descriptor source run up
to two descriptors ahead of the lane transfers, which keeps the next descriptor
in view for the residue carry decision below.

X1 to S1 advance together under one enable, which is low while S1 holds a beat
whose bank has no credit. The enable is computed from registers only, because
it reaches some 1,600 flops across the west end of the spine. The lane queue
pops when X1 takes a new transfer. An idle X1 loads the head descriptor
whether or not its transfer has come, and it issues the first step of the head
at the edge that loads it, so a transfer taken with its descriptor, or after
it, is in X1 at ``n+1``.

The ninth cycle is used by one beat. When the residue of a unit-stride store
does not carry into the next descriptor, X1 follows the last transfer with a
flush pseudo beat, and the residue leaves X3 one cycle later, so it is written
at ``n+9``. A residue that carries, or that waits for the next transfer of its
own store, leaves X3 at the same edge when no beat follows it (section Residue
carry).


Residue carry
~~~~~~~~~~~~~

A unit-stride store whose base is not 32-byte aligned spills the top bytes of
each rotated transfer into the next beat. X3 keeps them in the residue register
and adds them to the next beat. When the last transfer of a unit-stride
descriptor enters X1, X1 looks at the next descriptor in the descriptor queue.
A one-transfer store that an idle X1 issues at the edge that loads it has its
next descriptor out of view and always flushes its residue. A descriptor can
wait behind it then only after an empty one. The residue carries into the next
descriptor when all of these hold in that cycle:

- the next descriptor is in the queue,
- it is unit-stride, not misaligned, and has ``vl`` > 0,
- it has the same EW,
- its base equals the end address of the last one (``base + vl*EW/8``, modulo
  2^40).

A strip-mined loop of unit-stride stores whose base is not a multiple of 32
then moves one beat a cycle. Otherwise, when the end address is not a multiple
of 32, X1 inserts one flush pseudo beat right after the last transfer. It
carries no bytes and the end address, so X3 sends out the residue alone.

A carried residue must not wait for the next store's lane data, which can be
late for any length of time, for example when the vector processor makes it
from bytes that another agent polls in memory. Neither aging nor FLUSH reaches
the residue register. So in any cycle in which the pipeline advances and X2
brings no beat, X3 sends a held residue as a beat of its own, to the address
after the beat it spilled from, and empties the register. The next transfer
then finds no residue, and its beat to the same address is merged with the
first in the bank. The same rule covers a gap between two transfers of one
store. While transfers follow each other, no extra beat is sent, so a
strip-mined loop still moves one beat a cycle. Strided and misaligned descriptors do not use the
residue, and a beat with no byte enabled (an empty residue, inactive elements,
elements past ``vl``) is dropped at X3. A dropped beat takes no bank credit and
sends no wake.


Strided stores
~~~~~~~~~~~~~~

X1 sends one element a cycle. Each element is rotated to its place in the beat
and sent with only its bytes enabled. Because ``base`` and ``stride`` are
multiples of EW/8, an element does not cross a beat boundary. The lane port
stalls while the elements of a transfer go out. Elements stop at ``vl``, and an
inactive element takes its cycle and is dropped at X3. A stride of 512 bytes
sends every element to one bank and a new line each cycle, which is the case
that sizes the input queue and the free-entry threshold below.


Distributor and bank credits
----------------------------

The bank is ``addr[8:6]``, the half-line ``addr[5]`` and the tag ``addr[39:9]``,
so consecutive lines go to consecutive banks. Column ``c`` holds banks ``c``
(north) and ``c+4`` (south), and its S2 register drives ``beat_*`` of both,
with ``beat_valid`` raised for one. The distributor keeps a credit counter for
each bank's input queue, reset to the queue depth. A credit is spent when S1
moves a beat to S2 and comes back as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - c+1
     - S1 moves the beat to S2 and spends the credit.
   * - c+2
     - The bank captures the beat in B0.
   * - c+3
     - B1 pops it at the earliest and sets ``credit_return`` for one cycle.
   * - c+4
     - The column register captures ``credit_return``.
   * - c+5
     - The counter is incremented. The credit can pay for the move at c+6.

A credit is away for 5 edges, so 5 credits keep one beat a cycle flowing into
one bank. The queue has 5 places (the B0 head register and four slots), and it
can't overflow because the distributor sends no more beats than it has
credits. A beat that waits in B0 for a free entry holds back its credit. Once a
bank's credits are spent S1 holds, and the pipeline from X1 stalls whatever
bank the following beats are for.

``wake[b]`` is a top register that is set at the edge at which S1 takes a beat
for bank ``b``, so it is high in each cycle in which S1 or S2 holds that beat.
For a beat that S1 takes at edge ``n+4``, the bank registers the wake on its
always-on clock at ``n+5``, and the root gate passes edge ``n+6``, at which B0
takes the beat. A wake registered from S1 alone would open the gate one edge
too late, and an idle bank would lose the beat and its credit.


Bank
----

A bank holds ``ENTRIES`` lines, and ``ENTRIES`` is 32. The sizing rule takes
the value from 24 to 32 whose bank comes nearest 24,000 cells after the first
full synthesis. That synthesis gave 17,134, 19,057 and 21,067 cells for 24, 28
and 32 entries, and the bank of 32 entries placed at 24,274 cells (run
bank_04_sram_corners), so 32 was kept. An entry has a 31-bit tag, a state
(free, open or closed), a 4-bit age and 64 byte-valid flops. The data lives in
four 64x64 masked 1R1W SRAMs (``u_sram0`` to ``u_sram3``). Row
``2*entry + half`` holds a half-line, and SRAM ``s`` holds bytes ``8s`` to
``8s+7`` of the half, so each 64-bit write mask is driven from eight byte
enables. At 32 entries every SRAM row is used.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - From
     - To
     - When
   * - free
     - open
     - A beat misses in B1 and this is the lowest-numbered free entry.
   * - open
     - closed
     - One of the closing rules below picks the entry.
   * - closed
     - free
     - Its last half with a valid byte is read for the drain, or at once if it
       has none.

Merge and allocation
~~~~~~~~~~~~~~~~~~~~

In B1 the beat's tag is compared with every open entry. A hit merges the byte
enables into that entry. A miss allocates the lowest-numbered free entry. Both
finish in one cycle, so the next beat to the same line, one cycle later, hits
without a stall. This loop is the critical path of the bank under the aging
derate. It holds only the tag compare from registers, a one-hot hit and a
priority encode of the free vector computed from registers. Close decisions,
the oldest-entry search, aging and the drain queue run a cycle ahead or behind
it. When no entry is free the beat waits in B0 and no credit returns. The write
command register writes the SRAMs at the next edge (B2).

Closing
~~~~~~~

An open entry is closed for one of four reasons:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reason
     - Condition
   * - full
     - All 64 byte-valid bits are set.
   * - flush
     - The entry was open in a cycle in which ``cfg_flush`` was high at the bank.
   * - age
     - ``AGE_LIMIT`` is not 0 and the entry's age has reached it.
   * - free threshold
     - Fewer than ``FREE_THRESHOLD`` entries are free, or none is free. The
       oldest open entry, by allocation order, is chosen.

The threshold rule names one candidate in a cycle, the oldest open entry. The
other rules can name several. At most one entry closes a cycle, the
lowest-numbered candidate first. The decision is registered, and the entry's
state changes at the following edge. A beat that hits the entry in that closing
cycle is merged. A closed entry no longer matches, so a later beat to its line
opens a new entry.

A threshold of 0 acts as 1, so a bank with no free entry always closes its
oldest open entry. Without this rule, a bank whose entries all hold partial
lines with aging off would leave the next beat for a new line waiting in B0
until a flush. The age window and the threshold rule as software sees them are
given in the interface specification, section Register map.

Free-entry threshold
~~~~~~~~~~~~~~~~~~~~

The threshold must exceed the latency from the cycle in which the free count
falls below it to the edge at which the entry closed for it is free again.
Counted from the edge ``k`` after which the free count is low, for a bank of
column 3 with no contention:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Step
   * - k+1
     - Pressure register: free count below ``FREE_THRESHOLD``.
   * - k+2
     - Close register: oldest open entry chosen.
   * - k+3
     - Entry closed, enqueue register.
   * - k+4
     - Drain queue written, ``ready_pulse`` register.
   * - k+5
     - Arbiter input register.
   * - k+6
     - Arbiter ready counter.
   * - k+7
     - Grant register.
   * - k+8 to k+10
     - Column delay, three registers for column 3.
   * - k+11
     - Bank grant register.
   * - k+12
     - SRAM read of the last half. The entry is free.

The latency is ``9 + c`` for column ``c``, at most 12, when the entry closed
holds bytes in one half. An entry with bytes in both halves is granted twice,
lower half first, and is free one edge later. A stream of one new line a cycle
into one bank allocates an entry at each edge. When the free count first reads
``T - 1`` for a threshold ``T``, 11 more entries are allocated before the first
freed one comes back at ``k+12``, so the bank keeps a free entry if
``T - 12 >= 1``, that is ``T >= 13``. The reset value is 14. The extra entry
keeps the rule true if the grant path across the spine needs one more register
for timing, which adds one cycle for all columns alike. As built, with no such
register, the extra entry also covers a stream whose oldest open entry holds
both halves and so comes back at ``k+13``. Both together would need 15. With a threshold of 14 a
streaming bank keeps about 2 entries free and 9 closed ones in flight, and 21 of
32 entries stay open for merging. Lines of other banks waiting at the arbiter,
or a shortage of L2 credits, lengthen the latency. The stream then slows to the
drain rate.

Drain queue
~~~~~~~~~~~

Closed entries wait in the drain queue in the order they closed, so it needs
``ENTRIES`` places. A closed entry's halves join the queue one edge after the
edge at which it closes, with byte-valid bits that include a beat merged in the
closing cycle, and the first ``ready_pulse`` is registered at that same edge.
The first SRAM read of an entry therefore comes after its last write. Each half
that has a valid byte counts as one half-line, and the bank sends one
``ready_pulse`` for each, at most one a cycle. A closed entry with no valid half
is freed at the edge at which it would join the queue. That edge can also free
the entry whose last half is read, so a bank can free two entries at one edge.

On a grant the bank registers ``grant_pulse``, reads the head half from the
SRAMs (lower half first), and loads the drain output register with the data,
the half's byte-valid bits, the tag and the half. The entry is free from the
edge that reads its last half. The ``drain_*`` outputs are zero while
``drain_valid`` is low, because the top ORs the banks together, and bytes whose
valid bit is 0 are sent as zero.


Drain arbiter and gather chain
------------------------------

The arbiter sits at the east end of the spine. It registers the ready pulses,
counts them per bank (7 bits, up to ``2*ENTRIES`` half-lines), and grants one
half-line a cycle, round robin among banks with a count above zero. It grants
only while the L2 credit counter is above zero, and spends the credit at the
grant. The grant register is one-hot. The grant for column ``c`` passes ``c``
more registers, because the gather chain is one register shorter for each
column further east.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Step (column ``c``)
   * - g
     - Grant register.
   * - g+c
     - ``grant_pulse`` at the bank port.
   * - g+c+1
     - Bank grant register, SRAM read enable.
   * - g+c+2
     - SRAM read.
   * - g+c+3
     - Drain output register (``drain_valid``).
   * - g+c+4 to g+7
     - Gather stages ``c`` to 3. Stage ``c`` ORs stage ``c-1`` with banks ``c``
       and ``c+4`` and inserts the bank into ``addr[8:6]``.
   * - g+8
     - L2 output register (``l2_valid``).

All banks have the same 8 edges from grant to ``l2_valid``, so grants made in
different cycles do not meet in the chain, and one bank can be granted in each
cycle.

Each gather stage ORs its three sources (stage ``c-1`` and banks ``c`` and
``c+4``), each masked by its own valid bit, so a source's data count only in a
cycle in which that source holds a beat. The stage's address, data and
byte-enable registers sit behind a clock gate of their own (``u_beat_gate``)
and load only at an edge that ends a cycle with a beat at one of its sources,
in reset and one cycle after. They hold their last beat while the stage's
valid is low, which is why the next stage masks them. The banks' drain output
registers and the stage valid bits are not gated: a drain output register
loads zero in every cycle without a beat, as the drain queue describes, and a
stage valid loads at every edge.

The L2 output register masks the last stage's beat by its valid and sits
behind a gate that passes an edge after a cycle with a beat, the edge after
that, and every edge in reset and one cycle after. It therefore loads zero at
the edge after each beat and in reset, so ``l2_addr``, ``l2_data`` and
``l2_be`` read zero whenever ``l2_valid`` is low outside a core reset, as the
interface specification requires. Both kinds of gate follow the idle gating rules below.

L2 credits
~~~~~~~~~~

The L2 credit counter (8 bits) resets to 0 and counts the registered
``l2_credit`` pulses. ``l2_active`` is a register that rises at the first edge
after the core reset is released, ANDed with the core reset at the port. The L2
sends credits only while it is high, so no credit arrives while the counter is
held in reset. When ``l2_active`` rises the L2 owes one credit for each free
slot of its buffer, and the credits it held back while ``l2_active`` was low
are part of that count, not added to it. The rules the L2 must follow, and the
number of credits it needs for full rate, are given in the interface
specification, section L2 port.

From release 1.1 the counter saturates. A credit pulse that finds the count at
255 in a cycle with no grant is dropped (``credit_dropped``), and it sets the
sticky flag ``credit_error_q``, which only the core reset clears. A credit and
a grant in the same cycle leave the count as it was, at 255 too, so they never
count as an overflow. The flag reaches the AHB side as ``credit_error``, the
most significant field of the status image, and STATUS[4] reads it. The
assertion of release 1.0 that no credit arrives at a full count without a grant
is replaced by one that no credit is counted at a full count without a grant.
The change is an ECO on the routed 1.0 top, and it changes no port, latency or
throughput.


Configuration and status
------------------------

The AHB-Lite slave and its registers run on ``hclk``. A write completes at once,
with no wait state, whatever the state of the core. The configuration image
(flush toggle, age limit, age shift, free threshold) then crosses to ``clk`` by
a four-phase request and acknowledge handshake with the data held. It is sent
after each register write, after ``hresetn`` is released and after the core
leaves reset, so the two copies do not disagree for long. The core side holds
a request until it is answered, however short the reset that caused it, so a
core reset of 1 ns still brings the image again. A FLUSH written while an
earlier one is still crossing is held back in the ``hclk`` domain and sent once
the earlier image has been taken, so two writes do not meet in one image and
cancel.

The core compares each image's flush toggle with the last one it took, and a
change starts a flush. That reference survives a core reset, so a FLUSH
written during the reset acts once the image arrives, and it is set to the
toggle's reset value by ``hresetn``, so an AHB reset alone causes no flush.

A flush (``vsc_flush_control``) is a level that lasts until every store taken
before it has reached the L2. It holds ``lane_ready`` and ``desc_ready`` low
and reaches every bank as ``cfg_flush``, which marks each open entry for
closing in every cycle it is high. The level falls once no work is left: X1
can issue nothing from what the queues hold, X2 to S2 and the residue register
are empty, no bank is busy, and the arbiter, the gather chain and the L2
output register are empty. Completion is judged from registered state one
edge after the readies have fallen, since one more transfer can be taken at
that edge. The status image carries the level. The ``hclk`` side counts the
status images that arrive while CFG_PENDING is 0, from each FLUSH that it sends
and again after a core reset while a FLUSH waits, and reads FLUSH_DONE as 1
once two have arrived, the last shows no flush running and none is held back.
The first image that arrives after CFG_PENDING falls can have been taken just
before the core took the FLUSH. The second was requested only after the first
was acknowledged, so at any clock ratio it was taken after the core took the
FLUSH and its level shows that flush. ``hresetn`` leaves no FLUSH waiting, and
the core takes no image sent after an AHB reset before that reset has reached
it.

The status image (flush level, busy and four 32-bit counters,
and from release 1.1 the credit error flag) returns to ``hclk`` by the
same handshake, continuously. The counters register their event pulses before
counting, because the pulses come from both ends of the spine, so a count lags
its event by a cycle or two. The AHB copy of the image is cleared by
``hresetn``, so status reads 0, not unknown, until the first image arrives. A
credit error set before an AHB reset therefore reads 0 until then, as BUSY
does. The register map, the crossing latencies and the reset behaviour are
given in the interface specification.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 14 14 20

   * - Clock
     - Domain
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - everything but the AHB slave
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
   * - ``hclk``
     - AHB slave, register file, crossing ends
     - 4.0 ns
     - 10 ns
     - 120 ps, 8 ps

The two clocks are asynchronous. ``rst_n`` is asserted asynchronously and
released through ``vsc_reset_sync``, two flops with asynchronous clear. Every
other flop of the ``clk`` domain takes the synchronized ``core_rst_n`` as a
synchronous reset, because ASAP7's scan flop has no reset pin. ``hresetn`` is
already released in step with ``hclk`` and is used directly as the synchronous
reset of the ``hclk`` domain, so a transfer in the first cycle after its release
is taken. Only control state is reset (valid bits, entry states, pointers,
counters and credit counts). Data registers have no reset and are qualified by
their valid bits, which keeps the reset off the B1 loop. Each bank registers
``core_rst_n`` on its always-on clock, so the banks enter and leave reset one
cycle after the spine. ``lane_ready``, ``desc_ready``, ``lane_active``,
``l2_valid`` and ``l2_active`` are each the AND of a register and
``core_rst_n``, so they fall as soon as ``rst_n`` is asserted. ``lane_active``
tells the store source that a reset has cut its stores, which a low
``lane_ready`` alone can't, because it also means a stall.

Bank clock gates
~~~~~~~~~~~~~~~~

The bank's clock enters through the root gate ``u_root_gate``, ahead of the
trunks, which drives all bank registers but a few. Those few (the registered
reset, its one-cycle tail and the registered wake) run on ``u_always_gate``, a
second gate of the same cell at the same depth of the tree with its enable tied
high, so the bank can reset and wake while its main clock is stopped. Both gates
take ``test_mode`` as their test enable. Finer gates on register groups come
from synthesis.

The root gate's enable is an OR of registers with no register after it, so a
registered wake opens the gate for the next edge. It is high while any of these
is high:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Term
     - Reason
   * - registered reset, and one cycle after its release
     - All flops see the synchronous reset and its release.
   * - registered wake
     - B0 captures the beat from S2.
   * - ``stat_busy``
     - The bank holds work, as listed below.

``stat_busy`` is a gated register loaded with the next state of the bank's
work: a beat at the bank port or in the input queue, an entry that is open or
closed and not freed at that edge, or a drain in flight from the grant register
until the drain output register is cleared. It is therefore high while the bank
holds work. Because ``stat_busy`` is itself the gate's busy term, it falls at
the edge after which the gate closes, unless a wake or the reset holds the gate
open.

The ``cfg_*`` inputs are captured on the gated clock. A bank whose clock is
stopped holds no entry for them to act on, and the edge at which B0 takes a
woken bank's first beat also loads them, one edge before that beat's merge.


Idle gating rules
~~~~~~~~~~~~~~~~~

The idle power figure rests on the four rules below. Cycle *k* is the cycle
that ends at edge *k*, and ``rst_n``, ``wake``, ``beat_valid`` and
``stat_busy`` are the bank's ports.

- With ``test_mode`` low and outside reset, a bank's root gate passes edge *k*
  exactly when ``stat_busy`` is high in cycle *k* or ``wake`` is high in cycle
  *k-1*. A bank whose ``stat_busy`` and ``wake`` have been low for two cycles
  gets no clock edge until ``wake`` rises again. In reset the gate passes every
  edge from the second after ``rst_n`` falls to the second after it rises.
- ``wake`` is high in the cycles in which S1 or S2 holds a beat for the bank
  and in no other. It is high in the cycle before each cycle of
  ``beat_valid``, and the root gate passes the edge that ends that cycle of
  ``beat_valid``, at which B0 takes the beat.
- A column register loads ``beat_tag``, ``beat_half``, ``beat_data`` and
  ``beat_be`` only at the edge after a cycle in which ``north_load`` or
  ``south_load`` is high. At every other edge they hold, so the beat wires of
  an idle column do not toggle.
- With ``test_mode`` low, a gather stage's beat gate passes edge *k* exactly
  when one of the stage's three sources is valid in cycle *k*, or
  ``core_rst_n`` is low in cycle *k* or *k-1*. The L2 port's beat gate passes
  edge *k* exactly when the last stage's valid or the register of ``l2_valid``
  is high in cycle *k*, or on the same reset terms. Each enable is an OR of
  registers: the stage valid bits, the banks' drain output registers, the
  synchronized reset and the gate's own reset tail.

The gating checks of the testbench (``make gating-check``) check the first rule
outside reset and its reset clause, by ``rst_n`` as sampled at each edge, the
third, and the fourth at each beat gate with its test enable, the registers
behind it and the L2 outputs, in every bench run on the RTL. They check the
second where the bank sees it, as a cycle of ``wake`` before every cycle of
``beat_valid``, and as a whole: once STATUS reads BUSY low, no root gate may
pass an edge until the next transfer at the lane or descriptor port. The checks
attach to the gate cells, the bank ports, the column registers, the gather
stages and the L2 port, which the sign-off bench may not reach, so they run
beside it and not in it.


Modes, corners and the long-life grade
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Mode
     - ``test_mode``, ``scan_en``
     - Use
   * - ``func``
     - 0, 0 (case analysis)
     - Functional operation at 1.0 GHz and 250 MHz.
   * - ``shift``
     - 1, 1 (case analysis)
     - Scan shift, both clocks at 100 MHz, all clock gates open.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Corner
     - Conditions
     - Use
   * - SS
     - 0.63 V, 100 C
     - Setup, with the grade.
   * - TT
     - 0.70 V, 25 C
     - Power and static IR drop.
   * - FF
     - 0.77 V, 0 C
     - Hold, with the grade.

Each corner has a 5% OCV derate, early and late, on cells and nets. The grade
is applied on top of it by the grade script at build time:

.. list-table::
   :header-rows: 1
   :widths: 14 42 22 22

   * - Corner
     - Delays
     - Early
     - Late
   * - SS
     - cells
     - 0.95
     - 1.092
   * - SS
     - nets
     - 0.95
     - 1.05
   * - SS
     - SRAM
     - 0.90
     - 1.144
   * - FF
     - data cells and nets
     - 0.92
     - 1.05
   * - FF
     - clock cells and nets
     - 0.95
     - 1.05
   * - FF
     - SRAM
     - 0.873
     - 1.10

At SS the grade adds 4% to the late delay of every cell, so 1.05 x 1.04 =
1.092, while the early side stays at 0.95. At FF it adds 3% to the early derate
of data cells and nets, while clock paths stay at 0.95. The SRAM has a typical
view only, so it gets 10% where other cells get 5%, and the grade is applied on
top (1.10 x 1.04 at SS, 0.90 x 0.97 at FF). Figures that rest on the SRAM are
estimates.

The grade script writes graded copies of the kit's SS Liberty views at build
time, with all cell delays scaled by 1.04. Such a copy slows the early delays
too. That would slow the capture clock of a setup check and make setup look
better than the grade allows, by about 11 ps on a spine-to-bank path where some
290 ps of the capture clock is not common to the launch. When graded copies
are loaded, the SDC therefore sets the early cell derate to 0.95 / 1.04 and
keeps the late one at 1.05, which gives the table above. Without graded copies
it puts the grade into the late derate. A flow session with several corners
loaded takes the pessimistic value for each.

The SDC also limits the transition to 150 ps on data nets and 80 ps on clock
nets, and at most 28% of the cells may be SLVT.

Threshold flavours
~~~~~~~~~~~~~~~~~~

Synthesis maps to RVT and uses LVT where a path needs it, and no SLVT cell is
placed. The repairs after placement and after the clock tree move cells to LVT
where setup is short. At SS an LVT cell leaks about seven times its RVT twin,
and the leakage at SS is 16% of the idle draw, so each level has a routed
stage (``7_leakage``) that moves LVT cells back to RVT wherever timing allows.
The flavours share footprints, pins and pin shapes, so no cell moves and no
wire changes. The stage takes cells in bands from the most setup slack down,
and takes back any group that brings setup below its floor, hold below its
routed figure, or a net past the slew or load limit. The stage times the
routed layout with the open extractor's parasitics, made with the kit's rules
and cut resistances as in sign-off, and reads them before the constraints.
Timed this way, its setup slack is within 0.5 ps of sign-off's on every
endpoint within 100 ps of failing (run timing_correlation_1_3), where the
layout tool's own extraction had read the bank up to 12 ps low and the top's
long spine wires up to 11 ps high. Each level must keep at least +10 ps of
setup at sign-off, so the floor is 10.5 ps in the bank and at the top. Clock
gates and clock buffers keep the flavour that the tree stage gave them, since
a swap there would move the leaves' arrival. At the top, the cells between a
port and its first or last register keep theirs too. The flow's constraints
count each port budget from a reference register and so give a port path the
clock tree's reconvergence credit, up to 50 ps on an output, while the
hand-off constraints and the flat check give the same budgets as numbers
without it (run repairs_1_4).


Floorplan
---------

::

   west                                                               east
   +-------+----------+--+----------+--+----------+--+----------+-------+
   | lane, | bank 0   |  | bank 1   |  | bank 2   |  | bank 3   |       |
   | desc  |   R0     |  |   R0     |  |   R0     |  |   R0     |  L2   |
   | pins  +----------+--+----------+--+----------+--+----------+ pins  |
   | L0,X1 | spine: X2, X3, S1, column registers, gather, arbiter | L2    |
   |       +----------+--+----------+--+----------+--+----------+ reg,  |
   |       | bank 4   |  | bank 5   |  | bank 6   |  | bank 7   | credit|
   | AHB   |   MX     |  |   MX     |  |   MX     |  |   MX     |       |
   +-------+----------+--+----------+--+----------+--+----------+-------+
     AHB, scan and reset pins under the west column     clk at the centre

The banks stand in two rows of four on either side of the spine. A bank's pins
are on one edge (the south edge of its LEF). The north row is placed R0 and the
south row MX, so that all banks face the spine. The channels between banks are
plain and carry only wires. The lane and descriptor pins are on the west edge
and the L2 pins on the east edge, each in a window around the spine. The AHB
pins, ``hclk``, ``hresetn`` and scan chains 16 to 19 are on the south edge
under the west column. ``clk``, ``rst_n``, the test controls and the bank scan
chains are at the foot of the centre channel, between columns 1 and 2. The
registers of the lane and descriptor queues and X1 are kept in the west column,
and those of the L2 port and the arbiter in the east column, each beside its
pins (run top_04_port_regions).

Inside a bank the input and output registers sit along the spine edge. Beats
and credits use the west half of that edge and drains the east half, with the
clock, reset, wake, configuration, status and scan pins in an 8 um segment in
the middle. The 670 signal pins are on M5. The four SRAMs sit along the far
edge in two pairs, one against the west edge and one against the east edge
(run bank_04_sram_corners). The two SRAMs of a pair face each other across a
channel of about 9.4 um, which holds their pin halos, a band on each side with
room for five hold buffers on each SRAM input, and a strip of logic. The west
SRAM of a pair is placed MY and the east one R0. They are not turned by 90
degrees, so the bank's vertical M5 straps cross their horizontal M4 supply
bars.

The outline was frozen with the RTL at 98.874 x 99.090 um, and chip
integration plans against it. It was derived as the table below shows, and the
floorplan script now takes it as a fixed input. A new netlist must fit it: the
script estimates the placed utilization from the synthesized cells and stops
outside 54 +/- 2%, and the floorplan check in CI fails on a die other than the
frozen one and on a placed utilization outside that band. Utilization is
counted as sign-off counts it, cells, taps and SRAMs over the core area. A
synthesis change of 3% more cells thus moves neither the outline nor a bank
pin (the estimate goes from 53.9% to about 55.2%).

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Bank quantity
     - Value
     - Basis
   * - cells at synthesis
     - 21,067
     - ``ENTRIES`` 32, section Bank
   * - growth to placed cells and taps
     - 1.24, and 1.25 is used
     - scan flops, port buffers, repair and taps (run bank_02_kept_logic)
   * - SRAMs
     - 936.3 um2
     - 4 x 234 um2
   * - core
     - 96.714 x 96.930 um
     - (synthesized area x 1.25 + SRAMs) / 0.54, near-square on the site and
       row grid, from the netlist of run bank_11_signoff
   * - die (frozen)
     - 98.874 x 99.090 um
     - core and a 1.08 um margin
   * - utilization after placement
     - 53.5%
     - run bank_04_sram_corners
   * - utilization after routing
     - 55.3%
     - run bank_09_rebuilt, with the clock tree and hold buffers
   * - cells after routing
     - 26,011
     - run bank_09_rebuilt
   * - signal pins on the spine edge
     - 670
     - ``beat_*`` 321, ``drain_*`` 321, clock, control, configuration and
       scan 28

Bank corners stand on a grid of 1.728 um, a common multiple of the site width
and the vertical layers' track pitches, so that the bank pins land on the top's
tracks (run top_07_bank_grid). The top's outline was frozen with the RTL at
451.818 x 235.440 um. The spine height and the widths of the side columns are
fixed inputs of the floorplan script, derived as the table shows. The script
still computes what the netlist needs and stops when the spine's wires or
cells, or a side column's registers, no longer fit, or when the die differs
from the frozen outline.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Top quantity
     - Value
     - Basis
   * - wires along the spine
     - 685
     - bank beat pins 321 with valid, wake and credit of each bank, bank
       drain pins 321 with ready and grant of each bank, and three bank
       number bits
   * - tracks for long wires
     - 21 per um
     - a tenth of M2 and half of M4 and M6
   * - spine height
     - 32.94 um
     - 685 wires need 32.6 um, rounded up to a pair of rows. The spine's
       cells at half utilization need about 12 um (run top_02_spine33).
   * - column pitch
     - 105.408 um
     - bank width, a 1.08 um halo each side and the 36 wires of the centre
       channel two M5 tracks apart, rounded up to the 1.728 um grid
   * - channels
     - 6.534 um
     - column pitch less the bank width
   * - west column (frozen)
     - 23.760 um
     - 1,456 registers at half utilization beside a 65.9 um pin window need
       20.9 um, rounded up so that the first bank column stands on the 1.728 um
       grid
   * - east column (frozen)
     - 8.640 um
     - 426 registers need 8.3 um; wider than a channel
   * - die (frozen)
     - 451.818 x 235.440 um
     - side columns, four columns of banks at the pitch and 2.16 um margins;
       two bank heights and the spine
   * - west pins (lane, descriptor)
     - 383
     - M4
   * - east pins (L2)
     - 331
     - M4
   * - south pins (AHB, clocks, resets, test, scan)
     - 159
     - M5


Clock tree
----------

The top's tree starts at ``clk`` on the south edge, runs up the centre channel
to the spine, and feeds the eight bank clock pins (at the middle of each bank's
spine edge) and the spine's registers. The insertion delay from ``clk`` to every
register, through the bank gates, is at most 595 ps, and the skew at most
100 ps, at SS across the whole design. The plan split the insertion delay as
below, and the runs give the figures beside it.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Segment
     - Budget
     - Figure
   * - ``clk`` pin to a bank clock pin
     - 250 ps
     - 237 to 248 ps late, mean 225 ps (run top_13_clock)
   * - bank clock pin to a bank register
     - 300 ps
     - 215 to 243 ps to the latest register, from the bank's timing view in
       run top_13_clock
   * - margin
     - 45 ps
     - 97 ps
   * - insertion delay
     - 595 ps
     - 464 to 498 ps over every register, flat (run top_13_clock)

The top's tree is balanced to the registers behind each bank pin, not to the
pins. The tree builder balances each bank pin against the bank's latest
register, from the clock tree path in the bank's timing view. The tree stage
then takes the bank registers' mean as the bank pins' mean arrival plus the
bank's own mean latency, and compares it with the spine registers' mean.
Where the banks are ahead, it puts in front of each bank's clock buffer the
number of buffer stages that brings the two means closest. In run
top_13_clock the banks were 17.4 ps ahead and one stage gives 38.6 ps, so
none was kept. The bank's latency and timing views must be timed with the
bank's extracted wires. Without them the latency read 150 ps instead of
200 ps at SS, and two needless stages put the bank registers 60 to 85 ps
after the spine's. From release 1.3 the views read the open extractor's
parasitics of the routed bank, as sign-off does. The layout tool's own
extraction reads the bank's worst path 17 ps low, and with the bank closed
at a 10.5 ps floor the view's minimum period became 1.0047 ns, which the
top's sign-off failed (run clean_1_3).

The top's tree is built from RVT buffers, and the buffers that drive no
register, from ``clk`` through the trunk to the leaf buffers, are moved to
LVT as soon as it is built. With every buffer on RVT, two release 1.3
layouts from the same sources put the spine's registers at a mean of 482
and 529 ps at SS, and the later one took the latest bank register to
610.5 ps, past the 595 ps cap. With the LVT trunk the mean falls by about
100 ps (run clean_1_3). The root gate and the always-on gate of a bank stand at
the same depth, so the bank's reset and wake registers arrive with the rest.

In the bank, the root gate and the always-on gate stand in the lowest row on
either side of the clock pin, locked and kept at their cell (run
bank_05_rvt_tree). The tree is built from RVT buffers, and only the buffers
that drive nothing but buffers (14 in the bank) are moved to LVT after it is
built. The all-LVT tree of release 1.1 took the latest register to 262.3 ps
after the pin at graded SS (run bank_07_lvt_tree), but its 185 LVT buffers
leaked 14.5 uW a bank at SS, 12% of the bank's leakage (run
power_breakdown_1_1). An all-RVT tree took it to 307.1 ps (run
bank_14_rvt_tree), and with the LVT trunk it comes 265.8 ps after the pin (run
bank_15_leakage). Each SRAM clock pin has a buffer
of its own beside it, fed one level above the register leaves, so the SRAMs are
clocked about 30 ps ahead of their registers, which saves hold buffers at the
SRAM inputs. Hung on a register leaf, the two SRAM clock pins took that leaf to
135 ps of slew. The rebuilt bank has a mean clock arrival of 215.2 ps at SS,
18.6 ps of skew and 28.6 ps of clock slew at TT (run bank_09_rebuilt).

Trunks, from the root through the last level of clock gates, route on M5 and M6
in the bank and on M6 and M7 at the top, and at least 95% of their length lies
on those layers in the routed databases. The router keeps its clock layers only
for clock nets that reach no register, and it counts the clock pin of a clock
gate or a bank as a register's. The route stage therefore finds the trunk nets
by query and holds them to the trunk layers by name, which gives 98.9% in the
bank (run bank_09_rebuilt) and 98.5% at the top (run top_11_routed_bank). Each
bank clock pin has a copy of its column's clock buffer beside it, so the
run across the spine lies on that buffer's input net. ``hclk`` feeds only the
south end of the west column, and its tree stays local.

Flat timing across the hierarchy, on both levels' final netlists and
parasitics, gives a skew of 33.6 ps over every register from ``clk``, 46.4 ps
of setup slack at SS and 9.5 ps of hold slack at FF (run top_13_clock). With
the review changes the tree stage found the banks 21.5 ps ahead and kept one
stage of 39.5 ps, so in run top_15_signoff the skew is 58.2 ps, the insertion
delay 543.7 ps, setup slack 2.8 ps and hold slack 9.5 ps. The worst setup path
is the descriptor port's stride compare into ``u_desc_queue``, whose budget
counts from the mean register arrival, which the banks' 48,000 registers
set. Classifying the descriptor one cycle after entry would take that path
off the port.


Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 10 10 11 15 54

   * - Level
     - Layer
     - Width
     - Pitch (one net)
     - Role
   * - bank
     - M1, M2
     - 18 nm
     - each row
     - cell rails
   * - bank
     - M5
     - 0.12 um
     - 5.4 um, and 2.16 um over the SRAMs
     - vertical straps, VDD and VSS side by side. Over each SRAM at least two
       of each net cross its M4 supply bars.
   * - bank
     - M6
     - 0.288 um
     - 5.4 um
     - horizontal straps, the bank's supply pins
   * - top
     - M7
     - 0.544 um
     - 11.712 um, a ninth of the column pitch
     - vertical straps in VDD and VSS pairs 0.864 um apart, one pair over
       the middle of each bank, joining M8 to the bank M6 pins and to the
       spine's rails
   * - top
     - M8
     - 1.6 um
     - 5.4 um, the bank's pin pitch
     - horizontal straps, VDD and VSS 2.7 um apart, the VSS straps over
       the banks' VSS pin rows
   * - top
     - M9
     - 1.6 um
     - 8 um
     - vertical straps on the bump plan, fed at the bumps

VDD bumps stand at ``(20 + 40i, 20 + 40j)`` um and VSS bumps at
``(40 + 40i, 40 + 40j)`` um from the die's lower-left corner, so the two nets
form a checkerboard with neighbours about 28 um apart. Each bump has a 16 um
pad, which lands on the two M9 straps of its net beneath it, 4 um either side
of its centre. A bump is placed wherever its pad fits on the die, which gives
66 VDD and 55 VSS bumps on the die of 451.818 x 235.440 um (run top_13_grid).
The bumps are the block's supply pins, and the power grid stage writes their
centres for the IR-drop analysis.

The top's M7 and M8 follow the banks, not the bumps. The drop analysis draws
a bank's current at the middle of each of its M6 supply pins, and a 0.288 um
M6 pin has about 1.3 ohm per um, so the top must pick that current up close
to the bank's middle. The grid stage therefore finds the bank columns and the
rows of the bank's M6 pins by query. It places a VDD and a VSS strap on M7
0.432 um either side of the middle of every bank, and repeats the pair nine
times across a column, which leaves M7 about nine tenths of its tracks for
signals. The M8 straps repeat at the pin pitch of 5.4 um. The north and south
rows are mirrored, so their pin rows do not line up, and the VSS straps sit
on the mean of both rows' VSS pins. Each VSS pin is then within 0.5 um of a
VSS strap and each VDD pin within 1.9 um of a VDD strap. VSS takes the better
place because it has fewer bumps. The M8 straps are 1.1 um apart, above the
1 um that the kit requires between long M8 wires.

The static IR-drop limit of 3% a rail is split between the levels, since their
drops add. The top takes 2.0%, because it carries the current of all 32 SRAMs
over the longest distances, and the bank takes 1.0%. At TT (0.70 V) that is
14 mV at the top and 7 mV in the bank. Each SRAM is taken at 2 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Power at TT, full load
     - Plan
     - Measured
   * - each bank, SRAMs included
     - about 15 mW
     - 33.1 mW (run bank_10_signoff)
   * - top standard cells and spine wires
     - about 13 mW
     - 17.6 mW (run top_13_grid)
   * - whole block
     - about 135 mW, 190 mA
     - 283 mW, 404 mA (run top_13_grid)
   * - per VDD bump
     - about 3 mA
     - about 6 mA over 66 bumps

The top's drop is worst at the middle of a bank, where the analysis feeds in
the bank's current. In run top_12_signoff the M7 straps stood on their own
10.8 um pitch and the M8 straps on the 8 um bump plan. At u_bank4 the nearest
VDD straps stood 3.4 and 7.4 um along each M6 pin from the bank's middle, and
each pin's 2.6 mA gave about 8 mV on that M6 alone. The grid of run
top_13_grid halves the drop on both rails.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - VDD
     - VSS
     - Grid
   * - top_12_signoff
     - 2.04%, 14.3 mV at u_bank4
     - 2.08%, 14.6 mV at u_bank7
     - M7 every 10.8 um, M8 every 8 um
   * - top_13_grid
     - 1.07%, 7.51 mV at u_bank0
     - 1.10%, 7.67 mV at u_bank5
     - M7 pairs over the bank middles, M8 on the bank pin rows

With the bank's own drop of 0.56% (run bank_10_signoff) the block drops at
most 1.66% of the 3% a rail. The top has 0.9% of its 2.0% share in hand,
which covers about 1.8 times the present current.

Scan
----

Both levels have full scan. Each chain holds flops of one clock domain, so no
chain crosses between ``clk`` and ``hclk``. Chains are stitched in layout in
placement order. In the RTL each module ties its ``scan_out`` to 0.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Top chains
     - Contents
     - Length
   * - 0 to 15
     - bank ``b`` on chains ``2b`` and ``2b+1``, passed straight through the
       top
     - 3,006 and 3,007 flops (run bank_02_kept_logic)
   * - 16 to 18
     - top ``clk`` flops
     - about 2,000 flops each (estimate)
   * - 19
     - ``hclk`` flops
     - about 190 flops (estimate)

At 100 MHz the longest chain shifts in about 30 us.

Chain lengths by release
~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 ECO added three flops to the top (``credit_error_q`` and the
credit error bit of the status image held in ``vsc_stat_cdc`` on ``clk``, and
that bit of the AHB copy on ``hclk``) and stitched each into the nearest
chain of its clock, 16, 18 and 19. Release 1.2 lays the top out again, so
the scan stage stitches every chain anew by location, with five more flops,
the reset tails of the drain path's beat gates. Release 1.3 splices the spare
flops into the nearest hop of a chain of their clock, six into each of a
bank's two chains, 30 into the top's ``clk`` chains and six into its ``hclk``
chain, and the top's chains are stitched anew by location. Release 1.4 adds
four flops to the top's ``clk`` chains (the ``vl`` > 0 flags of the four
descriptor places and X1's flag for a descriptor issued at its load, less the
flush toggle of the status image held on ``clk``) and one to its ``hclk``
chain (the two bits of FLUSH_DONE's image count, less the toggle of the AHB
copy). The release 1.0 lengths are those of run top_17_closure, 1.1 those of
run top_18_eco_1_1, 1.2 those of run clean_1_2, 1.3 those of run clean_1_3
and 1.4 those of run clean_1_4b.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 16 16 16 16

   * - Chain
     - Clock
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - 0 to 15
     - ``clk``
     - 3,010 flops each
     - unchanged
     - unchanged
     - 3,016 flops each
     - unchanged
   * - 16
     - ``clk``
     - 2,037 flops
     - 2,038 flops
     - 2,039 flops
     - 2,051 flops
     - 2,053 flops
   * - 17
     - ``clk``
     - 2,037 flops
     - unchanged
     - 2,040 flops
     - 2,046 flops
     - 2,047 flops
   * - 18
     - ``clk``
     - 2,038 flops
     - 2,039 flops
     - 2,040 flops
     - 2,052 flops
     - 2,053 flops
   * - 19
     - ``hclk``
     - 185 flops
     - 186 flops
     - 186 flops
     - 192 flops
     - 193 flops


Spare cells
-----------

From release 1.3 both levels carry spare cells, so that a later functional fix
can be made in the metal and via layers alone. Spare cells stand in clusters,
each beside the control registers of the units that it serves, because a fix
changes control far more often than a data path. A long spine wire gets a row
of spare buffers instead.

The mix comes from the release 1.1 fix. It added 21 logic cells and three
flops (two on ``clk``, one on ``hclk``) in the drain arbiter, the status
crossing and the AHB slave, and 15 repair cells, of which seven were buffers
on one 400 um spine wire and four were hold and delay cells. Its drop term
used four-input gates. A cluster therefore holds 20 RVT logic cells of the
kinds that synthesis already uses, three scan flops and their ties, so that
the clusters of the units that the 1.1 fix touched hold its logic and flops
twice over.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Cell
     - Per cluster
     - Use in a fix
   * - ``INVx2``, ``BUFx2``
     - 2 each
     - polarity, a short connection
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - decode, qualify
   * - ``AND3x1``, ``AND4x1``, ``OR3x1``, ``OR4x1``
     - 1 each
     - a wide condition, such as a count at its limit
   * - ``AOI22x1``, ``OAI22x1``
     - 2 each
     - a small mux, a load enable as a mux in D, a two-term condition
   * - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - compare (synthesis uses no smaller drive of either)
   * - ``SDFHx1``
     - 3
     - a new state bit
   * - ``TIELOx1``
     - 4
     - hold every input, at most 15 pins a tie
   * - ``TIEHIx1``
     - 1
     - a constant one for the fix, driving nothing until then

A cluster is 28 cells. The bank has four and the top twelve, two of them on
``hclk``. The top's tenth ``clk`` cluster stands by the gather stages, the
only control units of the drain path without a cluster of their own.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Cluster
     - Clock
     - Units (instances)
   * - bank ``cam``
     - ``clk``
     - CAM and allocation (``u_cam`` but its write command)
   * - bank ``close``
     - ``clk``
     - closing and threshold (``u_close``)
   * - bank ``drain``
     - ``clk``
     - drain queue and credits (``u_drain``)
   * - bank ``write``
     - ``clk``
     - write command and SRAM control (``u_cam.write_*``, ``u_queue``)
   * - top ``lanes``
     - ``clk``
     - lane queue and unstripe
   * - top ``descriptors``
     - ``clk``
     - descriptor queue and strides
   * - top ``distributor``
     - ``clk``
     - distributor
   * - top ``columns01``, ``columns23``
     - ``clk``
     - column registers 0 and 1, 2 and 3
   * - top ``gather``
     - ``clk``
     - the four gather stages
   * - top ``arbiter``
     - ``clk``
     - drain arbiter
   * - top ``l2``
     - ``clk``
     - L2 port and credits
   * - top ``counters``
     - ``clk``
     - counters and flush control
   * - top ``crossings``
     - ``clk``
     - core side of the configuration and status crossings
   * - top ``ahb``
     - ``hclk``
     - AHB slave
   * - top ``ahb_crossings``
     - ``hclk``
     - AHB side of both crossings

A unit's control registers are its flops in buses of 32 bits or fewer, found
by hierarchy. Wider buses are data and per-entry arrays. The clusters are set
down after global placement, when the registers have places, each at the
centroid of its control registers, or at the register nearest the centroid
where that falls on a bank. The legalizer then moves them to the nearest free
sites, and they are fixed there. Every spare cell is ``dont_touch`` from then
on, so no repair, hold, leakage or ECO step sizes, swaps, moves or removes
one, and the top's sweep of ties and buffers without loads passes them by.

Every input of a spare logic cell is tied low and its output drives nothing.
The spare flops are ordinary sinks of the clock tree, which is built after
they are placed. Each has D tied low and its scan enable on ``scan_en``, and
is spliced into the scan hop nearest to it, in a chain of its own clock and
never behind the first stage of a synchronizer. A bank's spare flops hang
below its root gate and get no edge while the bank idles. The 36 at the top
get an edge every cycle of their clock. They are timed like every other
register in both modes, with no exception. A fix that uses a spare flop moves
only its D connection, so skew, insertion and the chains stay as signed off.
There are no spare clock gates, since a gate off the tree has no clock and one
on a leaf would put that leaf under the trunk rule. A fix that needs a gated
register builds a load enable as a mux in D from the cluster's AOI and OAI
cells.

The top also has a row of 18 spare ``BUFx4`` along the spine's middle line,
in pairs every 50 um, centred on the channel between the bank columns. Each
pair shares a tie low on its inputs. A new connection along the spine can be
buffered in metal from this row, as the 1.1 repair did with seven buffers on
one wire.

Revision field
~~~~~~~~~~~~~~

ID[3:0] is the revision, 0x2 from release 1.3 on, and the ID reads
0x5653_0002 as before. Each bit comes from its own ``vsc_revision_tie``, a
wrapper that holds a tie high and a tie low. Synthesis and layout keep both
cells of each pair, and the four pairs stand side by side beside the AHB
slave's cluster. The bit's net is on one cell of its pair, so a metal fix
changes the revision by moving that connection.

Cost and checks
~~~~~~~~~~~~~~~

A bank gains 112 cells, about 0.4% of its cells and under 0.3% of its core
area, and its placed utilization stays within 54 +/- 2%. The top gains 371
with the buffer row and the revision ties. The spare flops lengthen the scan
chains (section Chain lengths by release).

The floorplan check counts each cluster's cells, the buffer row and the eight
revision ties in the placed design. It fails when one is missing, not fixed,
more than 20 um from every control register of its units, or, for a flop, off
a chain of its clock. CI runs it on the placed bank and on the top placed
beside views of the placed bank. The spare-cell report of the hand-off (``make
spare-report``) lists each cluster and the buffer row with their cells,
places, clock and chain position, and the control registers within 20 um.


Protocol models
---------------

Two Murphi models check the drain protocol and the bank pipeline at the
smallest size at which requests collide. You run both with ``make model``,
which needs the rumur package. Each model is generated by rumur, compiled
single-threaded with ``gcc -O2 -mcx16`` and given five minutes.

The drain model follows two banks, in columns 0 and 1, cycle by cycle. It holds
the ready pulses, the arbiter's ready counters and round-robin grant, the column
delay registers, the gather chain, the L2 credit counter and ``l2_active``, and
an L2 buffer of two slots. The core reset may be asserted at any edge, and the
banks see it one edge late, as the RTL does.

The bank model has two entries, two lines, one byte per half-line and an input
queue two deep. It holds S1 and S2 with the bank credits and the wake, the
always-on registers and the root gate, B1 and B2, the closing rules, the drain
queue, the ready pulses, the grant, the SRAM read and the freeing of entries.
The bank's registers start unknown. A second run with one entry, and so more
lines than entries, checks the threshold rule.

.. list-table::
   :header-rows: 1
   :widths: 16 54 14 16

   * - Model
     - Checks
     - States
     - Time
   * - drain
     - No grant without a ready half. No L2 beat without a free slot. Credits,
       halves in flight, buffered beats and owed credits add up to the buffer
       size. Halves of one bank reach the L2 in order. Each ready half and
       each owed credit is sent in the end.
     - 606,864
     - 34 s
   * - bank
     - A line is open in at most one entry. The latest value of each byte is in
       the L2 or still buffered. Two versions of a half-line leave in write
       order. The first SRAM read of an entry follows its last write. No beat
       waits for ever, closed entries drain, and an idle bank frees its entries
       and stops its clock.
     - 664,214
     - 175 s
   * - bank, one entry
     - The same, with more lines than entries.
     - 19,258
     - 4 s

The bank model leaves out a core reset during traffic, the flush input, the
configuration crossing and the counting of ages. A free choice to close any
open entry at any edge stands in for aging and flush.

The models found six faults, which the design review lists with their fixes
and the bench runs made from their counterexamples. Writing the models also
settled these points, which the RTL follows:

- When ``l2_active`` rises, the L2 owes one credit for each free slot of its
  buffer, with the credits it held back included in that count.
- The root gate's enable is formed without a register from the always-on reset
  and wake registers and the gated state.
- A closed entry's halves join the drain queue one edge after the close, with
  byte-valid bits that include a beat merged in the closing cycle.
- A bank can free two entries at one edge.
- A threshold of 0 acts as 1.


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 20 24 22 34

   * - Target
     - Value
     - Judged by
     - Latest figure
   * - core clock
     - 1.0 GHz at SS, 0.63 V, 100 C, graded
     - sign-off timing
     - bank setup +19.7 ps, hold +9.0 ps; top +19.5 ps and +11.1 ps (run
       clean_1_2)
   * - AHB-Lite clock
     - 250 MHz, asynchronous
     - sign-off timing
     - in the top's figures above
   * - setup uncertainty
     - 30 ps (``hclk`` 120 ps)
     - SDC
     -
   * - hold uncertainty
     - 8 ps
     - SDC
     -
   * - modes
     - ``func``, ``shift`` at 100 MHz
     - sign-off timing
     - both levels pass both (runs bank_11_signoff and top_15_signoff)
   * - input and output delay
     - lane and descriptor 400 ps, L2 500 ps, AHB-Lite 1.8 ns
     - sign-off port budgets
     - port skew 8.7 ps in the bank (run bank_11_signoff) and 11.0 ps at
       the top (run top_15_signoff)
   * - pin sides
     - lane and descriptor west, L2 east, AHB-Lite south
     - floorplan check in CI
     - met (runs bank_04_sram_corners and top_08_bank_98um)
   * - bank outline
     - near-square, 54% utilization
     - floorplan check in CI
     - 53.5% placed (run bank_04_sram_corners), 55.3% routed (run
       bank_11_signoff)
   * - channels
     - at most 12 um
     - top floorplan
     - 6.912 um (run top_08_bank_98um)
   * - routing layers
     - M1 to M6 in the bank, M1 to M7 at the top, M8 and M9 for power
     - sign-off routing
     - both levels pass (runs bank_11_signoff and top_15_signoff)
   * - SLVT cells
     - at most 28%
     - project script
     - 0.00% over the top and eight banks (layout of run top_15_signoff)
   * - clock skew
     - at most 100 ps
     - flat timing across the hierarchy
     - 54.7 ps over every register, flat (run clean_1_2)
   * - insertion delay
     - at most 595 ps from the top clock pin
     - flat timing across the hierarchy
     - 539.8 ps, flat (run clean_1_2)
   * - trunk wire on trunk layers
     - at least 95%
     - trunk-layer report from the routed databases
     - bank 98.9% (run bank_11_signoff), top 98.5% (run top_15_signoff)
   * - maximum transition
     - 150 ps data, 80 ps clock
     - sign-off electrical
     - both levels pass (runs bank_11_signoff and top_15_signoff)
   * - idle standard-cell power
     - at most 15% of full load at SS, TT and FF
     - project script on the power runs
     - 10.8% at SS, 9.1% at TT and 9.1% at FF (run clean_1_2)
   * - static IR drop
     - 3% a rail (bank 1.0%, top 2.0%), SRAM at 2 mW
     - sign-off drop analysis
     - bank 0.56% (run bank_11_signoff), top 1.07% VDD and 1.10% VSS (run
       top_15_signoff), 1.65% together
   * - unit-stride throughput
     - one beat a cycle in and out
     - ``+test=workload`` (``in_beats_pct``, ``out_beats_pct``)
     - 100 and 100 (run top_15_signoff)
   * - strided throughput
     - one element a cycle
     - ``+test=workload`` (``strided_elements_pct``)
     - 100 (run top_15_signoff)
   * - beat latency
     - at most 9 cycles without contention
     - the stage table above
     - 8 cycles, 9 for a residue sent alone (``+test=residue_late``)
   * - cells
     - bank about 24,000, top about 18,000 of its own
     - sign-off
     - bank 21,499 synthesized and 26,161 placed (run bank_11_signoff). Top
       19,738 synthesized and 30,314 placed (run top_15_signoff).
   * - scan and clock gating
     - full scan, gated bank clocks
     - scan shift simulation through all chains
     - every chain of both levels shifts 128 bits (layouts of runs
       bank_11_signoff and top_15_signoff)

The bank has passed all layout and timing checks of sign-off (run
bank_09_rebuilt), but it is not signed off. In that run the bench did not
build, so the bench, coverage, mutants, gate-level simulation, power and IR
drop did not run. The top has been routed and streamed to GDS on the routed
bank's views (run top_11_routed_bank) and has not been through sign-off. Paths
through the SRAMs use its typical view with the extra derate, so their timing
is an estimate.
