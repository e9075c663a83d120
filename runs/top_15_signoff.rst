Whole sign-off of the top
=========================

The top was rebuilt from the abstract stage with the review changes of run
top_14_review_cases, the grid of run top_13_grid and the clock balancing of
run top_13_clock. The tree stage found the bank registers 21.5 ps ahead of the
spine's, one delay stage worth 39.5 ps, and kept it, which left them 18.0 ps
behind. The whole sign-off run, recorded with ``--record``, ended::

    SIGNOFF OPEN vsc_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The one open check is the mutant count of the top's bench::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Its five survivors are listed in ``signoff/pending``. Two of them are of the
kinds that the check replaces by a proof (a load enable whose extra loads
nothing reads, and a clock gate's test pin), but that proof did not finish on
this design. The other three change no output of the block.

==========================  ==================  ==================
figure                      top_12_signoff      top_15_signoff
==========================  ==================  ==================
setup slack, SS             +16.1 ps            +23.3 ps
hold slack, FF              +10.1 ps            +10.7 ps
gate-level runs             0 of 24             24 of 24
IR drop (worst rail)        2.08 %              1.10 %
clock skew, top registers   21 ps               22.1 ps
port skew                   9.1 ps              11.0 ps
placed cells                31,003              30,314
DRC, LVS                    pass                pass
levels                      failed              pass
==========================  ==================  ==================

DRC ran on the deck's sample of windows, as in the earlier runs, and its
markers in the rule classes that stock blocks also break are not judged.
