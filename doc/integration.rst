Integration
===========

Dado-FHA is delivered as one hard block, ``fha_top``, with its eight port
partitions and 46 SRAM macros inside. The block is 232 x 696 um on the ASAP7
PDK, routes on M1 to M7 and carries its power mesh on M8 and M9. This chapter
gives what the chip needs to place, connect, time and test it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
     - corners or modes
   * - GDS
     - ``fha_top`` with the partitions merged in
     - one
   * - LEF
     - abstract of ``fha_top``: outline, pins, blockages on M1 to M7, power
       straps on M8 and M9
     - one
   * - Liberty
     - timing model of ``fha_top`` at its ports
     - slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 25 C)
   * - netlist
     - Verilog of ``fha_top`` and ``fha_port``, after routing
     - one
   * - SPEF
     - parasitics of each level
     - slow and fast
   * - SDC
     - constraints of ``fha_top``
     - functional and shift

The SRAM macros are the kit's fakeram set. They have LEF and typical-only
Liberty views and no layout, so the GDS holds no SRAM layout, and every
timing and power figure that rests on them is an estimate. Partition
abstracts (LEF and Liberty of ``fha_port`` per corner) are delivered with
the views above for flat timing at the chip level.

Ports and budgets
-----------------

The ports are described in the chapter Interface. Their side of the outline
and their delays against the clock that samples or launches them are:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - budget
   * - west
     - ``fh<p>_*``, ``rx_clk<p>``, ``rx_rst_n<p>``, p = 0 at the north to 7
       at the south, each group at its partition's height
     - rx_clk<p>
     - input delay 1.0 ns
   * - east, mid-height
     - ``vd_tdata``, ``vd_tvalid``, ``vd_tlast``
     - core_clk
     - output delay 300 ps
   * - east, mid-height
     - ``vd_tready``
     - core_clk
     - input delay 300 ps
   * - east, mid-height
     - ``core_clk``, ``core_rst_n``
     - 
     - 
   * - north
     - ``win_strobe``, ``win_symbol``
     - core_clk
     - input delay 340 ps
   * - north
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - cfg_clk
     - input delay 5 ns
   * - north
     - ``reg_ack``, ``reg_rdata``
     - cfg_clk
     - output delay 5 ns
   * - north
     - ``cfg_clk``, ``cfg_rst_n``
     - 
     - 
   * - south
     - ``scan_clk``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - scan_clk
     - shift only

Each group enters on the side given, where the registers behind it are
placed.

Clocks and resets
-----------------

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
     - used in shift mode only

The block's insertion budgets start at its clock pins: core_clk at most
650 ps and rx_clk at most 380 ps at the slow corner. The Liberty view
carries the resulting latencies to the ports. The setup uncertainty assumed
for the source is 20 ps on core_clk, 60 ps on rx_clk and 300 ps on cfg_clk
and scan_clk, and the hold uncertainty 10 ps.

Every reset is active low and may be asserted and released asynchronously.
The block synchronizes both edges on its own clocks. The minimum length of
each reset and what it clears are given in the chapter Interface, section
Resets. The resets may be applied alone or together and in any order. While
``core_rst_n`` is low, or during the 300-cycle clearing pass after it,
strobes are ignored, so the timing unit should start its strobes after that.

Window strobe
-------------

The timing unit drives ``win_strobe`` for one core_clk cycle per symbol, with
``win_symbol`` naming the symbol that closes. It must meet these rules:

* Every symbol is strobed in order. A skipped or repeated symbol
  resynchronizes the window and yields 0xFFFF verdicts for one sweep.
* Symbol s is strobed at least 600 cycles after the last fronthaul beat of
  s and the last C-plane section for s on every port.
* It is strobed at least num_rb + 40 cycles before the first beat of s + 3
  on any port.
* Strobes are at least num_rb + 40 cycles apart.

The first strobe after a reset always resynchronizes. Its sweep gives 0xFFFF
verdicts, and measurement starts with the symbol after it. At num_rb = 273
the ports may be skewed against each other by two symbol periods less
619 ns. The derivation is given in the chapter Specification, section Strobe
contract and skew.

Power
-----

The block has one supply, VDD, and ground, VSS, with no power domains or
switches. The chip grid connects to the M9 straps of the block's mesh under
VDD and VSS bump pads on a 50 um pitch for each rail. The static IR-drop
limit of 3% is shared as 0.5% inside a partition and 2.5% in the top. It
counts from the M9 feed points, and the drop of the chip grid up to those
points is outside it. The block draws about
250 mW, of which 73.6 mW are SRAM (both estimates).

Scan
----

Every functional flop is a scan flop. The block has twelve chains, which the
chip connects to its tester ports or its own chain stitching:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bit
     - chain
     - clock in shift
   * - 0 to 7
     - rx chain of port 0 to 7
     - scan_clk
   * - 8 to 10
     - core chains through the top and all partitions
     - scan_clk
   * - 11
     - cfg chain
     - scan_clk

In functional mode ``scan_mode`` and ``scan_en`` must be 0. For shift both
are 1, and the clock multiplexers at the clock roots of the block select
``scan_clk``. Shift is the only test mode: the block has no capture mode and
no compression. Chain segments of different partitions join through lockup
latches inside the block.

Sign-off status
---------------

The block is not yet signed off. The sign-off status of every level, with
the figures that are still open, is kept in the README. Figures that rest on
the typical-only SRAM views remain estimates after sign-off.
