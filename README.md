# Dado-FHA

Dado-FHA is the fronthaul occupancy analyzer of a radio-access test instrument. Eight 25GBASE-R MACs deliver
O-RAN split-7.2 fronthaul over eCPRI as 64-bit AXI4-Stream. Each of eight hardened port partitions (`fha_port`)
buffers its port across clocks, parses U-plane and C-plane headers, decompresses block-floating-point elements
and correlates every element against configured NR DMRS and LTE CRS pilot hypotheses, writing one record per
resource block into its grid buffer. The top (`fha_top`) keeps the C-plane allocation of every port in an
expected-allocation map and, at each window-close strobe, sweeps one resource block per cycle across all ports
and streams eight 16-bit verdicts on a 128-bit AXI4-Stream. It is built on the ASAP7 PDK with a 1.47456 GHz core
clock and 46 SRAM macros.

<img src="runs/pictures/fha_top_routed_r5.png" alt="fha_top routed, run r5" height="360">

The picture is the routed top of run r5: the eight partitions in one column on the west, `u_port0` at the north,
and the spine with the top's SRAMs at mid-height on the east.

**Both levels give SIGNOFF PASS in their release runs** (`signoff run --release`): the partition on its layout of
r3 and r4, the top on its layout of r5. Every own check passes, flat timing now one corner a session. The items
under Open stay open, among them the bench's listed miss on `PORT_PEAK` after the full rule, whose cause is traced.

## Targets and measured results

Every figure is from run r5, on layouts built from commit bcf8555 (later commits change no input of the layouts;
the partition's layout is the same as in r3 and r4, byte for byte in its DEF and views), and from the release runs
unless an own check is named: the top's of r5, and the partition's of r4, which judged the same partition layout.

| target | specification | measured | source |
|---|---|---|---|
| core_clk period, slow corner | 678 ps | setup slack +21.7 ps (fha_port), +9.5 ps (fha_top); hold +9.3 ps and +1.8 ps at the worst mode and corner | sign-off `slack` |
| flat timing across the hierarchy | no negative slack | met in both modes at both corners, one corner a session; worst setup +6.8 ps (func, slow), worst hold +12.4 ps (fast) | `make check-flat` |
| core_clk insertion and skew | at most 650 ps; 120 ps across the hierarchy, 60 ps in a partition | 486.8 to 529.4 ps, 42.6 ps flat (slow); 20.8 ps in a partition | `make check-clocks` |
| rx_clk insertion and skew | at most 380 ps; 60 ps | 188.4 to 194.6 ps, 6.0 ps (slow) | `make check-clocks` |
| verdict port skew | at most 33.9 ps from the mean arrival | 18.1 ps at the slow corner, 0 of 171 port registers over | sign-off `clocks` |
| Gray pointer buses (16) | at most 600 ps delay, 100 ps bit-to-bit skew | at most 61.1 ps, 28.0 ps skew (slow) | `make check-gray` |
| elastic-buffer peak occupancy, sustained run | at most 48 of 64 words, as the write side sees it | 3 words | bench `workload` |
| words dropped, sustained run | 0 | 0 | bench `workload` |
| `PORT_PEAK` after the full rule | exactly 63 | 63 on ports 1 and 4, 62 on the other six (miss; on those six the read pointer moved in the cycle of the cut) | `make check-full-rule`, `make trace-full-rule` |
| verdict latency of block k | at most 13 + k cycles | 11 + k, the same for every block | bench |
| SLVT share | at most 35% of cells | 6.69% (fha_port), 7.74% (fha_top), 6.79% chip | `make check-slvt` |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | 0.334% (fha_port), 1.31% (fha_top, worst rail, at the 75 bumps of each rail, with each partition copy at its own 46.15 mW), 1.63% together | sign-off `ir` |
| partition starting utilization | 62% | 62.66% at the floorplan, 68.13% routed; top 69.97% routed | `make check-utilization` |
| router and deck DRC | none | 0 and 0 at both levels | sign-off `routing`, `drc` |
| coverage | 90% of lines and branches | 98.0% and 97.0% (fha_port), 98.4% and 97.4% (fha_top) | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 (fha_port), 30 of 30 and 18 of 20 (fha_top) | sign-off `mutants` |
| die area | at most 15,780 um2 (fha_port), 202,971 um2 (fha_top) | 15,779.6 um2 (187.92 x 83.97 um), 202,970.1 um2 (260.118 x 780.3 um) | sign-off `goals` |
| cells | about 310,000 | 8 x 35,960 + 19,508 = 307,188 synthesized with HYPOTHESES = 8 | sign-off `size` |
| CI | under 180 minutes | `make ci` 22 min (1,307 s) from a clean clone on the build machine (run r5); 34 min (2,028 s) in the CI run of commit 4c53c55, before the steps were reordered | run r5, CI |

Runs are described in `runs/runs.rst`, run r5 in `runs/r5_closure.rst`. The sizing parameter `HYPOTHESES` is 8
(run s1).

## Status

Closed: the specification and interface (`doc/`), the reference model (`model/`), the RTL, the self-checking
testbench with its twelve runs, constraints by mode, both levels through synthesis, scan, clock trees, routing,
the top's timing ECO and GDS, the partition's views, the own checks (flat timing, Gray buses, SLVT share,
utilization, clock insertion and skew, scan shift, four-state reset), equivalence of both final netlists with the
RTL, gate simulation of both levels (the sign-off command's, and `make check-gatesim` with all twelve runs from
seed 1 and from all ones on both final netlists of r5), the hand-off views and reports, and CI through detailed routing.

Both levels are signed off by the sign-off command and released, with the items under Open still open. The
partition's release run of r4 and the top's release run of r5 give
SIGNOFF PASS and match the recorded figures, with gate simulation from every start, equivalence, DRC, LVS, IR and
the port skew of the verdict registers (18.1 ps against 33.9 ps) among the top's checks. `signoff/pending` is empty.
Flat timing across the hierarchy, one of the project's own checks, passes in both modes at both corners, one corner
a session.

Open:

* `PORT_PEAK` must read exactly 63 on a buffer that has met the full rule (chapter Interface). After the full rule
  on every port of the bench's errors run, ports 0, 2, 3, 5, 6 and 7 read 62 and ports 1 and 4 read 63. `make
  check-full-rule` runs that check and fails; the twelve sign-off runs leave it off. `make trace-full-rule` shows
  the cause: on those six ports the synchronized read pointer moved by two in the cycle in which the cut word was
  written, so the words held went from 62 to 61, while the full rule counts the words held plus the beat it keeps.
  Taking the peak from that sum changes the RTL and needs both layouts and release runs again.
* Three control mutants survive every bench run (`u_port1.u_eb.peak_acknowledge` inverted, a stuck condition in
  `fha_corr_hyp`, a counter's reset in the partition). Two bench checks were added for them; chapter Design review,
  section Surviving mutants, says why no bench run can show them.
* The top's hold margin is thin: +1.8 ps on `vd_tready` into `u_vout.count[1]` in shift mode at the fast corner.
* CI took 34 min (2,028 s) on the landing of commit 4c53c55 against an aim of 30 min. With the steps reordered,
  `make ci` took 22 min from a clean clone on the build machine; the CI machine's time for that order is not yet known.
* The reports' one-corner flat sessions, timed by the layout tool, and `make check-flat`, timed by OpenSTA, differ by
  up to 4.9 ps on the same layout of r5: worst shift hold at the fast corner +7.5 ps (on `vd_tdata`) against
  +12.4 ps, functional setup at the slow corner +7.4 ps against +6.8 ps. Both pass; the cause was not traced.

## Release 1.0

Release 1.0 is commit 97715b7, whose layouts are those built from commit bcf8555 (later commits change no input of
the layouts). Its figures come from runs r4 and r5: `make route-fha_port route-fha_top`, the partition's release run of r4
(`signoff run signoff/fha_port.toml --release`, on the same partition layout), the top's release run of r5
(`signoff run signoff/fha_top.toml --release`, SIGNOFF PASS, 30 checks, its figures within the record of r4), a
run with `--only placement,routing,power,slack --record` that renewed the top's recorded figures, and the own checks
of `make checks` and `make check-gatesim`. The top's release run of r4 passed as well, on the layout before the
timing ECO's window repair.

Release 1.0 carries open items: the sign-off command finds nothing open, but the bench's check of `PORT_PEAK` after
the full rule fails (`make check-full-rule`), so the partition does not meet the chapter Interface in that register,
and the other items under Open stand. They are listed with their figures in the chapter Integration, section Open
items.

The hand-off views and reports are built from a clean checkout by `make views` (into `build/views/`) and
`make reports REPORT_RUN=r5` (into `build/reports/`), after `make route-fha_port route-fha_top`; `make reports`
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
| `make ci` | the test command: sign-off lock, design and bench checks of both levels, model tests, both levels through detailed routing and GDS, the early sign-off run on the placed layouts, the router's DRC count, the sign-off checks of constraints, macros, supplies, open nets and slack on the routed layouts, equivalence of both final netlists with the RTL, and the mutants of both levels; four steps at a time (`CI_JOBS`), each step's time in `build/ci/times.txt` |
| `make route-fha_port`, `make route-fha_top` | one level from synthesis to GDS (the partition with its views) |
| `make checks` | the own checks: Gray buses, SLVT share, utilization, clock insertion and skew, flat timing (one session for each mode and corner), scan shift and four-state reset simulation |
| `make check-full-rule` | the errors run with `PORT_PEAK` read on every port after the full rule, which fails at present (a listed miss) |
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
