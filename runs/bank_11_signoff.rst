Whole sign-off of the bank
==========================

The bank's layout is that of run bank_10_signoff, rebuilt from the same RTL,
since only the spine changed after it. Its whole sign-off run was repeated on
the bench with the review tests (twelve runs, the new tests beside related
ones), after the fix for the bank's own assertions at random starts.

The first whole run passed every check but two, which failed only on their
pending rows::

    FAIL  gatesim  fail pending/*: nothing fails under the pending row vsc_bank:gatesim: remove the row
    FAIL  record   fail pending/*: nothing fails under the pending row vsc_bank:record: remove the row

With the rows removed, the second whole run, recorded with ``--record``, ended::

    SIGNOFF PASS vsc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ==================  ==================
figure                      bank_10_signoff     bank_11_signoff
==========================  ==================  ==================
setup slack, SS             +48.6 ps            +48.6 ps
hold slack, FF              +9.5 ps             +9.5 ps
gate-level runs             0 of 24             24 of 24
mutants                     failed (old bench)  pass
coverage                    failed (old bench)  pass
IR drop                     0.56 %              0.56 %
clock skew, latency         18.2 ps, 212 ps     18.2 ps, 212 ps
power                       33.1 mW             33.1 mW
==========================  ==================  ==================

The power is the bank's own figure, from the workload's activity, and the top
counts every bank with it.
