r8: a repeatable GDS, and the top's hold repaired toward the flat view
======================================================================

Run r8 closes two items that run r7 left open. The GDS of both levels is now
written without build dates, so a rebuild gives the file that sign-off
judged. The top's timing ECO now repairs the verdict outputs and the window
strobe's branches far enough that the flat sessions of the layout tool pass
as well as those of OpenSTA. The partition's layout is that of r7 (DEF
a450b141). The top was laid out again from commit 9c6ac46 (DEF 0103f18e).

.. image:: pictures/fha_top_routed_r8.png

A repeatable GDS
----------------

The GDS merge writes the time of the build into the library header and
into every structure header. Two builds of the partition from one DEF
differed in 1,554 bytes, all in those dates, so a rebuilt level had a new
SHA-256, and the sign-off command no longer took its whole run as made on
that layout (in r7 the top's power then fell back to the top's own
56.5 mW).

The GDS stage now clears both dates after the merge
(``scripts/gds_dates.py``, commit 6508968), as KLayout writes them with its
timestamps option off. The script walks the records and stops on a short
record, a date record of the wrong length or a file without ENDLIB; cut to
its first 100 bytes, the partition's GDS stopped it with an error. With the
dates cleared, the two earlier builds of the partition are the same file
(895c53cc), KLayout reads it (260 cells, top cell ``fha_port``), and two
builds of the top in separate build folders gave the same DEF (0103f18e)
and the same GDS (c8a52497). The partition's release run below judged GDS
895c53cc, the file that a rebuild gives.

The flat view's hold at the top
-------------------------------

On the layouts of r7, three of the four flat sessions of the layout tool
failed on hold, while ``make check-flat`` (OpenSTA) passed them:

.. code-block:: text

   func   fast  hold  -5.4 ps  u_vout.vd_tdata[66] -> vd_tdata[66]   (3 endpoints)
   shift  fast  hold  -1.8 ps  u_vout.vd_tdata[66] -> vd_tdata[66]   (2 endpoints)
   shift  slow  hold  -0.1 ps  win_strobe -> u_sweep.symbol_q[18]    (3 endpoints)

Both failures have the same cause. Ports are timed against the register
nearest the mean clock arrival, and across the hierarchy that is a
partition register, which the tree reaches later than the top's own
registers. Neither timer gives an input delay reconvergence credit for the
common part of the two clock paths (``clock reconvergence pessimism 0.0``
in both reports), and the layout tool takes the reference register's clock
late for an output's hold check. The top's own timing, against its own
registers, sees none of this: ``vd_tdata[66]`` read +56.3 ps at the fast
corner in a one-corner session of the top and -5.4 ps flat.

Verdict outputs. The ECO's hold rounds now ask for the verdict outputs on
their own and hold them to 70 ps, the flat difference of 61.7 ps with some
room. The outputs had over 70 ps of setup slack at the slow corner. The
query is separate because over 10,000 hold ends of the clock group lie
under 70 ps, so a query of the whole group at that margin missed all but
one output. The outputs took 120 delay cells.

Window strobe. The ECO's view had the strobe's branches into
``u_sweep.symbol_q`` short of shift hold at the slow corner by up to 16 ps
(with the 15 ps window margin), with about 50 ps of setup slack at the
branch pins (53.4 ps at that of ``symbol_q[23]``). One HB1 delay cell
there left less than the ECO's 20 ps setup reserve, and was taken out
again. The ECO now tries a BUFx2 last, before
it gives a branch up. The two cells delay alike, and the buffer leaves a
sharper edge (the ECO's cells of this layout, one-corner sessions):

.. code-block:: text

   cell       count  delay, fast (median/max)  delay, slow (median/max)  output slew, slow (median/max)
   BUFx2         18  16.7 / 19.8 ps            32.7 / 38.1 ps            15.4 / 23.3 ps
   HB1xp67      140  15.9 / 25.2 ps            34.5 / 53.2 ps            19.7 / 57.7 ps

All 18 buffers sit on branches into ``u_sweep.symbol_q`` and
``u_sweep.strobe_q``.

The flow's own figures around the ECO (shift hold with the window inputs
15 ps early):

.. code-block:: text

   before slow         setup   -42.2 ps  hold    18.9 ps
   before shift_slow   setup   384.9 ps  hold   -26.3 ps
   after slow          setup    14.5 ps  hold    30.1 ps   (r7: 18.4, 28.4)
   after fast          setup    61.3 ps  hold    13.5 ps   (r7: 61.9, 13.6)
   after shift_slow    setup   385.1 ps  hold   -15.1 ps   (r7: 384.9, -16.8)
   after shift_fast    setup   499.8 ps  hold    -5.8 ps   (r7: 499.7, -6.7)
   delay cells         160 (120 on verdict outputs, 18 BUFx2)   (r7: 20)

A further change was tried and not kept: where the worst hold path to an
end had no branch with setup slack, the ECO also tried the end's other
failing paths. It placed two more cells and left
``win_strobe -> u_sweep.symbol_q[19]`` where it was (-3.8 against -3.7 ps
in a one-corner session).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r7
     - r8
   * - flat, layout tool: func slow setup
     - pass (figure not kept)
     - +10.8 ps
   * - flat, layout tool: func fast hold
     - -5.4 ps (fail)
     - +11.0 ps (``vd_tlast``)
   * - flat, layout tool: shift slow hold
     - -0.1 ps (fail)
     - +1.6 ps (``win_strobe -> u_sweep.symbol_q[19]``)
   * - flat, layout tool: shift fast hold
     - -1.8 ps (fail)
     - +13.3 ps (a partition path)
   * - ``make check-flat`` (OpenSTA): worst setup and hold
     - +12.1 / +9.7 ps
     - +10.3 / +11.6 ps
   * - sign-off setup (func, slow)
     - +15.4 ps (``win_symbol[1]``)
     - +10.3 ps (``win_strobe -> u_sweep.symbol_q[23]``)
   * - sign-off hold
     - +5.7 ps (shift, slow, window)
     - +6.6 ps (func, fast); window +7.6 ps (shift, slow)
   * - one-corner session of the top, shift slow hold
     - -5.4 ps
     - -3.7 ps (1 endpoint; r7: 6 endpoints)

The window's setup at the slow corner is now the top's worst setup in
sign-off and in both flat views, since its strobe branches carry the new
buffers. The flat sessions of the layout tool above are those that
``make reports`` runs (``make check-flat`` with the layout tool); their
output files are now their own (``report_flat_*``, ``report_gray_*``,
commit a9eb9e6), so they no longer overwrite those of ``make check-flat``
and ``make check-gray``.

Release runs
------------

The partition's figures did not change with its GDS, so its record of r7
stood. The top was recorded on its new layout once the partition's whole
run existed (``--only placement,slack,routing,power,clocks,electrical
--record``, commit 71cbf83), and then released. The partition's release run
took 42 min with ``-j 8``, the top's 69 min with ``-j 8``, one after the
other, each from a checkout of its commit:

.. code-block:: text

   fha_port  PASS  record       19 of 19 items passed
   fha_port  SIGNOFF PASS fha_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   fha_port  figures: setup_slack_ns=0.024567 hold_slack_ns=0.012538 power_mw=46.354 cell_area_um2=7044.7
   fha_port  GDS judged: 895c53cc (the rebuilt file)
   fha_top   PASS  levels       1 of 1 items passed
   fha_top   PASS  record       19 of 19 items passed
   fha_top   SIGNOFF PASS fha_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   fha_top   figures: setup_slack_ns=0.010257 hold_slack_ns=0.006631 power_mw=427.39 cell_area_um2=4802
   fha_top   slack setup/func/SS 0.010257 ns, win_strobe to u_sweep.symbol_q[23]$_DFFE_PP_/D
   fha_top   slack hold/shift/SS 0.007625 ns, win_strobe to u_sweep.symbol_q[19]$_DFFE_PP_/D
   fha_top   slack hold/func/FF 0.006631 ns, g_spine[3].u_spine.port_rb_valid$_DFF_P_/QN to u_port3/rb_valid
   fha_top   slack output_hold/func/FF 0.072275 ns, u_vout.vd_tlast$_DFFE_PP_/QN to vd_tlast
   fha_top   slack output_setup/func/SS 0.10198 ns, u_vout.vd_tvalid$_DFFE_PP_/QN to vd_tvalid
   fha_top   clocks port_skew/func/SS/core_clk 0.0073114 ns (at most 0.0339), 0 of 171 port registers over
   fha_top   ir drop/VDD 1.3033 %, drop/VSS 1.3116 % (at most 2.5)
   fha_top   coverage lines 98.416 %, branches 97.398 %; mutants 30 of 30, control 18 of 20
   fha_top   survivors 92 and 95 (control), as in r7
   fha_top   GDS judged: c8a52497

The top's worst hold is now the partition output ``rb_valid`` at the fast
corner (+6.6 ps, as in r7), and the window's shift hold went from +5.7 to
+7.6 ps. The verdict outputs' hold at the fast corner rose from +57.4 to
+72.3 ps, and their setup keeps +102.0 ps.

Own checks
----------

``make checks`` ran once on the layouts of r8, beside the top's release
run, and passed every check (30 min):

.. code-block:: text

   gray buses     at most 63.6 ps, 33.0 ps of skew (slow; limits 600 and 100 ps)
   SLVT share     6.75% partition, 8.99% top, 6.94% chip (limit 35%)
   utilization    partition 62.91% at the floorplan, 68.48% routed
   clock skew     core_clk 23.8 ps partition, 43.2 ps flat (slow), 53.1 ps flat (fast)
   flat timing    4 sessions pass: setup +10.3 ps (func, slow), hold +13.3 ps (func, fast),
                  +11.6 ps (shift, slow, win_strobe -> u_sweep.symbol_q[19]), +13.3 ps (shift, fast)
   scan shift     12 chains pass
   reset-x        no control output unknown after reset; the run without reset fails

``make check-gatesim GATESIM_JOBS=4`` ran the twelve bench runs from seed 1
and from all ones on both final netlists together: 24 of 24 pass (914 s to
build, 1,388 s for the runs). ``make check-gatesim-faults GATESIM_JOBS=6``
(54 min) catches both faults on the new netlists, by the same runs as in r7:

.. code-block:: text

   fault output869 INVx2_ASAP7_75t_R: PASS gatesim fault: caught by 22 of 24 runs
   fault _38414_ OR3x1_ASAP7_75t_R: PASS gatesim fault: caught by 4 of 24 runs: test=carriers (seed 1), test=carriers (ones), test=cplane_burst (seed 1), test=cplane_burst (ones)

``make reports REPORT_RUN=r8`` ran after ``make checks``. Its four flat
sessions pass (above). Its one-corner sessions fail in two places, both
listed as open: the top at the slow corner in shift mode (-3.7 ps,
``win_strobe`` to ``u_sweep.symbol_q[19]``, 1 endpoint) and the partition
at the fast corner in shift mode (-7.4 ps, ``u_eb.dropped_gray[0]`` to
``scan_out[0]``, as in r7).

Open
----

* The reports' one-corner sessions (layout tool) read shift hold below
  zero at the top's window inputs (-3.7 ps, sign-off +7.6 ps) and at the
  partition's ``scan_out[0]`` (-7.4 ps, sign-off +22.6 ps). These sessions
  take the reference register's clock late and give an input delay no
  reconvergence credit. The ECO's own view of the window inputs
  (``after shift_slow ... hold -15.1 ps`` with the 15 ps window margin)
  keeps ``u_sweep.symbol_q[19]`` short too: its strobe branch (the OAI pin
  ``remap12207/B1``) kept no cell, since with even a BUFx2 there the pin had
  18.2 ps of setup slack, under the ECO's 20 ps reserve.
* Three control mutants survive every bench run (109 in the partition,
  92 and 95 in the top), as in r7; the bench did not change.

CI
--

The CI run of the landing of r7 (commit 7dbe57e) passed in 1,725 s. This
landing adds no CI step; its GDS stage runs one more script (4 s on the
partition's GDS). ``make ci CI_JOBS=2`` from a clean clone of commit 71cbf83
with an empty HOME passed on this machine in 3,264 s, two steps at a time
and beside the gate-level fault runs, so its time says nothing of CI's. It
rebuilt both levels' DEF and GDS byte for byte as released (partition
a450b141 and 895c53cc, top 0103f18e and c8a52497).
