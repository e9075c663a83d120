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

**Status: not signed off.** Both levels are routed and streamed to GDS, and
both pass every timing, layout and deck check of the sign-off. The open items
(gate-level simulation and the run record) stand in `signoff/pending` and
in the table below.

**RTL freeze** is declared at this landing. The outline it fixes is a bank of
98.874 x 99.090 um (core 96.714 x 96.930 um) at 55.3% utilization and a top
of 451.818 x 235.440 um (core 447.498 x 231.120 um), from runs bank_10_signoff
and top_12_signoff. From here on an RTL change needs a reason from a report,
a review or a failing test.

## Targets and results

Each figure names the run that gave it: runs are recorded in `runs/runs.csv`
and `runs/NAME.rst`, and the commit named is the one that landed that record.
The SRAM has only a typical timing view, so every figure on an SRAM path is
an estimate.

| target | limit | measured | run (commit) | state |
|---|---|---|---|---|
| core clock, graded SS | 1.0 GHz, setup slack >= 0 | bank +48.6 ps, top +16.1 ps (sign-off, both modes) | bank_10_signoff (788f7af), top_12_signoff (17bc84e) | met |
| hold, FF | slack >= 0 | bank +9.5 ps, top +10.1 ps | bank_10_signoff, top_12_signoff | met |
| AHB-Lite clock | 250 MHz, asynchronous | timed in the top's slack above; crossings pass | top_12_signoff | met |
| modes | `func`, `shift` at 100 MHz | slack passes in both | bank_10_signoff, top_12_signoff | met |
| port budgets | lane, descriptor 400 ps, L2 500 ps, AHB 1.8 ns | sign-off `sdc` passes; port skew 8.7 ps (bank), 9.1 ps (top) | bank_10_signoff, top_12_signoff | met |
| pin sides | lane, descriptor west; L2 east; AHB south | as placed; bank pins on the spine edge | bank_04_sram_corners, top_08_bank_98um | met |
| bank outline | near-square, 54% | 98.874 x 99.090 um die, 55.3% | bank_10_signoff | met |
| channels | at most 12 um | 6.4 to 6.9 um | top_08_bank_98um, top_12_signoff | met |
| layers | M1-M6 bank, M1-M7 top, M8/M9 power | sign-off `routing` passes | bank_10_signoff, top_12_signoff | met |
| SLVT | at most 28% of cells | 0.36% over the top and eight banks | own-slvt on the top_11 layout | met |
| clock skew | at most 100 ps | 33.6 ps over every register from `clk`, banks' included | own-clock on the top_13_clock layout | met |
| insertion | at most 595 ps from `clk` | 497.6 ps | own-clock on the top_13_clock layout | met |
| trunk layers | at least 95% | 98.9% bank (M5/M6), 98.75% top (M6/M7) | bank_09_rebuilt, top_12_signoff | met |
| idle power | at most 15% of full load | 13.9% (6.93 of 50.00 mW, standard cells, TT) | own-idle on the top_11 layout | met |
| static IR drop | 3% a rail: 1.0% bank, 2.0% top | bank 0.56%; top 1.07% VDD, 1.10% VSS | bank_10_signoff, top_13_grid | met |
| flat timing | slack >= 0 across the hierarchy | setup +46.4 ps (func/SS), hold +9.5 ps (FF) | own-flat on the top_13_clock layout | met |
| throughput | 100% in, out and strided | 100.00, 100.00, 100.00 | bench `+test=workload` | met |
| gate-level simulation | every run from random starts | failed on the bank's assertions; fixed in RTL and bench, not yet rerun whole | bank_10_signoff, top_12_signoff | **open** |
| size | bank 24,000 planned (48,000 limit), top 18,000 (36,000) | bank 21,495 synthesized, 26,161 placed; top 19,578 synthesized | bank_10_signoff, top_12_signoff | met |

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
