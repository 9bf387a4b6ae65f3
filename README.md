# Dado-FHA

Dado-FHA is the fronthaul occupancy analyzer of a radio-access test instrument. Eight 25GBASE-R MACs deliver
O-RAN split-7.2 fronthaul over eCPRI as 64-bit AXI4-Stream. Each of eight hardened port partitions (`fha_port`)
buffers its port across clocks, parses U-plane and C-plane headers, decompresses block-floating-point elements
and correlates every element against configured NR DMRS and LTE CRS pilot hypotheses, writing one record per
resource block into its grid buffer. The top (`fha_top`) keeps the C-plane allocation of every port in an
expected-allocation map and, at each window-close strobe, sweeps one resource block per cycle across all ports
and streams eight 16-bit verdicts on a 128-bit AXI4-Stream. It is built on the ASAP7 PDK with a 1.47456 GHz core
clock and 46 SRAM macros.

<img src="runs/pictures/fha_top_routed_r10.png" alt="fha_top routed, run r10" height="360">

The picture is the routed top of run r10: the eight partitions in one column on the west, `u_port0` at the north,
and the spine with the top's SRAMs at mid-height on the east.

**Dado-FHA is signed off: both levels give SIGNOFF PASS in their release runs of r10** (`signoff run --release`,
commit db20dbf), on layouts built from commit 4209883, whose parser keeps the records of complete RBs in a frame
cut by an rx reset, and every own check passes. The items under Open stand.

## Targets and measured results

Every figure is from run r10, on layouts built from commit 4209883, and from the release runs of r10 (commit
db20dbf) unless an own check is named; the own checks ran on the same layouts.

| target | specification | measured | source |
|---|---|---|---|
| core_clk period, slow corner | 678 ps | setup slack +21.5 ps (fha_port, `u_corr.u_cinit.read_word[21]` to `partial_low[11]`), +11.8 ps (fha_top, `win_symbol[20]` to `u_sweep.symbol_q[20]`); hold +13.1 ps (fha_port) and +5.0 ps (fha_top, shift, fast, `vd_tready` to `u_vout.count[1]`) at the worst mode and corner | sign-off `slack` |
| flat timing across the hierarchy | no negative slack | met in both modes at both corners, one corner a session; worst setup +3.4 ps (func, slow, `win_symbol[20]` to `u_sweep.symbol_q[20]`), worst hold +10.7 ps (shift, slow, `win_strobe` to `u_sweep.symbol_q[0]`) | `make check-flat` |
| core_clk insertion and skew | at most 650 ps; 120 ps across the hierarchy, 60 ps in a partition | 491.1 to 550.7 ps, 59.7 ps flat (slow), 61.1 ps flat (fast); 35.3 ps in a partition | `make check-clocks` |
| rx_clk insertion and skew | at most 380 ps; 60 ps | 177.8 to 228.9 ps, 4.5 ps in each clock (slow) | `make check-clocks` |
| verdict port skew | at most 33.9 ps from the mean arrival | 15.3 ps at the slow corner, 0 of 171 port registers over | sign-off `clocks` |
| Gray pointer buses (16) | at most 600 ps delay, 100 ps bit-to-bit skew | at most 60.1 ps, 25.6 ps skew (slow) | `make check-gray` |
| elastic-buffer peak occupancy, sustained run | at most 48 of 64 words, as the write side sees it | 4 words | bench `workload` |
| words dropped, sustained run | 0 | 0 | bench `workload` |
| `PORT_PEAK` after the full rule | exactly 63 | 63 on every port | bench `errors` |
| verdict latency of block k | at most 13 + k cycles | 11 + k, the same for every block | bench |
| SLVT share | at most 35% of cells | 6.93% (fha_port), 8.49% (fha_top), 7.06% chip | `make check-slvt` |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | 0.334% (fha_port), 1.31% (fha_top, worst rail, at the 75 bumps of each rail, with each partition copy at its own 46.34 mW), 1.64% together | sign-off `ir` |
| partition starting utilization | 62% | 62.97% at the floorplan, 68.47% routed; top 69.73% routed | `make check-utilization`, sign-off `placement` |
| router and deck DRC | none | 0 and 0 at both levels | sign-off `routing`, `drc` |
| coverage | 90% of lines and branches | 98.3% and 97.7% (fha_port), 98.6% and 97.7% (fha_top) | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 (fha_port), 30 of 30 and 18 of 20 (fha_top) | sign-off `mutants` |
| die area | at most 15,780 um2 (fha_port), 202,971 um2 (fha_top) | 15,779.6 um2 (187.92 x 83.97 um), 202,970.1 um2 (260.118 x 780.3 um) | sign-off `goals` |
| cells | about 310,000 | 311,559 over both levels (fha_port 36,491 synthesized, fha_top 19,631) with HYPOTHESES = 8 | sign-off `size` |
| CI | under 180 minutes | 58 min (3,466 s) in the CI run of the landing of run c3 (commit ad8569c), with coverage and the floorplan and scan check of both levels | CI |

Runs are described in `runs/runs.rst`, run r10 in `runs/r10_abort_records.rst`. The sizing parameter `HYPOTHESES`
is 8 (run s1).

## Status

Closed: the specification and interface (`doc/`), the reference model (`model/`), the RTL, the self-checking
testbench with its twelve runs, constraints by mode, both levels through synthesis, scan, clock trees, routing,
the top's timing ECO and GDS, the partition's views, equivalence of both final netlists with the RTL, gate
simulation of both levels, the hand-off views and reports, and CI through detailed routing with coverage and the
floorplan and scan check of both levels.

At an rx reset the parser parses the beats that it holds as a frame that ends there, so every complete RB in them
keeps its record; the resets run's step `records ahead of an rx reset` covers it. The chapter Design review lists
each defect found at the ports of releases 1.3 and 1.4 with the bench step that covers it.

Both levels pass their release runs of the sign-off command (SIGNOFF PASS, with gate simulation from every start,
equivalence, DRC, LVS, IR and port skew among their checks, and their figures within the record). `signoff/pending`
is empty. Every own check passes on the layouts of r10: flat timing in both modes at both corners (`make
check-flat`), Gray buses, SLVT share, utilization, clock insertion and skew, scan shift through all twelve chains,
the four-state reset simulation, the floorplan and scan check of both levels, `make equiv` and `make
check-gatesim` (24 of 24 bench runs on both final netlists, from seed 1 and from all ones), whose two planted
netlist faults are both caught (by 22 and 4 of 24 runs). `make reports REPORT_RUN=r10` passes every timing
summary, at each level and flat, in both modes at every corner, and the chapter Integration's generated tables are
those of r10.

Open:

* Two control mutants of the top's mutation check survive every bench run; the check passes (18 of 20). Both
  survived in r8 to r10 (`u_port1.u_eb.peak_acknowledge` inverted and `new_msg_2` stuck at 1 in `fha_corr_hyp`,
  chapter Design review, section Surviving mutants).
* The top's flat setup margin is +3.4 ps (`make check-flat`, func, slow), on the window input paths; sign-off
  times the top on the partition's Liberty views and reads +11.8 ps on the same paths.
* The flow's own stages read the constraints before their parasitics, as the own sessions did before run c3, so
  the layout is repaired against port budgets that start about 17 ps later than sign-off's at the top. Run r10
  laid out both levels again for the parser's repair alone, without this change.
* The crossing check of the sign-off command passed the partition's elastic-buffer entry also while its `gated_by`
  named two signals that do not exist (`u_eb.read_reset_n`, `u_eb.write_reset_n`, run c2). The entry now names the
  registers behind the clears; the command's behaviour on an unmatched name was not probed further.
* The channel between the partition column and the spine holds spine logic (811 scan flops and about 1,500 gates
  on the placed top of run c2), where the chapter Specification says that every channel carries only repeaters,
  clock taps and port buffers. The floorplan and scan check holds only the channels between partitions to that
  rule, since those are the ones the requirements name. It was not counted again on r10.
* The bench times its strobes by the strobe contract of release 1.3. The terms that the chapter Interface now adds
  (the elastic buffer's backlog, the expander's work in store order, `vd_tready` stalls) are met by the new steps,
  as their cycle counts show against those terms, but no step drives a strobe at exactly those limits.
* One rule of the chapter Interface is not in the bench's model and no step covers it: descriptors that arrive
  while the window is empty wait for the first resynchronizing strobe.
* In the rtl check of the partition, 14 of 28,493 compare points (`u_corr.u_cinit.partial_low[10]` and up) rest on
  20,000 random cycles rather than a proof; the check passes, and `make equiv` proves both final netlists
  equal to the RTL with `scan_en` held at 0.

## Releases

Release 1.5 is the commit that adds the record of run r10, on layouts built from commit 4209883 (RTL of commit
89d8118). Both release runs ran at commit db20dbf, and the commits after it change only documents, run records and the
parser's unit bench, which no sign-off check reads.
Its figures come from `make route-fha_top` (which builds the partition and its views first), each level's runs with
`--record` and its release run of r10 (`signoff run signoff/fha_port.toml --release`, SIGNOFF PASS, 29 checks,
record 19 of 19; `signoff run signoff/fha_top.toml --release`, SIGNOFF PASS, 30 checks, levels and record 19 of
19), and the own checks of `make checks`, `make equiv`, the floorplan and scan check, `make check-gatesim` and its
planted faults, `make views` and `make reports REPORT_RUN=r10`. The items under Open stand; they are listed with their figures in the chapter
Integration, section Open items. No ECO or metal-change script became unneeded with the new layout: the top's
timing ECO (`flow/fha_top/eco.tcl`) is a stage of the flow and ran on it, with the passes that commit 4209883
repeats.

Release 1.4 was commit c55b99c (run r9), whose parser lost the records of complete RBs in a frame cut by an rx
reset; the commits after it up to run c3 changed no input of the layout. Release 1.3 was commit 85298a8 (run r8),
whose RTL carried five defects seen at its ports. Release 1.2 was commit aa651d3 (run r7), whose flat timing failed
in the layout tool's sessions and whose GDS was not repeatable. Release 1.1 was commit b817f05 (run r6), whose own
clock check failed on the partition's skew. Release 1.0 was commit 97715b7 (runs r4 and r5), which carried the
failing `PORT_PEAK` check.

The hand-off views and reports are built from a clean checkout by `make views` (into `build/views/`) and
`make reports REPORT_RUN=r10` (into `build/reports/`), after `make route-fha_port route-fha_top`; `make reports`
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
| `make ci` | the test command: sign-off lock, design and bench checks of both levels, sign-off coverage of both levels, model tests, both levels through detailed routing and GDS, the floorplan and scan check of both placed layouts, the early sign-off run on the placed layouts, the router's DRC count, the sign-off checks of constraints, macros, supplies, open nets and slack on the routed layouts, equivalence of both final netlists with the RTL and the mutants of both levels; four steps at a time (`CI_JOBS`), each step's time in `build/ci/times.txt` |
| `make flow-fha_port-check`, `make flow-fha_top-check` | the floorplan and scan check: the placed layout and the flow's settings against the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains, routing layers) |
| `make route-fha_port`, `make route-fha_top` | one level from synthesis to GDS (the partition with its views) |
| `make checks` | the own checks: Gray buses, SLVT share, utilization, clock insertion and skew, flat timing (one session for each mode and corner), scan shift and four-state reset simulation |
| `make check-full-rule` | the errors run alone, whose `PORT_PEAK` reads on every port after the full rule must give 63; sign-off's bench and CI's bench checks run the same step |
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
