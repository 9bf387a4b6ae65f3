r1: first routed pass and whole sign-off of the partition
=========================================================

Both levels were built from a clean checkout of commit 0249f73 (synthesis,
floorplan, scan, placement, clock trees, routing, GDS and the partition's
views, six minutes in all on four threads), and ``fha_port`` was given a
whole sign-off run on that layout. The top's whole run and the own checks
followed on the same layout.

.. image:: pictures/fha_port_routed_r1.png

.. image:: pictures/fha_top_routed_r1.png

Partition
---------

The partition passed every check that judges the design: slack, clocks,
electrical, routing, DRC, LVS, IR, power, coverage and mutants. What failed
was the project's own bookkeeping. Rows of ``signoff/pending`` that no
longer matched a failure, the reset-handshake crossing entry that still
named the registers from before the synchronous reset synchronizer, and nine
unread inputs without their listed reason.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1554 s
   PASS  clocks       13 of 13 items passed, 1998 s
   PASS  electrical   13 of 13 items passed, 1553 s
   PASS  bench        16 of 16 items passed, 1710 s
   FAIL  mutants      2 of 3 items passed, 4263 s
           fail pending/*: nothing fails under the pending row fha_port:mutants: remove the row
   OPEN  gatesim      0 of 24 items passed, 3969 s
           fail synth/test=workload: fails from ones: %Error: fha_cstore.sv:202: Assertion failed

.. list-table::
   :header-rows: 1

   * - figure
     - fha_port
   * - die
     - 187.92 x 83.97 um
   * - utilization
     - 62.67% at the floorplan, 67.91% routed
   * - setup slack, slow / typical / fast
     - +25.8 / +158.3 / +200.3 ps
   * - hold slack, func fast / shift fast
     - +10.8 / +8.1 ps
   * - core_clk insertion, skew (slow)
     - 225.8 to 239.7 ps, 13.9 ps
   * - rx_clk insertion, skew (slow)
     - 114.3 to 120.2 ps, 5.9 ps
   * - IR drop
     - 0.482% against 0.5%
   * - router and deck DRC
     - 0 and 0
   * - lines, branches covered
     - 97.0%, 96.1%
   * - mutants caught, all and control
     - 86.7%, 85.0%
   * - SLVT share
     - 7.64%

Gate simulation passes every run from the three random starts but none from
all ones. The top's RTL, which the partition's bench builds around the
netlist, holds the assertion ``requeue_spacing`` in ``fha_cstore``, and from
all ones it sees both its operands set at the first clock edge, before the
two-stage reset synchronizer has passed the reset. No register can tell a
state before the first reset from one after it, so this stays open.

Top
---

On this layout the top missed setup by 10.6 ps (``win_symbol``), shift hold
by 143.6 ps (``reg_*``) and 180.9 ps (``scan_out``), port skew at the verdict
outputs (89 ps against 33.9 ps) and had ``core_rst_n`` unbuffered. The own
checks measured the cause of most of it.

.. code-block:: text

   core_clk   top            6090     295.3     466.1     386.7     170.7     FAIL
   core_clk   u_port0        8822     456.7     470.6     461.4      13.9     pass
   core_clk   flat          76666     295.3     491.5     451.7     196.2     FAIL

The stock tree balanced the partitions' clock pins against the clock path of
their timing view (164 ps), while their registers sit 222 to 240 ps behind
the pin. The verdict registers had been moved to an early branch, which the
port budgets do not reward, because they count from the mean arrival. Shift
mode clocks every root multiplexer from scan_clk through repeaters of its
own, and the repair after the tree saw only the functional constraints.

The flat view also showed that the crossing exceptions of the top never
reached the partitions' registers (rx_clk setup down to -577.8 ps in the
flat check), because the trace from a clock port stops at a partition's
boundary. The flat loader now applies the partition's own bounds to each
copy.

Fixes for the next run: a balanced core_clk trunk with one tap per
partition and the spine padded to the partitions' real insertion, the
verdict gate at the mean arrival, both modes in the repairs, port buffers
put back after the repair, and denser power grids at both levels (record
r2).

The top's whole run on this layout was stopped once it had given the
timing, clock, power and equivalence items above, because the next layout
replaced it. Its gate simulation failed every run from every start on the
RTL assertion ``a_count_range`` of ``fha_bfp`` at time 0, since the top's
gate simulation runs the partitions as RTL. The top's whole run on the
final layout is recorded in r2.
