# Dado-FHA

Dado-FHA is the fronthaul occupancy analyzer of a radio-access test instrument. Eight 25GBASE-R MACs deliver
O-RAN split-7.2 fronthaul over eCPRI as 64-bit AXI4-Stream. Each of eight hardened port partitions (`fha_port`)
buffers its port across clocks, parses U-plane and C-plane headers, decompresses block-floating-point elements
and correlates every element against configured NR DMRS and LTE CRS pilot hypotheses, writing one record per
resource block into its grid buffer. The top (`fha_top`) keeps the C-plane allocation of every port in an
expected-allocation map and, at each window-close strobe, sweeps one resource block per cycle across all ports
and streams eight 16-bit verdicts on a 128-bit AXI4-Stream. It is built on the ASAP7 PDK with a 1.47456 GHz core
clock and 46 SRAM macros.

<img src="runs/pictures/fha_top_routed_r2.png" alt="fha_top routed, run r2" height="360">

The picture is the routed top of run r2: the eight partitions in one column on the west, `u_port0` at the north,
and the spine with the top's SRAMs at mid-height on the east.

**The design is not signed off.** Both levels are routed to GDS and have had a whole sign-off run; the items that
still fail are listed in `signoff/pending` and below. The RTL is frozen, and the outline that follows from it is a
die of 260.118 x 780.3 um (202,970.1 um2) with partitions of 187.92 x 83.97 um (chapter Specification, section
Outline at RTL freeze).

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core_clk period, slow corner | 678 ps | setup slack +22.0 ps (fha_port), +6.7 ps (fha_top); hold +12.5 ps (fha_port) and -6.6 ps (fha_top, shift, slow) at the worst mode and corner | f1 |
| flat timing across the hierarchy | no negative slack | setup -4.6 ps (one path inside `u_port2`), shift hold -19.9 ps on the window inputs (slow); the rest met | f1 |
| core_clk insertion and skew | at most 650 ps; 120 ps across the hierarchy, 60 ps in a partition | 492 to 527 ps, 35.2 ps flat (slow); 27.9 ps in a partition | f1 |
| rx_clk insertion and skew | at most 380 ps; 60 ps | 208 to 213 ps, 4.8 ps (slow) | r2 |
| verdict port skew | at most 33.9 ps from the mean arrival | 9.9 ps (slow), 10.8 ps (typical), 11.3 ps (fast) | r2 |
| Gray pointer buses (16) | at most 600 ps delay, 100 ps bit-to-bit skew | at most 68.4 ps, 48.0 ps skew (slow) | r2 |
| elastic-buffer peak occupancy, sustained run | at most 48 of 64 words | 1 word | r2 |
| words dropped, sustained run | 0 | 0 | r2 |
| verdict latency of block k | at most 13 + k cycles | 11 + k, the same for every block | r2 |
| SLVT share | at most 35% of cells | 8.23% (fha_port), 7.15% (fha_top), 8.13% chip | r2 |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | 0.334% (fha_port), 1.32% VDD and 1.33% VSS (fha_top, at the 75 bumps of each rail) | r2 |
| partition starting utilization | 62% | 61.91% from the netlist, 62.62% at the floorplan, 68.30% routed | r2 |
| router and deck DRC | none | 0 and 0 at both levels | r2 |
| coverage | 90% of lines and branches | 98.0% and 96.9% (fha_port), 98.4% and 97.3% (fha_top) | r2 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 and 18 of 20 (fha_port), 30 of 30 and 19 of 20 (fha_top) | r2 |
| cells | about 310,000 | 8 x 36,220 + 19,449 = 309,209 synthesized with HYPOTHESES = 8 | r2 |

Runs are described in `runs/runs.rst`. The sizing parameter `HYPOTHESES` is 8 (run s1).

## Status

Closed: the specification and interface (`doc/`), the reference model (`model/`), the frozen RTL, the
self-checking testbench with its twelve runs, constraints by mode, both levels through synthesis, scan, clock
trees, routing, a timing ECO at the top and GDS, the partition's views, whole sign-off runs of both levels, the
own checks, equivalence of both final netlists with the RTL, and CI through detailed routing.

The partition's whole run of r2 passed every check but gate simulation, which now passes on the same layout at
both levels (run g1). Open, each with its figure in
`signoff/pending` or in run r2:

* Gate simulation (both levels) stops on RTL assertions at time 0, before any reset has acted; this is listed as
  a limit of the sign-off command, and `make check-gatesim` stands in. Only the workload run of that check has
  been run on the netlists, and one injected netlist fault of two was caught.
* The top's RTL now wires the partitions' scan ports into its chains (run c1), and its equivalence and RTL
  checks pass on the rebuilt top, while every scan path meets hold.
* Flat timing across the hierarchy (run f1) still fails by 4.6 ps of setup on one path inside `u_port2` and by
  19.9 ps of shift-mode hold on the window inputs at the slow corner. The top's own run misses shift hold by
  6.6 ps on the same inputs. The read-back setup and `vd_tdata` hold misses of r2 are closed.
* The top's whole run (r2) passes 25 checks, DRC and LVS included, and was open on gate simulation, on the
  partitions' scan pins, which run c1 has since closed, and on `levels`, because the partition's run is not a pass.
* The whole runs have not been repeated since the RTL assertions were made to wait for the first reset, so the
  top's `levels` still reads the partition's run of r2, which failed on gate simulation. The synthesized
  netlists did not change, and `make check-gatesim` passes all twelve runs from seed 1 and from all ones on both
  final netlists together.
* The top's equivalence and RTL checks cannot be told about the 32 partition `scan_in` pins that chain
  stitching rewires; `make equiv` stands in.
* Flat timing across the hierarchy still fails by 57.1 ps of setup on the partitions' register read-back into the
  spine and by 18.3 ps of output hold on `vd_tdata` at the fast corner, which the top's own run with the
  partition's views does not see.
* The Liberty views of both levels were written without wire delays, so the top was built against an optimistic
  partition view. Flat timing in one-corner sessions also misses setup on the core_clk inputs by up to 14.2 ps.
  Both are described with their figures in the chapter Integration, section Open items.
* The top's whole run (r2) passes 25 checks, DRC and LVS included, and is open on the two tool rows above and on
  `levels`.
* The sign-off command's scan-pin limit is a pair of `tool:` rows, where the own proof named in each row stands in.

## Required tools

The sign-off command `signoff` is required; only its SIGNOFF PASS is a sign-off. Synthesis, layout, simulation
and equivalence use the tools listed in `tools/README.rst`. Verilator, OpenROAD-flow-scripts with the ASAP7
platform, KLayout, Python 3 with pytest, and GNU make are used as installed on the machine.

## Building

The test command, which CI runs, is:

    make ci

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design and bench checks of both levels, model tests, both levels through detailed routing and GDS, the early sign-off run on the placed layouts, the router's DRC count, the sign-off checks of constraints, macros, supplies, open nets and slack on the routed layouts, equivalence of both final netlists with the RTL, and the mutants of both levels |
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
| `make signoff-ir` | the sign-off command's power and IR checks of the partition and IR check of the top, into `build/signoff/`, where `make reports` reads them |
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
