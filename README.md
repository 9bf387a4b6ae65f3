# Dado-FHA

Dado-FHA is the fronthaul occupancy analyzer of a radio-access test instrument. Eight 25GBASE-R MACs deliver
O-RAN split-7.2 fronthaul over eCPRI as 64-bit AXI4-Stream. Each of eight hardened port partitions (`fha_port`)
buffers its port across clocks, parses U-plane and C-plane headers, decompresses block-floating-point elements
and correlates every element against configured NR DMRS and LTE CRS pilot hypotheses, writing one record per
resource block into its grid buffer. The top (`fha_top`) keeps the C-plane allocation of every port in an
expected-allocation map and, at each window-close strobe, sweeps one resource block per cycle across all ports
and streams eight 16-bit verdicts on a 128-bit AXI4-Stream. It is built on the ASAP7 PDK with a 1.47456 GHz core
clock and 46 SRAM macros.

<img src="runs/pictures/fha_top_placed_r1.png" alt="fha_top placed, run p1" height="360">

The picture is the placed top of run p1: the eight partitions in one column on the west, `u_port0` at the north,
and the spine with the top's SRAMs at mid-height on the east.

**The design is not signed off.** Both levels route to GDS with zero router DRC and no overflow, but no whole sign-off run has been made. What
is open is listed in `signoff/pending` and below.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core_clk period | 678 ps, slow corner | placed WNS -2.7 ps (fha_port), -246.9 ps (fha_top), ideal clocks | p1 |
| core_clk insertion and skew | at most 650 ps; 120 ps across the hierarchy, 60 ps in a partition | not measured, no clock tree yet | |
| rx_clk insertion and skew | at most 380 ps; 60 ps | not measured, no clock tree yet | |
| Gray pointer buses (16) | at most 600 ps delay, 100 ps bit-to-bit skew | not measured | |
| elastic-buffer peak occupancy, sustained run | at most 48 of 64 words | 1 word | b1 |
| words dropped, sustained run | 0 | 0 | b1 |
| verdict latency of block k | at most 13 + k cycles | 11 + k, the same for every block | b1 |
| SLVT share | at most 35% of cells | 5.9% (fha_port), 4.1% (fha_top), synthesized | s1 |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | not measured | |
| partition starting utilization | 62% | 62.8% at the floorplan, 64.3% placed | p1 |
| cells | about 310,000 | 8 x 35,515 + 16,412 = 300,532 synthesized with HYPOTHESES = 8 | s1 |

Runs are described in `runs/runs.rst`. The sizing parameter `HYPOTHESES` is 8 (run s1).

## Status

Closed: the specification and interface (`doc/`), the reference model (`model/`), the RTL of every unit, the
self-checking testbench with its twelve runs, constraints by mode, synthesis and placement of both levels at
full size, and CI.

Open:

* All twelve bench runs pass on the last bench round; coverage is not yet measured and mutants are not yet in CI.
* Routed: the partition meets setup (+25.8 ps) and hold (+10.8 ps); the top misses setup by 10.6 ps, shift-mode
  hold on `reg_*` and `scan_out`, and port skew at the verdict outputs. Flat core_clk skew is 214.5 ps against 120 ps.
* IR drop, DRC, LVS, equivalence and a whole sign-off run have not been done. Figures in the table above are
  from the runs named there; the routed figures are not yet in runs/.
* RTL freeze has not been declared, so the outline is not yet fixed.

## Required tools

The sign-off command `signoff` is required; only its SIGNOFF PASS is a sign-off. Synthesis, layout, simulation
and equivalence use the tools listed in `tools/README.rst`. Verilator, OpenROAD-flow-scripts with the ASAP7
platform, KLayout, Python 3 with pytest, and GNU make are used as installed on the machine.

## Building

The test command, which CI runs, is:

    make ci

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design and bench checks of both levels, model tests, the flow at full size as far as it goes, the floorplan check and the early sign-off run |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make place` | floorplan, scan and placement of both levels into `build/flow/` |
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the reference model's tests |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own scripts |

`build/` is expected to be a link to a folder outside the checkout. Every stage is redone when the content of
its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, unit benches, simulation models of the SRAM macros |
| `model/` | Python reference model and its tests |
| `doc/` | specification, interface, integration notes, design review (reStructuredText) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts per level and shared procedures |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `designs/` | design descriptions for the sign-off command |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | run table, run records, pictures |
