r5: the top's release, flat timing one corner a session, the full rule traced
============================================================================

Run r5 starts with the release run of the top on the layouts of r4, which
passed. Reading flat timing one corner a session, as sign-off times each
corner, then showed a setup miss on the window inputs that the own check had
passed, and r5 changes the top's timing ECO for it. The partition is the
layout of r3 and r4, unchanged (its place stamp did not change, and its
DEF, views and GDS were not rebuilt).

.. image:: pictures/fha_top_routed_r5.png

Release run of the top on r4
----------------------------

``signoff run signoff/fha_top.toml -j 8 --release`` on commit 4c53c55 (the
layouts of r4) took 75 min and compared its figures with the record that the
whole run of r4 wrote:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fha_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing one corner a session
--------------------------------

``make check-flat`` loaded the slow and fast corners into one session. The
constraints count the port budgets from ``at_mean_arrival``, which with
several corners loaded takes one reference register for all of them: the one
nearest the mean at every corner. On the layouts of r4 the window inputs'
slow-corner setup read +11.7 ps that way, and -1.1 ps with the slow corner
alone (the reports' one-corner session had -0.7 ps). Sign-off times each
corner in a session of its own, so the check now runs four sessions, one for
each mode and corner. On r4 it fails:

.. code-block:: text

   core_clk   slow   setup        -1.1         -1.2         2     FAIL
   FAIL flat_timing func slow: 2 item(s) over their limit

The first version of the one-corner check stopped every session on
``find_timing_paths -corner slow`` (no corner of that name with one corner
loaded), and the commit after it finds paths without naming a corner.

The r3 figure that set the spine's aim and the 25 ps shift margin of the
window inputs (-12.6 ps of flat shift hold) was read with both corners in one
session too. It was not measured again, since the layout of r3 was not kept.

Window inputs in the timing ECO
-------------------------------

The failing path is ``win_strobe`` through seven repeaters and a BUFx2 of
fanout 12 into ``u_sweep.symbol_q[8]``, 228.3 ps of data path at the slow
corner. Flat timing counts the input delay from the register nearest the
mean arrival of every register, a partition register
(``u_port0/u_corr.u_rowgen.even_row[16]``, 541.2 ps with the late derate),
while the sweep registers' clock arrives at 472.5 ps with the early derate.
The flow's timing ECO counts it from the mean of the top's own registers and
read +6.5 ps after its repair, sign-off +2.8 ps, flat timing -1.1 ps.

The ECO now repairs setup a second time with the window's input delay taken
8 ps later, keeping every buffer (``-skip_buffer_removal``), and sets the
delay back before its hold rounds:

.. code-block:: text

   FLW-0791 window inputs timed 8 ps late: setup -1.7 ps, was 6.7 ps
   FLW-0792 window inputs timed as constrained again: setup 14.2 ps
   FLW-0780 after slow         setup    14.2 ps  hold    33.7 ps      (r4: 6.5, 30.6)
   FLW-0780 after shift_fast   setup   479.2 ps  hold   -17.1 ps      (r4: -15.9; seen 25 ps early)

It was judged first on a copy of the r4 top (r5a): sign-off ``slack`` passed
with +9.5 ps of setup at the slow corner (was +2.8 ps) and +1.8 ps of hold on
``vd_tready`` in shift mode at the fast corner (was +2.1 ps), and ``make
check-flat`` passed all four sessions. ``make route-fha_top`` then rebuilt
the top from the committed scripts, with the same SHA-256 for its routed DEF
and netlist as the copy.

.. list-table::
   :header-rows: 1

   * - figure
     - r4
     - r5
   * - flat func setup, slow corner
     - -1.1 ps (``win_strobe``)
     - +6.8 ps (``win_symbol[12]``)
   * - flat shift hold, slow / fast corner
     - pass / pass
     - +35.2 ps / +12.4 ps
   * - sign-off setup of the top (func, slow)
     - +2.8 ps
     - +9.5 ps
   * - sign-off hold of the top (shift, fast)
     - +2.1 ps
     - +1.8 ps

Release run of the top on r5
----------------------------

``signoff run signoff/fha_top.toml -j 8 --release`` on the layout built from
commit bcf8555 took
75 min, with the own checks and the gate-level runs beside it. It compared
its figures with the record of r4 (every one within 2%, a slack within 2% of
the period):

.. code-block:: text

   SIGNOFF PASS fha_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: setup_slack_ns=0.009528 hold_slack_ns=0.001844 power_mw=426.74 cell_area_um2=5206.6 wire_length_um=6.0935e+05
   slack setup/func/SS pass 0.009528 ns, win_strobe to u_sweep.symbol_q[20]$_DFFE_PP_/D
   slack hold/shift/FF pass 0.001844 ns, vd_tready to u_vout.count[1]$_DFFE_PP_/D
   clocks port_skew/func/SS/core_clk pass 0.018092 ns (at most 0.0339), 0 of 171 port registers over
   ir drop/VDD pass 1.2974 %, drop/VSS pass 1.3077 % (at most 2.5)
   coverage lines 98.416 %, branches 97.398 %; mutants 30 of 30, control 18 of 20
   survivor 92 (control): rtl/fha_eb.sv:183: u_port1.u_eb.peak_acknowledge inverted
   survivor 95 (control): rtl/fha_corr_hyp.sv:118: u_port6.u_corr.new_msg_2 stuck at 1

Since the slack moved, ``signoff run signoff/fha_top.toml --only
placement,routing,power,slack --record`` then renewed those checks' figures
in ``runs/signoff.csv``; the bench, size and exception figures are those of
r4, which the release run reproduced.

The hold margin of the top stays thin (+1.8 ps, was +2.1 ps): it is an input
port, ``vd_tready``, whose budget counts from the mean arrival, into the
verdict stream's count, and the ECO's rerouting moved it by 0.3 ps.

``PORT_PEAK`` after the full rule
---------------------------------

``make check-full-rule`` still fails: after the full rule on every port of
the errors run, ports 0, 2, 3, 5, 6 and 7 read 62 where the chapter
Interface says exactly 63. ``make trace-full-rule`` builds the bench with a
trace bound into every elastic buffer and prints each cut by the full rule:

.. code-block:: text

   TRACE fha_tb.dut.u_port3.u_eb.u_cut_trace at 8883000 ps: full-rule cut with 62 words held, 63 one rx_clk cycle later, read pointer moved 0
   TRACE fha_tb.dut.u_port5.u_eb.u_cut_trace at 18437000 ps: full-rule cut with 62 words held, 61 one rx_clk cycle later, read pointer moved 2
   TRACE fha_tb.dut.u_port0.u_eb.u_cut_trace at 18439000 ps: full-rule cut with 62 words held, 61 one rx_clk cycle later, read pointer moved 2
   TRACE fha_tb.dut.u_port1.u_eb.u_cut_trace at 18444000 ps: full-rule cut with 62 words held, 63 one rx_clk cycle later, read pointer moved 0
   9 cuts traced, see build/trace-full-rule/errors.log

The write side cuts a frame when a beat arrives with 62 words held: it keeps
that beat as the last word, with the error mark, and drops the rest. The
parser drains the buffer while the one-bit sections arrive, and on the six
ports that read 62 the synchronized read pointer moved by two in the cycle
in which the cut word was written, so the words held went from 62 to 61 and
the register, which keeps the largest number of words held, never saw 63.
On ports 1 and 4, and on port 3's first cut, the pointer stood still and
the buffer reached 63. The full rule judges the words held plus the beat
being kept, while ``PORT_PEAK`` samples the words held after the write.
Taking the peak from that sum would read 63 after every cut; it changes
``fha_eb`` and needs a new layout of both levels and both whole runs, which
did not fit in this run, so the miss stays listed. ``make trace-full-rule``
fails when it traces fewer than eight cuts (seen with
``TRACE_RUN=+test=registers``: 0 cuts).

Gate-level faults
-----------------

The fault names of ``make check-gatesim-faults`` belonged to the netlists of
r2. ``output869`` still drives ``vd_tdata[9]`` in r4, and the AND3 that
decodes an append at descriptor entry 5 ahead of its clock gate is
``_37673_`` there. Both faults, on the netlists of r4, are caught:

.. code-block:: text

   fault output869 INVx2_ASAP7_75t_R: build 965 s; PASS gatesim fault: caught by 22 of 24 runs
   fault _37673_ OR3x1_ASAP7_75t_R: PASS gatesim fault: caught by 4 of 24 runs: test=carriers (seed 1), test=carriers (ones), test=cplane_burst (seed 1), test=cplane_burst (ones)

``make check-gatesim-faults GATESIM_JOBS=12`` on the netlists of r5 (the
same names hold there) gave the same catches in 43 min:

.. code-block:: text

   fault output869 INVx2_ASAP7_75t_R: build 852 s; PASS gatesim fault: caught by 22 of 24 runs
   fault _37673_ OR3x1_ASAP7_75t_R: build 806 s; PASS gatesim fault: caught by 4 of 24 runs: test=carriers (seed 1), test=carriers (ones), test=cplane_burst (seed 1), test=cplane_burst (ones)

Own checks
----------

``make checks`` on the layouts of r5 passed every check in 2,031 s, beside
the top's release run: flat timing in four sessions (worst functional setup
+6.8 ps at the slow corner on ``win_symbol[12]``, worst hold +12.4 ps at the
fast corner), Gray buses (at most 61.1 ps and 28.0 ps of skew at the slow
corner), SLVT share (6.69% partition, 7.74% top, 6.79% chip), utilization
(69.97% of the top's core routed, 68.13% in the partition), clock insertion
and skew (core_clk 486.8 to 529.4 ps, 42.6 ps flat, 20.8 ps in a partition;
rx_clk 188.4 to 194.6 ps, 6.0 ps), scan shift through all twelve chains (452,
25,516 and 86 flops) and the four-state reset simulation.

``make check-gatesim GATESIM_JOBS=5`` ran the twelve bench runs from seed 1
and from all ones on both final netlists of r5 together: 24 of 24 pass (955 s
to build, 1,323 s for the runs).

``make reports REPORT_RUN=r5``, ``make views`` and ``make
integration-tables REPORT_RUN=r5`` rebuilt the reports, the views and the
integration notes' tables from the layouts of r5. The reports' flat sessions,
timed by the layout tool, pass in every mode and corner; they and ``make
check-flat``, timed by OpenSTA, differ by up to 4.9 ps on the same layout:

.. code-block:: text

   scope     mode   corner        setup   setup_tns  failing       hold   hold_tns  failing
   fha_top   func   slow           23.6         0.0        0       31.1        0.0        0
   fha_top   shift  fast          479.2         0.0        0        3.5        0.0        0
   flat      func   slow            7.4         0.0        0       28.0        0.0        0
   flat      shift  fast          354.7         0.0        0        7.5        0.0        0
   make check-flat: func slow setup +6.8, shift fast hold +12.4 (worst of every endpoint)

The one-corner sessions of the partition still give ``scan_out[0]`` -4.6 ps
(typical) and -4.1 ps (fast) of shift output hold, as in r4 and for the
reason given there; flat timing through every copy passes.

CI
--

The CI run of commit 4c53c55 (the landing of r4) passed in 2,028 s against
an aim of 30 min. ``make ci`` starts its ready steps four at a time, and
GNU make gives a freed slot to a ready step listed after the one that waits
before it (seen with a four-line makefile), so the layout chain, the
longest one, waited for slots. Three orders were timed with ``make ci`` from
a clean clone with an empty HOME on this machine, with nothing else running
(every step passed in each):

.. list-table::
   :header-rows: 1

   * - commit
     - steps
     - ``make ci``
     - where the chain waited
   * - 54824a1
     - layouts and mutation runs first in the list, layout stages as steps
     - 1,869 s
     - the top's placement waited about 650 s for the partition's mutation
       run to free a slot
   * - 5c0e84a
     - both layouts as one step (``route-fha_top``)
     - 1,848 s
     - the top's bench check took the slot that the layouts freed, and the
       top's routed checks started about 670 s later
   * - f250245
     - the bench checks of both levels as one step as well
     - 1,307 s
     - nowhere: the top's routed checks started when the layouts ended
       (378 s), and the last steps followed the partition's mutation run

Not run
-------

* ``make ci`` on the CI machine for the new step order; CI runs it on the
  landing.
* A new layout with ``PORT_PEAK`` taken from the words held plus the kept
  beat (above).
