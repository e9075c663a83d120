Whole sign-off of the rebuilt bank
==================================

The bank was rebuilt from synthesis after a threshold of 0 was made to act
as 1 (``make bank-final bank-views``, 1 min 43 s) and signed off whole in
24 minutes. Every layout, timing and deck check passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed        (0.56 %, limit 1.0 %)
    PASS  power        3 of 3 items passed        (33.1 mW at TT)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF FAIL vsc_bank (not signed off): 23 passed; failed: bench,
        coverage, mutants, gatesim, record

==========================  ==============
figure                      bank_10
==========================  ==============
setup slack, func SS        +48.6 ps
hold slack, func FF         +9.5 ps
clock latency, mean         212 ps
clock skew                  18.2 ps
clock slew, TT              37.0 ps
port skew                   8.7 ps
utilization                 55.3 %
IR drop                     0.56 %
==========================  ==============

The bench failed in ``+test=idle_bank``, which at that hour still expected a
zero threshold to close nothing, and coverage and mutants stop on a failing
run. The bench was brought in line with the new rule afterwards and passes
all twelve runs. Gate-level simulation failed in every run::

    %Error: vsc_drain_arbiter.sv:143: Assertion failed in vsc_tb.dut.u_arbiter.a_grant_onehot

From a random start the reset synchronizer cleared only at the first clock
edge, since the bench's ``rst_n`` could already be low at time zero, and the
bank's registered reset holds any value at that edge. The bench now drives a
falling edge of ``rst_n`` just after time zero, and the bank's assertions
also stop while its reset input is low. The RTL bench then passed from three
random starts and from all ones; no whole run has followed yet.
