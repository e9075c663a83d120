Davenport-VSC releases
======================

A release is named by its commit alone. Release 1.1 is an ECO on the routed
top of release 1.0, and the bank is the same in both. Releases 1.2, 1.3 and
1.4 lay out both levels again.

Release 1.4
-----------

Release 1.4 is commit ca18da3
(``ca18da39f11f794ab3350b17df53145d8e943640``), a respin of release 1.3 that
mends two faults of the RTL and the top's view of the bank. Ports, pins and pin
order, outline, partitions, power grid, register map (ID reads 0x5653_0002),
spare cells and throughput are those of release 1.3 (runs repairs_1_4 and
clean_1_4b).

- FLUSH_DONE counts only status images that arrive once CFG_PENDING has
  fallen, and reads 1 from the second of them, which was taken after the core
  took the FLUSH at any clock ratio. In release 1.3 it compared a flush toggle
  in a status image of unknown age and could read 1 before the flush had
  completed (interface specification, STATUS and counters).
- An idle X1 issues the first step of the queue head at the edge that loads
  it, so a transfer taken with its descriptor is in X1 at ``n+1`` and every
  beat keeps the 9-cycle bound (specification, section Beat pipeline).
- The bank's SS view, which the top's stages, its sign-off and the hand-off
  read, is written from the graded cells and so carries the long-life grade
  in its arcs. The top's leakage stage leaves the cells of its port paths at
  their masters (specification, section Threshold flavours).

The bank's logic and layout are those of release 1.3, and its final DEF is
the same file (``fe703fa3...``). The top's final DEF is ``42ee83f2...``.

One ``make signoff`` from a clean checkout of that commit built both levels,
ran the sign-off command on both with ``--record``, ran the own checks and
then ran ``make release`` in the same build, in 90 minutes (run
clean_1_4b)::

    SIGNOFF PASS vsc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: 9 passed, 1 failed
    SIGNOFF PASS vsc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 7 passed, 1 failed

Both levels give SIGNOFF PASS and pass the release bars, but release 1.4 is
not signed off, since the hand-off check below fails. All twelve runs
of the locked bench pass at both levels on the sources and on the
synthesized and final netlists (24 of 24 gate-level runs at each level).
Coverage is 99.0% of lines and 99.1% of branches at the bank and 99.7% of
both at the top. Mutants: the bank 30 of 30 and 20 of 20 control in the
sign-off draw and 28 of 30 and 20 of 20 in the release draw; the top 29 of
30 and 17 of 20 in the sign-off draw and 27 of 30 and 17 of 20 in the
release draw, against bars of 85% and 70%. The README lists the survivors
and what is known of each.

Nine of the ten own checks passed. The hand-off check failed on the top's
Liberty view at SS, which reads the setup slack of ``scan_in[2]`` 8.39 ps
below the routed top (370.7 against 379.0 ps), past the 8 ps allowed (5.6 ps
at TT and 4.6 ps at FF), so the view at SS is pessimistic by that much on
that port. As in release 1.3, the pin drives a long wire to its first
buffer, which the view lumps into the pin's capacitance, the likely cause,
not yet shown by a run. The row ``handoff_liberty_ss`` in
``signoff/pending`` holds it. The flat check passes with the top's port
paths kept at their masters.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (clean_1_3)
     - Release 1.4 (clean_1_4b)
   * - setup slack, graded SS, bank / top
     - +10.8 / +10.9 ps, the top with an ungraded bank view
     - +10.8 / +11.0 ps
   * - hold slack, FF, bank / top
     - +8.9 / +11.3 ps
     - +8.9 / +10.8 ps
   * - clock insertion and skew over every register
     - 504.9 ps, 54.6 ps
     - 459.9 ps, 63.2 ps
   * - flat setup, func SS / hold, FF
     - +5.1 / +8.9 ps
     - +11.5 / +8.9 ps
   * - idle share of full load at SS, TT, FF
     - 10.7%, 9.0%, 9.0%
     - 11.1%, 9.3%, 9.4%
   * - static IR drop, bank / top (VDD)
     - 0.56% / 1.07%
     - 0.56% / 1.07%
   * - trunk layers, bank / top
     - 98.97% / 98.61%
     - 98.97% / 98.63%
   * - cells placed, bank / top
     - 26,551 / 36,295
     - 26,551 / 36,904
   * - chains 0 to 15, 16 to 18, 19
     - 3,016; 2,051, 2,046, 2,052; 192
     - 3,016; 2,053, 2,047, 2,053; 193

The top has 609 more cells than in release 1.3, 226 of them from the
synthesis of the mended RTL. As in release 1.3, the route stage's setup
repair sized the whole top and added 4,809 buffers when the global routes
read 1.0 ps below its 10 ps margin (run repairs_1_4).
``make handoff`` writes the 1.4 views of both levels into ``build/handoff``,
and the integration notes, section Release 1.4, say what an integrator sees
change.

Release 1.3
-----------

Release 1.3 is the design of commit f3adf53
(``f3adf53d0267ff42faa8e250d311664f5504f680``), a base-layer respin of release 1.2 that adds spare cells and
a revision field set in metal, so that a later functional fix can be made in
the metal and via layers alone. The function, ports, pins and pin order,
outline, partitions, power grid, register map (ID reads 0x5653_0002, bits 3:0
now the revision), 9-cycle latency and throughput are those of release 1.2,
and the RTL changes only by the revision wrapper.

- Each bank holds four spare clusters and the top twelve, two of them on
  ``hclk``. A cluster is 20 RVT logic cells, three scan flops and five ties,
  set down beside the control registers of the units that it serves, fixed
  and kept under ``dont_touch``. The top has a row of 18 spare x4 buffers
  along the spine (specification, section Spare cells).
- The spare flops are sinks of the clock tree and are spliced into the
  nearest hop of a chain of their clock, so every chain but none of the
  clocks changes (specification, section Chain lengths by release).
- ID[3:0] comes from four tie pairs beside the AHB slave, with each bit's net
  on one tie of its pair (specification, section Revision field).
- The leakage and finish stages time the routed layout with the open
  extractor, as sign-off does, and both leakage floors are 10.5 ps (run
  timing_correlation_1_3). The bank's timing views for the top come from
  the same extraction, and the top's clock trunk is on LVT buffers, as the
  bank's is (specification, section Clock tree).

One ``make signoff`` from a clean checkout of that commit built both levels,
signed them off with ``--record``, ran the own checks and then ran ``make
release`` in the same build (run clean_1_3)::

    SIGNOFF PASS vsc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: 9 passed, 1 failed
    SIGNOFF PASS vsc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 7 passed, 1 failed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (clean_1_2)
     - Release 1.3 (clean_1_3)
   * - setup slack, graded SS, bank / top
     - +19.7 / +19.5 ps
     - +10.8 / +10.9 ps
   * - hold slack, FF, bank / top
     - +9.0 / +11.1 ps
     - +8.9 / +11.3 ps
   * - clock insertion and skew over every register
     - 539.8 ps, 54.7 ps
     - 504.9 ps, 54.6 ps
   * - idle share of full load at SS, TT, FF
     - 10.8%, 9.1%, 9.1%
     - 10.7%, 9.0%, 9.0%
   * - static IR drop, bank / top
     - 0.56% / 1.09%
     - 0.56% / 1.09%
   * - trunk layers, bank / top
     - 98.96% / 98.64%
     - 98.97% / 98.61%
   * - cells placed, bank / top
     - 26,229 / 31,755
     - 26,551 / 36,295
   * - spare cells, bank / top
     - none
     - 112 / 371
   * - chains 0 to 15, 16 to 18, 19
     - 3,010; 2,039, 2,040, 2,040; 186
     - 3,016; 2,051, 2,046, 2,052; 192
   * - mutants caught by the own bench, top default and control draws
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Nine of the ten own checks passed. The hand-off check failed on the top's
Liberty view at SS, which reads the setup slack of ``scan_in[3]`` and
``scan_in[6]`` 8.6 and 8.4 ps below the routed top, past the 8 ps allowed
(5.7 ps at TT and 4.7 ps at FF). Both pins drive about 100 um of wire to
their first buffer, which the view lumps into the pin's capacitance, the
likely cause. The row
``handoff_liberty_ss`` in ``signoff/pending`` holds it, so release 1.3 is not
yet signed off, and its Liberty view at SS is pessimistic by up to 8.6 ps on
those two ports. A buffer beside each bank chain's ``scan_in`` pin, as the
top's own chains have, is the planned fix.

Both levels now close at the +10 ps setup bar, since the leakage stages time
as sign-off does and their floor is 10.5 ps. Commit 581a0ee after the release
puts the open extraction of both levels into one procedure, and a layout of
both levels from it gave the same final DEFs as the clean run (``fe703fa3...``
for the bank and ``18a2d512...`` for the top). Later commits change documents
and records.

``make handoff`` writes the 1.3 views of both levels into ``build/handoff``,
with the spare-cell report ``spare_cells.rst``. Every view is new, and the
integration notes, section Release 1.3, say what an integrator sees change.
A later metal-only fix gets its own sign-off configuration, whose
``[frozen]`` table keeps the base layers, pins, pin order and outline of the
1.3 routed databases.

Release 1.2
-----------

Release 1.2 is the design of commit bbcc8b1
(``bbcc8b1448431ee7d67330b378627c1f4062c891``), a power-recovery respin of
release 1.1 with the same function, ports, pins, outline, partitions, power
grid, register map (ID reads 0x5653_0002), 9-cycle latency and throughput.
Both levels are laid out again from the folded 1.1 sources with two changes,
chosen from the power breakdown of release 1.1 (runs power_breakdown_1_1 and
power_levers_1_2):

- The data registers of the four gather stages and of the L2 output register,
  which loaded in every cycle, sit behind five clock gates that pass an edge
  only for a beat, in reset and one cycle after. Each stage masks each of its
  sources by its own valid, and the L2 port masks its beat and loads zero
  after it (specification, sections Drain arbiter and gather chain, and Idle
  gating rules).
- The bank's clock tree is RVT with an LVT trunk, and a routed stage at each
  level moves LVT cells back to RVT wherever timing allows (specification,
  section Threshold flavours).

One ``make signoff`` from a clean checkout of that commit signed off both
levels with ``--record`` and passed every own check (run clean_1_2)::

    SIGNOFF PASS vsc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: 10 passed, 0 failed
    signoff: 6 passed, 0 failed

``signoff run --release``, which allows nothing open and compares the figures
recorded in ``runs/signoff.csv``, passed on both levels (``make release``, run
release_1_2)::

    SIGNOFF PASS vsc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs read layouts built in the working folder from the same
sources, whose final DEFs have the same MD5 sums as the clean run's
(``198de23c...`` for the bank and ``56237188...`` for the top); the clean
run's own ``make release`` was stopped before it ended, to keep within the
session.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (clean_1_1)
     - Release 1.2 (clean_1_2)
   * - setup slack, graded SS, bank / top
     - +48.6 / +30.0 ps
     - +19.7 / +19.5 ps
   * - hold slack, FF, bank / top
     - +9.5 / +10.8 ps
     - +9.0 / +11.1 ps
   * - idle share of full load at SS, TT, FF
     - 16.8%, 14.7%, 14.5%
     - 10.8%, 9.1%, 9.1%
   * - static IR drop, bank / top
     - 0.56% / 1.09%
     - 0.56% / 1.09%
   * - cells placed, bank / top
     - 26,161 / 30,658
     - 26,229 / 31,755
   * - mutants caught by the own bench, top default and control draws
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The setup slack spent on leakage stays above the +10 ps that the plan allows
at each level. Later commits run the directed drain case in CI, add proofs
and a bank case for three mutants (run mutant_proofs_g1), extend the selftest
and change documents and records; none changes the RTL, the constraints or
the layout scripts. ``make handoff`` writes the 1.2 views of both levels into
``build/handoff``; every view is new, and the integration notes, section
Release 1.2, say what an integrator sees change.

Rebuilding releases 1.0 to 1.2
------------------------------

The tree after release 1.1 holds the 1.1 design in ``rtl/``, ``tb/`` and
``model/``: the three 1.1 patches are folded in, and the ECO stage, the
patches and the 1.1 configuration are gone from it. Release 1.3 adds the
spare cells and the revision wrapper. Each earlier release is rebuilt from
its own commit, in a clone of the repository with an empty ``build/``:

- Release 1.2: ``git checkout bbcc8b1448431ee7d67330b378627c1f4062c891`` and
  ``make signoff``, then ``make release`` (section Release 1.2). The same
  build on a clean clone took 142 minutes (run clean_1_2). Its layouts were
  rebuilt once more on another machine at the start of release 1.3, from
  the 1.3 tree before its first change, and both final DEFs came out with
  the MD5 sums of run clean_1_2.

- Release 1.0: ``git checkout 4174ded678e46be87129de9aeb964436673eb568`` and
  ``make signoff``, which lays out both levels and signs them off
  (section Release 1.0).
- Release 1.1: ``git checkout 091cfba730cda5c151672798d5867e504884bd03`` and
  ``make signoff``, which lays out the bank and the 1.0 top, applies the
  patches to a copy of the sources, runs the ECO stage on the routed 1.0 top,
  signs off all three and writes the 1.1 views with ``make handoff-1-1``
  (section Release 1.1). The same build on a clean clone took 152 minutes
  (run clean_1_1).

The folded tree's sources equal that commit's patched copy file for file
(``build/eco/src`` of the clean_1_1 build against ``rtl/``, ``tb/`` and
``model/``), except the gating checks' bench file, which later commits
extended with the reset clause.

Release 1.1
-----------

Release 1.1 is the design of commit 091cfba
(``091cfba730cda5c151672798d5867e504884bd03``), signed off by one ``make
signoff`` from a clean checkout of that commit (run clean_1_1). Commit
12622d0 after it declares to make the files that each layout stage writes,
so that ``make -j`` works; the layouts built with it have the same DEFs.
Later commits run the gating checks on the 1.1 sources as an own check of
1.1, add the reset clause to those checks (``tb/vsc_tb_gating.sv``, the
extra bench of the sign-off configurations) and change records and
documents; none changes the RTL, the patches, the constraints or the layout
scripts.

Release 1.1 drops an L2 credit that arrives with 255 credits unspent and no
grant in that cycle, keeps the count at 255, and reports it in a sticky
CREDIT_ERROR that reads as STATUS[4]; ID reads 0x5653_0002. Ports, pins,
outline, bank, latency and throughput are those of 1.0. The interface
specification gives the behaviour, marked as from release 1.1, and the
integration notes, section Release 1.1, what an integrator must change.

The RTL, model and bench changes are the patches in ``eco/``, which make
applies to a copy of the released sources in ``build/eco/src``; ``rtl/`` stays
as released. The ECO stage (``flow/eco/eco.tcl``, ``make eco-final``) adds 39
cells to the routed 1.0 top that make rebuilds, moves or removes none, and
reroutes 193 nets (run top_18_eco_1_1). Chains 16, 18 and 19 grow by one
flop each, to 2,038, 2,039 and 186 flops.

``make handoff-1-1`` writes the 1.1 views into ``build/handoff_1_1``: the
bank's views as in 1.0, and the top's database, GDS, LEF, netlist, SPEF,
Liberty at SS, TT and FF and stand-alone SDC from the ECO layout and its
sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off of the top)
     - Release 1.0 (top_17_closure)
     - Release 1.1 (clean_1_1)
   * - setup slack, graded SS, both modes
     - +29.1 ps
     - +30.0 ps
   * - hold slack, FF
     - +10.8 ps
     - +10.8 ps
   * - static IR drop
     - 1.09%
     - 1.09%
   * - cells placed
     - 30,619
     - 30,658
   * - mutants caught, default and control draws
     - 27 of 30, 16 of 20
     - 28 of 30, 17 of 20

The whole sign-off of the 1.1 configuration (``signoff/vsc_top_1_1.toml``,
with the same locked limits, a ``[frozen]`` table whose start is the 1.0
routed top, and goals on the cells added, removed, moved and resized and on
the nets rerouted) gave SIGNOFF PASS with 30 checks in the clean run, with
the same figures as the first whole run, top_19_signoff_1_1. Every own check
passed on the 1.1 layout in the same run: the four-state
check on the patched sources and their synthesis, SLVT 0.00%, clock
insertion 501.8 ps and skew 47.1 ps, flat setup +27.6 ps and hold +9.5 ps,
trunk layers 98.91% and 98.20%, idle power 14.7% at TT (16.8% at SS, 14.5% at
FF), the IR split, all 20 chains shifting, the hand-off checks and the
gating checks, with the workload activity of the 1.1 bench (run clean_1_1).
Flat setup is 1.1 ps below 1.0's on the same path because the hand-off
constraints measure the top's mean clock arrival and spread again, and they
read 1.1 ps more on the ECO layout; every cell and wire delay of the path is
unchanged. ``signoff run --release`` on the 1.1 configuration, which allows
nothing open and compares the figures recorded in ``runs/signoff.csv``,
passed in the same build (run clean_1_1, as before in run release_1_1)::

    SIGNOFF PASS vsc_top_1_1: 31 passed; not applicable: antenna, rebuilt, faults

The own row ``idle_power_ss`` in ``signoff/pending`` is the project's, not
the command's, so the release run does not judge it.

Open for release 1.1: idle power at SS stands at 16.8% as in 1.0; the top's
DRC ran on the command's sample of windows. The gating checks ran on the
released RTL in run clean_1_1; they now run on the patched copy as part of
``make own-checks-1-1`` and passed there, 23 of 23 (run gating_checks_1_1),
after the clean run. The bank and the 1.0 top were not run
with ``--release`` again; their release runs are those of release 1.0.

Release 1.0
-----------

Release 1.0 is the design of commit 4174ded
(``4174ded678e46be87129de9aeb964436673eb568``), signed off at both levels by
one ``make signoff`` from a clean checkout of that commit (runs
bank_12_closure and top_17_closure). A release is named by its commit alone.
Later commits change documents, records, test cases and the project's own
checks, never the RTL, the constraints or the flow, unless the run table says
otherwise.

What you get
~~~~~~~~~~~~

``make handoff`` on a clean checkout of commit 4174ded rebuilds both levels and
writes the views below into ``build/handoff/vsc_bank`` and
``build/handoff/vsc_top`` (the integration notes, section Views handed over,
describe each file). It needs the sign-off runs of both levels first, so run
``make signoff``, which makes the views as its last steps. In a clone of the
repository::

    git checkout 4174ded678e46be87129de9aeb964436673eb568
    make signoff

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Files for each level
   * - routed database
     - ``LEVEL.odb``
   * - GDS
     - ``LEVEL.gds``; the top merged with the banks and the kit's cells. The
       SRAM has no layout in the kit and stays an empty cell.
   * - abstract
     - ``LEVEL.lef``
   * - timing views
     - ``LEVEL_SS.lib`` (graded), ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
   * - netlist
     - ``LEVEL.v``, scan stitched
   * - parasitics
     - ``LEVEL.spef``, from the level's sign-off run
   * - constraints
     - ``LEVEL_MODE_CORNER.sdc`` for ``func`` and ``shift`` at SS, TT and FF,
       stand-alone
   * - grade script
     - ``constraints/grade.py`` (integration notes, section Long-life grade)
   * - reports
     - ``build/reports/trunk_layers.rpt`` and ``build/reports/idle_power.rpt``

Sign-off
~~~~~~~~

Both levels give SIGNOFF PASS in the closure run and again with
``signoff run --release``, which allows nothing open and compares the figures
recorded in ``runs/signoff.csv`` (run release_1_0)::

    SIGNOFF PASS vsc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check of ``make signoff`` passed on the same layouts, and CI
(``.ci/run`` with an empty home folder) passed on a clean checkout of the
commit: 8 of 8 steps.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``vsc_bank``
     - ``vsc_top``
   * - setup slack, graded SS, both modes
     - +48.6 ps
     - +29.1 ps
   * - hold slack, FF
     - +9.5 ps
     - +10.8 ps
   * - static IR drop
     - 0.56%
     - 1.09%
   * - cells placed
     - 26,161
     - 30,619
   * - die
     - 98.874 x 99.090 um
     - 451.818 x 235.440 um
   * - mutants caught, default draw
     - 28 of 30
     - 27 of 30

The README's table gives every target with the figure of the closure run.

Open items and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

At commit 4174ded no row stood in ``signoff/pending``. Idle power was later
analysed at SS and FF on the same layouts (run idle_power). SS gives 16.8%,
above the 15% limit, which is judged at TT, and stands in ``signoff/pending``
as ``idle_power_ss``. FF gives 14.5%. The following are not measured or rest
on estimates:

- Every figure on an SRAM path rests on the SRAM's typical-only view.
- The top's DRC runs on the command's sample of windows, not on the whole die.
- Seven mutants of the top's default and control draws survive, within the
  check's bars, and the command's own
  proofs did not finish on them. One of them, a bank root gate's test pin
  inverted, moves an aged line's drain by a cycle inside the specified
  window, and one, a column register's load enable, is undecided (run
  top_16_mutant_proofs). The README lists all seven.
