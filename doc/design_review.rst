Davenport-VSC design review
===========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets (findings R1 to
R10). The two protocol models then found six more faults (M1 to M6), which are
reviewed here in the same way. A second review of the plan, after the first
full layout, found six more cases (P1 to P6). A review of what landed after
the first whole sign-off runs found five more (C1 to C5). A review of release
1.0 found four more (D1 to D4), and writing the release 1.1 bench two more
(D5, D6). The release 1.1 change was reviewed once before it was made (E1 to
E4). The release 1.2 plan was reviewed once before its layouts (F1, F2), and
what landed for release 1.1 once after its release (G1, G2). The release 1.3
plan was reviewed once before its layouts (H1 to H4), and what landed for
release 1.2 once after its release (J1 to J4). Each finding was
fixed, found already handled or listed as open, and the specification
describes the design after the fix.

In the last column, bench runs are named by their ``+test`` argument, the
protocol models by the model (``make model``), and layout runs as in the run
table. The four-state reset check and the flat timing check are the project's
sign-off scripts.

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
     - The reset and wake registers run on an always-enabled gate of the same
       cell at the same depth. The root gate stays open through reset and one
       cycle after, a held wake, and any work the bank holds, a drain until
       the output register is cleared included.
     - ``+test=idle_bank``, four-state reset check, bank model
   * - R2
     - Stride 512 with every second element inactive sent empty beats. Each
       allocated an entry with no valid byte that was never freed, and after
       64 elements the lane port stopped for good.
     - high
     - X3 drops a beat with no byte enabled, an empty residue included. A
       closed entry with no valid half is freed at once.
     - ``+test=elements``, ``+test=strides``
   * - R3
     - Credit pulses in the two cycles after ``rst_n`` rose met a counter
       still held in reset and were dropped. A core reset with half-lines
       still in the L2 double-counted them when the L2 granted its depth again.
     - high
     - New output ``l2_active``. The L2 sends credits only while it is high,
       grants its free slots when it rises, and holds back what it owes
       meanwhile.
     - ``+test=core_reset``, drain model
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
     - Strip-mined unit-stride stores of 8 transfers each, base 0x1004 and 256
       bytes apart, gave 9 beats each, so the lane port lost a cycle a
       descriptor and ``in_beats_pct`` read 89.
     - medium
     - The residue carries into the next descriptor when it is unit-stride,
       of the same width, and starts where the last one ended.
     - ``+test=workload`` (``in_beats_pct``)
   * - R7
     - A two-entry bank input queue against a credit round trip of about five
       cycles capped a stride-512 store, all in one bank, at half a beat a
       cycle.
     - medium
     - The queue is as deep as the round trip, 5. The free-entry threshold
       exceeds the close-to-free latency (specification, section Bank).
     - ``+test=workload`` (``strided_elements_pct``)
   * - R8
     - Scaling every SS delay by 1.04 also slowed the capture clock, and setup
       on a spine-to-bank path looked about 11 ps better than the grade
       allows.
     - medium
     - At SS the late cell derate is 1.092 and the early one stays 0.95. At FF
       the early data derate is 0.92. A graded Liberty copy has its early
       derate divided by 1.04.
     - the grade script's check (``make build/grade/check.log``), which fails
       on the ungraded kit, and the SDC's derates in each corner's sign-off
       timing report (bank_09_rebuilt)
   * - R9
     - The bank adds about 220 ps behind its clock pin at graded SS. A top tree
       balanced at the bank pins missed the 100 ps skew, and hold from S2 into
       B0 needed some 13,000 buffers.
     - high
     - The top's tree balances to the registers behind each bank pin. Buffers
       in front of each bank's clock buffer bring the bank registers' mean
       nearest the spine's, with the bank's latency timed on its extracted
       wires.
     - clock and flat timing checks, top_13_clock
   * - R10
     - A reset on every flop added about 2,900 gates a bank and 4,800 at the
       top, and put a gate on the B1 loop.
     - medium
     - Only control state is reset. Data registers are qualified by valid
       bits.
     - four-state reset check, ``+test=random`` with ``+seed=1`` and
       ``+seed=2`` on the netlists
   * - M1
     - With aging off and THRESHOLD 0, both entries of the bank model held
       partial lines, and a beat for a third line waited in B0 for ever. The
       lane port stops the same way in a bank of 32 entries.
     - high
     - A threshold of 0 acts as 1, so a bank with no free entry closes its
       oldest open entry.
     - bank model (one-entry run), ``+test=flush``
   * - M2
     - The drain queue took an entry's halves at the edge at which it closed,
       before a beat merged in the closing cycle had set its byte-valid bits.
       A half written only by that beat was never drained, and its data was
       lost when the entry was freed.
     - high
     - The halves join the drain queue one edge after the close, with
       byte-valid bits that include that beat.
     - bank model, ``+test=age_threshold``, ``+test=random``
   * - M3
     - An entry with no valid half was freed at the edge at which the last
       half of another entry was read. A free path with room for one entry an
       edge left one of them closed for good, and the bank lost an entry.
       Only a beat with no byte enabled makes such an entry, and X3 drops
       those.
     - low
     - Both entries are freed at the same edge.
     - bank model
   * - M4
     - After a core reset with beats held in the L2, the L2 granted its free
       slots and then the credits it had held back for slots freed during the
       reset. Those slots were already counted as free, so a credit was
       doubled and the L2 buffer could overflow.
     - high
     - When ``l2_active`` rises the L2 owes one credit for each free slot,
       with the held-back credits included in that count.
     - drain model, ``+test=core_reset``
   * - M5
     - The wake was registered from S1 alone, so the bank's registered wake
       opened the root gate one edge after B0 should have taken the beat. An
       idle bank lost the first beat and its credit.
     - high
     - The wake is set at the edge at which S1 takes the beat, and the gate
       enable is an OR of the always-on registers and the bank's busy
       register, with no register after it.
     - bank model, ``+test=idle_bank``
   * - M6
     - Without the column delay, the path from grant to ``l2_valid`` was one
       register longer for each column further west. A half of column 0
       granted one cycle before a half of column 1 met it in gather stage 1,
       and the two were ORed into one beat.
     - high
     - The grant to column ``c`` passes ``c`` registers, so all banks have 8
       edges from grant to ``l2_valid``.
     - drain model, ``+test=flush``, and the gather stages' check that one
       source at most is valid, in all bench runs
   * - P1
     - A core reset cut a store after 10 of its 32 lane transfers. The vector
       processor was not reset and took the low readies for a stall, so it
       offered the other 22 transfers after the reset, and the collector
       took them as data of the next descriptor and wrote them to its
       addresses.
     - high
     - A new output, ``lane_active``, is low during a core reset. A source
       that sees it low abandons every store it has started and then sends
       only whole stores.
     - ``+test=core_reset_source``, with a source that is not reset
   * - P2
     - The residue of a store whose base is not a multiple of 32, carried into
       the next descriptor, whose lane data came late. Neither aging nor FLUSH
       reaches the residue register, so the last bytes of the first store
       could wait for ever.
     - high
     - X3 sends a held residue as a beat of its own in any cycle that brings
       no beat, so it reaches its bank within 9 cycles. Back-to-back
       transfers keep full rate.
     - ``+test=residue_late``, reference model tests with gaps
   * - P3
     - After a core reset with credits owed, an L2 that added the held-back
       credits to its free slots granted 13 credits for 8 slots.
     - high
     - Already handled by the rule of M4. The interface specification now
       also states it as the L2's own procedure.
     - ``+test=l2_credit_reset``, with an L2 of 8 slots that flags overflow
   * - P4
     - A FLUSH written right after an AGE write could meet it in one crossing,
       and a STATUS read right after a flush could return an old snapshot
       that showed the collector empty before the last stores.
     - high
     - Held-back flush writes already kept each flush in its own image. A
       flush now holds the input ports and keeps closing entries until all
       earlier work has reached the L2, and STATUS has FLUSH_DONE, cleared by
       the write and set only by status taken after completion.
     - ``+test=flush_done``
   * - P5
     - Port budgets had no stated clock reference. Counted from the ``clk``
       pin, an output needs about 1,150 ps of a 1,000 ps cycle, and
       neighbours balanced to the pin make the inputs miss hold.
     - medium
     - Already handled in the constraints, which count the budgets from the
       mean register arrival of each corner. The integration notes now say
       that the neighbouring registers must be balanced to that arrival.
     - sign-off port timing, in every corner
   * - P6
     - A core reset of 1 ns fits between two ``hclk`` edges, so a
       synchronized core-in-reset bit could miss it, and the configuration
       would not be sent again.
     - high
     - Already handled. The core side holds its reset flag until the
       ``hclk`` side has echoed it, so the image is sent again and
       CORE_IN_RESET reads 1 until fresh status arrives.
     - ``+test=short_core_reset``
   * - C1
     - The outline was derived from the synthesized netlist at every run, so a
       synthesis setting that adds 3% cells would have grown the bank and
       moved every bank pin after chip integration had planned against them.
     - medium
     - The bank's die (98.874 x 99.090 um) and the top's spine height and
       side columns are fixed inputs of the floorplan scripts, which stop
       when a netlist no longer fits, and the floorplan check fails on any
       other die. The specification keeps the derivation.
     - ``make bank-check`` (utilization against 54 +/- 2%, frozen die), the
       top floorplan's own check of the frozen die
   * - C2
     - Three survivors of the top's mutants sat in logic that served no
       function: a credit term of the distributor's busy, which the bank's
       busy covers, and the residue carry mask and a term of the lone
       residue send in X3, which the flush beat and the lone residue beat
       make redundant.
     - low
     - The terms and the carry flag are removed, and the invariants are
       assertions in every bench run (``u_pack.residue_continues``,
       ``g_flight_check``), each seen to fail on a bad copy of the RTL. The
       bank's RTL is unchanged. Survivors that change only clocks or no
       output stay with the project's own proof.
     - runs top_16_spine_terms (26 of 30) and top_17_closure (27 of 30,
       with the lone-bytes test), and ``make mutant-proofs``
   * - C3
     - Flat setup was +2.8 ps on ``desc_stride`` into the descriptor queue,
       against a budget that the integrator uses in full.
     - medium
     - Registering the descriptor at the port was tried and costs a cycle of
       latency when a descriptor arrives with its transfer, which breaks the
       9-cycle bound for a flushed residue, so the stage stays. The flat
       check had counted the budget from the mean of every flat register,
       bank registers included; it now reads the hand-off constraints, which
       give the top's own mean as numbers.
     - run top_16_flat_reference, own flat check in run top_17_closure
   * - C4
     - No single ``make signoff`` from a clean checkout had run; the figures
       came from separate runs.
     - medium
     - One ``make signoff`` from a clean checkout records both levels'
       sign-off and runs every own check; the README's table, runs/signoff.csv
       and runs/runs.csv come from it.
     - runs bank_12_closure and top_17_closure
   * - C5
     - The routed top's picture showed wires only, so the data flow could not
       be read from it.
     - low
     - The picture draws the placed cells by unit, the bank outlines and
       pins, and the main buses.
     - ``runs/vsc_top_route.png``
   * - D1
     - The README and the release notes said that release 1.0 was tagged and
       told the integrator to check out the tag, but a clone of the
       repository holds no tag, so the checkout failed.
     - medium
     - Every document and command names a release by its commit (1.0 is
       4174ded, with the full hash in the release notes), and none claims a
       tag.
     - README, the releases and the integration notes
   * - D2
     - The idle power figure rests on each bank's root gate closing when the
       bank idles and on each column register holding while no beat is
       valid, but no rule was stated and no test checked them. Mutants that
       keep an idle bank's clock running (the distributor's wake term, the
       gate enable's reset terms, a root gate's test pin) or let a column
       register load in every cycle survived the bench.
     - medium
     - The specification states the idle gating rules (section Idle gating
       rules). Checks attached by bind to the gate cells, the bank ports and
       the column registers check them in every bench run on the RTL, beside
       the design's own bench, which may not reach inside the design, and as
       an extra bench of each sign-off configuration. Each check was seen to
       fail on a mutated copy of the RTL.
     - ``make gating-check`` (runs gating_checks and, for the rule's reset
       clause, gating_reset_clause); mutants check with the extra bench (run
       mutants_gating)
   * - D3
     - Idle power was analysed at TT only, with 0.3 points of margin. With the
       same activity, SS gives 16.8%, above the 15% limit, since its leakage
       is 11.6 times TT's.
     - medium
     - No design change. The idle check analyses SS, TT and FF and judges
       TT; SS stands in ``signoff/pending`` as ``idle_power_ss``, and the
       check fails on an unlisted corner above the limit or a stale row.
     - run idle_power; own checks selftest cases ``idle_corner_unlisted``,
       ``idle_corner_listed`` and ``idle_row_stale``
   * - D4
     - The trunk and idle reports and the own checks' selftest were shell
       programs inside make. The reports skipped a missing layout, and the
       selftest counted an expected failure whose input was missing as a
       pass.
     - low
     - Each is a short script in ``signoff/checks`` that prints its progress
       and fails on a missing input; the make targets keep their names.
     - ``make own-checks-selftest`` (21 of 21), ``make trunk-report``,
       ``make idle-report``
   * - D5
     - After both resets, or a short ``hresetn``, a status image taken before
       the reset can arrive after it. FLUSH_DONE compared the image's flush
       toggle with the one that the AHB reset cleared, so it read 0 where the
       interface said that it reads 1 after ``hresetn``, and a FLUSH written
       in the first few ``hclk`` cycles after the release read 1 before its
       lines had left. Two FLUSH writes five to seven ``hclk`` cycles apart met an
       image taken before the core took the first, which the two toggles
       matched, and also read 1 early.
     - high
     - FLUSH_DONE no longer compares toggles. The AHB side counts status
       images that arrive while CFG_PENDING is 0, and reads FLUSH_DONE from
       the second one after the last FLUSH that it sent, which was taken after
       the core took that FLUSH at any clock ratio. A core reset restarts the
       count of a FLUSH still waiting, and ``hresetn`` leaves none waiting.
     - ``+test=two_flush`` and ``+test=flush_after_ahb_reset`` of the flush
       status bench at ``hclk`` periods of 4, 5.5 and 10 ``clk`` periods, and
       ``+test=flush_phase`` at 0.4 and 0.8 and ``+test=core_reset_flush``;
       ``make bench-flush-status`` sees the toggle comparison and a count of
       one image fail. Without the count's restart by a core reset, every run
       still passes, and that copy stays listed as a survivor.
   * - D6
     - After a short core reset, a STATUS read in the first ``hclk`` cycle in
       which CORE_IN_RESET reads 1 showed CFG_PENDING 0, where the interface
       said that it reads 1 from the release of either reset.
     - low
     - The interface states that CFG_PENDING rises one ``hclk`` cycle after
       CORE_IN_RESET after a core reset.
     - ``+test=credit_error_core_reset`` holds ``rst_n`` for 20 cycles and
       reads both bits after that
   * - E1
     - Synthesis puts the status image's held and output registers behind
       clock gates that load only on their handshake. A new status bit on a
       free-running clock leaf would load every cycle, failing equivalence and
       losing the crossing's qualifier, and a gate copied from the new netlist
       would keep its test enable low and break shift.
     - high
     - The new ``held_q[131]`` and ``image_out[131]`` hang on the clock gates
       of bit 130 of their registers; the error flop, a single bit, has no
       gate in the resynthesized netlist either. No clock gate is added.
     - sign-off ``equiv`` and ``crossings`` of ``vsc_top_1_1``, own scan
       check on the 1.1 layout (run top_18_eco_1_1)
   * - E2
     - Copying the resynthesized fan-in cones of the credit counter and the
       read data into the routed top leaves 1.0 gates dead; sweeping them
       removes start cells and fails the frozen placement.
     - high
     - The ECO only adds cells: a gate holds the credit pulse off at 255
       without a grant ahead of the unchanged counter, and gates on read data
       bits 0, 1 and 4 ahead of their port buffers. No start cell is moved,
       removed or resized.
     - sign-off ``frozen`` and goals ``cells_added``, ``cells_removed``,
       ``cells_moved``, ``cells_resized`` and ``nets_rerouted`` of
       ``vsc_top_1_1``
   * - E3
     - After an overflow, ``hresetn`` alone clears the AHB copy of the status
       image, so a read in the first cycle after the release shows
       CREDIT_ERROR 0 and CORE_IN_RESET 0 until the first image arrives.
     - medium
     - The register map states that CREDIT_ERROR, like BUSY, reads 0 until
       the first image after ``hresetn``, within 16 ``hclk`` and 16 ``clk``
       cycles of the release. The 1.0 staleness rule is kept.
     - ``+test=credit_error_ahb_reset``
   * - E4
     - The ECO adds two ``clk`` flops and one ``hclk`` flop. A test program
       built from the 1.0 views would shift 185 bits on chain 19 and misread
       every pattern.
     - medium
     - The release and integration notes give the 1.1 chain lengths (chains
       16, 18 and 19 grow by one flop each) and say which changed.
     - own scan check on the 1.1 layout with the ECO's chain list (run
       top_18_eco_1_1), the integration notes, section Scan
   * - F1
     - The gather chain ORs each bank's drain output register into its column
       stage. Given a load enable, bank 0's drain output register would keep
       beat A after its drain, and when bank 4 drained a half-line at 0x1100
       the stage would send A OR C, a write to a line that no store
       addressed. After a core reset such a register would hold X until its
       bank's first drain.
     - high
     - The banks' drain output registers load zero as in 1.1 and get no load
       enable. Each gather stage masks each of its sources by its own valid
       before the OR, and only then is gated; the L2 output register masks
       too and loads zero after each beat and in reset. The specification
       states both rules (sections Drain arbiter and gather chain, and Idle
       gating rules).
     - ``make bench-drain-order`` (banks 0, 4 and 1 after power-on, in steady
       traffic and after a core reset, on the sources and two mutated
       copies), the bench's workload and random runs
   * - F2
     - Gating registers behind an idle bank's root gate saves power under load
       alone, which raises the idle share: 1 mW so saved takes SS from 16.8%
       to 17.3%. A load enable as a multiplexer in D saves nothing in idle.
     - medium
     - Only registers clocked in idle were gated (the gather stages and the
       L2 output register), with clock gates, not multiplexers. Each lever
       was estimated from the breakdown as a saving in idle (a) and under
       load (b) at SS, TT and FF, counted as a - 0.15b, and measured after its
       run.
     - runs power_breakdown_1_1 and power_levers_1_2 (estimates and
       measured figures at three corners), the idle check at SS, TT and FF
   * - G1
     - Three survivors of the sign-off draws rested on reading the RTL: the
       drain read pointer's explicit wrap at 31 (top #101), the close order
       matching a slot past its count (top #109), and one bit of the close
       order match inverted (bank #20), which had not been examined.
     - medium
     - Each is a listed mutation of ``make mutant-proofs``, decided at the
       smallest module that holds it. #101 is proved equivalent from reset
       in ``vsc_bank_drain`` alone, which holds only while ``ENTRIES`` is 32.
       #109 stays undecided in the CAM and close logic after 964 s; with the
       close logic alone it is refuted, since its inputs are then free.
       #20 changes an output (with 16 or more lines open, a close in slot 15
       or later loses an open entry from the order list) and is caught by a
       bank case. #20 still survives the sign-off command's bank draw, since
       the case is not one of its benches.
     - ``make mutant-proofs`` (run mutant_proofs_g1), ``tb/vsc_tb_bank_order.sv``
   * - G2
     - CI took 25 and 22.5 minutes on clean clones, above the 20 minutes that
       it aims at.
     - low
     - The landing checks run four at a time, each into its own log, printed
       in order with its time; the steps that read the placed bank wait for
       it. The README says what CI leaves to ``make signoff``.
     - CI on clean clones: 13.8 and 16.5 minutes before the release 1.2
       levers, 17.1 minutes at commit bbcc8b1 beside the clean sign-off run,
       and 12.6 minutes with nine steps at commit f20f92f
   * - H1
     - Spare flops behind a cluster clock gate whose enable is tied low and
       whose test enable is on ``test_mode`` get no clock in ``func``: the
       bank's placement stage stops in ``check_setup``, the command's
       ``constrained`` check fails at both levels, and the own clock check
       finds registers with no arrival. Freeing the enable puts the flops a
       gate stage (40 to 65 ps at graded SS) behind their leaf, 580 to 605 ps
       against the 595 ps insertion cap and 95 to 120 ps of skew.
     - high
     - No spare clock gates. The spare flops are ordinary sinks of the tree,
       placed before it is built, with D tied low and the scan enable on
       ``scan_en``; a bank's hang below its root gate. The 36 at the top get
       an edge every cycle in idle.
     - ``check_setup`` in both placement stages, the command's
       ``constrained`` and ``timing`` checks in both modes, the own clock
       check over every register and the idle check at SS, TT and FF (run
       clean_1_3)
   * - H2
     - A spare gate hung on the nearest register leaf makes that leaf a trunk
       net, which the route stage does not hold to the trunk layers. With
       32.8 um leaves (run bank_06_trunk_layers), four take the bank from
       98.96% to 93.7% and ten take the top from 98.64% to 90.5%, both under
       95%.
     - high
     - As H1: no spare gate stands on the tree.
     - own trunk check and ``make trunk-report`` on the 1.3 routed databases
       (run clean_1_3)
   * - H3
     - The first mix summed to 18 cells, not 20, with two buffers a cluster.
       The 1.1 fix used 21 logic cells, three flops and 15 repair cells,
       seven of them buffers along one 400 um spine wire, and its drop term
       used four-input gates. Twice the fix needs about 42 logic cells and
       six flops in the units that it touched and about 14 buffers along the
       spine.
     - medium
     - 20 logic cells (three- and four-input AND and OR among them) and three
       flops a cluster, and a row of 18 spare x4 buffers, two every 50 um
       along the spine (specification, section Spare cells). A bank takes
       112 cells and stays inside its 54 +/- 2% placed band.
     - the spare-cell report's counts by cluster, the floorplan check in CI
       (``bank-check``, ``top-check-placed``)
   * - H4
     - Clusters placed before global placement at the top have no registers
       to stand beside. The scan stage removes every buffer and tie whose
       output drives nothing, so the spare buffers and the unused tie of each
       revision pair go, and a later change of revision needs a base layer.
       Both levels' scan stages stitch only the flops that they swap, so
       spare flops placed later are on no chain.
     - high
     - Clusters are set down after global placement at the centroid of their
       units' control registers, legalized and fixed, and kept under
       ``dont_touch``. The floorplan stage keeps both revision ties, and the
       top's sweep passes every kept cell by. Each spare flop is spliced into
       the nearest hop of a chain of its clock.
     - the floorplan check in CI, seen to fail on a placed bank without one
       spare cell and on one with a spare flop off its chain (``make
       floorplan-selftest``), and the own scan check on the 1.3 chain
       lengths (run clean_1_3)
   * - J1
     - Bank mutant #20 (one bit of the close order match inverted) changes an
       output: with 16 or more lines open, a close in slot 15 or later loses
       an open entry, and the threshold rule stalls. The case that catches
       it, ``tb/vsc_tb_bank_order.sv``, ran only in ``make mutant-proofs``,
       so the command's bank draw counted #20 as a survivor and CI never ran
       the case.
     - low
     - The case is a second extra bench of the bank's sign-off
       configuration, with the bank alone as ``dut``, and ``make
       bench-bank-order`` runs it in CI on the sources and on a copy with
       #20's change.
     - run mutants_1_3 (bank draw 30 of 30 and 20 of 20, #20 caught by the
       case), ``make bench-bank-order`` in CI
   * - J2
     - The record of run mutant_proofs_g1 cited k-induction proofs of top
       #109 at 8 and 16 entries, run by hand in an open prover, which the
       repository could not repeat.
     - low
     - The proof scope, its five invariants as assertions and its script are
       committed. ``make close-order-proof`` runs it outside CI (the open
       prover stands in because the equivalence checker was undecided there)
       and fails on anything but a proof, or on a bad input that is not
       refuted. At 32 entries the proof stays undecided, and #109 still
       survives the top's draw.
     - ``make close-order-proof`` (run mutants_1_3): proved at 8 entries in
       3 s and at 16 in 38 s, two bad inputs refuted
   * - J3
     - The top's leakage floor was 30 ps, not the 15 ps that the
       specification gave, because sign-off read the gather valid into the
       busy flag 12.4 ps below the stage's session (run top_23_levers). The
       flow's timing was optimistic on the spine's long wires and the floor
       was padding for an unknown cause.
     - medium
     - The worst 20 setup paths of each level were compared, flow session
       against sign-off, by cell and wire delay, derate and slew. The cause
       is the layout tool's extraction, which gives short nets about a fifth
       more capacitance and long M6 and M7 wires 3% to 13% less than
       sign-off's. The leakage and finish stages now extract with the open
       extractor as sign-off does, and read the parasitics before the
       constraints. Both floors are 10 ps plus the remaining difference,
       10.5 ps, and the specification says so (section Threshold flavours).
     - run timing_correlation_1_3 (within 0.5 ps of sign-off on every
       endpoint within 100 ps of failing, at both levels), run clean_1_3
   * - J4
     - The 1.2 release bars ran in the working folder on layouts with the
       same DEFs, not in the clean run's build.
     - low
     - ``make signoff`` ends with ``make release``, so the release bars run
       in the build that the clean sign-off made.
     - run clean_1_3
