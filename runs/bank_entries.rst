Bank sizing: ENTRIES
====================

The sizing rule sets ``ENTRIES`` once, after the first full synthesis, to the
value within 24 to 32 whose bank comes nearest 24,000 cells. The bank was
synthesized by the project's synthesis script (``make bank-synth``, graded SS
views, clock gating on, registers kept) with the package's ``ENTRIES`` set to
each value in a copy of the package outside the repository.

======== ================== ==========================
ENTRIES  synthesized cells  placed cells (bank_04)
======== ================== ==========================
24       17,134             not placed
28       19,057             not placed
32       21,067             24,274
======== ================== ==========================

32 comes nearest 24,000 both as synthesized (21,067) and as placed (24,274),
so ``ENTRIES`` stays at 32, as planned. The SRAMs stay at 64x64, and every
row is used at 32 entries.

A trial synthesis with 150 to 300 ps of extra setup uncertainty, which trades
area for margin, gave 19,589, 23,166 and 26,218 cells for 24, 28 and 32. That
run was only a margin probe and is not the rule's synthesis; it would have
chosen 28. The choice is revisited only if the placed bank grows past the
``cells`` limit of 48,000, which it is far from.
