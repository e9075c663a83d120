Davenport-VSC release 1.0
=========================

Release 1.0 is the design of commit 4174ded
(``4174ded678e46be87129de9aeb964436673eb568``), signed off at both levels by
one ``make signoff`` from a clean checkout of that commit (runs
bank_12_closure and top_17_closure). A release is named by its commit alone.
Later commits change documents, records, test cases and the project's own
checks, never the RTL, the constraints or the flow, unless the run table says
otherwise.

What you get
------------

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
--------

Both levels give SIGNOFF PASS in the closure run and again with
``signoff run --release``, which allows nothing open and compares the figures
recorded in ``runs/signoff.csv`` (run release_1_0)::

    SIGNOFF PASS vsc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check of ``make signoff`` passed on the same layouts, and CI
(``.ci/run`` with an empty home folder) passed on a clean checkout of the
commit: 8 of 8 steps.

Figures
-------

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
------------------------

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
