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

The picture shows the routed top of release 1.4 (run clean_1_4b), with the
spine's cells coloured by unit from the lane and descriptor queues on the
west edge, through the crossbar, distributor and column registers, to the
gather chain and the L2 port on the east edge.

**Status: release 1.4 is not signed off.** One `make signoff` from a clean
checkout of commit ca18da3 rebuilt both levels and gave SIGNOFF PASS for the
bank (28 checks passed) and the top (29 checks passed), with `--record`, and
`make release` in the same build gave SIGNOFF PASS for both levels (29 and 30
checks passed), in run clean_1_4b (90 minutes). One of the project's own
checks fails in that run: the hand-off
check reads the setup slack of `scan_in[2]` in the top's Liberty view at SS
8.39 ps below the routed top (370.7 against 379.0 ps), where 8 ps is
allowed. The likely cause, not yet shown by a run, is that each bank chain's
`scan_in` pin drives a long wire to its first buffer in the spine with no
buffer beside the pin, which the view lumps into the pin's capacitance. It
stands in `signoff/pending` as `handoff_liberty_ss`; the other 9 of the 10
own checks pass. Setup is +10.8 ps (bank) and +11.0 ps (top) at graded SS,
and all twelve runs of the locked bench pass at both levels on the sources
and on the synthesized and final netlists. Every other limit holds, idle
power is within 15% of full load at SS, TT and FF (11.1%, 9.3%, 9.4%), and
the spare cells and revision ties stand in the routed databases as the
spare-cell report lists them.

**Release 1.4** is commit ca18da3, the design of commit 763fce2 with the
locked bench's corrected aging check. It mends FLUSH_DONE, which could read 1
from a stale status image before a flush had completed, and the first step
of an idle X1, which took a transfer one cycle late when its descriptor came
with it, and it writes the bank's slow view from the graded cells, so that
the top is timed with the long-life grade in the bank's arcs (run
repairs_1_4). **Release 1.3** is commit f3adf53 (spare cells and a revision
field set in metal), **release 1.2** is commit bbcc8b1 (clock-gated gather
stages and L2 output register, lower leakage), **release 1.1** is commit
091cfba (an L2 credit that would wrap the count is dropped and reported in
STATUS[4]; ID 0x5653_0002), and **release 1.0** is commit 4174ded. Each
release is rebuilt from its own commit (Davenport-VSC releases, section
Rebuilding releases 1.0 to 1.2). The tree holds the 1.1 design with the 1.2,
1.3 and 1.4 changes; the 1.1 patches are folded into `rtl/`, `tb/` and
`model/`.

The outline was frozen at RTL freeze: a bank of 98.874 x 99.090 um (core
96.714 x 96.930 um) and a top of 451.818 x 235.440 um (core 447.498 x
231.120 um). The floorplan scripts take it as a fixed input.

## Targets and results

Every figure is of release 1.4 and comes from run clean_1_4b, one `make
signoff` from a clean checkout of commit ca18da3, unless it names another
run. The sign-off figures are recorded in `runs/signoff.csv`. Runs are
recorded in `runs/runs.csv` and `runs/NAME.rst`. The SRAM has only a typical
timing view, so every figure on an SRAM path is an estimate.

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock, graded SS | 1.0 GHz, setup slack at least +10 ps at each level | bank +10.8 ps, top +11.0 ps (sign-off, both modes, the bank's view graded; 1.3: +10.8 and +10.9 ps with an ungraded bank view) | sign-off | met |
| hold, FF | slack >= 0 | bank +8.9 ps, top +10.8 ps | sign-off | met |
| AHB-Lite clock | 250 MHz, asynchronous | timed in the top's slack above; crossings pass | sign-off | met |
| modes | `func`, `shift` at 100 MHz | slack passes in both | sign-off | met |
| port budgets | lane, descriptor 400 ps, L2 500 ps, AHB 1.8 ns | sign-off `sdc` and `constrained` pass at both levels | sign-off | met |
| pin sides | lane, descriptor west; L2 east; AHB south | 383 west, 331 east, 159 south; bank pins on the spine edge | floorplan check, sign-off `placement` | met |
| outline | frozen: bank 9,800 um2, top 106,400 um2 | bank 9,797 um2, top 106,376 um2 | sign-off `goals` | met |
| channels | at most 12 um | 6.534 um | floorplan | met |
| layers | M1-M6 bank, M1-M7 top, M8/M9 power | sign-off `routing` passes | sign-off | met |
| SLVT | at most 28% of cells | 0.00% over the top and eight banks | own-slvt | met |
| clock skew | at most 100 ps | 63.2 ps over every register from `clk`, banks' included (1.3: 54.6 ps) | own-clock | met |
| insertion | at most 595 ps from `clk` | 459.9 ps (1.3: 504.9 ps) | own-clock | met |
| trunk layers | at least 95% | 98.97% bank (M5/M6), 98.63% top (M6/M7) | own-trunk, `make trunk-report` | met |
| idle power | at most 15% of full load at SS, TT and FF | SS 11.1% (4.487 of 40.469 mW, standard cells), TT 9.3% (4.697 of 50.296 mW), FF 9.4% (6.096 of 65.038 mW); 1.3: 10.7%, 9.0%, 9.0% (run clean_1_3) | own-idle, `make idle-report` | met |
| static IR drop | 3% a rail: 1.0% bank, 2.0% top | bank 0.56% VDD, 0.55% VSS; top 1.07% VDD, 1.09% VSS; 1.64% VDD and 1.65% VSS together | sign-off `ir`, own-ir | met |
| flat timing | slack >= 0 across the hierarchy, ports on the hand-off budgets | setup +11.5 ps (func, SS), hold +8.9 ps (FF), in all four sessions (1.3: +5.1 and +8.9 ps) | own-flat | met |
| hand-off views | stand-alone SDC and top Liberty match the routed top | port slacks under the stand-alone SDC within 0.08 ps of the project's constraints at both levels; the top's Liberty views within 5.6 ps of the routed top at TT and 4.6 ps at FF, but 8.39 ps at SS on `scan_in[2]` (8 ps allowed) | handoff-check | open, in `signoff/pending` |
| scan | every chain shifts | the bank's 2 chains alone, and all 20 chains of the top (16 through the banks with 3,016 flops each, 3 of 2,047 to 2,053, and 193 on `hclk`), shift 128 bits | own-scan | met |
| spare cells | clusters by unit, buffer row and revision ties, fixed and on their chains | four clusters of 28 cells in each bank (112), twelve at the top with 18 spine buffers and eight revision ties (371) | floorplan check (`bank-check`, `top-check`), `make spare-report` | met |
| throughput | 100% in, out and strided | 100.00, 100.00, 100.00 | bench `+test=workload` | met |
| beat latency | at most 9 cycles from the lane port to the bank write | a transfer taken with its descriptor on an idle collector reaches `l2_valid` at n+22 (aligned) and its flushed residue at n+23, as the pipeline table gives; 1.3: n+23 and n+24 | `make bench-beat-latency` | met |
| FLUSH_DONE | 0 until the flush and every one behind it have completed | no early 1 in two FLUSH writes 5 to 7 `hclk` cycles apart, a FLUSH after a short `hresetn`, a FLUSH in every phase of the status handshake, or a core reset around it, at `hclk` periods of 0.4 to 10 `clk` periods; 1.3 read 1 early in 7 to 14 of 24 trials | `make bench-flush-status` | met |
| gate-level simulation | every run from random starts | 24 of 24 at each level, on the synthesized and final netlists | sign-off `gatesim` | met |
| bench quality | coverage 90%, mutants 85% of all and 70% of control | coverage 99.7% of lines and branches at the top, 99.0% of lines and 99.1% of branches at the bank; mutants with the extra benches 29 of 30 and 17 of 20 (top), 30 of 30 and 20 of 20 (bank); in the release draw, the design's bench alone, 27 of 30 and 17 of 20 (top), 28 of 30 and 20 of 20 (bank) | sign-off `coverage`, `mutants`; `make release` | met |
| size | bank 24,000 planned (48,000 limit), top 18,000 (36,000) | bank 21,499 synthesized, 26,551 placed; top 20,127 synthesized, 36,904 placed | sign-off `size` | met |

The top's survivors of the sign-off draw are those of release 1.3, and what
is known of each follows (the numbers are those of the 1.3 draw; run
clean_1_4b drew the column entry as #9). The release draw at the top adds
three survivors that only keep a clock running: #18 (the distributor's wake
stuck on), #22 (a bank root gate's test enable inverted) and #106 (the reset
terms of a bank's gate enable stuck at 1). The gating check catches each of
them on a copy of the RTL (its cases `wake_advance_stuck_high`,
`root_gate_test_enable_inverted` and `gate_enable_reset_terms_stuck_high`),
but the release draw counts the design's own bench alone. The bank's release
draw leaves #17 (the reset term of its gate enable inverted), which the
gating check's `gate_enable_reset_inverted` catches, and #20, below.

- #10 and #96 at the top (a column register's load enable stuck on, for its
  byte enables and for its tag): the bank reads the register only with its
  valid, so no output changes. The equivalence checker found no difference but
  no proof either (`make mutant-proofs`, run top_16_mutant_proofs). The gating
  checks catch both on a copy of the RTL (run gating_checks), but the sign-off
  command's mutant runs simulate a flattened top, where those checks don't
  attach.
- #101 at the top (the drain read pointer's explicit wrap at 31) changes no
  output while a bank has 32 entries: `make mutant-proofs` proves it
  equivalent from reset in `vsc_bank_drain` alone (run mutant_proofs_g1).
- #109 at the top (the close order matching a slot past its count) changes no
  output as far as every bench run's assertion `close_listed` shows. `make
  close-order-proof` proves its terms equal to the design's by k-induction at
  8 and 16 entries, but at 32 entries that proof and the equivalence checker
  stay undecided (runs mutant_proofs_g1 and mutants_1_3).

Bank #20 (one bit of the close order match inverted) changes an output, and
the bank's close order case, an extra bench of the bank's sign-off
configuration and a CI step, catches it (run mutants_1_3). `make
mutant-proofs` as a whole fails, on the column entry (#10) and on #109, both
undecided. The flush status bench keeps one copy of the RTL that no run
catches: without the restart of FLUSH_DONE's image count by a core reset,
every run still passes, and it stays listed as a survivor of `make
bench-flush-status`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command that CI runs), described below |
| `make bank-final`, `make top-final` | each level from the RTL to its routed database and GDS |
| `make signoff` | both levels rebuilt to GDS, then the sign-off command on each (recorded in `runs/signoff.csv`), the hand-off views with the spare-cell report, every own check, the two reports, the placed top's spare-cell check and `make release` in the same build (90 minutes from a clean checkout in run clean_1_4b, `make release` passing at both levels) |
| `make release` | `signoff run --release` on both levels, after the recorded sign-off runs, each into `build/release/LEVEL`; the last step of `make signoff` |
| `make handoff` | the hand-off views of both levels in `build/handoff` (database, GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, stand-alone SDC for each mode and corner), from the routed databases and the last sign-off runs |
| `make trunk-report`, `make idle-report` | the trunk-layer report and the idle-power figure in `build/reports` |
| `make gating-check` | the bench's twelve runs on the RTL with the idle gating checks of the root gates, the column registers and the drain path's beat gates, then each listed mutation of `tests/cases/gating`, which the checks must catch (one of the own checks) |
| `make bench-drain-order` | directed drains from banks 0, 4 and 1 through one gather column, on the sources and on two mutated copies that it must catch |
| `make bench-beat-latency` | beat latency from an idle X1 at the ports, on the sources and on the RTL before its mend, which it must catch |
| `make bench-flush-status` | FLUSH_DONE against stale status images at `hclk` periods of 0.4 to 10 `clk` periods, on the sources and on three patched copies: two it must catch, one listed as a survivor |
| `make bench-bank-order` | the bank's close order case on the sources and on a copy with one bit of the close order match inverted, which it must catch |
| `make bank-check`, `make top-check` | the placed bank held to its floorplan, scan and spare-cell targets, and the placed top to its chains and spare cells; `make floorplan-selftest` shows the check failing on three faulty placed banks |
| `make spare-report` | every spare cell and revision tie of both routed levels, with place, clock, chain position and the control registers within 20 um, into `build/handoff/spare_cells.rst` (also written by `make handoff`) |
| `make close-order-proof` | the k-induction proof that mutant #109's close order terms equal the design's at 8 and 16 entries, with two bad inputs it must refute (open prover, outside CI) |
| `make power-breakdown` | idle and full-load power at SS, TT and FF by unit and class, into `build/reports/power_breakdown.rpt` |
| `make mutant-proofs` | equivalence proofs, lockstep traces and bench cases of the listed mutations that the sign-off command left undecided (about 40 minutes; `MUTANT_ONLY=NAME,...` runs chosen ones). It fails as it stands, on two undecided proofs (runs top_16_mutant_proofs and mutant_proofs_g1) |
| `make model`, `make model-test` | the protocol models (the `rumur` package must be installed) and the reference model's tests |

The build writes only into `build/`. The tools that the flow calls, their
versions and which step each runs are listed in `tools/README.rst`.

### Continuous integration

CI runs `.ci/run` on every landing. The script installs the packages that the
checks use, empties `build/` and runs `make ci`, which runs fourteen steps four
at a time and fails when any of them fails. Each step writes its own log in
`build/ci`, and at the end the logs are printed in order, each with its time,
followed by the count of passed and failed steps. The sign-off command checks
the locked files (`lock`) and the design and testbench of both levels, with
coverage and mutants on the top (`bench-top`, `bench-bank`), and the
directed drain case, the bank's close order case, the beat latency bench
and the flush status bench run on the sources and their mutated copies
(`bench-drain-order`, `bench-bank-order`, `bench-beat-latency`,
`bench-flush-status`). The bank is
synthesized and taken through floorplan, scan insertion, power grid and
placement (`bank-place`), held to its floorplan, scan and spare-cell targets
(`bank-check`, with the check's self-test on faulty copies in
`floorplan-selftest`), and its placed netlist, spare cells included, is
proved equal to the RTL (`bank-equiv`). The top is placed beside views of the
placed bank and held to its chains, spare clusters, buffer row and revision
ties (`top-check-placed`). The sign-off command's early run judges the placed
bank's constraints and taps (`early-bank`) and the top's synthesized netlist
beside the placed bank's views that the top check wrote (`early-top`). The
top's bench, with its coverage and mutants, is the longest step and sets
CI's time: `.ci/run` took 858 s on a clean clone of commit 3c145f4 with an
empty HOME, with its steps ending after 853 s.

Everything after the bank's placement and the top's scan stage is left to
`make signoff`, which rebuilds both levels from a clean checkout outside CI:
the top's placement beside the routed bank's views, both levels' clock
trees, routing, leakage stage and GDS, the
hand-off views, every other check of the sign-off command (gate-level
simulation, equivalence of the final netlists, crossings, timing with
parasitics in every mode and corner, the grid, IR drop, DRC and LVS), the
project's own checks, the two reports and the release bars. The protocol
models (`make model`), `make mutant-proofs` and `make close-order-proof` also
run outside CI.

Required tools: the machine's `signoff` command, which is the project's
sign-off, the four tools named in `tools/README.rst`, OpenROAD, KLayout,
Verilator and Python 3 with pytest, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `make close-order-proof` also needs
SymbiYosys and Yices. OpenROAD's extractor times the leakage and finish
stages and writes the bank's views, as `tools/README.rst` says.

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
- Davenport-VSC releases (`doc/release.rst`): releases 1.4, 1.3, 1.2, 1.1 and
  1.0, their commits, views and open items, and how each is rebuilt.
- `runs/`: the table of layout runs (`runs/runs.csv`), a record of each run
  that decided something, and the layout pictures.
