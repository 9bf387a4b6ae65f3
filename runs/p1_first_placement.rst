p1: first placement of both levels
==================================

Both levels were placed at full size on the netlists of s1 (HYPOTHESES =
16), with scan flops swapped in after the floorplan, chains stitched by
location and clock gates in the netlist. Clocks were ideal.

.. image:: pictures/fha_port_placed_r1.png

.. image:: pictures/fha_top_placed_r1.png

.. list-table::
   :header-rows: 1

   * - figure
     - fha_port
     - fha_top
   * - die (um)
     - 198.72 x 88.02
     - 270.918 x 812.7
   * - placed cells
     - 45,794
     - 23,559
   * - scan flops
     - 10,577
     - 5,413
   * - utilization
     - 64.3%
     - 70.1% (partitions counted as macros)
   * - core_clk WNS / TNS (ps)
     - -2.7 / -2.7
     - -246.9 / -9,332
   * - global route overflow
     - 53 tracks on 47 edges, worst 105% above grid banks 2 and 3
     - 186 tracks on 179 edges, worst 110% beside the SRAMs
   * - early sign-off
     - PARTIAL, 5 checks pass
     - PARTIAL, 5 checks pass

The partition was sized from its netlist at 62% starting utilization with a
die three times as wide as tall, which gave 198.72 x 88.02 um instead of the
plan's 160 x 73 um, because the netlist held 42,639 cells. The top follows
from the partition's LEF.

The top missed by a wide margin on four groups of paths, all of them long
wires across the spine ending in logic:

* register-bus read-back from the spine register beside ``u_port7`` to
  ``u_regif`` at the north end, an 8-to-1 mux after 350 to 700 um (-246.9
  ps);
* the register-bus request from ``u_regif`` down to the spine registers
  (-112 ps);
* ``vd_tready`` into the output FIFO's enables (-75.7 ps, 109 endpoints);
* the descriptor returns into the store's round-robin arbiter (-44.8 ps).

The fix is in the RTL, not in the layout: registered hops down the spine
for the register bus, a register in front of the arbiter, and a ready that
drives only a clock gate. A shift-only path from a lockup latch into a
partition's scan input (-135.5 ps) is timed in the functional mode through
the abstract and needs a constraint.

The stock clock tree, tried on both levels, was unusable at the top
(957 to 1,200 ps of latency, 244 ps of skew), and the top's global-route
repair then inserted 17,888 buffers and stopped. Own clock scripts follow.
Hold, IR drop and routing were not run.
