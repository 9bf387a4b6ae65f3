r6: PORT_PEAK meets the full rule, both levels laid out again
==============================================================

Run r6 changes ``fha_eb`` so that ``PORT_PEAK`` counts the words held after
each rx_clk cycle's write, the sum that the full rule judges. The partition
and the top were then laid out again from the committed scripts, and every
miss that the new layouts showed was fixed at its cause in the scripts:
the partition's outline, its scan outputs' shift hold, the top's scan_clk
feeds, the window inputs' shift-hold margin and the top's timing ECO. The
partition's layout (DEF and netlist) is the same from commit 8d665db on;
the top's from commit 7fec88d on.

.. image:: pictures/fha_top_routed_r6.png

.. image:: pictures/fha_port_routed_r6.png

``PORT_PEAK`` after the full rule
---------------------------------

Run r5 traced the miss: on six ports the synchronized read pointer moved by
two in the rx_clk cycle in which the full rule kept its last word, so the
words held went from 62 to 61 and the peak, which sampled ``write_fill``
before the cycle's write, never saw 63. The peak now takes ``write_fill``
plus ``keep_beat`` (commit 1b2b368). ``keep_beat`` needs ``write_fill``
below 63, so the sum stays within 7 bits.

.. code-block:: text

   make bench                 pass, all twelve runs
   make check-full-rule       PASS full_rule          (failed on the RTL of r5)
   make trace-full-rule       9 cuts traced; the errors run ends BENCH PASS with PORT_PEAK read on every port
   unit bench of fha_eb       line rate: 6203 beats, peak level 1, write side peak 4; fha_eb_tb: PASS

The sustained run's peak went from 3 to 4 words (target at most 48). The
sign-off bench check renewed it in the record at both levels
(``--only bench --record``). ``make check-full-rule`` is now a CI step.

The partition
-------------

The new netlist needed 62.2% of the old core at the 62% rule of the outline
script, which widened the partition by two tracks (188.784 um): the die
areas became 15,903 um2 and 204,277 um2, past the specification's goals of
15,780 and 202,971 um2 (sign-off placement figures of the first r6 layout).
The partition now keeps the outline of RTL freeze, 435 tracks wide, and the
script stops when a netlist fills more than 63% of its core (seen to stop on
a netlist of 10,175 um2, 68.8%).

On that layout the partition's sign-off slack failed one item:

.. code-block:: text

   fail output_hold/shift/FF: -0.004851 ns (at least 0), u_eb.dropped_gray[0]$_DFFE_PP_/QN to scan_out[0]

Functional mode leaves ``scan_out`` without a hold check, so no repair saw
it; chain 0 ends on an rx_clk register, whose tree is about 80 ps shorter
than core_clk's. A delay cell (HB2xp67) now stands ahead of each of the
four ``scan_out`` port buffers (commit 8d665db). The partition's figures
were then recorded with ``--only placement,slack,routing,power,clocks,
electrical --record``: setup +23.6 ps, hold +13.1 ps, cell area 7,044 um2,
wire 232,201 um, power 46.33 mW.

The top
-------

Each attempt below rebuilt the top from the committed scripts (3 to 5 min)
and was judged with ``signoff run --only slack,electrical,clocks``. The ECO
columns are the flow's own figures after its timing ECO (FLW-0780, slow
corner setup and fast corner shift hold seen 15 to 25 ps early).

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - ECO setup / shift hold
     - sign-off
   * - r6a
     - new partition only
     - -7.3 / -11.5 ps
     - (not run) worst path a bank-select input of ``u_map``: a repeater
       left 166 um of staircase wire (short M7 and M6 pieces) of 99.6 ps
       and 300 ps of slew at the far pin
   * - r6c
     - a second repeater pass on the ECO's new extraction, from 60 ps (from
       100 ps, in r6b, it found no wire)
     - +17.0 / -11.5 ps
     - slack pass (+10.5 / +1.9 ps); clocks fail: shift port skew of the
       register interface 558.7 ps (at most 500), its scan_clk feed 17
       BUFx2 of 1.2 ns
   * - r6d
     - scan_clk feed of its own to the cfg_clk multiplexer
     - -5.6 / -12.5 ps
     - clocks pass (172.6 ps); setup -12.1 ps on ``win_symbol[0]``, the
       window paths carrying hold cells for the 25 ps shift margin
   * - r6e
     - window reference compared with the slow corner's alone
     - same as r6d
     - not run: the two references stood 0.1 ps apart
   * - r6f
     - window shift-hold margin 15 ps, was 25
     - +8.4 / -5.4 ps
     - not run: the partition's record run then showed the die areas past
       the goals
   * - r6g
     - partition outline frozen (die areas back within the goals)
     - +17.5 / -3.2 ps
     - top slack and clocks pass; flat timing fails functional setup into
       ``u_port0`` by 34.0 ps (``fh0_tvalid`` with 1.3 ns of hold buffers,
       the eight rx_clk multiplexers on one scan_clk chain)
   * - r6h
     - scan_clk feeds of their own to the eight rx_clk multiplexers; the
       partition's scan_out delay cells
     - +2.5 / 0.0 ps
     - flat functional timing passes; slew fails on two ECO slew repeaters
       (351 and 328 ps at their inputs), setup -6.7 ps on ``u_port0/rb_rvalid``
       into ``g_spine[0]``, which read +8.2 ps in the flow
   * - r6i
     - setup margin 15 ps for the whole top flow (taken back)
     - -1.8 / +0.7 ps
     - not run: worse in the flow's own figures
   * - r6l
     - second pass also on far-pin slew; the ECO's setup repair aims at
       20 ps
     - +20.5 / -2.6 ps
     - slack, electrical and clocks pass: setup +7.1 ps, hold +7.0 ps

Sign-off's timer gave the core_clk trunk about 20 ps more delay than the
flow's on the same layout: u_port0's clock pin read 287.1 ps in the flow and
307.9 ps in sign-off, most of it on the stage from the trunk's root to its
first northern node (126 ps of slew at its far end). Resistance of the
vias was suspected and ruled out: the flow's extraction already counts the
platform's via resistances, and the two extractions' resistances of 26,334
nets agree within 1.4% at the median. The cause of the trunk's difference is
not traced; the ECO's repair margin covers it.

Flat timing on r6l (``make check-flat``, one session a mode and corner)
passes all four: worst functional setup +12.7 ps (``vd_tready``, slow),
worst hold +7.1 ps (``win_strobe`` in shift mode, slow corner; +12.2 ps at
the fast corner).

Own checks
----------

The own checks ran on the layouts of r6l beside the release runs. Flat
timing, Gray buses (at most 63.9 ps and 32.2 ps of skew at the slow corner),
SLVT share (6.48% partition, 11.50% top, 6.93% chip), utilization (62.91% of
the frozen partition core at the floorplan, 68.47% routed; 69.97% of the
top's core), scan shift through all twelve chains (452, 25,516 and 86 flops)
and the four-state reset simulation pass. The clock check fails in the
partition:

.. code-block:: text

   core_clk   partition      8813     165.3     261.6     245.6      96.3     FAIL
   rx_clk     partition       452     100.0     107.5     105.6       7.5     pass
   core_clk   flat          76594     438.7     545.9     523.8     107.1     pass   (top session, slow corner)

Of the 8,813 core_clk sinks, the register file's read clock
(``u_eb.u_buffer.u_macro/rclk``) is at 165.3 ps, the flops span 237.0 to
258.8 ps and the four grid SRAMs 245.0 to 261.6 ps. The layout script hangs
each memory's clock pin on a copy of the leaf buffer nearest to it, fed from
that leaf's own input; here the nearest leaf lies in a shallower part of the
tree. In run r5 the same rule put the register file within the 20.8 ps of
that layout. The fix, padding each memory's clock toward the registers' mean
as the top pads its spine, changes the partition's tree and needs both
layouts and both release runs again, which did not fit in this run; the
item stays open. Sign-off timing of the register file's paths passes at
every corner.

Reading the check showed two faults of its own, fixed in commit 7995c9d: the
top's rows for each partition copy were judged against the top's 120 ps, so
they read pass at 96.3 ps (they now fail with the partition's own session),
and its test meant to leave the memories' clock pins out never did, since
their Liberty views do not mark them as macros. The memories count, as they
did in every earlier figure, and the comment says so.

The reports' one-corner session of the partition gives ``scan_out[0]``
-14.0 ps of shift output hold at the fast corner, where sign-off's slack of
the partition has +15.0 ps, for the reason given in run r4 (the session takes
the late derate on the core_clk reference and removes no pessimism).

Gate-level runs
---------------

``make check-gatesim GATESIM_JOBS=4`` ran the twelve bench runs from seed 1
and from all ones on both final netlists of r6 together: 24 of 24 pass
(828 s to build, 1,348 s for the runs). The fault names of ``make
check-gatesim-faults`` were renewed: ``output869`` still drives
``vd_tdata[9]``, and the AND3 ahead of descriptor entry 5's clock gate in the
partition is now ``_38414_``.

``make check-gatesim-faults GATESIM_JOBS=4`` on the netlists of r6 (57 min)
catches both faults:

.. code-block:: text

   fault output869 INVx2_ASAP7_75t_R: build 824 s; PASS gatesim fault: caught by 22 of 24 runs
   fault _38414_ OR3x1_ASAP7_75t_R: build 840 s; PASS gatesim fault: caught by 4 of 24 runs: test=carriers (seed 1), test=carriers (ones), test=cplane_burst (seed 1), test=cplane_burst (ones)

Release runs
------------

Both levels were recorded first (``--only ... --record``, the partition's
layout figures and both levels' bench peak of 4 words, then the top's power
once the partition's own whole run existed: a top power run without it read
56.5 mW, the top's own share). The partition's release run then took 49 min
with ``-j 6``, the top's 67 min with ``-j 8``, one after the other:

.. code-block:: text

   fha_port  PASS  record       19 of 19 items passed
   fha_port  SIGNOFF PASS fha_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   fha_port  figures: setup_slack_ns=0.023619 hold_slack_ns=0.013101 power_mw=46.331 cell_area_um2=7044.2 die_area_um2=15780
   fha_port  mutants 30 of 30, control 19 of 20; survivor 109 (control): rtl/fha_port_regs.sv:154: rst_n stuck at 1
   fha_top   PASS  record       19 of 19 items passed
   fha_top   SIGNOFF PASS fha_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   fha_top   figures: setup_slack_ns=0.007063 hold_slack_ns=0.006961 power_mw=427.18 cell_area_um2=4928.3 die_area_um2=2.0297e+05
   fha_top   slack setup/func/SS pass 0.007063 ns, vd_tready to u_vout.outstanding[2]$_DFFE_PP_/D
   fha_top   slack hold/shift/FF pass 0.006961 ns, g_spine[2].u_spine.port_gr_rb[6]$_DFF_P_/QN to u_port2/gr_rb[6]
   fha_top   clocks port_skew/func/SS/core_clk pass 0.015286 ns (at most 0.0339), 0 of 171 port registers over
   fha_top   ir drop/VDD pass 1.3026 %, drop/VSS pass 1.3109 % (at most 2.5)
   fha_top   coverage lines 98.416 %, branches 97.398 %; mutants 30 of 30, control 18 of 20
   fha_top   survivor 92 (control): rtl/fha_eb.sv:189: u_port1.u_eb.peak_acknowledge inverted
   fha_top   survivor 95 (control): rtl/fha_corr_hyp.sv:118: u_port6.u_corr.new_msg_2 stuck at 1

The top's hold margin is +7.0 ps (it was +1.8 ps in r5), now on an output of
the spine into ``u_port2`` at the fast corner. The surviving control
mutants are the three of earlier runs; chapter Design review, section
Surviving mutants, gives the reasons.

``make views``, ``make reports REPORT_RUN=r6`` and ``make integration-tables
REPORT_RUN=r6`` ran on these layouts and the two whole runs (IR: 1.636% and
1.635% for the two rails together).

CI
--

The CI run of commit 577adea (the landing of r5, with the reordered steps)
passed in 1,149 s, within the aim of 30 min. This landing adds the step
``check-full-rule`` (a bench build and one run). ``make ci`` from a clean
clone of commit b817f05 with an empty HOME passed on this machine in 1,579 s
(1,307 s for r5), with nothing else running. The clone rebuilt both routed
DEFs with the same SHA-256 as the layouts of the release runs (d4af9aeffed1
for the top, 9b69353e5926 for the partition).

.. code-block:: text

   route-fha_top 347 s, mutants-fha_port 812 s, check-full-rule 572 s, mutants-fha_top 1143 s,
   bench-checks 1247 s, routed-fha_port 424 s, routed-fha_top 767 s, make ci: 1579 s

The new step took the slot that the layouts freed at 347 s, so the top's
routed checks waited until a mutant run ended at 812 s; they were the last
step to end. The CI machine's time for this landing is still to be seen.

The reports' flat sessions (the layout tool's timer) and ``make
check-flat`` (OpenSTA) differ by up to 7.0 ps on these layouts (4.9 ps on
r5): functional hold at the fast corner +5.2 against +12.2 ps, shift hold at
the slow corner +2.5 against +7.1 ps, functional setup at the slow corner
+14.3 against +12.7 ps. Both pass; the cause is not traced.
