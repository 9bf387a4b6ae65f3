# Dado-FHA

Dado-FHA is the fronthaul occupancy analyzer of a radio-access test instrument. Eight 25GBASE-R MACs deliver
O-RAN split-7.2 fronthaul over eCPRI as 64-bit AXI4-Stream. Each of eight hardened port partitions (`fha_port`)
buffers its port across clocks, parses U-plane and C-plane headers, decompresses block-floating-point elements
and correlates every element against configured NR DMRS and LTE CRS pilot hypotheses, writing one record per
resource block into its grid buffer. The top (`fha_top`) keeps the C-plane allocation of every port in an
expected-allocation map and, at each window-close strobe, sweeps one resource block per cycle across all ports
and streams eight 16-bit verdicts on a 128-bit AXI4-Stream. It is built on the ASAP7 PDK with a 1.47456 GHz core
clock and 46 SRAM macros.

<img src="runs/pictures/fha_top_routed_r6.png" alt="fha_top routed, run r6" height="360">

The picture is the routed top of run r6: the eight partitions in one column on the west, `u_port0` at the north,
and the spine with the top's SRAMs at mid-height on the east.

**Both levels give SIGNOFF PASS in their release runs of r6** (`signoff run --release`), on layouts built from
commit 7fec88d. `PORT_PEAK` now meets the full rule on every port. One own check fails: the partition's core_clk
skew, 96.3 ps against 60 ps, because its register file's read clock runs 80 ps ahead of its registers (Open).
The design is therefore not signed off.

## Targets and measured results

Every figure is from run r6, on layouts built from commit 7fec88d (later commits change no input of the layouts),
and from the release runs of r6 unless an own check is named.

| target | specification | measured | source |
|---|---|---|---|
| core_clk period, slow corner | 678 ps | setup slack +23.6 ps (fha_port), +7.1 ps (fha_top); hold +13.1 ps and +7.0 ps at the worst mode and corner | sign-off `slack` |
| flat timing across the hierarchy | no negative slack | met in both modes at both corners, one corner a session; worst setup +12.7 ps (func, slow), worst hold +7.1 ps (shift, slow) | `make check-flat` |
| core_clk insertion and skew | at most 650 ps; 120 ps across the hierarchy, 60 ps in a partition | 438.7 to 545.9 ps, 107.1 ps flat (slow); 96.3 ps in a partition (miss: the register file's read clock at 165.3 ps, the flops at 237.0 to 258.8 ps) | `make check-clocks` |
| rx_clk insertion and skew | at most 380 ps; 60 ps | 165.9 to 196.7 ps, 7.5 ps (slow) | `make check-clocks` |
| verdict port skew | at most 33.9 ps from the mean arrival | 15.3 ps at the slow corner, 0 of 171 port registers over | sign-off `clocks` |
| Gray pointer buses (16) | at most 600 ps delay, 100 ps bit-to-bit skew | at most 63.9 ps, 32.2 ps skew (slow) | `make check-gray` |
| elastic-buffer peak occupancy, sustained run | at most 48 of 64 words, as the write side sees it | 4 words | bench `workload` |
| words dropped, sustained run | 0 | 0 | bench `workload` |
| `PORT_PEAK` after the full rule | exactly 63 | 63 on every port | `make check-full-rule` |
| verdict latency of block k | at most 13 + k cycles | 11 + k, the same for every block | bench |
| SLVT share | at most 35% of cells | 6.48% (fha_port), 11.50% (fha_top), 6.93% chip | `make check-slvt` |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | 0.334% (fha_port), 1.31% (fha_top, worst rail, at the 75 bumps of each rail, with each partition copy at its own 46.33 mW), 1.64% together | sign-off `ir` |
| partition starting utilization | 62% | 62.91% at the floorplan (the outline of RTL freeze), 68.47% routed; top 69.97% routed | `make check-utilization` |
| router and deck DRC | none | 0 and 0 at both levels | sign-off `routing`, `drc` |
| coverage | 90% of lines and branches | 98.0% and 97.0% (fha_port), 98.4% and 97.4% (fha_top) | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 (fha_port), 30 of 30 and 18 of 20 (fha_top) | sign-off `mutants` |
| die area | at most 15,780 um2 (fha_port), 202,971 um2 (fha_top) | 15,779.6 um2 (187.92 x 83.97 um), 202,970.1 um2 (260.118 x 780.3 um) | sign-off `goals` |
| cells | about 310,000 | 8 x 36,338 + 19,508 = 310,212 synthesized with HYPOTHESES = 8 | sign-off `size` |
| CI | under 180 minutes | 19 min (1,149 s) in the CI run of commit 577adea; `make ci` 26 min (1,579 s) from a clean clone of commit b817f05 on the build machine, with the new step `check-full-rule` | run r6, CI |

Runs are described in `runs/runs.rst`, run r6 in `runs/r6_closure.rst`. The sizing parameter `HYPOTHESES` is 8
(run s1).

## Status

Closed: the specification and interface (`doc/`), the reference model (`model/`), the RTL, the self-checking
testbench with its twelve runs, constraints by mode, both levels through synthesis, scan, clock trees, routing,
the top's timing ECO and GDS, the partition's views, equivalence of both final netlists with the RTL, gate
simulation of both levels, the hand-off views and reports, and CI through detailed routing.

Both levels pass their release runs of the sign-off command (SIGNOFF PASS, with gate simulation from every start,
equivalence, DRC, LVS, IR and port skew among their checks, and their figures within the record). `signoff/pending`
is empty. The own checks pass but one: flat timing in both modes at both corners, Gray buses, SLVT share,
utilization, scan shift through all twelve chains, the four-state reset simulation and `make check-gatesim` (24 of 24 bench runs on both final netlists, from seed 1 and from all ones); the clock check
fails on the partition's skew.

Open:

* The partition's core_clk skew is 96.3 ps against 60 ps at the slow corner (`make check-clocks`, run r6). The
  register file's read clock (`u_eb.u_buffer.u_macro/rclk`) arrives at 165.3 ps, the flops at 237.0 to 258.8 ps
  (21.8 ps) and the grid SRAMs at 245.0 to 261.6 ps. The layout script hangs each memory's clock pin on a copy of
  the nearest leaf buffer, fed from that leaf's own input, which here lies in a shallower part of the tree. The
  fix is to pad the memory's clock toward the registers' mean, as the top pads its spine; it changes the
  partition's tree and needs both layouts and both release runs again. Sign-off timing of the register file's
  paths passes at every corner.
* Three control mutants survive every bench run (a counter's reset in `fha_port_regs`, and in the top's run
  `u_port1.u_eb.peak_acknowledge` inverted and a stuck condition in `fha_corr_hyp`). Chapter Design review,
  section Surviving mutants, says why no bench run shows them.
* Sign-off's timer gives the core_clk trunk about 20 ps more delay than the layout tool's on the same layout
  (u_port0's clock pin 307.9 against 287.1 ps). The top's timing ECO repairs to 20 ps to cover it; the cause is
  not traced.
* The reports' one-corner flat sessions, timed by the layout tool, and `make check-flat`, timed by OpenSTA, differ
  by up to 7.0 ps on the layouts of r6: worst functional hold at the fast corner +5.2 ps against +12.2 ps, shift
  hold at the slow corner +2.5 ps against +7.1 ps, functional setup at the slow corner +14.3 ps against +12.7 ps
  (4.9 ps on r5). Both pass; the cause is not traced.

## Releases

Release 1.1 is commit b817f05 (run r6), whose layouts are those built from commit 7fec88d (later commits change no
input of the layouts). Its figures come from `make route-fha_top` (which builds the partition and its views
first), the partition's release run of r6 (`signoff run signoff/fha_port.toml --release`, SIGNOFF PASS, 29 checks,
record 19 of 19), the top's release run of r6 (`signoff run signoff/fha_top.toml --release`, SIGNOFF PASS, 30 checks, record 19 of 19), the runs with `--record` that renewed both levels'
figures before them, and the own checks of `make checks` and `make check-gatesim`. Release 1.1 is not signed off:
the own clock check fails on the partition's skew (Open), and the other items under Open stand. They are listed
with their figures in the chapter Integration, section Open items.

Release 1.0 was commit 97715b7 (runs r4 and r5). It carried the failing `PORT_PEAK` check, which release 1.1
closes.

The hand-off views and reports are built from a clean checkout by `make views` (into `build/views/`) and
`make reports REPORT_RUN=r6` (into `build/reports/`), after `make route-fha_port route-fha_top`; `make reports`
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
