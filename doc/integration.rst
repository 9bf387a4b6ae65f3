Integration
===========

Dado-FHA is delivered as one hard block, ``fha_top``, with its eight port
partitions (``fha_port``) and 46 SRAM macros inside. The die is 260.118 x
780.3 um on the ASAP7 PDK (chapter Specification, section Outline at RTL
freeze). Signals route on M2 to M7 in the top and on M2 to M5 in the
partitions, and M8 and M9 carry only the top's power mesh. This chapter gives
what the chip needs to place, connect, time and test the block.

Every figure here names the run that produced it. The tables marked as
generated are written by ``make integration-tables`` from the final layout
and from the sessions of ``make reports``, so they are refreshed with each
new run. The figures below are from run r10 and from its release runs of
both levels.

Hand-off views
--------------

``make views`` writes the views into ``build/views/<level>/`` from the routed
databases, and builds those first if they are missing or out of date.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corners or modes
   * - ``<level>.gds``
     - final layout; the top's holds the partition's layout, placed eight
       times
     - one
   * - ``<level>.lef``
     - abstract: outline, pins, obstructions
     - one
   * - ``<level>_<corner>.lib``
     - timing model at the ports, written from the routed layout and its
       extraction, one session a corner, from the final constraints without
       the driving cell of the inputs
     - slow, typical, fast
   * - ``<level>.v``
     - final netlist without supply pins or physical-only cells
     - one
   * - ``<level>.pg.v``
     - final netlist with supply pins and every cell
     - one
   * - ``<level>_<corner>.spef``
     - parasitics of the routed layout
     - slow, typical, fast
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of each mode as sign-off reads them, with the built clock
       tree's references resolved
     - functional and shift

The partition's LEF and Liberty views in ``build/views/fha_port/`` are the
abstract that the top was placed, routed and timed against. ASAP7 has one set
of extraction rules, so the three SPEF files of a level hold the same
extraction. The corners are SS at 0.63 V and 100 C, TT at 0.7 V and 25 C and
FF at 0.77 V and 0 C, as the kit's libraries define them.

The SRAM macros are the kit's fakeram set, with LEF and typical-only Liberty
views and no layout, so the GDS holds no SRAM layout. See Estimates below.

Pins
----

The ports are described in the chapter Interface, section Top-level ports.
Each group of pins enters on the side where the registers behind it are
placed. The fronthaul ports of port p lie on the west edge at the height of
partition p, port 0 at the north. The verdict stream, ``core_clk`` and
``core_rst_n`` are at mid-height on the east edge, the window and register
ports at the north and the scan ports at the south.

.. include:: integration_pins.inc

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's
registers, not from its clock pin (chapter Specification, section Clock
tree). A register outside that is clocked at the block's mean arrival
therefore sees the whole budget. The budgets below are the delays that the
block allows outside, and the slack is the block's margin against them over
the slow, typical and fast corners in functional mode, timed flat with the
partitions' netlists. The reset ports have no budget. The constraints
set the same delays, and the sign-off command checks them against the
specification's limits.

.. include:: integration_ports.inc

In shift mode every port has 3 ns outside on either side of ``scan_clk``.
In functional mode ``scan_in`` and ``scan_out`` are only bounded to 3 ns,
with no hold check.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - relation
   * - ``core_clk``
     - 1.47456 GHz
     - instrument PLL
     - asynchronous to every other clock
   * - ``rx_clk0`` to ``rx_clk7``
     - 390.625 MHz
     - recovered by each port's PCS
     - asynchronous to each other and to core_clk
   * - ``cfg_clk``
     - 100 MHz
     - register requester
     - asynchronous
   * - ``scan_clk``
     - 100 MHz
     - tester
     - shift mode only

The uncertainties that the block assumes for each clock are given in the
chapter Specification, section Clocks and modes. The block's insertion
limits are 650 ps on core_clk and 380 ps on each rx clock at the slow corner,
counted from its clock pin. The insertion measured at its registers from the
final layouts is:

.. include:: integration_clocks.inc

To balance the block, the chip's clock tree should treat the mean arrival as
the block's insertion and clock the registers that exchange data with it
(the verdict stream, the window ports and the register port) that much after
the clock reaches the block's pin. The Liberty views carry the same
latency from the pin to the port registers, timed on the routed parasitics.
Each rx clock reaches only its own
partition and the MAC that launches ``fh<p>_*``, so only that pair needs
balancing. Every crossing between clocks is synchronized inside the block, so
no other relation between the clocks is needed.

Resets
------

The block has one reset per clock domain: ``core_rst_n``, ``rx_rst_n0`` to
``rx_rst_n7`` and ``cfg_rst_n``. Each is active low, may be asserted and
released asynchronously, and is synchronized on both edges by the block. The
minimum length of each reset, what it clears and its effect on the other
domains are given in the chapter Interface, section Resets. Every clock must
run while any reset is asserted, because each side of an elastic buffer
clears its pointer only once it sees the other side in reset.

At power-up all resets may be asserted together and released in any order
once their minimum lengths have passed with the clocks running. After
``core_rst_n`` is released the block runs a clearing pass of 212 core_clk
cycles, during which strobes are ignored, so the timing unit should start its
strobes after it. The first strobe after a reset resynchronizes the window
and its sweep gives 0xFFFF verdicts.

Window strobe
-------------

The timing unit drives ``win_strobe`` for one core_clk cycle per symbol, with
``win_symbol`` naming the symbol that closes. The rules that it must keep and
the skew allowed between the ports are given in the chapter Interface,
section Strobe contract, and derived in the chapter Specification, section
Strobe contract and skew. A verdict beat of block k is taken 11 + k cycles
after its strobe while ``vd_tready`` stays high (chapter Interface, section
Verdict timing).

Power
-----

The block has one supply, VDD, and ground, VSS, with no power domains or
switches. The chip grid connects to the M9 straps of the block's mesh under
VDD and VSS bump pads on a 50 um pitch for each rail, 75 bumps per rail on
this die. The bump positions and strap pitches are given in the chapter
Specification, section Power. Each bump feeds the nine crossings of its
own net's straps under it, and these 675 feed points per rail are the
sources that the sign-off command's IR analysis uses (``signoff/fha_top.power.toml``,
written by ``scripts/power_sources.py``).

The static IR-drop limit of 3% per rail is shared as 0.5% inside a partition,
from its M5 supply pins, and 2.5% in the top, from the M9 feed points. The
drop of the chip grid up to the feed points is outside it. The sign-off
command takes the power at the typical corner and gives the drop as a share
of its 0.7 V supply. The release runs of r10 read:

.. include:: integration_ir.inc

The top's run gives each partition copy the 46.34 mW of the partition's own
run, so its drop includes the partitions' current. The block drew 427.4 mW
in the sign-off command's power analysis of the top in run r10, of which the
SRAM share rests on typical-only views.

Scan
----

Every functional flop is a scan flop, and shift is the only test mode. The
chains, their ports and their clock domains are given in the chapter
Specification, section Test, and the ports in the chapter Interface, section
Top-level ports. For shift, ``scan_mode`` and ``scan_en`` are 1 and
``scan_clk`` runs at up to 100 MHz. In functional mode both must be 0. The
chains run through the partitions' segments as the top's RTL wires them, and
their lengths in run r10, from the own scan shift check, are:

.. include:: integration_scan.inc

Registers
---------

The register map and the four-phase transfer on the register port are given
in the chapter Interface, sections Register port and Registers. The
elastic-buffer occupancy is read in ``PORT_PEAK``, as the write side sees it
(the words that the full rule judges), and the words lost to the full rule in
``PORT_DROPPED``.

Reports
-------

``make reports REPORT_RUN=<run>`` writes these tables into ``build/reports/``
from sessions on the final layouts, and fails on a missing input, a missing
section or a line that it cannot read. The IR figures are read from the
sign-off command's whole runs in ``build/signoff`` (``REPORT_SIGNOFF``), and
only for the routed layout whose hash they recorded. The top's run must have
taken the partitions' power from the partition's own whole run.

.. list-table::
   :header-rows: 1

   * - report
     - content
   * - ``timing.txt``
     - setup and hold at every mode and corner for each level and flat across
       the hierarchy, worst paths, the verdicts of the own flat check's
       script timed by the layout tool, and the ports' slack against their
       budgets
   * - ``clocks.txt``
     - core_clk and rx_clk insertion and skew across the hierarchy and within
       a partition
   * - ``ir.txt``
     - static drop per rail at each level and their sum
   * - ``gray.txt``
     - delay and bit-to-bit skew of the sixteen Gray pointer buses
   * - ``occupancy.txt``
     - elastic-buffer peak occupancy and dropped words of the bench's
       sustained run, with its full-rule test
   * - ``cells.txt``
     - SLVT share and utilization of each level

Estimates
---------

These figures are estimates and remain so after sign-off:

* Every timing and power figure that involves an SRAM, because the fakeram
  views are typical only. The constraints derate their arcs by 10%.
* The top's own timing and its Liberty views, because they rest on the
  partition's abstract and not on its netlist. Only the flat reports time the
  partitions from their netlists.
* Power, which depends on the bench's workload.

Open items
----------

The items below are open in run r10, each with its figure. The sign-off
command's own list of open items, ``signoff/pending``, is empty, and both
levels pass their release runs.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - Control mutants of the sign-off mutation check that survive every
       bench run (chapter Design review, section Surviving mutants). The
       check itself passes at both levels.
     - 20 of 20 control mutants caught in the partition, 18 of 20 in the
       top (run r10)
   * - The channel between the partition column and the spine holds spine
       logic, where the chapter Specification gives channels only
       repeaters, clock taps and port buffers.
     - 811 scan flops and about 1,500 gates on the placed top of run c2
