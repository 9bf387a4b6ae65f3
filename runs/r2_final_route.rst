r2: trunk, power grids, ECO and the whole sign-off of both levels
=================================================================

Both levels were rebuilt from a clean checkout of the frozen RTL with the
core_clk trunk, the shift mode in the repairs, the denser power grids, the
corrected crossing domains and the top's timing ECO (commit 4b2ecad). Two
clean builds gave byte-identical final netlists. Each level then had a whole
sign-off run, the partition's first, and the own checks ran on the same
layouts.

.. image:: pictures/fha_top_routed_r2.png

Changes and their effect
------------------------

.. list-table::
   :header-rows: 1

   * - figure (fha_top unless named)
     - r1
     - r2
   * - setup, func, slow
     - -10.6 ps
     - +9.1 ps
   * - hold, shift, worst corner
     - -143.6 ps (``reg_wdata``)
     - +2.9 ps
   * - output hold, shift
     - -180.9 ps (``scan_out[7]``)
     - met
   * - verdict port skew, slow
     - 89.2 ps
     - 9.9 ps
   * - flat core_clk skew, slow
     - 196.2 ps
     - 63.8 ps
   * - core_clk insertion, slow
     - 295 to 492 ps
     - 483 to 547 ps
   * - IR drop, fha_port
     - 0.482%
     - 0.334%
   * - mutants, fha_port (all, control)
     - 26/30, 17/20
     - 30/30, 18/20

The partitions' clock pins now hang on a balanced trunk of three levels
beside the spine, and the spine's tree is padded to arrive level with the
registers inside the partitions, whose timing view shows a shorter clock
path (164 ps) than the registers see (222 to 240 ps). The verdict gate sits
at the mean arrival, from which the port budgets count. Loading the shift
constraints as a second mode in the repairs closed the register-bus and
scan-out hold paths. Once each partition left the crossing domains of the
top, the transport paths between the partitions and the spine gained hold
checks, and the chain links into the partitions' scan pins needed the
partition's own bound.

The ECO after routing found three SRAM wires of 250 to 330 um and the
``vd_tready`` branches short of hold in shift mode.

.. code-block:: text

   [INFO FLW-0780] before slow         setup   -66.1 ps  hold    13.8 ps
   [INFO FLW-0780] before fast         setup    19.3 ps  hold    -4.5 ps
   [INFO FLW-0780] before shift_slow   setup   376.2 ps  hold   -31.2 ps
   [INFO FLW-0780] before shift_fast   setup   492.1 ps  hold   -28.4 ps
   [INFO FLW-0783] 56 delay cells placed
   [INFO FLW-0785] 160 nets rerouted
   [INFO FLW-0780] after slow         setup    13.6 ps  hold    32.0 ps
   [INFO FLW-0780] after fast         setup   102.8 ps  hold    12.7 ps
   [INFO FLW-0780] after shift_slow   setup   376.2 ps  hold     2.0 ps
   [INFO FLW-0780] after shift_fast   setup   492.1 ps  hold     2.3 ps

Partition
---------

.. code-block:: text

   SIGNOFF FAIL fha_port (not signed off): 26 passed; failed: record; open: gatesim;
     not applicable: frozen, antenna, rebuilt, levels, goals, faults

The record item failed only on a pending row that the run itself made
obsolete by writing ``runs/signoff.csv``. Gate simulation passes from the
three random starts and stops from all ones on the top's RTL assertion at
time 0. Setup +25.0 ps, hold +11.4 ps, IR 0.334%, DRC 0, lines 98.0% and
branches 96.9%.

Top
---

The top's whole run (``signoff run signoff/fha_top.toml -j 4 --record``)
took 2 hours 31 minutes on a loaded machine, most of it in the deck DRC.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9085 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail fha_port: build/signoff/fha_port/report.json says FAIL
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row fha_top:record: remove the row
   SIGNOFF FAIL fha_top (not signed off): 25 passed; failed: record; open: gatesim, equiv, rtl, levels

The record item failed only on the pending row that the run made obsolete
by writing its figures to ``runs/signoff.csv``; the row is gone. The other
open items are the two tool rows (the partitions' scan_in pins, gate
simulation at time 0) and ``levels``, which waits for the partition's run.
Setup +9.1 ps and hold +2.9 ps at the worst mode and corner, IR drop 1.32%
(VDD) and 1.33% (VSS) at the 75 bumps of each rail, power 431.6 mW, lines
98.4% and branches 97.3%.

Mutant survivors
----------------

Three survivors of the last mutant runs have no test, because no input at
the top reaches a difference:

* top, ``fha_corr_hyp.sv:118`` (``new_msg_2`` stuck at 1): the configuration
  word changes only on the bank clock's edges, and ``new_msg_2`` follows
  those edges one cycle later anyway; the proof cuts the clock gate and so
  cannot show it;
* partition, ``fha_grid.sv:321`` (``read_zero`` never updated): slot 3 is read
  only by resynchronizing sweeps, whose verdicts the reconciler forces to
  0xFFFF, and no sweep reads during the clearing pass;
* partition, ``fha_port_regs.sv:153`` (``rst_n`` stuck at 1 on a counter):
  it differs only in the first cycle of a core reset, and every legal core
  reset lasts at least four cfg_clk periods and clears the counter later.

Own checks
----------

Gray buses (at most 68.4 ps, 48.0 ps skew), SLVT share (8.13% of the chip),
utilization, clock insertion and skew, scan shift through every chain and
the four-state reset simulation pass. Flat timing fails:

.. code-block:: text

   core_clk   slow   setup       -57.1      -2879.6       127     FAIL
   core_clk   fast   hold        -18.3       -456.6        76     FAIL
   scan_clk   fast   hold        -10.7        -65.9        23     FAIL
       -57.1  u_port0/u_regs.rb_rvalid$_SDFF_PP0_/QN -> g_spine[0].u_spine.chain_rb_rdata[27]$_DFF_P_/D
       -18.3  u_vout.vd_tdata[44]$_DFF_P_/QN -> vd_tdata[44]

The top's own run times the partitions through their views and passes
these paths, so the flat view is the stricter one here. Both misses are
open; their cause has not been traced yet.

The own gate-level simulation ran only the workload run on the two final
netlists, which passed from seed 1 and from all ones. The other eleven runs
were not run.
