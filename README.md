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

![Routed top with the eight banks](runs/vsc_top_route.png)

**Status: not signed off.** The bank signs off: its whole run gives SIGNOFF
PASS (run bank_11_signoff). The top passes 28 checks of its whole run, DRC,
LVS, timing in both modes, the drop and gate-level simulation included, and
ends SIGNOFF OPEN on one check (run top_15_signoff): its bench catches 25 of
30 drawn mutants against 26. The five survivors change no output of the
block. Two are of the kinds that the check replaces by a proof (a load enable
whose extra loads nothing reads, and a clock gate's test pin), and that proof
did not finish on this design, so the item stands in `signoff/pending` with a
reason that starts with `tool:`. No own check stands in for it.

**RTL freeze** was declared with the outline of a bank of 98.874 x 99.090 um
(core 96.714 x 96.930 um) at 55.3% utilization and a top of 451.818 x 235.440
um (core 447.498 x 231.120 um), from runs bank_10_signoff and top_12_signoff.
Since then a second review of the plan changed the spine's RTL: a
`lane_active` output, lone residue beats in X3, and a flush that holds the
input ports until every earlier store has left, with FLUSH_DONE in STATUS
(`doc/design_review.rst`, P1 to P6). The bank's RTL and both outlines did
not change.

## Targets and results

Each figure names the run that gave it: runs are recorded in `runs/runs.csv`
and `runs/NAME.rst`, and the own checks (`make own-checks`) ran on the
layouts of the runs named.
The SRAM has only a typical timing view, so every figure on an SRAM path is
an estimate.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock, graded SS | 1.0 GHz, setup slack >= 0 | bank +48.6 ps, top +23.3 ps (sign-off, both modes) | bank_11_signoff, top_15_signoff | met |
| hold, FF | slack >= 0 | bank +9.5 ps, top +10.7 ps | bank_11_signoff, top_15_signoff | met |
| AHB-Lite clock | 250 MHz, asynchronous | timed in the top's slack above; crossings pass | top_15_signoff | met |
| modes | `func`, `shift` at 100 MHz | slack passes in both | bank_11_signoff, top_15_signoff | met |
| port budgets | lane, descriptor 400 ps, L2 500 ps, AHB 1.8 ns | sign-off `sdc` passes; port skew 8.7 ps (bank), 11.0 ps (top) | bank_11_signoff, top_15_signoff | met |
| pin sides | lane, descriptor west; L2 east; AHB south | as placed; bank pins on the spine edge | bank_04_sram_corners, top_08_bank_98um | met |
| bank outline | near-square, 54% | 98.874 x 99.090 um die, 55.3% | bank_11_signoff | met |
| channels | at most 12 um | 6.4 to 6.9 um | top_08_bank_98um, top_15_signoff | met |
| layers | M1-M6 bank, M1-M7 top, M8/M9 power | sign-off `routing` passes | bank_11_signoff, top_15_signoff | met |
| SLVT | at most 28% of cells | 0.00% over the top and eight banks | own-slvt on the top_15_signoff layout | met |
| clock skew | at most 100 ps | 58.2 ps over every register from `clk`, banks' included | own-clock on the top_15_signoff layout | met |
| insertion | at most 595 ps from `clk` | 543.7 ps | own-clock on the top_15_signoff layout | met |
| trunk layers | at least 95% | 98.91% bank (M5/M6), 98.46% top (M6/M7) | own-trunk on the bank_11_signoff and top_15_signoff layouts | met |
| idle power | at most 15% of full load | 14.7% (7.34 of 49.99 mW, standard cells, TT) | own-idle on the top_15_signoff layout | met |
| static IR drop | 3% a rail: 1.0% bank, 2.0% top | bank 0.56%; top 1.07% VDD, 1.10% VSS | bank_11_signoff, top_15_signoff | met |
| flat timing | slack >= 0 across the hierarchy | setup +2.8 ps (func/SS), hold +9.5 ps (FF), in all four sessions | own-flat on the top_15_signoff layout | met |
| throughput | 100% in, out and strided | 100.00, 100.00, 100.00 | bench `+test=workload` | met |
| gate-level simulation | every run from random starts | 24 of 24 at each level | bank_11_signoff, top_15_signoff | met |
| bench quality | coverage 90%, mutants 26 of 30 | coverage 99.7% of lines and branches; mutants 25 of 30 at the top (bank passes) | top_15_signoff | **open** (`tool:`) |
| size | bank 24,000 planned (48,000 limit), top 18,000 (36,000) | bank 21,499 synthesized, 26,161 placed; top 19,738 synthesized, 30,314 placed | bank_11_signoff, top_15_signoff | met |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks: lock, design and bench sign-off of both levels, the bank's flow through placement with its floorplan and scan check, equivalence of the placed bank to the RTL, and the early sign-off of both levels (the test command that CI runs) |
| `make bank-final`, `make top-final` | each level from the RTL to its routed database and GDS |
| `make signoff` | every level rebuilt to GDS, then the sign-off command and the project's own checks |
| `make model`, `make model-test` | the protocol models (the `rumur` package must be installed) and the reference model's tests |

The build writes only into `build/`. The tools that the flow calls, their
versions and which step each runs are listed in `tools/README.rst`.

Required tools: the machine's `signoff` command, which is the project's
sign-off, the four tools named in `tools/README.rst`, OpenROAD, KLayout,
Verilator and Python 3 with pytest, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/specification.rst`: the plan and specification, with the pipeline,
  floorplan, clocking, power grid and derived sizes.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `runs/`: the table of layout runs (`runs/runs.csv`), a record of each run
  that decided something, and the layout pictures.
