r10: records ahead of an rx reset, and both levels laid out again
================================================================

Run r10 lays out both levels from the RTL of commit 89d8118, whose parser
keeps the records of complete RBs in a frame cut by an rx reset, and signs
them off again. The bench gained the step that shows the defect. The
layouts were built with ``make route-fha_top`` from commit 4209883, whose
top ECO repeats its passes on long wires and far pins (partition DEF
2dc89c25, GDS 6d249184; top DEF 1e2298fc, GDS 29d64afd, the first eight
hex digits of each SHA-256). Later commits up to the release changed no
input of the layout.

.. image:: pictures/fha_top_routed_r10.png

The defect and its repair
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - defect
     - cause
     - repair
   * - A frame cut by an rx reset lost the record of a complete RB whose
       last bytes shared an 8-byte payload chunk that was still open.
     - At ``eb_abort`` the parser cleared its beat queue and went to a
       state that sent the open chunk with a count of 0, so the
       decompressor skipped every element in it.
     - At ``eb_abort`` the parser keeps the beats it holds, marks the newest
       as the frame's last and sets the fault. The frame is then parsed to
       that end as one that ends early: the open chunk carries the bytes
       that arrived (fewer than 8), complete chunks go out as usual, also
       behind a busy payload or section output, and the frame ends as
       errored. The state ``S_PAYLOAD_ABORT`` and the register ``aborted``
       are gone.

Bench
-----

The resets run ends with the new step ``records ahead of an rx reset``: at
num_rb 40 and mu 1, on every port, a frame for the oldest window symbol
(RB 0 of 2 to 15 bits, RBs 1 to 4 uncompressed, RBs 5 to 7 of 9 bits) stops
after the beat that holds the last byte of RB 5, which lies in bytes 4 to 7
of that beat. 400 cycles later each rx reset is held for eight rx_clk
periods, a frame sent after it is dropped whole by the write side, and the
strobe comes 2,000 cycles after the contract. The model requires the
records of RBs 0 to 5 and counts the frame in ``PORT_FRAMES`` and
``PORT_ERRORED``.

On the parser of release 1.4 the step fails on every port; with the
repaired parser all twelve runs pass, and ``reset_random`` passes from
seeds 1 to 25:

.. code-block:: text

   resets (RTL of release 1.4)
   CHECK FAILED at 26048.421 ns, core cycle 38419: sweep 074046 block 5 port 0: verdict 2000, expected e0a6
   ... the same for ports 1 to 7
   resets: 306 checks, 8 failed
   BENCH FAIL

   resets (RTL of 89d8118)
   resets: 306 checks, 0 failed
   BENCH PASS

The parser's unit bench counted an aborted chunk as having no good bytes. It
now counts the bytes ahead of the abort, as for a cut; with that model it
fails on the parser of release 1.4 (chunk 3498: count 0 where 4 is
expected) and passes on the repaired one, with its phase of aborts at any
beat while the correlator side is ready in 60% of cycles. That phase now
counts the aborts that meet a payload output still waiting for the
decompressor, and fails when there are none (seen with the count switched
off). Built with Verilator's ``--assert``, so that the decompressor's count
assertions run, it passes: 100 sections aborted, 58 aborts with the payload
output busy, 0 errors.

Layout
------

Both levels were laid out with the flow of commit 4209883. The partition
has 449 fewer synthesized cells than in r9 (36,491) and one flop fewer
(9,295 scan flops). Its floorplan utilization is 62.97% (r9: 63.20%), 68.47%
routed.

The first top layout of r10 (from commit 89d8118) failed sign-off's slew
limit at one pin: the ECO's second pass had put a repeater on an SRAM data
input (``u_cstore.g_bank[1]`` ``wd_in[50]``), and the router laid the wire to
it from its driver as a 128 um staircase beside the spine SRAMs, so the
repeater's input read 431 ps at the slow corner (limit 320 ps). The ECO
stopped after that pass. In commit 4209883 a pass follows as long as the
last extraction shows long wires that miss setup or far pins over 290 ps,
up to the fourth. The top was laid out again from its placement stamp; its
stages up to the ECO gave the same figures, a third pass put one repeater on
that wire and the fourth found nothing. The flow's own view after the ECO:

.. code-block:: text

   after pass 3 slow         setup     8.6 ps  hold    28.8 ps   (r9: 8.9, 26.7)
   after pass 3 fast         setup   109.3 ps  hold    13.5 ps   (r9: 136.5, 13.8)
   after pass 3 shift_slow   setup   398.9 ps  hold   -10.0 ps   (r9: 391.2, -0.6)
   after pass 3 shift_fast   setup   503.9 ps  hold    -5.3 ps   (r9: 500.5, -10.0)

The flow loads both corners at once and reads shift hold below sign-off's
one-corner sessions (r9: -10.0 ps here, +2.7 ps in sign-off).

Records
-------

Both levels were recorded on the new layouts (``--record``, commit db20dbf):

.. code-block:: text

   fha_port  setup_slack_ns=0.021517 hold_slack_ns=0.013117 power_mw=46.34 synth_cells=36491
             cell_area_um2=7043.5 wire_length_um=2.3036e+05
   fha_top   setup_slack_ns=0.011757 hold_slack_ns=0.004952 cell_area_um2=4741.7
             wire_length_um=6.0437e+05

The partition's first record run failed its power check, whose activity run
used a draft of the bench whose nested fork Verilator could not run (the
workload run stopped on a null pointer at its line 1789); the bench was
mended before its commit and the power check run again alone. A run with
``--only power`` at the top counts each ``fha_port`` only by its Liberty view
(56.68 mW in all), while the whole run counts each copy with the power of
the partition's own run, so the top's power keeps its recorded figure of
427.387 mW (56.68 + 8 x 46.34 = 427.4 mW; the release run read 427.4 mW).

Release runs
------------

Both levels were released from a checkout of commit db20dbf with ``-j 8``,
one whole run at a time, beside the own checks below. The partition's run
took 72 min and the top's 85 min.

.. code-block:: text

   fha_port  PASS  record       19 of 19 items passed
   fha_port  SIGNOFF PASS fha_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   fha_port  figures: setup_slack_ns=0.021517 hold_slack_ns=0.013117 power_mw=46.34 cell_area_um2=7043.5
   fha_port  slack setup/func/SS 0.021517 ns, u_corr.u_cinit.read_word[21]$_DFF_P_/QN to u_corr.u_cinit.partial_low[11]$_DFF_P_/D
   fha_port  slack hold/func/FF 0.013117 ns, u_corr.u_power.low_i[11]$_DFF_P_/QN to u_corr.u_rank.g_lane[1].u_lane.lg_magnitude_4[3]$_DFF_P_/SI
   fha_port  coverage lines 98.345 %, branches 97.662 %; mutants 30 of 30, control 20 of 20
   fha_port  ir drop/VDD 0.33371 %, drop/VSS 0.324 % (at most 0.5)
   fha_top   PASS  levels       1 of 1 items passed
   fha_top   PASS  record       19 of 19 items passed
   fha_top   SIGNOFF PASS fha_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   fha_top   figures: setup_slack_ns=0.011757 hold_slack_ns=0.004952 power_mw=427.4 cell_area_um2=4741.7
   fha_top   slack setup/func/SS 0.011757 ns, win_symbol[20] to u_sweep.symbol_q[20]$_DFFE_PP_/D
   fha_top   slack hold/shift/FF 0.004952 ns, vd_tready to u_vout.count[1]$_DFFE_PP_/D
   fha_top   slack hold/func/FF 0.006195 ns, g_spine[2].u_spine.port_rb_wdata[14]$_DFF_P_/QN to u_port2/rb_wdata[14]
   fha_top   clocks port_skew/func/SS/core_clk 0.015257 ns (at most 0.0339), 0 of 171 port registers over
   fha_top   ir drop/VDD 1.3029 %, drop/VSS 1.3111 % (at most 2.5)
   fha_top   coverage lines 98.555 %, branches 97.740 %; mutants 30 of 30, control 18 of 20
   fha_top   survivors 93 and 98 (control)

The partition's setup margin is thinner than in r9 (+21.5 against
+46.6 ps), now on the ``c_init`` unit's partial sums. The rtl check notes,
as in r9, that 14 of its 28,493 compare points (``u_corr.u_cinit.partial_low``)
rest on 20,000 random cycles rather than a proof.

Own checks
----------

``make checks`` passed every check on the layouts of r10:

.. code-block:: text

   gray buses     at most 60.1 ps, 25.6 ps of skew (slow; limits 600 and 100 ps)
   SLVT share     6.93% partition, 8.49% top, 7.06% chip (limit 35%)
   utilization    partition 62.97% at the floorplan, 68.47% routed
   clock skew     core_clk 35.3 ps in a partition, 59.7 ps flat (slow), 61.1 ps flat (fast);
                  insertion 491.1 to 550.7 ps (slow); rx_clk 177.8 to 228.9 ps, 4.5 ps skew
   flat timing    4 sessions pass: setup +3.4 ps (func, slow, win_symbol[20] -> u_sweep.symbol_q[20]),
                  hold +13.2 ps (func, fast), +10.7 ps (shift, slow, win_strobe -> u_sweep.symbol_q[0]),
                  +13.5 ps (shift, fast)
   scan shift     12 chains pass
   reset-x        no control output unknown after reset; the run without reset fails

``make equiv`` proves both final netlists equal to the RTL (exit 0,
with ``scan_en`` held at 0). ``make flow-fha_port-check`` and ``make
flow-fha_top-check`` pass on the placed layouts of r10 (every item, 12
chains traced: partition 452, 2,947 and 2 x 2,948 flops, top 2,034, 2,035,
2,035 and 86).

``make check-gatesim GATESIM_JOBS=3`` ran the twelve bench runs from seed 1
and from all ones on both final netlists together: 24 of 24 pass (1,927 s
to build, 2,494 s for the runs). The planted faults, each run with
``GATESIM_FAULT`` and three runs side by side, are both caught:

.. code-block:: text

   fault output869 INVx2_ASAP7_75t_R: PASS gatesim fault: caught by 22 of 24 runs
   fault _38193_ OR3x1_ASAP7_75t_R: PASS gatesim fault: caught by 4 of 24 runs: test=carriers (seed 1),
         test=carriers (ones), test=cplane_burst (seed 1), test=cplane_burst (ones)

``make views`` wrote the hand-off views of both levels. ``make reports
REPORT_RUN=r10`` passes every timing summary (18, each level and flat, both
modes, every corner) and wrote its six tables after the top's release run;
``make integration-tables REPORT_RUN=r10`` wrote the chapter Integration's
tables from them.

Mutants
-------

The top's surviving control mutants are those of r8 and r9 under new
numbers: 93 (``u_port1.u_eb.peak_acknowledge`` inverted) and 98
(``u_port6.u_corr.new_msg_2`` stuck at 1, 97 in r9). Both are described in
the chapter Design review, section Surviving mutants.

Open
----

* The two control mutants above survive; the check passes (18 of 20).
* The top's flat setup margin is +3.4 ps (``make check-flat``, func, slow)
  on the window inputs; sign-off reads +11.8 ps on the same path.
* The partition's setup margin fell from +46.6 to +21.5 ps; it is met.
* The flow's own stages still read the constraints before their
  parasitics; r10 did not change that.
* The crossing check's behaviour on unmatched ``gated_by`` names, the spine
  logic in the column-to-spine channel (run c2), the bench's strobe timing
  by the contract of release 1.3 and the model's missing window-empty
  descriptor rule stand as in run c3.
