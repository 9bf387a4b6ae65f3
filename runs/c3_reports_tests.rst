c3: the hand-off reports of r9, and bench steps for a cut frame's last beat and numPrbu = 0
==========================================================================================

Run c3 reads the two timing summaries of ``make reports REPORT_RUN=r9`` that
failed in run r9, mends their cause in the own sessions, and completes the
reports and the generated tables of the chapter Integration. It also adds
the bench steps that catch control mutant 96 of the top's mutation check
and that cover numPrbu = 0 from a later startPrbu. The layouts are those of
r9 (partition DEF b02f9e22, GDS c3d62a6d; top DEF 750c7025, GDS a1af78d7);
no input of the layout changed. The own sessions' fix is commit 481f05c,
the bench steps commit c379978.

The two failing timing summaries
--------------------------------

The top's own summaries read, on the layouts of r9:

.. code-block:: text

   func  slow  setup  -9.1 ps  win_symbol[20] -> u_sweep.symbol_q[20]   (sign-off: +3.6 ps)
                      -7.4 ps  vd_tready -> u_vout.count[1]
   shift fast  hold   -6.8 ps  vd_tready -> u_vout.outstanding[3]       (sign-off: +2.7 ps)
                      -3.5 ps  win_symbol[13] -> u_sweep.symbol_q[13]

Every failing path starts at an input port. The constraints set each port
budget against the layout's mean clock arrival (``at_mean_arrival``), which
they ask the timer for as they are read. The own sessions read the
constraints first and the SPEF after, so that arrival came from a network
without wire parasitics. Sign-off reads the SPEF first. A probe session on
the top's routed database, func mode, slow corner, read the same three port
paths in both orders:

.. code-block:: text

   order                 launch of the input delay          win_symbol[20]  vd_tready  win_symbol[13]
   constraints, SPEF     908.1 ps, no reference register    -9.1 ps         -7.4 ps    +19.1 ps
   SPEF, constraints     890.7 ps (u_vout.entry[209]/CLK)   +8.4 ps         +10.1 ps   +36.5 ps

Both loaders (``scripts/check_setup.tcl`` and ``scripts/flat_load.tcl``) now
read the parasitics first and again after the constraints, as sign-off does.
The remaining gap to sign-off's figures (+8.4 against +3.6 ps) is the SPEF:
the own sessions read the flow's extraction, sign-off its own.

The flow's own stages also read the constraints before their parasitics
(``flow/lib/repair_after_tree.tcl`` reads the SDC and then estimates
parasitics), so the layout's repair saw the later launch. They were not
changed, since that would lay out both levels again.

``make views`` did not redo the written netlists and constraints when their
session scripts changed; they now depend on them. Written again with the
new loader, the top's hand-off constraints
(``build/views/fha_top/fha_top.func.sdc``) take every core_clk port budget
against ``u_vout.entry[209]$_DFFE_PP_/CLK``, the register of the probe
session above (sign-off's release run, on its own extraction, took
``u_vout.entry[790]``); those of r9 named the clock pin of an SRAM,
``u_map.g_bank[3].u_ram.u_macro/clk``. The cfg_clk budgets take
``u_regif.hold_wdata[25]``, and the partition's take
``u_desc_fifo.g_entry[4].value[25]`` (core_clk) and ``u_eb.marks[63][1]``
(rx_clk).

Reports
-------

``make reports REPORT_RUN=r9`` then ran to its end: every timing summary
passes, its workload and errors bench runs pass, and all six tables were
written. From ``build/reports/timing.txt``:

.. code-block:: text

   scope     mode   corner        setup   setup_tns  failing       hold   hold_tns  failing  endpoints
   fha_port  func   slow           40.3         0.0        0       29.1        0.0        0      19030
   fha_port  shift  fast          358.5         0.0        0       12.1        0.0        0      19030
   fha_top   func   slow            8.4         0.0        0       26.7        0.0        0      14606
   fha_top   func   fast          137.1         0.0        0       13.8        0.0        0      14606
   fha_top   shift  fast          500.5         0.0        0        1.0        0.0        0      14606
   flat      func   slow            8.8         0.0        0       26.7        0.0        0     164254
   flat      shift  slow          127.7         0.0        0        2.2        0.0        0     164254
   clocks with failing endpoints
     none

The worst hold of all eighteen sessions is +1.0 ps, the top's shift mode at
the fast corner (``vd_tready`` to ``u_vout.outstanding[3]``), the path that
sign-off reads at +2.7 ps. ``make integration-tables REPORT_RUN=r9`` wrote
the clock, port, IR, scan and pin tables of the chapter Integration from
these sessions and the release runs of r9 (commit 29719c3).

``make checks`` on the layouts of r9 with the new loaders passed every
check. The flat timing of OpenSTA moved with the port budgets:

.. code-block:: text

   flat timing    func slow setup +7.9 ps (win_symbol[20]), func fast hold +13.3 ps,
                  shift slow hold +4.5 ps (win_strobe -> u_sweep.symbol_q[22]), shift fast hold +13.4 ps
                  (r9 before the fix: +8.6 ps setup, +12.6 ps hold in shift at the slow corner)
   gray buses     at most 64.5 ps, 30.5 ps of skew (slow)
   SLVT share     9.50% partition, 8.61% top, 9.42% chip
   clock skew     core_clk 48.4 ps flat (slow), 34.6 ps in a partition
   scan shift     12 chains pass
   reset-x        no control output unknown after reset; the run without reset fails

Bench
-----

Control mutant 96 of the top's check in r9 inverts ``short_frame &&
pl_free`` where ``u_port4.u_parser`` sets ``pl_count``. Under it, an aborted
chunk keeps the count of the cycle before, which is the count of the bytes
that were there before the frame's last beat came, whenever the parser
waited for that beat. The step ``records ahead of a cut or an errored
beat`` cut frames 1 to 3 bytes after an RB, but on port 4 the end of that RB
never lay in the last beat, so the lost bytes held no complete element.

The errors run now waits until every port is idle and then sends on each
port a frame whose RB 10 ends in the frame's last beat, in the same eight
payload bytes as a cut 1 to 7 bytes into RB 11 (the width is the first of a
list for which such a cut exists, checked by the bench), in the first and
third window symbols. In the second symbol RB 10 is cut short by 1 to 7
bytes inside its last eight payload bytes and must get no record.

The bench was built with the mutation check's netlist of r9
(``mutated.v``, all mutants selectable) and run with no mutant and with
mutant 96:

.. code-block:: text

   no mutant    12 of 12 runs pass (errors: 252 checks, 0 failed)
   mutant 96    errors fails, the other eleven pass:
                CHECK FAILED ... sweep 28100b block 10 port 4: verdict 2000, expected e100

The frame generator and the model took numPrbu = 0 as num_rb - startPrbu
PRBs; the chapter Interface gives num_rb PRBs from startPrbu. Every
section with numPrbu = 0 started at RB 0, so no run told them apart. Both now
follow the chapter, and the carriers run's port 0 sends numPrbu = 0 from RB 3,
followed by a section for RBs 0 to 2. On a scratch copy of the RTL whose
parser takes num_rb - startPrbu PRBs, the carriers run fails (391 of 3,136
checks, the first ``sweep 145007 block 0 port 0: verdict a000, expected
400e``); with no mutant on it passes (3,136 checks).

Sign-off function checks and gate-level runs
--------------------------------------------

The sign-off command ran its function checks on commit c379978, one
``--only`` run for each level with its own output folder (``signoff run
signoff/LEVEL.toml --only bench,gatesim,coverage,mutants -j 4``). Both end in
SIGNOFF PARTIAL, which ``--only`` gives; every check that ran passed:

.. code-block:: text

   fha_port  PASS  coverage   lines 98.057 %, branches 97.148 %
   fha_port  PASS  bench      16 of 16 items (12 runs, tested through the top as fha_tb.dut.u_port0 to 7)
   fha_port  PASS  gatesim    24 of 24 items
   fha_port  PASS  mutants    30 of 30 caught, control 20 of 20
   fha_top   PASS  coverage   lines 98.381 %, branches 97.430 %
   fha_top   PASS  bench      25 of 25 items (12 runs); note: the runs took 41 s in all
   fha_top   PASS  gatesim    24 of 24 items
   fha_top   PASS  mutants    30 of 30 caught, control 18 of 20
   fha_top   96,control,caught,test=errors,"rtl/fha_parser.sv:583: 'short_frame && pl_free' inverted ..."
   fha_top   survivors 93 (u_port1.u_eb.peak_acknowledge inverted) and 97 (u_port6.u_corr.new_msg_2 stuck at 1)

The bench's twelve runs took 41 s together at both levels, over the 40 s
that the sign-off command's guidance gives (the release runs of r9 read 40
and 43 s); the command notes it and passes.

``make check-gatesim GATESIM_JOBS=4`` ran the twelve bench runs of this
bench from seed 1 and from all ones on both final netlists of r9: 24 of 24
pass (2,118 s to build, 1,820 s for the runs).
``make check-gatesim-faults`` with this bench, one fault at a time
(``GATESIM_JOBS=3``), catches both planted faults, as in r9:

.. code-block:: text

   fault output869 INVx2_ASAP7_75t_R: PASS gatesim fault: caught by 22 of 24 runs
   fault _38945_ OR3x1_ASAP7_75t_R: PASS gatesim fault: caught by 4 of 24 runs: test=carriers (seed 1),
         test=carriers (ones), test=cplane_burst (seed 1), test=cplane_burst (ones)

CI
--

CI of the landing of r9 (commit fcaa21c), the first with coverage and the
floorplan and scan check of both levels, passed in 3,606 s (60 min).

Open
----

* The top's setup margin in sign-off stays +3.6 ps (r9), on the window
  inputs; the own sessions read +8.4 ps on the flow's extraction.
* The flow's stages read the constraints before their parasitics; not
  changed, since it lays out both levels again.
* Control mutants 93 and 97 of the top survive, as in r8 and r9 (chapter
  Design review, section Surviving mutants).
* No release run was made at the commits of c3; release 1.4 remains the
  signed-off commit.
