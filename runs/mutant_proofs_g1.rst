Proofs and a bench case for the close and drain mutants
=======================================================

Three mutants of the bank's drain and close logic survive the sign-off
command's draws, and until this run they rested on reading the RTL alone:

===========  ==================================================================
draw         mutation
===========  ==================================================================
top #101     the drain read pointer's explicit wrap
             ``read_pointer_q == ENTRY_W'(ENTRIES - 1)`` stuck at 0
             (``vsc_bank_drain.sv`` line 110, ``u_bank5.u_drain``)
top #109     the count term of the close order match
             ``COUNT_W'(slot) < order_count_q`` stuck at 1
             (``vsc_bank_close.sv`` line 119, ``u_bank0.u_close``)
bank #20     ``u_close.order_match[15]`` inverted
===========  ==================================================================

Each is now a sed script in ``tests/cases/mutants/`` and an entry of
``mutants.list``, so ``make mutant-proofs`` decides it on a copy of ``rtl/``
in which every instance of the module carries the change. Two new scopes
hold the mutated modules. ``drain_scope.sv`` is ``vsc_bank_drain`` alone
behind the bank's registered reset, with every input free. ``close_scope.sv``
is ``vsc_bank_cam`` with ``vsc_bank_close`` behind the same reset, with the
queue head, the releases and the configuration free. The close logic needs
the CAM in its scope, because its order list is right only for entries that
the CAM opened. With its own inputs free, ``vsc_bank_close`` alone was
refuted for #109 at frame 12, by a close of an entry that was never
appended, where the mutant matches a stale slot.

A mutation can now also be claimed ``caught``. Its entry names a bench file
under ``tb/``, which must print ``BENCH PASS`` on the design and reach
``BENCH FAIL`` on the mutated copy, so a bench that does not build or stops
early never counts as a catch. ``make mutant-proofs MUTANT_ONLY=NAME,NAME``
runs only the named entries. A name that is not listed fails, and the last
line says how many listed entries were not run.

Outcome
-------

The whole list ran in 40 minutes on four threads, with the 1,200 s budget of
each proof (``make mutant-proofs``)::

    drain_read_wrap_stuck_low: mutant proof: 2063 cells, 644 of them registers
    drain_read_wrap_stuck_low: mutant proof: design: verdict: EQUIVALENT (exit 0):
        the Lean checker accepted the certificate of mode reset, ...
    close_order_count_stuck_high: mutant proof: 14540 cells, 3750 of them registers
    close_order_count_stuck_high: mutant proof: design: verdict: INCONCLUSIVE (exit 2):
        budget-exhausted the search for a relation used up its share at 952 s;
        no-proof no relation between the registers was found
    close_order_match_15_inverted: design: exit 0, BENCH PASS
    close_order_match_15_inverted: mutated: exit 1, BENCH FAIL
    close_order_match_15_inverted: caught: bench, [476] ERROR threshold closes:
        4 halves not drained after 400 cycles, next is half 0 of line 15
    FAIL mutant proofs: 2 of 6 mutations not shown as claimed

The two failures are ``column_south_load_stuck_high``, undecided as in run
top_16_mutant_proofs (1,192 s), and #109.

==================  ===============  ===========================  ============  ======
mutation            scope            method                       outcome       time
==================  ===============  ===========================  ============  ======
top #101            drain            equivalence from reset       proved        4 s
top #109            CAM and close    equivalence from reset       undecided     964 s
top #109            close alone      equivalence from reset       refuted,      9 s
                                                                  scope too
                                                                  small
bank #20            bank             bench ``vsc_tb_bank_order``  caught        1 s
bank #20            CAM and close    equivalence from reset       refuted at    123 s
                                                                  frame 232
==================  ===============  ===========================  ============  ======

The rows for the close scope alone and for bank #20 in the CAM and close
scope were run by hand with ``tools/mutant_proof.sh`` and are not list
entries.

#101 changes no output. The read pointer has 5 bits and ``ENTRIES`` is 32,
so the increment wraps at 31 by itself. The proof holds for 32 entries only.
With 24 or 28 the explicit wrap is needed, and the mutant would read past the
last place of the drain queue.

#109 stays undecided. It can differ only in a cycle in which the closing
entry is missing from the counted slots, which the assertion
``close_listed`` rules out in every bench run. The invariant behind that
assertion ties the CAM's open bits and its write command register to the
order list, and the checker found no relation between the registers without
it. An open prover was then tried on the same scope, with the CAM's match
vector and the full and age terms cut free, to check that the mutated terms
``order_found`` and ``order_shift`` equal the design's in every reachable
state, with five invariants (every open entry is listed or waits in the write
command register, that entry is open, the closing entry is open and not
waiting, and the count equals the open entries less the waiting one). Those
first attempts were not kept. The proof now stands in the repository as
``make close-order-proof``, and its figures are those of run mutants_1_3. By
k-induction it proves at 8 and 16 entries, and at 32 it gave no answer in 15
minutes, so the design's size remains undecided.

Bank #20 changes the close order. With 16 or more entries in the order list,
a close of the entry in slot 15 or later shifts slot 15 as well, so the list
loses an open entry and keeps a closed one. The threshold rule then stops at
the closed entry, and the lost one stays open until a flush or its age
limit. ``tb/vsc_tb_bank_order.sv`` drives one bank alone. It opens 20
partial lines with aging off and THRESHOLD 0, fills line 16 so that it
closes as full, then writes THRESHOLD 63 and expects the other 19 lines in
allocation order (interface specification, section THRESHOLD), each with
its byte enables and data, and ``stat_busy`` low once they have drained. It
passes on the design in the simulator, and in Verilator when built by hand.
On the mutated copy lines 0 to 14 drain and then nothing does. The checker's
refutation in the CAM and close scope agrees, but its inputs are free and
its trace was not replayed in the bank.

Bad inputs
----------

Each new kind of entry fails on a bad input, run by hand through
``signoff/checks/mutant_proofs.py``:

=====================  ===========================================  ==========================
list                   entry                                        outcome
=====================  ===========================================  ==========================
``bad_drain.list``     read pointer wrapping at place 0, claimed    refuted (eqcheck exit 1),
                       equivalent in the drain scope                FAIL
``bad_close.list``     close order match bit 0 inverted, claimed    refuted (eqcheck exit 1),
                       equivalent in the CAM and close scope        FAIL
``bad_caught.list``    #101, claimed caught by                      missed, the bench passes
                       ``vsc_tb_bank_order``                        on the copy, FAIL
``mutants.list``       ``--only`` with a name that is not listed    FAIL before any run
=====================  ===========================================  ==========================

What is still open
------------------

- ``make mutant-proofs`` fails as a whole, on ``column_south_load_stuck_high``
  and on #109, both undecided.
- ``tb/vsc_tb_bank_order.sv`` runs only in ``make mutant-proofs``, on the
  design and on the mutated copy. The sign-off configurations are unchanged,
  so the command's bank draw still counts #20 as a survivor.
- The bench models the spine around the bank (the wake held high through the
  test, five credits, a grant four cycles after each ready pulse) and does
  not run the spine's RTL.
- The bad lists are not part of ``make own-checks-selftest``.
