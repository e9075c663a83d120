Davenport-VSC interface specification
=====================================

The collector takes vector stores on two ports on the west edge, the lane port
and the descriptor port, and writes merged half-lines to the L2 on the east
edge. These three ports run on the core clock ``clk``. Software sets it up and
watches it through an AHB-Lite slave on the south edge, which runs on ``hclk``.
Inputs are sampled at a rising edge of their clock, and outputs come from
registers except where this document says otherwise. The timing budgets of the
ports are given in the integration notes, section Port timing.


Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 54

   * - Port
     - Edge
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - south
     - in
     - 1
     - Core clock, rated 1.0 GHz.
   * - ``rst_n``
     - south
     - in
     - 1
     - Core reset, active low. Asserted asynchronously, released inside
       through a two-flop synchronizer.
   * - ``hclk``
     - south
     - in
     - 1
     - AHB-Lite clock, rated 250 MHz, asynchronous to ``clk``. Either clock
       may run at any frequency up to its rated one, in any ratio and phase
       to the other, and the bounds are given in cycles of each clock.
   * - ``hresetn``
     - south
     - in
     - 1
     - AHB-Lite reset, active low, asserted and released in step with
       ``hclk``.
   * - ``test_mode``
     - south
     - in
     - 1
     - 1 opens all clock gates. Held at 0 in functional operation.
   * - ``scan_en``
     - south
     - in
     - 1
     - 1 shifts the scan chains. Held at 0 in functional operation.
   * - ``scan_in``
     - south
     - in
     - 20
     - Scan chain inputs.
   * - ``scan_out``
     - south
     - out
     - 20
     - Scan chain outputs.

Chains 0 to 15 run through the banks (bank ``b`` on chains ``2b`` and
``2b+1``), chains 16 to 18 hold the top's ``clk`` flops and chain 19 the
``hclk`` flops. Chain 19 shifts on ``hclk``, the others on ``clk``.


Lane port
---------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 54

   * - Port
     - Edge
     - Dir
     - Width
     - Meaning
   * - ``lane_valid``
     - west
     - in
     - 1
     - A lane transfer is offered.
   * - ``lane_ready``
     - west
     - out
     - 1
     - The collector can take a transfer.
   * - ``lane_active``
     - west
     - out
     - 1
     - The collector's lane and descriptor ports are out of reset.
   * - ``lane_data``
     - west
     - in
     - 256
     - Lane ``L`` in ``lane_data[64L+63:64L]``.
   * - ``lane_pred``
     - west
     - in
     - 32
     - Lane ``L`` in ``lane_pred[8L+7:8L]``.

A transfer takes place at each rising edge of ``clk`` at which ``lane_valid``
and ``lane_ready`` are both high. ``lane_ready`` is a register ANDed with the
core reset and does not depend on ``lane_valid``. The source may raise or drop
``lane_valid`` in any cycle, and the data is sampled only at a transfer. The
lane queue holds two transfers, and ``lane_ready`` falls when both places are
taken. ``lane_ready`` and ``desc_ready`` are also low while a FLUSH completes
(section CTRL and the configuration).

Core reset and the store source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane transfer carries no mark of the store it belongs to, so after a core
reset the collector can't tell the rest of a cut store from the next one.
``lane_active`` tells the source. It is a register ANDed with the core reset,
like ``l2_active``, so it falls within 1 ns of ``rst_n`` falling, and it rises
with ``lane_ready`` after edge 3 of the reset release (section Reset
behaviour). It stays low at three rising edges of ``clk`` at least, however
short the reset.

When the source sees ``lane_active`` low at a rising edge of ``clk``, it must
abandon every store of which the descriptor or any lane transfer has been
taken. It drops the rest of those stores' lane transfers and does not offer
them again. After ``lane_active`` rises it offers only whole stores, the
descriptor and every lane transfer from the first. A store of which nothing
was taken may be held through the reset, and it is then taken whole. The
stores that were abandoned are lost, as are all stores the collector held.

Element striping
~~~~~~~~~~~~~~~~

A transfer carries ``N = 256/EW`` elements of the width EW given by its
descriptor. Element ``e`` of the transfer (``0 <= e < N``) travels in lane
``L = e mod 4``, slot ``j = e div 4``:

- data ``lane_data[64L + j*EW + EW-1 : 64L + j*EW]``,
- predicate bit ``lane_pred[8L + j]``, 1 for an active element.

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 18 34

   * - EW
     - ``desc_ew``
     - Elements a transfer
     - Slots a lane
     - Predicate bits used in lane ``L``
   * - 8
     - 0
     - 32
     - 8
     - ``8L`` to ``8L+7``
   * - 16
     - 1
     - 16
     - 4
     - ``8L`` to ``8L+3``
   * - 32
     - 2
     - 8
     - 2
     - ``8L``, ``8L+1``
   * - 64
     - 3
     - 4
     - 1
     - ``8L``

For example, with EW = 32, element 5 travels in lane 1, slot 1, as
``lane_data[127:96]`` with predicate bit ``lane_pred[9]``. Transfer ``k`` of a
descriptor carries elements ``i = k*N + e``. An element is stored little-endian:
byte ``b`` of the element (bits ``8b+7:8b``) goes to the element's address plus
``b``. An element is written only if its predicate bit is 1 and ``i < vl``. An
inactive element leaves memory untouched. Predicate bits of unused slots, and
the data and predicates of elements at or beyond ``vl``, are ignored.


Descriptor port
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 54

   * - Port
     - Edge
     - Dir
     - Width
     - Meaning
   * - ``desc_valid``
     - west
     - in
     - 1
     - A descriptor is offered.
   * - ``desc_ready``
     - west
     - out
     - 1
     - The collector can take a descriptor.
   * - ``desc_base``
     - west
     - in
     - 40
     - Byte address of element 0.
   * - ``desc_stride``
     - west
     - in
     - 32
     - Signed byte distance between elements.
   * - ``desc_ew``
     - west
     - in
     - 2
     - Element width: 0 = 8, 1 = 16, 2 = 32, 3 = 64 bits.
   * - ``desc_vl``
     - west
     - in
     - 16
     - Number of elements.

The handshake follows the lane port's rules. The collector takes up to five
descriptors ahead of their lane transfers: four in its queue and one in the
first pipeline stage. Element ``i`` is stored at ``base + i*stride``, with the
stride sign-extended and the sum taken modulo 2^40. A descriptor uses
``ceil(vl*EW/256)`` lane transfers, and they follow the previous descriptor's
transfers on the lane port. Descriptors and transfers may arrive in any relative
timing. A transfer that arrives before its descriptor waits, and the lane port
stops once two transfers wait.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Kind
     - Condition
     - Outcome
   * - misaligned
     - ``base`` or ``stride`` not a multiple of EW/8, whatever ``vl``
     - Taken, its transfers are consumed, nothing is written,
       ``ERROR_COUNT`` counts it.
   * - empty
     - ``vl`` = 0, aligned
     - Taken, consumes no transfer, writes nothing.
   * - unit-stride
     - ``stride`` = EW/8, aligned, ``vl`` > 0
     - Active elements are written.
   * - strided
     - any other stride (zero and negative included), aligned, ``vl`` > 0
     - Active elements are written.

Stores take effect in program order: descriptors in the order taken, and
elements of one descriptor in increasing ``i``.

Throughput
~~~~~~~~~~

With enough L2 credits (section L2 port) and no bank short of free entries:

- A unit-stride store takes one lane transfer a cycle, sustained. So does a
  strip-mined loop of unit-stride stores whose base is not a multiple of 32,
  when each descriptor starts where the last one ended with the same EW.
- A strided store sends one element a cycle, inactive ones included, so a
  transfer is taken every ``N`` cycles. The elements stop at ``vl``.
- A misaligned descriptor consumes one transfer a cycle. An empty descriptor
  takes one cycle. A misaligned descriptor with ``vl`` 0 takes one cycle, as
  an empty one does.
- No cycle is lost between two descriptors if the next one is taken at the
  latest at the edge that takes the last transfer of the one before. A later
  descriptor can cost a cycle.
- A unit-stride store whose end address is not a multiple of 32, and whose
  residue does not carry into the next descriptor, takes one more cycle after
  its last transfer. A stream of one-transfer descriptors of that kind is
  therefore taken at one every two cycles. A store that ends on a 32-byte
  boundary takes no extra cycle.
- When the residue of a unit-stride store whose base is not a multiple of 32
  waits for lane data that is late, the residue is sent as a beat of its own
  in the first cycle with no beat behind it, and the later bytes of its
  half-line follow in a second beat to the same address. No lane cycle is lost, and BEAT_COUNT counts both
  beats.


L2 port
-------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 54

   * - Port
     - Edge
     - Dir
     - Width
     - Meaning
   * - ``l2_valid``
     - east
     - out
     - 1
     - One half-line write this cycle.
   * - ``l2_addr``
     - east
     - out
     - 40
     - Byte address of the half-line, bits ``[4:0]`` zero.
   * - ``l2_data``
     - east
     - out
     - 256
     - Byte ``k`` of the half-line in ``l2_data[8k+7:8k]``.
   * - ``l2_be``
     - east
     - out
     - 32
     - Byte enables, ``l2_be[k]`` for byte ``k``.
   * - ``l2_credit``
     - east
     - in
     - 1
     - One credit for each cycle in which it is high.
   * - ``l2_active``
     - east
     - out
     - 1
     - The collector's credit counter is out of reset.

A half-line write is transferred at each rising edge of ``clk`` at which
``l2_valid`` is high. There is no ready signal, because the collector sends a
half-line only when it holds a credit. Byte ``k`` goes to ``l2_addr + k`` where
``l2_be[k]`` is 1. ``l2_be`` is never zero. Bytes whose enable is 0 read 0, and
the L2 must ignore them. ``l2_addr[5]`` selects the half of the 64-byte line.
Outside a core reset, ``l2_addr``, ``l2_data`` and ``l2_be`` are 0 in every
cycle in which ``l2_valid`` is low.

Credits
~~~~~~~

- Each cycle in which ``l2_valid`` is high spends one credit.
- The L2 may drive ``l2_credit`` high only in cycles in which ``l2_active`` is
  high. A credit driven while it is low may be lost.
- The collector counts at most 255 unspent credits, and the L2 must not have
  granted more than that.
- ``l2_active`` is low during a core reset and rises once the credit counter
  is out of reset (section Reset behaviour). At that point the collector holds
  no credit. The L2 then owes one credit for each free slot of its buffer, and
  it credits the slots that still hold half-lines as they drain. Credits for
  slots freed while ``l2_active`` was low are held back, not dropped, and they
  are part of that count. A credit held back and then granted again on top of
  the free slots is granted twice, and the L2 buffer can overflow.
- An L2 that keeps these rules discards its count of owed credits while
  ``l2_active`` is low, sets it to its number of free slots when
  ``l2_active`` rises, and adds one for each slot freed after that.

A credit given in cycle ``j`` pays for an ``l2_valid`` in cycle ``j+11`` at the
earliest. If the L2 returns the credit of a half-line ``d`` cycles after the cycle in
which ``l2_valid`` is high for it, it needs at least ``11 + d`` credits in circulation to take one
half-line a cycle.

From release 1.1 the count saturates at 255. A credit given in cycle ``j`` that
finds 255 unspent credits is kept only if the collector spends one in the same
cycle, which shows as ``l2_valid`` in cycle ``j+10``. Otherwise the credit is
dropped, the count stays at 255, and CREDIT_ERROR (STATUS[4]) is set until the
next core reset. The dropped credit is lost. An L2 that counts the credits it
has granted therefore counts one more than the collector holds, until the next
core reset makes it recount its free slots. In release 1.0 such a credit
wrapped the count to 0.


AHB-Lite port
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 10 52

   * - Port
     - Edge
     - Dir
     - Width
     - Meaning
   * - ``ahb_sel``
     - south
     - in
     - 1
     - HSEL
   * - ``ahb_addr``
     - south
     - in
     - 32
     - HADDR
   * - ``ahb_trans``
     - south
     - in
     - 2
     - HTRANS
   * - ``ahb_write``
     - south
     - in
     - 1
     - HWRITE
   * - ``ahb_size``
     - south
     - in
     - 3
     - HSIZE
   * - ``ahb_burst``
     - south
     - in
     - 3
     - HBURST, ignored
   * - ``ahb_prot``
     - south
     - in
     - 4
     - HPROT, ignored
   * - ``ahb_wdata``
     - south
     - in
     - 32
     - HWDATA
   * - ``ahb_ready``
     - south
     - in
     - 1
     - HREADY
   * - ``ahb_readyout``
     - south
     - out
     - 1
     - HREADYOUT, always 1
   * - ``ahb_resp``
     - south
     - out
     - 1
     - HRESP, always 0 (OKAY)
   * - ``ahb_rdata``
     - south
     - out
     - 32
     - HRDATA

- A transfer is taken at a rising edge of ``hclk`` at which ``ahb_sel``,
  ``ahb_ready`` and ``ahb_trans[1]`` are high (NONSEQ or SEQ) and ``hresetn``
  is high. IDLE and BUSY transfers are ignored.
- All transfers complete with no wait state and an OKAY response, in reset
  too.
- A write takes its data at the edge that ends its data phase. A read drives
  ``ahb_rdata`` during its data phase, decoded from the registers, so a read
  right behind a write to the same register returns the new value.
- The register index is ``ahb_addr[7:2]``. Other address bits are ignored, so
  the map repeats every 256 bytes.
- ``ahb_size`` 0 writes the byte at ``ahb_addr[1:0]``, 1 the halfword at
  ``ahb_addr[1]``, and 2 or more the whole word. A read returns the whole word.
- Unmapped offsets and reserved bits read 0, and writes to them are ignored,
  as are writes to read-only registers.


Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - W, reads 0
     - 0x0000_0000
     - [0] FLUSH: writing 1 sends every store taken so far to the L2.
   * - 0x04
     - AGE
     - RW
     - 0x0000_0408
     - [3:0] AGE_LIMIT in ticks, 0 = no closes by age. [11:8] AGE_SHIFT, one tick
       every 2^AGE_SHIFT ``clk`` cycles.
   * - 0x08
     - THRESHOLD
     - RW
     - 0x0000_000E
     - [5:0] FREE_THRESHOLD, 0 acts as 1.
   * - 0x0C
     - STATUS
     - RO
     - 0x0000_000C
     - [0] CORE_IN_RESET, [1] BUSY, [2] CFG_PENDING, [3] FLUSH_DONE,
       [4] CREDIT_ERROR (from release 1.1). After ``hresetn``, BUSY and
       CREDIT_ERROR read 0 until status arrives.
   * - 0x10
     - DESC_COUNT
     - RO
     - 0
     - Descriptors taken at the descriptor port.
   * - 0x14
     - BEAT_COUNT
     - RO
     - 0
     - Beats sent to the banks.
   * - 0x18
     - LINE_COUNT
     - RO
     - 0
     - Half-lines sent on the L2 port.
   * - 0x1C
     - ERROR_COUNT
     - RO
     - 0
     - Misaligned descriptors.
   * - 0x20
     - ID
     - RO
     - 0x5653_0002
     - Block identifier. Bits 3:0 are the revision, which a metal-only fix
       can change from release 1.3 on. Release 1.0 reads 0x5653_0001.

CTRL and the configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to CTRL, AGE or THRESHOLD sends the configuration to the core (section
Crossings). A FLUSH empties the collector of every store taken before the core
received it, and so of every store taken before the write.

1. The write clears FLUSH_DONE at once, so a STATUS read right after it reads
   0.
2. When the core takes the flush, ``lane_ready`` and ``desc_ready`` fall, so at
   most one more lane transfer and one more descriptor are taken, at the next
   edge.
3. Every bank closes its open entries, one a cycle, and also closes each entry
   that opens while the flush lasts. The closed lines drain to the L2 as
   credits allow.
4. Once every beat that can be formed from the transfers and descriptors taken
   has left on the L2 port, ``lane_ready`` and ``desc_ready`` rise again.
   Transfers still waiting for their descriptor, and a descriptor still waiting
   for transfers, stay in their queues and are not part of the flush.
5. FLUSH_DONE reads 1 once status taken after that point has reached ``hclk``
   (section Crossings). Of the status images that arrive after CFG_PENDING has
   fallen, the first is not counted, because it can have been taken before the
   core took the FLUSH.

To empty the collector, write FLUSH and read STATUS until FLUSH_DONE reads 1.
The ports stay closed for as long as the lines take to drain, which is up to
512 half-lines when every entry holds a line, and longer while the L2 gives no
credit. A FLUSH written while an earlier one is still on its way is held back
and sent once the core has taken the earlier one. It is not merged with it or
cancelled, CFG_PENDING reads 1 until the core has taken it, and FLUSH_DONE
reads 1 only after the last one has completed. An AHB reset alone causes no
flush.


AGE
~~~

Each bank ticks every ``2^AGE_SHIFT`` cycles of ``clk``. An entry's age counts
the ticks since the entry was allocated and stops at 15. Ages go on counting
while AGE_LIMIT is 0, and only the closes by age stop. With AGE_LIMIT ``A``
not 0, an open entry allocated at edge ``a`` is closed at an edge between
``a + (A-1)*2^AGE_SHIFT + 3`` and ``a + A*2^AGE_SHIFT + 2``, one cycle later
for each other entry of the bank that closes first. At the reset values (limit
8, shift 4) that is 115 to 130 cycles after allocation.

THRESHOLD
~~~~~~~~~

In each cycle in which fewer than FREE_THRESHOLD entries of a bank are free, the
bank closes its oldest open entry, by allocation order, one a cycle. It goes
on closing one a cycle until its pressure register sees the first entry that
it closed free again, so a bank can close more entries than the shortfall.
With no contention, a bank of column ``c`` (banks ``c`` and ``c+4``) closes
``9 + c`` entries for a shortfall of one when the first entry that it closes
holds bytes in one half, and ``10 + c`` when that entry holds bytes in both
halves. The count grows while the bank's lines wait for the arbiter or for L2
credits. The reset value 14 keeps a
bank that receives a new line each cycle from running out of entries, as
derived in the specification, section Bank. A value above ``ENTRIES`` closes
every open entry, oldest first. A value of 0 acts as 1, so a bank with no free
entry closes its oldest open entry. With THRESHOLD and AGE_LIMIT both 0, a line
that is not full therefore stays open until FLUSH or until its bank runs out of
free entries, and a beat for a new line does not wait for ever.

STATUS and counters
~~~~~~~~~~~~~~~~~~~

- CORE_IN_RESET reads 1 while the core is in reset, and afterwards until the
  first status image taken after the reset has arrived.
- BUSY reads 1 while the core holds any store: in the lane or descriptor
  queue, the pipeline, a bank queue, an open or closed entry, a drain, or the
  L2 output register.
- CFG_PENDING reads 1 from a configuration write, or the release of either
  reset, until the core has taken the latest image, and while a FLUSH is held
  back. It stays 1 through a core reset. After a core reset it rises one
  ``hclk`` cycle after CORE_IN_RESET, so a read in the first cycle in which
  CORE_IN_RESET reads 1 can still show CFG_PENDING 0.
- FLUSH_DONE reads 0 from a FLUSH write until that FLUSH, and every one held
  back behind it, has completed and status taken after it has arrived. It
  reads 1 after ``hresetn``, and 0 while status shows the core still completing
  a flush that it took before the AHB reset. It is taken from the status image
  like BUSY, so it is stale while CORE_IN_RESET reads 1. A FLUSH still waiting
  when the core is reset keeps FLUSH_DONE at 0 until the core has taken it
  after the reset and it has completed.
- CREDIT_ERROR (from release 1.1) reads 1 once status taken after a dropped L2
  credit has arrived (section Credits). Only ``rst_n`` clears it. Traffic,
  register writes, FLUSH and ``hresetn`` leave it set in the core.

The counters are 32 bits wide and wrap. They live in the core, reset with
``rst_n`` and keep counting through ``hresetn``. Each counter registers its
event before counting it, so a count lags its event by a cycle or two. While
CORE_IN_RESET reads 1, BUSY, CREDIT_ERROR and the counters are stale. After
``hresetn``, BUSY, CREDIT_ERROR and the counters read 0, not unknown, until the
first status image arrives, which is at most 16 ``hclk`` plus 16 ``clk`` cycles
after the release, and CORE_IN_RESET reads 0 unless the core is in reset. A
STATUS read right after an AHB reset can therefore show CREDIT_ERROR as 0 while
the core holds it set. To check for a dropped credit after ``hresetn``, you
read STATUS again once that time has passed.


Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Crossing
     - Direction
     - Latency
   * - configuration image
     - ``hclk`` to ``clk``
     - The core uses the new values at most 12 ``hclk`` plus 12 ``clk`` cycles
       after the data phase of the write. CFG_PENDING reads 1 until then.
       For a write with no later write on its way, CFG_PENDING reads 0 again
       at most 4 ``hclk`` cycles after the core takes the image, once the
       acknowledge has returned through two ``hclk`` flops.
   * - status image
     - ``clk`` to ``hclk``
     - A read returns BUSY, CREDIT_ERROR and counters at most 16 ``hclk``
       plus 16 ``clk`` cycles old, counted from the edge that takes the
       read's address phase, and the counters lag their events by up
       to two more ``clk`` cycles.
   * - CORE_IN_RESET
     - ``clk`` to ``hclk``
     - Reads 1 at most 1 ``clk`` plus 4 ``hclk`` cycles after ``rst_n``
       falls.

Both images cross by a four-phase request and acknowledge handshake with the
data held, so a value is not seen half old and half new. A write made while an
image is on its way is carried by the next one. The core applies a new image to
all banks at the same edge.


Reset behaviour
---------------

Below, edge 1 is the first rising edge of ``clk`` at which the core reset
synchronizer sees ``rst_n`` high. Each reset must be held while its clock
runs, ``rst_n`` for at least 4 rising edges of ``clk`` and ``hresetn`` for at
least one rising edge of ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * -
     - Core reset alone (``rst_n``)
     - AHB reset alone (``hresetn``)
     - Both
   * - at once
     - ``lane_ready``, ``desc_ready``, ``lane_active``, ``l2_valid`` and
       ``l2_active`` fall within 1 ns of ``rst_n`` falling, with no clock edge.
     - No transfer is taken from the first edge with ``hresetn`` low.
     - Both.
   * - lost
     - All stores the core holds: queues, pipeline, residue, bank queues,
       open and closed entries, drains, and a half-line not yet transferred.
       A flush in progress ends. The counters return to 0, bank credits to 5
       and L2 credits to 0, and CREDIT_ERROR is cleared.
     - AGE and THRESHOLD return to their reset values, and a write whose data
       phase ends in reset is lost, as is a FLUSH still held back.
     - All of both.
   * - kept
     - The AHB registers and the AHB port, which goes on working.
     - The core and the stores in it. The core keeps its last image and the
       counters go on counting.
     - Nothing.
   * - ports again
     - ``lane_ready``, ``desc_ready``, ``lane_active`` and ``l2_active`` rise
       after edge 3, so
       the first transfer is taken at edge 4, and the L2 may send a credit in
       the cycle after edge 3.
     - A transfer in the first cycle after release is taken.
     - Each port by its domain's rule. The release order is free.
   * - configuration
     - The core runs on the reset values (AGE 0x408, THRESHOLD 14) until the
       registers' image arrives, at most 16 ``hclk`` plus 16 ``clk`` cycles
       after release.
     - The reset values are sent after release and reach the core as a write
       would. This does not cause a flush.
     - The core runs on the reset values.
   * - status
     - CORE_IN_RESET reads 1 until the first status image taken after the
       reset arrives.
     - BUSY, CREDIT_ERROR and the counters read 0 until the first status
       image arrives (section STATUS and counters).
     - CORE_IN_RESET reads 1 until fresh status arrives.

A source that holds ``lane_valid`` or ``desc_valid`` high through a core reset
has its transfer taken at edge 4, which is correct only for a store of which
nothing was taken before the reset (section Core reset and the store source). An AHB write in the first cycle after
``hresetn`` is released, followed by a read of the same register, returns the
written value. Assert ``rst_n`` in step with ``clk``, or while the L2 ignores
its port, because ``l2_valid`` falls without regard to the clock and a half-line
at the edge where it falls may be seen either way.


Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two stores to one byte
     - The later one in program order wins: the later descriptor, or within one
       descriptor the higher element index (stride 0, or overlapping strided
       elements). The L2 receives the writes of that byte in program order, or
       only the last one when both merged in one entry.
   * - A beat and the close of its entry
     - A beat that reaches the entry in the cycle it closes is merged and
       leaves with the line. A later beat to that line opens a new entry. The
       L2 receives the older line first.
   * - Two lines with one address in one bank's drain queue
     - They reach the L2 in the order they closed, which is the order they
       were written. Lines with one address always share a bank.
   * - Lines with different addresses
     - Their order at the L2 is free, within a bank and across banks. To order
       stores against later traffic, stop the stores and wait for BUSY to read
       0.
   * - FLUSH during traffic
     - The ports close when the core takes the flush. Every store taken before
       then reaches the L2 before FLUSH_DONE reads 1, and stores taken after
       the ports open again close under the usual rules. A beat may merge into
       an entry that the flush has marked but not yet closed.
   * - Core reset during traffic
     - Lane transfers and descriptors taken at an edge before ``rst_n`` fell
       were accepted, and their stores are lost unless already sent on the L2.
       A half-line was delivered if ``l2_valid`` was high at an edge before
       ``rst_n`` fell. The source abandons the stores it had started, as
       ``lane_active`` tells it.
   * - L2 credits around a core reset
     - The collector's unspent credits are cleared, and the L2 recounts its
       free slots as described under Credits, so no slot is lost or credited
       twice.
   * - An L2 credit and a grant in one cycle
     - The count stays as it was. At 255 credits the credit is kept and
       nothing is dropped (from release 1.1, section Credits).
   * - Two FLUSH writes close together
     - The second is held back until the core has taken the first, then sent.
       If it arrives while the first is still completing, the ports stay
       closed until both have completed. Each line drains once, and
       FLUSH_DONE reads 1 only after the second.
   * - Configuration write during a core reset
     - It completes at once and reads back at once. CFG_PENDING stays 1 and
       the core takes the value after it leaves reset. A FLUSH written during
       a core reset acts when the core takes that image, on whatever it has
       taken by then.
   * - AGE changed while entries are open
     - The new values apply from the edge the core takes them, to open entries
       with the age they already have. An entry whose age has reached a
       lowered limit closes. AGE_LIMIT 0 stops the closes by age, and ages go
       on counting. A new AGE_SHIFT gives
       the next tick within ``2^AGE_SHIFT`` cycles.
   * - THRESHOLD changed while entries are open
     - A higher value closes the oldest open entries, one a cycle in each bank,
       while fewer entries are free than it asks for. A lower value stops
       those closes. A closed entry does not open again.
   * - Banks out of free entries while the L2 gives no credit
     - The lane port stops. It resumes, with no store lost, once credits come.
