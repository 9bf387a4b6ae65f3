f1: flat timing across the hierarchy
====================================

Run r2 left flat timing failing where the top's own run with the
partition's views passed. This run traced each difference to its cause,
changed the views, the top's clock tree and the read-back budget, and
rebuilt both levels from the same RTL.

Causes
------

The read-back setup miss and most of its padding came from the partition's
views. They were written in a session that extracted the routed layout but
never read the result, so every arc was timed on bare wires. The view's
clock path was 192 ps where the registers see 252 ps, and the read-back
output arc was up to 100 ps short. The top's own run therefore saw the
partition's outputs early for setup and early for hold, and its hold repair
put six to seven buffers (about 250 ps) on each path from a partition pin to
the spine. Timing the r2 top with views written from the routed SPEF gives
the flat figure.

.. code-block:: text

   r2 views    u_port0/core_clk (fha_port)   ->  u_port0/rb_rvalid   +178.5 ps clock path
   SPEF views  u_port0/core_clk (fha_port)   ->  u_port0/rb_rvalid   +252.1 ps clock path
   top's own run, SPEF views, r2 layout: chain_rb_rdata[27]   -57.7 ps (flat -57.1 ps)

The ``vd_tdata`` hold miss came from where the mean arrival is taken. In
flat timing the partitions' registers count too, and they are 92% of all
core_clk registers, so the output delay's reference pin was a partition
register (``u_port0/u_corr.u_power.cross_i[11]``, 348.6 ps late arrival at
the fast corner). The spine sat 31 ps ahead of the partitions (494.8 against
526 to 529 ps, slow), and the verdict registers with it (261.6 ps early
arrival). The shift-mode miss is the same path timed on scan_clk.

.. code-block:: text

   -18.3  u_vout.vd_tdata[44]$_DFF_P_/QN -> vd_tdata[44]   (func, fast)
   -10.7  u_vout.vd_tdata[44]$_DFF_P_/QN -> vd_tdata[44]   (shift, fast)

Fixes
-----

* The views are timed with ``6_final.spef``, and the views' session writes
  the partition's mean register insertion beside them.
* The top pads its spine until the spine's registers land 30 ps past that
  mean on the placement estimate, which routing turns into a level spine.
  The verdict gate is tried on the nearest branches and kept where its
  registers land nearest the mean; the branch chosen by arrival alone was
  far from the gate and put the registers 84 ps late in a first attempt.
* The chain links out of the partitions get 900 ps in the top's constraints,
  because the corrected views count the partition's tree into the link.
  Flat timing bounds a link across the boundary by the sum of both levels'
  600 ps bounds; the single 600 ps bound had failed five links in r2 too.
* The read-back outputs leave 390 ps to the top and 268 ps to the partition
  (chapter Specification, section Partition port budgets).

Results
-------

Flat timing was run with ``make check-flat-fast``, which runs the project's
flat timing script in the layout tool. On the r2 layouts it gave the same
worst slacks as the timer (-57.1 ps and -18.3 ps). Level figures are from
``signoff run --only slack,electrical``.

.. list-table::
   :header-rows: 1

   * - figure
     - r2
     - f1
   * - flat setup, func, slow
     - -57.1 ps (132 endpoints)
     - -4.6 ps (1 endpoint)
   * - flat hold, func, slow
     - met
     - met (+29.0 ps)
   * - flat setup, func, fast
     - met
     - met (+109.2 ps)
   * - flat hold, func, fast
     - -18.3 ps (76 endpoints)
     - met (+9.7 ps)
   * - flat setup, shift, slow and fast
     - met
     - met (+184.3 ps, +400.3 ps)
   * - flat hold, shift, slow
     - met (+18.3 ps)
     - -19.9 ps (19 endpoints)
   * - flat hold, shift, fast
     - -10.7 ps (23 endpoints)
     - met (+7.2 ps)
   * - core_clk mean insertion, spine / partitions, slow
     - 494.8 / 526 to 529 ps
     - 502.0 / 500 to 502 ps
   * - flat core_clk skew, slow / fast
     - 63.8 / 61.4 ps
     - 35.2 / 46.0 ps
   * - fha_port setup / hold
     - +25.0 / +11.4 ps
     - +22.0 / +12.5 ps
   * - fha_top setup / hold
     - +9.1 / +2.9 ps
     - +6.7 / -6.6 ps (shift, slow)

Open
----

* Shift-mode hold on the window inputs fails by 19.9 ps in flat timing and
  by 6.6 ps in the top's own run (``win_strobe`` to ``u_sweep.symbol_q``),
  and ``vd_tready`` misses by 1.5 ps in the top's own run at the fast
  corner. The input delay counts from a reference register whose clock path
  shares about 630 ps of scan_clk repeaters with the capture register, and
  no reconvergence credit is given between the two, so the derates take
  about 60 ps. The spine, now level with the partitions, no longer has the
  31 ps of early clock that covered this in r2, and the timing ECO finds no
  branch with functional setup slack for a delay cell.
* One path inside ``u_port2`` (``u_corr.u_rank.hold_im[19]`` to
  ``abs_im_1[13]``) misses setup by 4.6 ps in flat timing, where the
  partition alone meets it with 48.4 ps. Four wires on the path read about
  12 ps longer each in the flat session from the same SPEF. The cause was
  not found.
* The timer's own flat run (``make check-flat``) was not repeated on the f1
  layouts, and the whole sign-off runs were not repeated.
