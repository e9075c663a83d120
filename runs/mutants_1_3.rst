Bank close order case in sign-off, and the close order proof
============================================================

Bank mutant #20 inverts one bit of the close order match
(``u_close.order_match[15]``). With 16 or more lines open, a close in slot 15
or later shifts slot 15 as well, and the order list loses an open entry.
``tb/vsc_tb_bank_order.sv`` catches it, but it ran only in ``make
mutant-proofs``, so the sign-off command's bank draw still counted #20 as a
survivor. Top mutant #109 (the count term of the close order match stuck at
1) was left undecided by the equivalence checker, and the k-induction proofs
at 8 and 16 entries named in run mutant_proofs_g1 had been run by hand and
could not be repeated from the repository.

Close order case as an extra bench
----------------------------------

The case is now the second ``[[extra_bench]]`` of the bank's sign-off
configuration, with one run and no plusargs. It places ``vsc_bank`` alone as
``dut``, while the design's bench has the bank at ``dut.u_bank0``. This needed
no change. The bench check holds only the design's own bench to that instance
(item ``dut``) and runs no extra bench, and the mutants check ran the case on
the mutated bank as it stands.

Run mutants_1_3 is ``signoff run signoff/vsc_bank.toml -j 4 --only
lock,design,bench,mutants`` with an output folder of its own, on the RTL of
commit c489551. It took 9 minutes beside the proof runs, 538 s of them in
the mutants check::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 18 s
    PASS  bench        15 of 15 items passed, 474 s
    PASS  mutants      2 of 2 items passed, 538 s
            pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

``mutants/mutants.csv`` gives the run that caught each mutant. #20 is caught
by ``vsc_tb_bank_order.default``, the case's one run, and #17 (the reset term
of the root gate's enable inverted) by the gating bench, as before.

==========================  ===========================  ===========================
bank draw                   run clean_1_2                run mutants_1_3
==========================  ===========================  ===========================
all modules                 29 of 30 (28 by own bench)   30 of 30 (28 by own bench)
control logic               20 of 20                     20 of 20
survivors                   #20                          none
==========================  ===========================  ===========================

Kills of an extra bench do not count at a release, where the bank stands at
28 of 30 and 20 of 20, above the bars of 26 and 14.

CI runs the bank's sign-off with ``--only lock,design,bench``, which does not
run the extra benches, so ``make bench-bank-order`` is a new CI step. It
simulates the case in four states on a copy of the sources, which must pass,
and on a copy with #20's change, which must fail with an error that the case
prints. Run alone through the ``ci`` target it took under 1 s::

    bank order: design: passes, full line 16 drained by cycle 76, threshold closes drained by cycle 110
    bank order: close_order_match_15_inverted: caught, [476] ERROR threshold closes: 4 halves not drained after 400 cycles, next is half 0 of line 15
    PASS bank order: 2 of 2 runs as listed
    == ci step bench-bank-order passed in 0 s

The whole of CI was not run for this record.

Close order proof
-----------------

``make close-order-proof`` runs ``tb/vsc_close_order_proof.sby`` in an open
prover, outside CI. The scope ``tb/vsc_close_order_proof.sv`` holds
``vsc_bank_cam`` and ``vsc_bank_close`` at a given ``ENTRIES`` behind the
bank's registered reset, and computes #109's terms ``order_found`` and
``order_shift`` from the close logic's registers beside the design's own. The
CAM's match vector, the full lines and the aged entries are cut free, which
only adds behaviour. Five invariants are asserted with the two equalities:

- every open entry is listed below the count, or waits in the write command
  register
- the waiting entry is open
- the closing entry is open
- the closing entry is not the waiting one
- the count equals the open entries less the waiting one

A cover shows that the count term does work in reachable states. The order
list has no reset, so in step 3 a close already meets a stale slot past the
count, which only the mutated match takes.

============  ==============================  ===================================  ======
task          method                          outcome                              time
============  ==============================  ===================================  ======
prove_8       k-induction, depth 4, yices     proved                               3 s
prove_16      k-induction, depth 4, yices     proved                               38 s
stale_8       cover, depth 24                 stale match reached at step 3        1 s
stale_16      cover, depth 24                 stale match reached at step 3        1 s
prove_32      k-induction, depth 4, yices     base case passes, induction step     15 min
                                              gave no answer, stopped
prove_32      ABC's pdr, in a copy of the     no answer, stopped                   14 min
              script
============  ==============================  ===================================  ======

At 16 entries the proof also holds with depth 1 (39 s), so the invariants
are inductive by themselves. The target runs prove_8, stale_8, prove_16 and
stale_16, and needs PASS from each. It then runs every bad input in
``tests/cases/close_order/`` at 8 entries, each of which must end in a
counterexample from reset::

    close order: prove_8: PASS in 3 s, proved by k-induction
    close order: stale_8: PASS in 1 s, stale_match reached at step 3
    close order: prove_16: PASS in 38 s, proved by k-induction
    close order: stale_16: PASS in 1 s, stale_match reached at step 3
    close order: count_without_waiting: refuted, count_open fails at step 2
    close order: match_0_inverted: refuted, found_equal fails at step 3
    PASS close order: 6 of 6 runs as listed

Two bad inputs were also given to the target by hand, in place of its
script. With the count invariant lacking the waiting entry, prove_8 and
prove_16 failed and the target reported ``FAIL close order: 2 of 4 runs as
listed``. Without the first invariant the induction step failed, sby gave
UNKNOWN, and the target failed as well.

What is still open
------------------

- The design's size, 32 entries, remains undecided, so #109 is proved for 8
  and 16 entries only. It still survives the top's draw, and ``make
  mutant-proofs`` still fails on it.
- The RTL's own assertions are not read in the proof scope.
- The close order case models the spine around the bank and does not run the
  spine's RTL.
