r7: the partition's memory clocks padded to its registers
==========================================================

Run r7 closes the one own check that failed on the layouts of r6: the
partition's core_clk skew. The register file's read clock is now padded
toward the registers' mean arrival in the partition's clock script, and both
levels were laid out again from the committed scripts. The partition's layout
(DEF and netlist) is the same from commit 9c68788 on, the top's from the same
commit on (commit e53dab5 changes one message number, and both layouts
rebuilt from it have the same DEF).

.. image:: pictures/fha_top_routed_r7.png

.. image:: pictures/fha_port_routed_r7.png

The partition's memory clocks
-----------------------------

The layout script hangs each memory clock pin on a copy of the leaf buffer
nearest to it, fed from that leaf's input. For the register file's read port
that leaf hung from a branch at the tree's third level
(``clknet_3_0__f_core_clk``), where the grid SRAMs' leaves hang from the
fifth and sixth. At the tree stage it stood 79.9 ps ahead of the registers' mean, and
on the routed layout of r6 at 165.3 ps against flops at 237.0 to 258.8 ps.

``pad_memory_clocks`` (commit 9c68788) now puts BUFx4f pad buffers ahead of
each memory clock pin that is more than 8 ps ahead of its clock's register
mean, one at a time, and takes a pad out again if it leaves the pin further
from the mean. The layout script's own report at the tree stage:

.. code-block:: text

   u_eb.u_buffer.u_macro/wclk (rx_clk): 0 pad buffers, +5.2 ps from the register mean 113.3 ps (was +5.2 ps)
   u_eb.u_buffer.u_macro/rclk (core_clk): 4 pad buffers, +5.9 ps from the register mean 258.4 ps (was -79.9 ps)
   u_grid.g_bank\[0\].u_ram.u_macro/clk (core_clk): 0 pad buffers, +2.5 ps from the register mean 258.4 ps (was +2.5 ps)
   u_grid.g_bank\[2\].u_ram.u_macro/clk (core_clk): 0 pad buffers, +12.0 ps from the register mean 258.4 ps (was +12.0 ps)

``make check-clocks`` on the routed partition (slow corner, no derates,
extracted):

.. list-table::
   :header-rows: 1

   * - figure
     - r6
     - r7
   * - core_clk insertion (slow)
     - 165.3 to 261.6 ps
     - 236.8 to 260.6 ps
   * - core_clk skew (slow / fast)
     - 96.3 / 56.4 ps (fail, limit 60)
     - 23.8 / 19.0 ps
   * - rx_clk skew (slow / fast)
     - 7.5 / 4.1 ps
     - 6.9 / 4.1 ps
   * - setup / hold slack (sign-off)
     - +23.6 / +13.1 ps
     - +24.6 / +12.5 ps
   * - power (sign-off)
     - 46.33 mW
     - 46.35 mW

The partition's sign-off slack, electrical and clock checks passed at the
first attempt (``--only slack,electrical,clocks``), and the record was
renewed with ``--only placement,slack,routing,power,clocks,electrical
--record``.

The clock check at the top
--------------------------

On the new layouts the top's session of ``make check-clocks`` failed with
476.9 ps of flat core_clk skew. The timer lists each partition copy's own
clock pins (``u_port*/rx_clk``, at 66 ps) as registers of every clock that
reaches the copy. The test that left them out (``is_macro``) had been taken
out in commit 7995c9d, on the belief that it did nothing since the memories
counted anyway. It is now a test on the partition's cell (commit 8781872);
the copy rows count the copies' registers as before. Flat core_clk skew is
43.1 ps at the slow corner and 53.1 ps at the fast one (limit 120 ps), with
the top's own registers at 499.7 to 521.3 ps.

The top
-------

The top's layout changed only through the partition's new views (mean
insertion 232.7 ps). The top's tree took 9 pad buffers on the spine (10 in
r6). The flow's own figures around the timing ECO (FLW-0780; shift hold
is seen with the window inputs 15 ps early):

.. code-block:: text

   before slow         setup   -42.2 ps  hold    18.9 ps
   before shift_slow   setup   384.9 ps  hold   -26.3 ps
   after slow          setup    18.4 ps  hold    28.4 ps
   after fast          setup    61.9 ps  hold    13.6 ps
   after shift_slow    setup   384.9 ps  hold   -16.8 ps
   after shift_fast    setup   499.7 ps  hold    -6.7 ps

The ECO left 105 window-input endpoints (``u_sweep.symbol_q``) with
negative shift hold in its own view, with no branch that had setup slack
for a hold cell. Sign-off and flat timing both pass them: sign-off's slack
check (``--only slack,electrical,clocks``) gave setup +15.4 ps and hold
+5.7 ps, and the flat shift session's worst hold is +9.7 ps on
``win_strobe`` to ``u_sweep.symbol_q[22]``.

The clock trunk's delay
-----------------------

Run r6 left untraced why sign-off's timer gives the core_clk trunk about
20 ps more than the flow's. The same timer (the layout tool's, slow corner,
no derates) was given the top's routed layout with each of the two
extractions in turn:

.. code-block:: text

   flow extraction:      clktrunk/Y 113.9  clktrunk_0/Y 205.9  clktrunk_0_0/Y 249.5  u_port0/core_clk 277.3 ps
   sign-off extraction:  clktrunk/Y 112.8  clktrunk_0/Y 230.6  clktrunk_0_0/Y 276.4  u_port0/core_clk 304.4 ps

The difference lies in the stage from the trunk's root to its first node
(92.0 against 117.8 ps). The two extractions of that net agree in total
(5,320 against 5,343 ohm, 66 against 72 fF, half of it coupling in each),
but sign-off's extraction describes it with 32 resistors and the flow's with
119. The difference therefore lies in how the two spread the same totals
along the net, not in the totals. The ECO's setup margin of 20 ps covers the
difference, and the flow is not changed for it.

Flat timing
-----------

``make check-flat`` (OpenSTA, one session a mode and corner, both final
netlists with every copy's parasitics) passes all four sessions on the
layouts of r7:

.. code-block:: text

   func  slow   worst setup +12.1 ps  vd_tready -> u_vout.count[0]
   func  fast   worst hold  +13.3 ps  u_port0/u_corr.u_rank...power_a_1[2] -> u_port0/u_corr.u_power.class_power[136]/SI
   shift slow   worst hold   +9.7 ps  win_strobe -> u_sweep.symbol_q[22]
   shift fast   worst hold  +13.3 ps  (the same partition path as func fast)

The reports' flat sessions (``make reports``) run the same script with the
layout tool's timer, and three of their four sessions fail, by up to 5.4 ps
(on r6 they passed and differed from ``make check-flat`` by up to 7.0 ps):

.. code-block:: text

   flat  func   fast   hold  -5.4 ps  u_vout.vd_tdata[66] -> vd_tdata[66]   (3 endpoints)
   flat  shift  slow   hold  -0.1 ps  win_strobe -> u_sweep.symbol_q[18]    (3 endpoints)
   flat  shift  fast   hold  -1.8 ps  u_vout.vd_tdata[66] -> vd_tdata[66]   (2 endpoints)

Both timers were given the same session and asked for the hold path to
``vd_tdata[66]`` at the fast corner. Their data arrivals agree to the
picosecond (347.0 ps). The output delay counts from the register at the
mean core_clk arrival, which across the hierarchy is a partition register
(``u_port0/u_corr.g_hyp[0].u_hyp.cinit[3]``). OpenSTA takes that register's
clock arrival with the early derate (305.8 ps) and no reconvergence credit,
and its clock stages repeat the launch path's to the picosecond. The layout
tool takes it with the late derate (350.8 ps) and credits 8.4 ps of common
path; each of its stages is longer by the ratio of the two derates
(1.05 / 0.95) or a little more. The layout tool's figure is the more
pessimistic one. ``make check-flat`` keeps OpenSTA, and the difference is
listed as open.

In the top's own timing the same output has +57.4 ps of hold (sign-off,
fast corner), since its reference is a register of the top at the top's
mean. The top's registers stand 14.5 ps before the partitions' at the slow
corner (507.9 against 522.4 ps) and 26.5 ps at the fast one (302.7 against
329.2 ps), which the flat reference carries into the outputs' hold.

Five layouts of the top tried to close the layout tool's flat sessions. None
is released:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - ECO setup / shift hold (flow)
     - outcome
   * - r7x
     - verdict outputs' hold window 60 ps wider in both modes, from the
       repair after the tree on; window margin 20 ps
     - +2.6 / -7.6 ps (setup -221.7 ps before the ECO)
     - the top's own setup +8.8 ps on ``u_sweep.symbol_q`` in the layout
       tool's session; not run in sign-off
   * - r7y
     - as r7x, window margin 15 ps
     - -15.2 / +1.2 ps
     - stopped: setup 33.6 ps worse than r7's in the flow
   * - r7v
     - the verdict margin in the timing ECO only
     - +18.4 / -16.8 ps
     - the same DEF as r7: the ECO's own view found no verdict output
       within the margin, so it differs from the layout tool's one-corner
       session; not traced further
   * - r7w
     - the spine aims 35 ps past the partition's view insertion (20 ps),
       10 pad buffers
     - +20.7 / -5.6 ps
     - sign-off slack, electrical and clocks pass (setup +14.3 ps, hold
       +7.4 ps); ``make check-flat`` passes; the layout tool's flat
       sessions pass but shift hold at the slow corner, -6.4 ps at the
       window inputs (13 endpoints)
   * - r7w2
     - as r7w, window margin 25 ps
     - -21.8 / +8.8 ps
     - stopped: the window's hold cells cost setup, as in r6

Layout r7w moves the miss from the verdict outputs (a functional output)
to the window inputs in shift mode, where the registers take their scan
input. It was committed (baba575) and recorded, and then taken back
(75cdba9): rebuilding the layouts for it renewed the partition's GDS, and
the partition's whole run of r7 then no longer matched its input (the
top's power fell back to 56.5 mW, the top's own share). A partition run, a
top record and a top release, about 2.3 h, did not fit. The released
layouts are those of r7.

The GDS is not repeatable
-------------------------

The GDS merge writes the time of the build into every library and
structure header. Two builds of the partition from the same DEF differ in
1,554 bytes, all in those dates, so each rebuild gives a new SHA-256 and the
sign-off command sees a whole run of that level as made on another GDS. The
DEF, the netlists and the views are repeatable. The GDS of both levels in
the build of this record is a rebuild (the partition's SHA-256 525665b1
against 92e095ba in its release run); the layouts are those of the release
runs. Writing the GDS with fixed dates is the fix, and needs new release
runs.

Own checks
----------

``make checks`` ran on the layouts of r7 twice. In the first run the top's
clock session failed as described above; ``make check-clocks`` passed after
commit 8781872. The second run, on the final scripts, passed every check
but the Gray buses of the top, which stopped before their verdict because
the reports' own Gray session was writing the same files at the time;
``make check-gray`` run alone then passed. The reports' flat and Gray
sessions (layout tool) and ``make check-flat`` and ``make check-gray``
(OpenSTA) share their output files, so the last one run is what the
reports' tables read. The reports of this record were made last, after
their sessions were removed and run again.

.. code-block:: text

   gray buses     at most 63.6 ps, 33.0 ps of skew (slow; limits 600 and 100 ps)
   SLVT share     6.75% partition, 9.02% top, 6.95% chip (limit 35%)
   utilization    partition 62.91% at the floorplan, 68.48% routed
   clock skew     core_clk 23.8 ps partition, 43.1 ps flat (slow); rx_clk 6.9 ps
   flat timing    4 sessions pass (above)
   scan shift     12 chains (452, 25,516 and 86 flops), every pattern bit out after exactly its length
   reset-x        1001 samples, 0 unknown; the run without reset fails

Gate-level runs
---------------

``make check-gatesim GATESIM_JOBS=4`` ran the twelve bench runs from seed 1
and from all ones on both final netlists of r7 together: 24 of 24 pass
(937 s to build, 1,392 s for the runs). The fault names are unchanged:
``output869`` drives ``vd_tdata[9]``, and ``_38414_`` is still the AND3
ahead of descriptor entry 5's clock gate, since the partition's netlist
before the tree is that of r6. ``make check-gatesim-faults GATESIM_JOBS=4``
(63 min) catches both:

.. code-block:: text

   fault output869 INVx2_ASAP7_75t_R: PASS gatesim fault: caught by 22 of 24 runs
   fault _38414_ OR3x1_ASAP7_75t_R: PASS gatesim fault: caught by 4 of 24 runs: test=carriers (seed 1), test=carriers (ones), test=cplane_burst (seed 1), test=cplane_burst (ones)

Surviving mutants
-----------------

A scratch copy of the top bench swept a ``PORT_PEAK`` clear over 170
moments of a fast drain, 0.5 ns apart, with mutant 92
(``u_port1.u_eb.peak_acknowledge`` inverted) applied by hand and
``u_port0`` left unmutated. At the register port's 100 MHz no bound that the
specification gives was broken, although the mutant read more than the RTL
in 103 of the clears; at 500 MHz and 1 GHz, outside the specification, it
was caught. The sweep did not go into the bench, and the mutant still
survives (chapter Design review, section Surviving mutants).

Release runs
------------

Both levels were recorded first (``--only ... --record``), the partition
with its layout, slack, clocks and power, the top with its layout, slack
and power once the partition's whole run existed. The partition's release
run took 53 min with ``-j 6``, the top's 70 min with ``-j 8``, one after
the other:

.. code-block:: text

   fha_port  PASS  record       19 of 19 items passed
   fha_port  SIGNOFF PASS fha_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   fha_port  figures: setup_slack_ns=0.024567 hold_slack_ns=0.012538 power_mw=46.354 cell_area_um2=7044.7 die_area_um2=15780
   fha_port  mutants 30 of 30, control 19 of 20; survivor 109 (control): rtl/fha_port_regs.sv:154: rst_n stuck at 1
   fha_top   PASS  record       19 of 19 items passed
   fha_top   SIGNOFF PASS fha_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   fha_top   figures: setup_slack_ns=0.015421 hold_slack_ns=0.005723 power_mw=427.39 cell_area_um2=4793.9 die_area_um2=2.0297e+05
   fha_top   slack setup/func/SS pass 0.015421 ns, win_symbol[1] to u_sweep.symbol_q[1]$_DFFE_PP_/D
   fha_top   slack hold/shift/SS pass 0.005723 ns, win_strobe to u_sweep.symbol_q[22]$_DFFE_PP_/D
   fha_top   slack hold/func/FF pass 0.006641 ns, g_spine[3].u_spine.port_rb_valid$_DFF_P_/QN to u_port3/rb_valid
   fha_top   slack output_hold/func/FF pass 0.057405 ns, u_vout.vd_tdata[66]$_DFF_P_/QN to vd_tdata[66]
   fha_top   clocks port_skew/func/SS/core_clk pass 0.0073369 ns (at most 0.0339), 0 of 171 port registers over
   fha_top   ir drop/VDD pass 1.3033 %, drop/VSS pass 1.3116 % (at most 2.5)
   fha_top   coverage lines 98.416 %, branches 97.398 %; mutants 30 of 30, control 18 of 20
   fha_top   survivor 92 (control): rtl/fha_eb.sv:189: u_port1.u_eb.peak_acknowledge inverted
   fha_top   survivor 95 (control): rtl/fha_corr_hyp.sv:118: u_port6.u_corr.new_msg_2 stuck at 1

The top's hold margin of +5.7 ps is shift hold at the window inputs at the
slow corner, the same endpoints that the flow's ECO left with negative hold
in its own view, which counts the window inputs 15 ps early. ``make views``, ``make reports REPORT_RUN=r7`` and
``make integration-tables REPORT_RUN=r7`` ran on these layouts and the two
whole runs. Besides the flat sessions above, the reports' one-corner session
of the top reads -5.4 ps of shift hold at the window inputs (slow corner,
6 endpoints) where sign-off reads +5.7 ps, and that of the partition
-7.4 ps on ``scan_out[0]`` (fast) where sign-off reads +22.6 ps.

CI
--

The CI run of the landing of r6 (commit 9858eba) passed in 1,554 s. This
landing changes the partition's clock script and the clock check; no CI
step was added. ``make ci`` from a clean clone of commit aa651d3 with an
empty HOME passed on this machine in 1,691 s, with nothing else running,
and rebuilt both routed DEFs with the SHA-256 of the release layouts
(ad099223 for the top, a450b141 for the partition).

.. code-block:: text

   route-fha_top 367 s, mutants-fha_port 843 s, check-full-rule 609 s, mutants-fha_top 1176 s,
   bench-checks 1304 s, routed-fha_port 442 s, routed-fha_top 847 s, make ci: 1691 s
