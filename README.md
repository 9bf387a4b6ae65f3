# Dado-FHA

Dado-FHA is the fronthaul occupancy analyzer of a radio-access test instrument. Eight 25GBASE-R MACs deliver
O-RAN split-7.2 fronthaul over eCPRI as 64-bit AXI4-Stream. Each of eight hardened port partitions (`fha_port`)
buffers its port across clocks, parses U-plane and C-plane headers, decompresses block-floating-point elements
and correlates every element against configured NR DMRS and LTE CRS pilot hypotheses, writing one record per
resource block into its grid buffer. The top (`fha_top`) keeps the C-plane allocation of every port in an
expected-allocation map and, at each window-close strobe, sweeps one resource block per cycle across all ports
and streams eight 16-bit verdicts on a 128-bit AXI4-Stream. It is built on the ASAP7 PDK with a 1.47456 GHz core
clock and 46 SRAM macros.

<img src="runs/pictures/fha_top_routed_r8.png" alt="fha_top routed, run r8" height="360">

The picture is the routed top of run r8: the eight partitions in one column on the west, `u_port0` at the north,
and the spine with the top's SRAMs at mid-height on the east.

**Dado-FHA is signed off: both levels give SIGNOFF PASS in their release runs of r8** (`signoff run --release`),
on layouts built from commit 9c6ac46, and every own check passes. Flat timing now passes in the layout tool's
sessions of the hand-off reports as well as in `make check-flat` (OpenSTA), and a rebuilt GDS is the same file
that sign-off judged. The reports' one-corner sessions still read shift hold below zero on two ports where
sign-off passes (Open).

## Targets and measured results

Every figure is from run r8, on layouts built from commit 9c6ac46 (the partition's layout is that of run r7), and
from the release runs of r8 unless an own check is named.

| target | specification | measured | source |
|---|---|---|---|
| core_clk period, slow corner | 678 ps | setup slack +24.6 ps (fha_port), +10.3 ps (fha_top); hold +12.5 ps and +6.6 ps at the worst mode and corner | sign-off `slack` |
| flat timing across the hierarchy | no negative slack | met in both modes at both corners, one corner a session; worst setup +10.3 ps (func, slow), worst hold +11.6 ps (shift, slow); in the layout tool's sessions of `make reports` +10.8 ps and +1.6 ps | `make check-flat` |
| core_clk insertion and skew | at most 650 ps; 120 ps across the hierarchy, 60 ps in a partition | 499.6 to 542.8 ps, 43.2 ps flat (slow); 23.8 ps in a partition | `make check-clocks` |
| rx_clk insertion and skew | at most 380 ps; 60 ps | 166.8 to 173.7 ps, 6.9 ps (slow) | `make check-clocks` |
| verdict port skew | at most 33.9 ps from the mean arrival | 7.3 ps at the slow corner, 0 of 171 port registers over | sign-off `clocks` |
| Gray pointer buses (16) | at most 600 ps delay, 100 ps bit-to-bit skew | at most 63.6 ps, 33.0 ps skew (slow) | `make check-gray` |
| elastic-buffer peak occupancy, sustained run | at most 48 of 64 words, as the write side sees it | 4 words | bench `workload` |
| words dropped, sustained run | 0 | 0 | bench `workload` |
| `PORT_PEAK` after the full rule | exactly 63 | 63 on every port | `make check-full-rule` |
| verdict latency of block k | at most 13 + k cycles | 11 + k, the same for every block | bench |
| SLVT share | at most 35% of cells | 6.75% (fha_port), 8.99% (fha_top), 6.94% chip | `make check-slvt` |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | 0.334% (fha_port), 1.31% (fha_top, worst rail, at the 75 bumps of each rail, with each partition copy at its own 46.35 mW), 1.64% together | sign-off `ir` |
| partition starting utilization | 62% | 62.91% at the floorplan (the outline of RTL freeze), 68.48% routed; top 69.76% routed | `make check-utilization` |
| router and deck DRC | none | 0 and 0 at both levels | sign-off `routing`, `drc` |
| coverage | 90% of lines and branches | 98.0% and 97.0% (fha_port), 98.4% and 97.4% (fha_top) | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 (fha_port), 30 of 30 and 18 of 20 (fha_top) | sign-off `mutants` |
| die area | at most 15,780 um2 (fha_port), 202,971 um2 (fha_top) | 15,779.6 um2 (187.92 x 83.97 um), 202,970.1 um2 (260.118 x 780.3 um) | sign-off `goals` |
| cells | about 310,000 | 8 x 36,338 + 19,508 = 310,212 synthesized with HYPOTHESES = 8 | sign-off `size` |
| CI | under 180 minutes | 29 min (1,725 s) in the CI run of commit 7dbe57e; `make ci` 28 min (1,691 s) from a clean clone of commit aa651d3 on the build machine | runs r7 and r8, CI |

Runs are described in `runs/runs.rst`, run r8 in `runs/r8_closure.rst`. The sizing parameter `HYPOTHESES` is 8
(run s1).

## Status

Closed: the specification and interface (`doc/`), the reference model (`model/`), the RTL, the self-checking
testbench with its twelve runs, constraints by mode, both levels through synthesis, scan, clock trees, routing,
the top's timing ECO and GDS, the partition's views, equivalence of both final netlists with the RTL, gate
simulation of both levels, the hand-off views and reports, and CI through detailed routing.

Both levels pass their release runs of the sign-off command (SIGNOFF PASS, with gate simulation from every start,
equivalence, DRC, LVS, IR and port skew among their checks, and their figures within the record). `signoff/pending`
is empty. Every own check passes: flat timing in both modes at both corners (`make check-flat`), Gray buses, SLVT
share, utilization, clock insertion and skew, scan shift through all twelve chains, the four-state reset
simulation and `make check-gatesim` (24 of 24 bench runs on both final netlists, from seed 1 and from all ones).

Open:

* The reports' one-corner sessions (layout tool) read shift hold below zero where sign-off passes: the top's
  window inputs -3.7 ps at the slow corner (`win_strobe` to `u_sweep.symbol_q[19]`, sign-off +7.6 ps), and
  `scan_out[0]` of the partition -7.4 ps at the fast corner (sign-off +22.6 ps). These sessions take the
  reference register's clock late and give an input delay no reconvergence credit (run r8); the flat sessions of
  both timers pass.
* Three control mutants survive every bench run (a counter's reset in `fha_port_regs`, and in the top's run
  `u_port1.u_eb.peak_acknowledge` inverted and a stuck condition in `fha_corr_hyp`). Chapter Design review,
  section Surviving mutants, says why no bench run shows them; a sweep of 170 clear moments did not catch the
  second one within the register port's specified clock.

## Releases

Release 1.3 is the commit that adds run r8, whose layouts are those built from commit 9c6ac46 (the partition's
layout is that of r7, its GDS now without dates). Its figures come from `make route-fha_top` (which builds the
partition and its views first), the partition's release run of r8 (`signoff run signoff/fha_port.toml --release`,
SIGNOFF PASS, 29 checks, record 19 of 19), the top's release run of r8 (`signoff run signoff/fha_top.toml
--release`, SIGNOFF PASS, 30 checks, record 19 of 19), the top's run with `--record` before it, and the own checks
of `make checks` and `make check-gatesim`. The items under Open stand; they are listed with their figures in the
chapter Integration, section Open items.

Release 1.2 was commit aa651d3 (run r7), whose flat timing failed in the layout tool's sessions and whose GDS
was not repeatable. Release 1.1 was commit b817f05 (run r6), whose own clock check failed on the partition's
skew. Release 1.0 was commit 97715b7 (runs r4 and r5), which carried the failing `PORT_PEAK` check.

The hand-off views and reports are built from a clean checkout by `make views` (into `build/views/`) and
`make reports REPORT_RUN=r8` (into `build/reports/`), after `make route-fha_port route-fha_top`; `make reports`
reads the whole sign-off runs in `build/signoff/`. Chip integration is described in the chapter Integration.

## Required tools

The sign-off command `signoff` is required; only its SIGNOFF PASS is a sign-off. Synthesis, layout, simulation
and equivalence use the tools listed in `tools/README.rst`. Verilator, OpenROAD-flow-scripts with the ASAP7
platform, KLayout, Python 3 with pytest, and GNU make are used as installed on the machine.

## Building

The test command, which CI runs, is:

    make ci

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design and bench checks of both levels, model tests, both levels through detailed routing and GDS, the early sign-off run on the placed layouts, the router's DRC count, the sign-off checks of constraints, macros, supplies, open nets and slack on the routed layouts, equivalence of both final netlists with the RTL, the mutants of both levels, and the full-rule check; four steps at a time (`CI_JOBS`), each step's time in `build/ci/times.txt` |
| `make route-fha_port`, `make route-fha_top` | one level from synthesis to GDS (the partition with its views) |
| `make checks` | the own checks: Gray buses, SLVT share, utilization, clock insertion and skew, flat timing (one session for each mode and corner), scan shift and four-state reset simulation |
| `make check-full-rule` | the errors run with `PORT_PEAK` read on every port after the full rule, which must read 63 (it failed on the RTL of run r5) |
| `make trace-full-rule` | the same run with a trace bound into every elastic buffer, printing each cut by the full rule with the words held and the read pointer's move |
| `make check-gatesim` | the twelve testbench runs on both levels' final netlists together, from a random start and from all ones |
| `make check-gatesim-faults` | the same runs on copies of the netlists with one cell changed, each of which some run must catch |
| `make equiv` | equivalence of both levels' final netlists with the RTL |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make place` | floorplan, scan and placement of both levels into `build/flow/` |
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the reference model's tests |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own scripts |
| `make views` | the hand-off views of both levels into `build/views/`: GDS, LEF, Liberty and SPEF per corner, netlists with and without supply pins, and the SDC of each mode |
| `make reports REPORT_RUN=NAME` | timing, clock, IR, Gray bus, occupancy and cell reports of the routed levels into `build/reports/` |
| `make integration-tables REPORT_RUN=NAME` | the generated tables of the integration notes, from the final layout and the reports' sessions |

`build/` is expected to be a link to a folder outside the checkout. Every stage is redone when the content of
its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, unit benches, simulation models of the SRAM macros |
| `model/` | Python reference model and its tests |
| `doc/` | specification, interface, integration notes with their generated tables (`integration_*.inc`), design review (reStructuredText) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts per level and shared procedures |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `designs/` | design descriptions for the sign-off command |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | run table, run records, pictures |
