c1: partition scan ports wired in the top's RTL
===============================================

The top's RTL tied the 32 ``scan_in`` pins of the eight partitions to 0 and
left its own 12 scan ports open. Chain stitching after the first global
placement then rewired those partition pins. The sign-off checks ``equiv``
and ``rtl`` compare the final netlist with the RTL at macro pins, and
``[[inserted]]`` can name only the top's ports, so both checks stayed open
on ``macros`` as tool rows.

Change
------

The top's RTL now wires every chain from its ``scan_in`` through the
partition segments to its ``scan_out``: rx chain p through segment 0 of
partition p, and core chain c through segment c + 1 of ``u_port0`` to
``u_port7``, with a lockup latch on core_clk (``scan_lockup``, open while
the clock is low) after each of the eight segments. The cfg chain is a
wire from ``scan_in[11]`` to ``scan_out[11]``. Synthesis may map these
latches to ``DLLx1_ASAP7_75t_R``, the cell the stitcher used before, and
the partition's synthesized netlist came out byte for byte the same, so its
place stamp did not change and the partition was not rebuilt.

The stitcher first follows every chain from ``scan_in`` as the RTL wires
it and stops on any other wiring. It then splices the top's own scan flops
in between each chain's last link and its ``scan_out``, and checks that no
partition pin has changed net. Run on the floorplan of run r2, whose RTL
still tied the pins, it stopped with
``[ERROR FLW-0754] u_port0/scan_out[1] reaches 0 lockup latches, not one``.
On the first rebuild the net left behind kept the name ``scan_out[8]``,
which sign-off's ``structure`` read as a second driver of the port
(``scan_out[8]`` to ``[10]``). That net is now renamed ``scan_tail_<chain>``.

The equivalence job no longer ties the partitions' ``scan_in`` in its copy
of the final netlist. The scan shift check also counts each chain's own
flops, latches and partition segments, and fails unless every partition
chain lies in exactly one chain of the top. A copy of the netlist in which
core chain 8 passes by ``u_port4`` failed with
``no chain passes 1 partition chains, such as u_port4 chain 1``, and the
same copy failed ``make equiv-fha_top`` (exit 1).

The new netlist placed differently, and the timing ECO stopped on a delay
cell of an earlier round, which is dont_touch (RSZ-3017). The ECO now skips
such cells, and a branch without setup slack for the delay that a hold miss
needs now takes a smaller cell, over up to six rounds.

Commands
--------

.. code-block:: text

   make route-fha_top                     # 4 min 45 s, floorplan to GDS, the same final netlist as below
   make flow-fha_top-eco flow-fha_top-gds # 1 min 7 s, the ECO and GDS again
   make check-scan                        # 5 min 10 s, both levels
   make equiv-fha_top                     # 15 s
   make check-reset-x                     # 1 s
   signoff run signoff/fha_top.toml --only equiv,rtl,logic,macros,slack --out build/so-scan -j 4   # 3 min 55 s
   signoff run signoff/fha_top.toml --only design,bench --out build/so-scan-bench -j 4             # 9 min 29 s

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (fha_top)
     - r2
     - c1
   * - partition pins rewired in the layout
     - 32
     - 0
   * - sign-off ``equiv`` and ``rtl``
     - open on ``macros`` (tool rows)
     - pass, 6 of 6 items each
   * - synthesized cells, registers
     - 19,449, 6,170
     - 19,607, 6,194 (24 lockup latches)
   * - chain lengths: rx, core, cfg
     - 435, 25,540, 86
     - 435, 25,540, 86
   * - setup, func, slow
     - +9.1 ps
     - -11.4 ps (``win_symbol[22]``)
   * - hold, func, worst corner
     - met
     - +6.2 ps (fast)
   * - hold, shift, slow / typical / fast
     - met, +2.9 ps worst
     - -22.4 / -20.8 / -18.4 ps (26 to 27 ends)
   * - hold on scan paths, shift, fast
     - met
     - +6.8 ps (SI), +55.0 ps (lockup latch D), +395.4 ps (partition
       ``scan_in``), +140.1 ps (``scan_out``)

Each core chain holds 8 x 2,939 partition flops and 2,028 of the top's, and
its eight lockup latches. The scan shift simulation passes on every chain,
each bit leaving it exactly its length of cycles later. Sign-off passes
``design`` (14 items), ``bench`` (25 items), ``structure`` (24 latches
listed), ``crossings`` and ``macros``, and the four-state reset simulation
passes.

.. code-block:: text

   [INFO FLW-0780] after slow         setup     4.8 ps  hold    16.0 ps
   [INFO FLW-0780] after fast         setup   120.8 ps  hold     1.3 ps
   [INFO FLW-0780] after shift_slow   setup   397.3 ps  hold   -27.0 ps
   [INFO FLW-0780] after shift_fast   setup   503.5 ps  hold   -19.8 ps

Open
----

Sign-off ``slack`` fails. Every scan path meets hold in shift mode, but
functional D paths from input ports do not. The shift hold misses run from
``win_strobe`` and ``win_symbol`` into ``u_sweep.symbol_q`` (21 ends) and from
``vd_tready`` into ``u_vout`` (6 ends), and the functional setup miss is
``win_symbol[22]`` into ``u_sweep.symbol_q[22]``. These branches have no
setup slack for a delay cell, so the ECO cannot pad them. Run r2 met the
same paths on its netlist, and this run did not trace the difference. Mutants,
coverage, gate simulation, flat timing, the other sign-off checks and the
whole runs were not run on this layout. New mutants in the scan wiring of
the top would show only on ``scan_out``, which no bench run reads. The
partition was not touched.
