Davenport-VSC design review
===========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each finding
below was fixed in the plan, and the specification describes the design after
the fix. Bench runs are named by their ``+test`` argument. No run has been made
yet, so the last column names the run that will cover each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every bank register, the registered reset and wake included, sat behind
       the root clock gate, whose enable had no reset term. The bank never
       left X in four-state simulation, an idle bank missed its wake and lost
       the next beat with its credit, and the gate stopped before the drain
       output register cleared, so a half was lost or a stale one was ORed
       into later beats.
     - high
     - The reset and wake registers and the enable logic run on an
       always-enabled gate of the same cell at the same depth. The root gate
       stays open through reset and one cycle after, a held wake, a queued
       beat, any open or closed entry, and a drain until the output register
       is cleared.
     - ``+test=flush_age``, ``+test=core_reset``, four-state reset check
   * - R2
     - Stride 512 with every second element inactive sent empty beats. Each
       allocated an entry with no valid byte that was never freed, and after
       64 elements the lane port stopped for good.
     - high
     - X3 drops a beat with no byte enabled, an empty residue included. A
       closed entry with no valid half is freed at once.
     - ``+test=predicates``, ``+test=strided``, ``+test=widths``
   * - R3
     - Credit pulses in the two cycles after ``rst_n`` rose met a counter
       still held in reset and were dropped. A core reset with half-lines
       still in the L2 double-counted them when the L2 granted its depth again.
     - high
     - New output ``l2_active``. The L2 sends credits only while it is high,
       grants its free slots when it rises, and holds back what it owes
       meanwhile.
     - ``+test=core_reset``, ``+test=l2_starve``
   * - R4
     - With ``hresetn`` through a synchronizer, a write in the first cycle after
       its release was ignored but completed OKAY.
     - high
     - ``hresetn`` is the synchronous reset of the ``hclk`` domain directly.
     - ``+test=ahb_reset``
   * - R5
     - A core reset returned the core's age limit and threshold to their reset
       values while the registers still read the programmed ones. A write
       during a core reset stalled the bus for an acknowledge that never came.
     - medium
     - Writes complete at once in the ``hclk`` registers. The image is sent
       again after either domain leaves reset, and CORE_IN_RESET marks stale
       status.
     - ``+test=core_reset``, ``+test=ahb_reset``
   * - R6
     - Strip-mined misaligned stores of 8 transfers each, base 0x1004 and 256
       bytes apart, gave 9 beats each, so the lane port lost a cycle a
       descriptor and ``in_beats_pct`` read 89.
     - medium
     - The residue carries into the next descriptor when it is unit-stride,
       of the same width, and starts where the last one ended.
     - ``+test=workload``
   * - R7
     - A two-entry bank input queue against a credit round trip of about five
       cycles capped a stride-512 store, all in one bank, at half a beat a
       cycle.
     - medium
     - The queue is as deep as the round trip, 5. The bank outline grows to
       about 95 um. The free-entry threshold exceeds the close-to-free
       latency (specification, section Bank).
     - ``+test=workload`` (``strided_elements_pct``)
   * - R8
     - Scaling every SS delay by 1.04 also slowed the capture clock, and setup
       on a spine-to-bank path looked about 11 ps better than the grade
       allows.
     - medium
     - At SS the late cell derate is 1.092 and the early one stays 0.95. At FF
       the early data derate is 0.92. A graded Liberty copy has its early
       derate divided by 1.04.
     - grade script check, and the derates in each corner's sign-off timing
       report
   * - R9
     - The bank adds about 220 ps behind its clock pin at graded SS. A top tree
       balanced at the bank pins missed the 100 ps skew, and hold from S2 into
       B0 needed some 13,000 buffers.
     - high
     - About 250 ps from ``clk`` to each bank pin and at most 300 ps inside.
       The top's tree balances to the registers behind each bank pin.
     - flat timing across the hierarchy
   * - R10
     - A reset on every flop added about 2,900 gates a bank and 4,800 at the
       top, and put a gate on the B1 loop.
     - medium
     - Only control state is reset. Data registers are qualified by valid
       bits.
     - four-state reset check, ``+test=random`` with ``+seed=1`` and
       ``+seed=2`` on the netlists

Findings of the protocol models are added to this table as they come, each
with the bench run made from its counterexample.
