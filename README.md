# Dado-FHA

Dado-FHA is the fronthaul occupancy analyzer of a radio-access test instrument. Eight 25GBASE-R MACs deliver
O-RAN split-7.2 fronthaul over eCPRI as 64-bit AXI4-Stream. Each of eight hardened port partitions (`fha_port`)
buffers its port across clocks, parses U-plane and C-plane headers, decompresses block-floating-point elements
and correlates every element against configured NR DMRS and LTE CRS pilot hypotheses, writing one record per
resource block into its grid buffer. The top (`fha_top`) keeps the C-plane allocation of every port in an
expected-allocation map and, at each window-close strobe, sweeps one resource block per cycle across all ports
and streams eight 16-bit verdicts on a 128-bit AXI4-Stream. It is built on the ASAP7 PDK with a 1.47456 GHz core
clock and 46 SRAM macros.

<img src="runs/pictures/fha_top_routed_r3.png" alt="fha_top routed, run r3" height="360">

The picture is the routed top of run r3: the eight partitions in one column on the west, `u_port0` at the north,
and the spine with the top's SRAMs at mid-height on the east.

**The design is not signed off.** The partition's whole sign-off run of r3 gives SIGNOFF PASS (28 checks). The top's whole run passes 27 checks, DRC, LVS, gate simulation and equivalence included, and fails `clocks` by 0.6 ps of verdict port skew (34.5 ps against 33.9 ps) and `levels`, which passes once its pending row, made obsolete by the partition's pass, is removed (`signoff run --only levels`). Flat timing across the hierarchy, one of the project's own checks,
still misses shift-mode hold on two window-input ends, so release 1.0 is made with that item open.

## Targets and measured results

Every figure is from run r3, on layouts built from commit 2eb60b2 (later commits change no input of the layouts),
and from the whole sign-off runs of that run unless an own check is named. A clean clone of commit 2eb60b2
rebuilt both levels with the same setup and hold slack in CI.

| target | specification | measured | source |
|---|---|---|---|
| core_clk period, slow corner | 678 ps | setup slack +21.7 ps (fha_port), +0.9 ps (fha_top); hold +9.3 ps and +3.8 ps at the worst mode and corner | sign-off `slack` |
| flat timing across the hierarchy | no negative slack | func: met at both corners (worst setup +1.6 ps); shift: hold -12.6 ps at the slow corner (2 ends) and -0.7 ps at the fast corner (1 end), window inputs into `u_sweep.symbol_q` | `make check-flat` |
| core_clk insertion and skew | at most 650 ps; 120 ps across the hierarchy, 60 ps in a partition | 505.7 to 566.2 ps, 60.5 ps flat (slow); 20.8 ps in a partition | `make check-clocks` |
| rx_clk insertion and skew | at most 380 ps; 60 ps | 188.3 to 194.6 ps, 6.0 ps (slow) | `make check-clocks` |
| verdict port skew | at most 33.9 ps from the mean arrival | 34.5 ps at the slow corner, 9 of 171 port registers over the limit (miss) | sign-off `clocks` |
| Gray pointer buses (16) | at most 600 ps delay, 100 ps bit-to-bit skew | at most 61.1 ps, 28.0 ps skew (slow) | `make check-gray` |
| elastic-buffer peak occupancy, sustained run | at most 48 of 64 words, as the write side sees it | 3 words | bench `workload` |
| words dropped, sustained run | 0 | 0 | bench `workload` |
| verdict latency of block k | at most 13 + k cycles | 11 + k, the same for every block | bench |
| SLVT share | at most 35% of cells | 6.69% (fha_port), 8.17% (fha_top), 6.85% chip | `make check-slvt` |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | 0.334% (fha_port), 1.31% (fha_top, worst rail, at the 75 bumps of each rail) | sign-off `ir` |
| partition starting utilization | 62% | 62.66% at the floorplan, 68.13% routed | `make check-utilization` |
| router and deck DRC | none | 0 and 0 (fha_port), 0 and 0 (fha_top) | sign-off `routing`, `drc` |
| coverage | 90% of lines and branches | 98.0% and 97.0% (fha_port), 98.4% and 97.4% (fha_top) | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 (fha_port), 30 of 30 and 18 of 20 (fha_top) | sign-off `mutants` |
| die area | at most 15,780 um2 (fha_port), 202,971 um2 (fha_top) | 15,779.6 um2 (187.92 x 83.97 um), 202,970.1 um2 (260.118 x 780.3 um) | sign-off `goals` |
| cells | about 310,000 | 8 x 35,960 + 19,508 = 307,188 synthesized with HYPOTHESES = 8 | sign-off `size` |
| CI | under 180 minutes | `make ci` 36 min from a clean clone | run r3 |

Runs are described in `runs/runs.rst`, run r3 in `runs/r3_closure.rst`. The sizing parameter `HYPOTHESES` is 8
(run s1).

## Status

Closed: the specification and interface (`doc/`), the reference model (`model/`), the RTL, the self-checking
testbench with its twelve runs, constraints by mode, both levels through synthesis, scan, clock trees, routing,
the top's timing ECO and GDS, the partition's views, the own checks, equivalence of both final netlists with the
RTL, gate simulation of both levels (the sign-off command's, and `make check-gatesim` with all twelve runs from
seed 1 and from all ones on both final netlists of r3), the hand-off views and reports, and CI through
detailed routing.

The partition is signed off: its whole run of r3 gives SIGNOFF PASS. The top's whole run of r3 passes every check but `clocks`, and `levels` passes on the partition's run. Gate simulation passes at both levels from every start, the top's equivalence and RTL checks pass with the partitions' scan ports wired in the RTL, and `signoff/pending` holds only the port skew row below.

Open:

* Flat timing across the hierarchy misses shift-mode hold at the slow corner by 12.6 ps (2 ends,
  `win_symbol[17]` and `win_symbol[21]` into `u_sweep.symbol_q`) and by 0.7 ps at the fast corner (1 end). The
  flat view takes a partition register at the mean arrival as the input delay's reference, while the window
  registers are clocked 118 ps after it. Three attempts and their figures are in `runs/r3_closure.rst`; the
  top's own run passes these ends.
* The top's verdict port skew is 34.5 ps at the slow corner against 33.9 ps (`u_vout.vd_tdata[50]`, 9 of 171
  port registers over), so its whole run says SIGNOFF FAIL on `clocks`. The verdict gate's branch is chosen for
  the mean arrival of its registers, not their spread; the row is in `signoff/pending`.
* The one-corner sessions of `make reports` find a shift-mode output hold miss of 4.6 ps on the partition's
  `scan_out[0]` that the partition's whole run, which passes, does not. The difference has not been traced.
* `make reports` refuses its IR table: the top's whole run gives the partition copies no power in its instance
  table (its own cells sum to 43.2 mW of 426.8 mW), so it is not shown that the top's 1.31% includes the
  partitions' current. The cause has not been traced.
* Two control mutants survive at the top (`u_port1.u_eb.peak_acknowledge` inverted, and a stuck condition in
  `fha_corr_hyp`), and one in the partition (a counter's reset); they were not given new tests (see run r3).

## Release 1.0

Release 1.0 is the commit that adds this section, whose layouts are those built from commit 2eb60b2. Its figures come from run r3: `make route-fha_port route-fha_top`, then the
whole sign-off run of each level (`signoff run signoff/LEVEL.toml --record`, the partition's first) and
`make checks`, the steps that `make signoff` runs, here with `--record`. `signoff run --release` was not run, because the top is not signed off and flat timing is open; the release is made with the items above open.

The hand-off views and reports are built from a clean checkout by `make views` (into `build/views/`) and
`make reports REPORT_RUN=r3` (into `build/reports/`), after `make route-fha_port route-fha_top`; `make reports`
reads the whole sign-off runs in `build/signoff/` and, at present, fails on its IR table (see Open). Chip
integration is described in the chapter Integration.

## Required tools

The sign-off command `signoff` is required; only its SIGNOFF PASS is a sign-off. Synthesis, layout, simulation
and equivalence use the tools listed in `tools/README.rst`. Verilator, OpenROAD-flow-scripts with the ASAP7
platform, KLayout, Python 3 with pytest, and GNU make are used as installed on the machine.

## Building

The test command, which CI runs, is:

    make ci

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design and bench checks of both levels, model tests, both levels through detailed routing and GDS, the early sign-off run on the placed layouts, the router's DRC count, the sign-off checks of constraints, macros, supplies, open nets and slack on the routed layouts, equivalence of both final netlists with the RTL, and the mutants of both levels; four steps at a time (`CI_JOBS`), each step's time in `build/ci/times.txt` |
| `make route-fha_port`, `make route-fha_top` | one level from synthesis to GDS (the partition with its views) |
| `make checks` | the own checks: Gray buses, SLVT share, utilization, clock insertion and skew, flat timing, scan shift and four-state reset simulation |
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
