# Davenport-VSC

Davenport-VSC is the store collector and byte-mask write merger of a
long-vector processor. It takes 256 data bits and 32 predicate bits a cycle
from four lanes, turns each vector store into aligned 32-byte beats in a
rotate-and-pack crossbar, and sends every beat by address to one of eight
line-buffer banks. Each bank merges beats into 64-byte lines in a 32-entry CAM
with byte-valid flops and four 64x64 SRAMs, and full or aged lines drain
through an eight-way arbiter to the L2 over a credit-based port. A 32-bit
AHB-Lite port holds configuration and status. The block is built in ASAP7 for
1.0 GHz at SS under the long-life grade, as a top (`vsc_top`, the spine) and
one hardened partition (`vsc_bank`) placed eight times.

![Routed top: spine cells by unit, bank outlines and pin rows, main buses](runs/vsc_top_route.png)

The picture shows the routed top of run top_17_closure, with the spine's
cells coloured by unit from the lane and descriptor queues on the west edge,
through the crossbar, distributor and column registers, to the gather chain
and the L2 port on the east edge.

**Status: releases 1.0 and 1.1 signed off.** One `make signoff` from a
clean checkout of commit 091cfba rebuilt the bank, the 1.0 top and the 1.1
top and gave SIGNOFF PASS for all three with `--record`: the bank with 28
checks, the 1.0 top with 29 and the 1.1 top with 30, its frozen check
included. Every own check passed on the 1.1 layout, 10 of 10, and `signoff
run --release` on the 1.1 configuration passed in the same build with 31
checks (run clean_1_1, 152 minutes). Release 1.0 was signed off the same way
from a clean checkout of commit 4174ded (runs bank_12_closure and
top_17_closure). One row of the project's own stands in `signoff/pending`:
idle power at SS is 16.8% of full load, above the 15% limit, which is judged
at TT (runs idle_power and clean_1_1).

**Release 1.0** is commit 4174ded: both levels signed off, with the
hand-off views that `make handoff` builds on a clean checkout of that commit.
**Release 1.1** is commit 091cfba. It drops an L2 credit that would wrap
the count and reports it in STATUS[4] (CREDIT_ERROR); ID reads 0x5653_0002. It is the patches in
`eco/` and the ECO stage `flow/eco/eco.tcl`, which adds 39 cells to the routed
1.0 top and moves none (run top_18_eco_1_1; pictures
`runs/vsc_top_1_1_eco_arbiter.png` and `runs/vsc_top_1_1_eco_status.png`).
`make handoff-1-1` builds its views (Davenport-VSC releases, section
Release 1.1).

The outline was frozen at RTL freeze: a bank of 98.874 x 99.090 um (core
96.714 x 96.930 um) and a top of 451.818 x 235.440 um (core 447.498 x
231.120 um). The floorplan scripts take it as a fixed input. After freeze, two
reviews changed the spine's RTL, never the bank's (Davenport-VSC design
review, P1 to P6 and C1 to C5).

## Targets and results

Each figure names the release that it is of. Release 1.0 figures come from
the closure run of commit 4174ded (runs bank_12_closure and top_17_closure),
release 1.1 figures of the top from run clean_1_1, one `make signoff` from a
clean checkout of commit 091cfba with every own check on the 1.1 layout,
which repeated the figures of the bank and of the 1.0 top; the bank is the
same in both. The sign-off figures are recorded in `runs/signoff.csv`. Runs are recorded in `runs/runs.csv` and
`runs/NAME.rst`. The SRAM has only a typical timing view, so every figure on
an SRAM path is an estimate.

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock, graded SS | 1.0 GHz, setup slack >= 0 | bank +48.6 ps; top +30.0 ps in 1.1 (+29.1 ps in 1.0) (sign-off, both modes) | sign-off | met |
| hold, FF | slack >= 0 | bank +9.5 ps; top +10.8 ps in 1.1 and 1.0 | sign-off | met |
| AHB-Lite clock | 250 MHz, asynchronous | timed in the top's slack above; crossings pass | sign-off | met |
| modes | `func`, `shift` at 100 MHz | slack passes in both | sign-off | met |
| port budgets | lane, descriptor 400 ps, L2 500 ps, AHB 1.8 ns | sign-off `sdc` passes; port skew 8.7 ps (bank), 12.4 ps (top, 1.1) | sign-off | met |
| pin sides | lane, descriptor west; L2 east; AHB south | 383 west, 331 east, 159 south; bank pins on the spine edge | floorplan check, sign-off `placement` | met |
| outline | frozen: bank 9,800 um2, top 106,400 um2 | bank 9,797 um2 at 55.3%, top 106,376 um2 | sign-off `goals` | met |
| channels | at most 12 um | 6.534 um | floorplan | met |
| layers | M1-M6 bank, M1-M7 top, M8/M9 power | sign-off `routing` passes | sign-off | met |
| SLVT | at most 28% of cells | 0.00% over the top and eight banks | own-slvt | met |
| clock skew | at most 100 ps | 47.1 ps over every register from `clk`, banks' included (1.1 and 1.0) | own-clock | met |
| insertion | at most 595 ps from `clk` | 501.8 ps (1.1 and 1.0) | own-clock | met |
| trunk layers | at least 95% | 98.91% bank (M5/M6), 98.20% top (M6/M7) | own-trunk, `make trunk-report` | met |
| idle power | at most 15% of full load, judged at TT | 14.7% at TT (7.372 of 50.095 mW, standard cells), 16.8% at SS and 14.5% at FF (run idle_power) | own-idle, `make idle-report` | met at TT, SS listed in `signoff/pending` |
| static IR drop | 3% a rail: 1.0% bank, 2.0% top | bank 0.56%; top 1.09% in 1.1 (1.0: 1.07% VDD, 1.10% VSS); 1.65% together in 1.0 | sign-off `ir`, own-ir | met |
| flat timing | slack >= 0 across the hierarchy, ports on the hand-off budgets | setup +27.6 ps in 1.1 (+28.7 ps in 1.0; the 1.1 ps is the measured port budget, run clean_1_1) (func, SS), hold +9.5 ps (FF), in all four sessions | own-flat | met |
| hand-off views | stand-alone SDC and top Liberty match the routed top | port slacks under the stand-alone SDC within 0.07 ps of the project's constraints at both levels; the top's views within 7.2 ps of the routed top (8 ps allowed) | handoff-check | met |
| scan | every chain shifts | the bank's 2 chains alone, and all 20 chains of the 1.1 top (16 through the banks with 3,010 flops each, 3 of 2,037 to 2,039, and 186 on `hclk`), shift 128 bits | own-scan | met |
| throughput | 100% in, out and strided | 100.00, 100.00, 100.00 | bench `+test=workload` | met |
| gate-level simulation | every run from random starts | 24 of 24 at each level | sign-off `gatesim` | met |
| bench quality | coverage 90%, mutants 26 of 30 | coverage 99.7% of lines and branches at both tops; mutants by the own bench 27 of 30 (1.0 top), 28 of 30 (1.1 top), 28 of 30 (bank), and 29 of 30 at each with the gating checks' extra bench (run mutants_gating) | sign-off | met |
| size | bank 24,000 planned (48,000 limit), top 18,000 (36,000) | bank 21,499 synthesized, 26,161 placed; top 19,719 synthesized and 30,619 placed in 1.0, 19,747 and 30,658 in 1.1 | sign-off `size` | met |
| ECO | cells added only, none moved, removed or resized; nets rerouted at most 250 | 39 added, 0 moved, 0 removed, 0 resized, 193 nets rerouted | sign-off `frozen`, `goals` of `vsc_top_1_1` | met |

Both bars of the mutants check pass. With the gating checks as an extra
bench of each configuration, four of the top's default draw survive (#9,
#96, #101, #109; 29 of 30 and 17 of 20) and one of the bank's (#20; 29 of
30), run mutants_gating. The design's own bench alone, which is what binds
at a release, catches 27 of 30 at the 1.0 top, 28 of 30 at the 1.1 top and
28 of 30 at the bank, and its survivors are listed below. The command's own
proofs did not finish on any of them. What is known of each, and how it was
shown:

- #9 and #96 (a column register's S2 load enable stuck on, for its byte
  enables and for its tag): the bank reads the register only with its valid,
  so no output should change. The equivalence checker found no difference in
  1,089 s but no proof either (`make mutant-proofs`, run
  top_16_mutant_proofs). The gating checks (`make gating-check`) catch both
  on a copy of the RTL with the change in every column register, because the
  beat outputs change after a cycle without a load (run gating_checks). The sign-off command's
  mutant runs simulate a flattened top whose column register nets have no
  names, and its bench may not reach inside the design, so they survive
  there.
- #22 (bank 4's root gate with its test pin inverted, so its clock always
  runs) does change an output. The bank's age tick keeps counting while the
  bank idles, and a line that closes by age drains one cycle earlier, inside
  the window that the interface specification allows, so no test written
  from the specification can catch it. Lockstep traces show it (same run).
  The gating checks catch it at the gate's test pin, which differs from
  `test_mode`, and by root gate edges while STATUS shows the collector idle
  (run gating_checks).
- #18 (the distributor's wake term for the beat entering S1 stuck on, so the
  bank of X3's last beat stays awake) and #106 (a bank's gate enable with its
  reset terms stuck on) only let a bank's clock run in more cycles. The
  gating checks catch both by root gate edges while STATUS shows the
  collector idle, and #106 also by the root gate rule of the specification
  (run gating_checks), and the extra bench kills them, with #22, in the
  sign-off draw (run mutants_gating).
- #101 (the drain read pointer's explicit wrap at 31, on a 5-bit pointer
  that wraps by itself) and #109 (the close order matching a slot past its
  count, where the closing entry is always in the counted slots, as an
  assertion in every bench run states) change no output. These two rest on
  reading the RTL; no proof or run shows them.
- The bank's #17 (the registered reset term of its gate enable inverted, so
  the root gate stays open outside reset) is caught by the gating checks in
  the same two ways as the top's #106 (run gating_checks). The bank's #20
  (one bit of the close order match inverted, of the kind of the top's #109)
  was not examined.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks: lock, design and bench sign-off of both levels and of the 1.1 top on its patched copy, the bank's flow through placement with its floorplan and scan check, equivalence of the placed bank to the RTL, and the early sign-off of both levels (the test command that CI runs) |
| `make bank-final`, `make top-final` | each level from the RTL to its routed database and GDS |
| `make signoff` | the bank, the 1.0 top and the 1.1 top rebuilt to GDS, then the sign-off command on each (recorded in `runs/signoff.csv`), the 1.1 views, every own check on the 1.1 layout and the two reports (152 minutes from a clean checkout, run clean_1_1) |
| `make eco-final` | the release 1.1 ECO: the patched copy in `build/eco/src`, its synthesis, and the ECO stage on the routed 1.0 top to GDS |
| `make handoff-1-1`, `make own-checks-1-1` | the 1.1 views in `build/handoff_1_1`, and every own check on the 1.1 layout |
| `make handoff` | the hand-off views of both levels in `build/handoff` (database, GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, stand-alone SDC for each mode and corner), from the routed databases and the last sign-off runs |
| `make trunk-report`, `make idle-report` | the trunk-layer report and the idle-power figure in `build/reports` |
| `make gating-check`, `make gating-check-1-1` | the bench's twelve runs on the RTL with the idle gating checks, then each listed mutation of `tests/cases/gating`, which the checks must catch (one of the own checks); the second on the 1.1 bench and patched copy, as `make own-checks-1-1` runs it |
| `make mutant-proofs` | equivalence proofs and lockstep traces of the listed mutations that the sign-off command left undecided (about 25 minutes; it fails as it stands, see run top_16_mutant_proofs). #9, undecided there, is caught by `make gating-check` on a copy of the RTL but still survives the sign-off draw |
| `make model`, `make model-test` | the protocol models (the `rumur` package must be installed) and the reference model's tests |

The build writes only into `build/`. The tools that the flow calls, their
versions and which step each runs are listed in `tools/README.rst`.

Required tools: the machine's `signoff` command, which is the project's
sign-off, the four tools named in `tools/README.rst`, OpenROAD, KLayout,
Verilator and Python 3 with pytest, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

## Documents

- Davenport-VSC specification (`doc/specification.rst`): the plan and
  specification, with the pipeline, floorplan, clocking, power grid and
  derived sizes.
- Davenport-VSC interface specification (`doc/interface.rst`): everything
  seen at the ports and registers.
- Davenport-VSC design review (`doc/design_review.rst`): the review findings
  and the runs that cover them.
- Davenport-VSC integration notes (`doc/integration.rst`): notes for chip
  integration and the hand-off views.
- Davenport-VSC releases (`doc/release.rst`): releases 1.1 and 1.0, their
  commits, views and open items.
- `runs/`: the table of layout runs (`runs/runs.csv`), a record of each run
  that decided something, and the layout pictures.
