r9: five port defects repaired, and both levels laid out again
==============================================================

Run r9 lays out both levels from the RTL of commit 6bfb0fb, which repairs
five defects seen at the ports of release 1.3, and signs them off again. The
bench gained one step for each defect, and its errors run now reads
``PORT_PEAK`` on every port. CI gained the coverage of both levels and the
floorplan and scan check of both levels (run c2). The layouts were built
with ``make route-fha_top`` from commit 063480e (partition DEF b02f9e22,
GDS c3d62a6d; top DEF 750c7025, GDS a1af78d7). Later commits up to the
release changed no input of the layout.

.. image:: pictures/fha_top_routed_r9.png

The defects and their repairs
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - defect
     - cause
     - repair
   * - A resynchronizing strobe loaded the window about 300 cycles after
       it, whatever num_rb, so strobes num_rb + 40 apart were held or
       ignored and records of s + 3 were dropped.
     - Every resynchronization ran the full clearing pass (to cycle 299),
       and the sweep waited for it before loading the window.
     - The pass after a resynchronization clears only the blocks that a
       sweep at this num_rb reads, 3 ceil(num_rb / 4) words with the four
       banks together, beside the 0xFFFF sweep. The grids take the pass's
       last block from ``gr_rb`` with ``gr_clear``.
   * - A section for a symbol ahead of the window held back the sections
       behind it in the descriptor store, which were then lost.
     - The expander sent such a section back to its evaluation and kept it
       at the head of the single queue.
     - The section goes back unchanged to the tail of the store (about 9
       cycles a pass), and the expander takes the next one.
   * - Allocations and records above a lowered num_rb came back when num_rb
       was raised.
     - The sweep's clear after read covers only blocks 0 to num_rb - 1.
     - A change of ``TOP_CONFIG.num_rb`` starts the full clearing pass once
       no sweep runs (212 cycles, as after a core reset).
   * - An RB whose last element arrived before a cut or an error beat lost
       its record when its last bytes shared an 8-byte payload chunk with
       that beat.
     - An incomplete chunk was aborted whole, and the decompressor skipped
       every element with bits in it.
     - An aborted chunk carries the number of bytes ahead of the error
       beat, the frame's end and the message's end, and the decompressor
       issues every element inside them.
   * - U-plane RBs past 1023 were written as records of RB 0 and up.
     - The decompressor's 10-bit RB counter wrapped.
     - The counter stops at 1023, above any num_rb.

The store's holding register for written-back sections is now written at
the latest in the cycle of the next write-back, since a section ahead of
the window comes back after nine cycles. Its assertion states that.

Bench
-----

Each new step fails on the RTL of release 1.3 and passes on the repaired
RTL. The lines are those of the bench on release 1.3:

.. code-block:: text

   window    strobes after a resynchronization
             sweep 0a4043 block 0 left 255 + k cycles after its strobe, not 11 + k
             after strobes num_rb + 40 apart: TOP_STROBE_OVERRUN is 3, expected 2 to 2
   window    record of s + 3 after a resynchronization
             sweep 0a5001 block 5 port 0: verdict 0000, expected c0ae
             after a record of s + 3: port 0 PORT_REC_DROPPED is 1, expected 0 to 0
   window    sections ahead of the window
             sweep 00400b block 16 port 1: verdict 0000, expected 8000
             sweep 004041 block 10 port 1: verdict 0000, expected 8000
             TOP_DESC_DROPPED is 4, expected 2 to 2
   carriers  num_rb lowered and raised
             TOP_STATUS clearing bit right after a num_rb change is 0 (0x0), expected 1 (0x1)
             sweep 1d0002: port 0 differs in 2 of 273 blocks, first in block 250
             sweep 1d0004: port 0 differs in 50 of 273 blocks, first in block 200
   carriers  port 7, sections from RB 1000 to 1020
             sweep 145007 block 0 port 7: verdict c096, expected 0000
   errors    records ahead of a cut or an errored beat (24 frames)
             sweep 281009 block 5 port 0: verdict 2000, expected e102

The errors run now clears ``PORT_PEAK`` of every port before the frames of
the full rule and reads 63 on each, so sign-off's bench, the gate-level
runs, the mutants and coverage check every port, not port 3 alone. The
bench's model empties the window's symbols at a change of num_rb and counts
a strobe in the clearing pass as ignored. The unit benches of the sweep,
grid, expander, parser and decompressor follow the new behaviour, and all
six unit benches of the top and the partition that touch it pass.

Bench cycles per run, release 1.3 against the repaired RTL (the new steps
make ``window`` and ``carriers`` longer):

.. code-block:: text

   run        1.3 bench   r9
   window        21,238   26,769
   carriers      26,680   33,922
   errors        33,863   37,890
   workload      39,542   39,394

Layout
------

Both levels were laid out with the flow unchanged. The partition has 980
more synthesized cells than in r8 (36,940), from the repairs in the parser,
the decompressor and the grid, the only partition modules that changed.
Sign-off's slack check on the routed layouts:

.. code-block:: text

   fha_port  setup_slack_ns=0.046581 hold_slack_ns=0.011218   (r8: 0.024567, 0.012538)
   fha_top   setup_slack_ns=0.003592 hold_slack_ns=0.002652   (r8: 0.010257, 0.006631)
   fha_top   setup  0.0036  win_symbol[20] -> u_sweep.symbol_q[20]   (func, slow)
   fha_top   hold   0.0027  vd_tready -> u_vout.outstanding[3]      (shift, fast)
   fha_top   hold   0.0062  g_spine[2].u_spine.port_gr_rd -> u_port2  (func, fast)

The top's worst setup is again the window inputs into ``u_sweep.symbol_q``,
which carry the ECO's hold cells. The flow's own view after the ECO:

.. code-block:: text

   after slow         setup     8.9 ps  hold    26.7 ps   (r8: 14.5, 30.1)
   after fast         setup   136.5 ps  hold    13.8 ps   (r8: 61.3, 13.5)
   after shift_slow   setup   391.2 ps  hold    -0.6 ps   (r8: 385.1, -15.1)
   after shift_fast   setup   500.5 ps  hold   -10.0 ps   (r8: 499.8, -5.8)

Release runs
------------

Both levels were recorded on the new layouts (``--record``, commits b675b36
and e6d33cf; the top's power kept its figure of r8, which the release run
met within the record's 2%), then released, one whole run at a time, each
from a checkout of its commit with ``-j 8``. The partition's run took
104 min and the top's 147 min, beside the gate-level fault runs.

.. code-block:: text

   fha_port  PASS  record       19 of 19 items passed
   fha_port  SIGNOFF PASS fha_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   fha_port  figures: setup_slack_ns=0.046581 hold_slack_ns=0.011218 power_mw=46.447 cell_area_um2=7121.3
   fha_port  coverage lines 98.057 %, branches 97.148 %; mutants 30 of 30, control 20 of 20
   fha_port  ir drop/VDD 0.33386 % (at most 0.5)
   fha_top   PASS  levels       1 of 1 items passed
   fha_top   PASS  record       19 of 19 items passed
   fha_top   SIGNOFF PASS fha_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   fha_top   figures: setup_slack_ns=0.003592 hold_slack_ns=0.002652 power_mw=428.51 cell_area_um2=4937.2
   fha_top   slack setup/func/SS 0.003592 ns, win_symbol[20] to u_sweep.symbol_q[20]$_DFFE_PP_/D
   fha_top   slack hold/shift/FF 0.002652 ns, vd_tready to u_vout.outstanding[3]$_DFFE_PP_/D
   fha_top   slack hold/func/FF 0.006197 ns, g_spine[2].u_spine.port_gr_rd$_DFF_P_/QN to u_port2/gr_rd
   fha_top   clocks port_skew/func/SS/core_clk 0.0035915 ns (at most 0.0339), 0 of 171 port registers over
   fha_top   ir drop/VDD 1.3059 %, drop/VSS 1.3141 % (at most 2.5)
   fha_top   coverage lines 98.381 %, branches 97.430 %; mutants 30 of 30, control 17 of 20
   fha_top   survivors 93, 96 and 97 (control)

The bench steps above ran in both release runs, in the bench check, under
coverage, under the mutants and at gate level (24 of 24 at each level).
The top's setup margin is thinner than in r8 (+3.6 against +10.3 ps), on
the same window input paths.

Of the top's surviving control mutants, 93 (``peak_acknowledge`` inverted)
and 97 (``new_msg_2`` stuck at 1) are those of r8. Mutant 96 is new: the
condition ``short_frame && pl_free`` inverted where the parser sets
``pl_count`` for a chunk cut by the frame's end (``fha_parser.sv``, line
583). No bench step catches it yet.

Own checks
----------

``make checks`` passed every check on the layouts of r9:

.. code-block:: text

   gray buses     at most 64.5 ps, 30.5 ps of skew (slow; limits 600 and 100 ps)
   SLVT share     9.50% partition, 8.61% top, 9.42% chip (limit 35%)
   utilization    partition 63.20% at the floorplan, 69.00% routed
   clock skew     core_clk 34.6 ps partition, 48.4 ps flat (slow), 58.3 ps flat (fast)
   flat timing    4 sessions pass: setup +8.6 ps (func, slow, win_symbol[20]), hold +13.3 ps
                  (func, fast), +12.6 ps (shift, slow, win_strobe -> u_sweep.symbol_q[22]),
                  +13.4 ps (shift, fast)
   scan shift     12 chains pass
   reset-x        no control output unknown after reset; the run without reset fails

``make flow-fha_port-check`` and ``make flow-fha_top-check`` pass on the
placed layouts of r9 (every item, 12 chains traced: partition 452 and
3 x 2,948 flops, top 2,034, 2,035, 2,035 and 86).

``make check-gatesim GATESIM_JOBS=4`` ran the twelve bench runs from seed 1
and from all ones on both final netlists together: 24 of 24 pass (2,662 s
to build, 2,039 s for the runs). ``make check-gatesim-faults
GATESIM_JOBS=4`` catches both faults on the new netlists (the partition's
AND3 is now ``_38945_``):

.. code-block:: text

   fault output869 INVx2_ASAP7_75t_R: PASS gatesim fault: caught by 22 of 24 runs
   fault _38945_ OR3x1_ASAP7_75t_R: PASS gatesim fault: caught by 4 of 24 runs: test=carriers (seed 1),
         test=carriers (ones), test=cplane_burst (seed 1), test=cplane_burst (ones)

``make views`` wrote the hand-off views of both levels.

``make reports REPORT_RUN=r9`` ran after the top's release run. Its
workload and errors bench runs pass. The first six timing summaries pass and
two of the second six fail (func slow and shift fast, 2 items over their
limit each), after which the step stopped, so the later reports and the
generated tables of the chapter Integration (still those of r8) were not
made. The failing items were not yet read.

Open
----

* Two failing timing summaries of ``make reports`` and the tables not made
  (above). On r8 the
  reports' one-corner sessions read shift hold below zero at the top's
  window inputs (-3.7 ps) and the partition's ``scan_out[0]`` (-7.4 ps).
* Mutant 96 of the top's check survives and no bench step catches it yet.
* The top's setup margin is +3.6 ps, on the window inputs.
* The crossing check passed the elastic buffer's entry also with the two
  non-existent names of before (run c2); not probed further.
* The channel between the partition column and the spine holds spine logic
  (run c2), against a sentence of the chapter Specification.
* The bench times strobes by the contract of release 1.3, and its model
  lacks two rules of the chapter Interface (numPrbu = 0 from startPrbu, and
  descriptors that arrive while the window is empty).
* CI's time with the new steps is estimated, not measured.
