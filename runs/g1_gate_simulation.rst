g1: gate simulation from random and all-ones starts
===================================================

The sign-off gate simulation runs the twelve bench runs on the synthesized
and the final netlist of each level, from three random starts and from all
ones. At the partition's level the top's RTL is built around the partition's
netlist, and at the top's level the partitions run as RTL. Every register,
memory and uninitialised bench variable starts at the random value or at
one. This record covers the layouts of run r2, which were not rebuilt.

Cause
-----

The RTL assertions were disabled only while their reset was low
(``disable iff (rst_n !== 1'b1)``, or ``!rst_n`` in ``fha_bfp``). That reset
is the synchronized reset of the domain, the output of a register. From all
ones it reads high at the first clock edge, before any reset has reached it,
so the assertions judged state that had never been reset. In run r1 and r2
the partition's gate simulation stopped from all ones on ``requeue_spacing``
of the top's ``fha_cstore``, and the top's stopped from every start on
``a_count_range`` of ``fha_bfp``:

.. code-block:: text

   fail synth/test=workload: fails from ones: %Error: fha_cstore.sv:202: Assertion failed

The same hazard was found in three places of the benches. The top-level
bench's port processes wait on ``setup_done``, which had no initial value.
The descriptor-store unit bench took a head shown before the first reset edge
as an unsent descriptor, and the sweep unit bench counted a stray verdict
beat and partition clears from the same edges. Both unit benches failed from
all ones and from a random start.

Fix
---

Each module with assertions (``fha_bfp``, ``fha_cstore``, ``fha_desc_fifo``,
``fha_grid``) declares ``bit reset_seen = 1'b0``, and the action of the
assertion ``a_reset_seen`` sets it when its ``rst_n`` is seen low. Every
assertion is disabled while ``rst_n`` is not high or ``reset_seen`` is clear.
A declared initial value is applied after the random start, so the flag is
clear at time 0 from every start. Verilator does not run the actions of
``cover`` statements, so an assertion's action is used. Synthesis drops
assertions and their actions, and the netlists synthesized from the changed
RTL are byte-identical to those of run r2:

.. code-block:: text

   5931f5a5361eb8a7995804083f577cc3d668db75e774dae7340fbb2b0dfed263  build/synth/fha_port/synth.v
   4baf32bd265332b504ea1ea7552e4d6d66c6f179e8d3a519198c2cd957d0eaf6  build/synth/fha_top/synth.v

The placement stamps hash the netlist, not the RTL, so they did not change
and make does not redo the layouts. The routed layouts of r2 are therefore
those of the current RTL.

``setup_done`` has a declared initial value. The store's unit bench takes
heads only while ``rst_n`` is high, and the sweep's judges beats and counts
clears from the fifth edge of its first reset on. The top-level bench's
monitors already waited for ``monitor_armed``, which is set four cycles after
the resets are released.

Checks of the checks
--------------------

Each changed assertion was driven with a bad input in throwaway copies of
the unit benches (``force`` on the named signals), built by Verilator with
``--x-initial unique`` and run from all ones and from a random start. The
bad input was held for two cycles once the reset had been released, or
from time 0 with ``rst_n`` held high for two cycles before the bench's own
reset. The counts are failures of the named RTL assertion, the same from
both starts.

.. list-table::
   :header-rows: 1

   * - assertion
     - after reset, fixed RTL
     - before the first reset, fixed RTL
     - before the first reset, RTL of r2
   * - ``requeue_spacing``
     - 2, first at 13.9 ns
     - 0
     - 2, first at 0.339 ns
   * - ``commit_or_cancel``
     - 2, first at 13.9 ns
     - 0
     - 2, first at 0.339 ns
   * - ``wipe_bank_free``
     - 2, first at 13.9 ns
     - 0
     - 2, first at 0.339 ns
   * - ``a_count_range``
     - 3
     - 0
     - 2

In the last case the bfp bench's own checks, which are gated on ``rst_n``,
also fired while ``rst_n`` was held high, as they should. A stray verdict
beat forced after the reset still fails the sweep bench (``unexpected
verdict beat``), and so does a stray partition clear (``grid clear after
reset, seen 9``).

Runs
----

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make bench CORES=1``
     - all twelve runs pass, 8,139 checks in all, 0 failed
     - 14 min 34 s (34 s of runs)
   * - unit benches of ``fha_bfp``, ``fha_cstore``, ``fha_desc_fifo``,
       ``fha_grid``, ``fha_parser`` and ``fha_sweep`` in Verilator, from
       zeros, all ones and a random start
     - all pass, with the same check counts from every start
     - under 1 s a run, 11 to 49 s a build
   * - ``taskset -c 5 make synth``
     - both netlists byte-identical to r2's
     - 12 s
   * - ``make check-reset-x CORES=1``
     - ``PASS reset_x``, 0 of 1001 samples unknown after reset, and the run
       without reset fails
     - 2 s
   * - ``signoff run --only lock`` and ``--only design`` at both levels
     - pass
     - 1 s each
   * - ``signoff run --only bench -j 1 --out build/so-bench-fha_top signoff/fha_top.toml``
     - ``PASS bench 25 of 25 items passed``, bench_cycles 39542 as in r2
     - 862 s
   * - ``signoff run --only gatesim -j 3 --out build/so-gatesim-fha_port signoff/fha_port.toml``
     - ``PASS gatesim 24 of 24 items passed``, every run from seed1, seed2,
       seed3 and ones
     - 2,090 s
   * - ``signoff run --only gatesim -j 1 --out build/so-gatesim-fha_top signoff/fha_top.toml``
     - ``PASS gatesim 24 of 24 items passed``, every run from seed1, seed2,
       seed3 and ones
     - 2,313 s
   * - ``make check-gatesim GATESIM_JOBS=3``
     - ``PASS gatesim``, 24 of 24 runs (seed 1 and all ones)
     - 18 min build, 6,099 s of runs in 2,063 s, 88 to 415 s a run

Before and after, on the layouts of r2:

.. list-table::
   :header-rows: 1

   * - item
     - r2
     - g1
   * - gatesim, fha_port
     - open, all twelve runs stop from all ones at time 0
     - pass, 24 of 24 items, 96 runs
   * - gatesim, fha_top
     - open, every run stops from every start at time 0
     - pass, 24 of 24 items, 96 runs
   * - own gate-level check, runs on both final netlists
     - workload only, seed 1 and all ones
     - all twelve runs, seed 1 and all ones, 24 passes

Netlist faults
--------------

The own gate-level check had caught an inverted output buffer of
``vd_tdata[9]`` and missed an AND changed to an OR in the partition's
descriptor FIFO, with the workload run alone. Which AND had been changed was
not recorded, so the fault is taken again as the clock-gate enable of
descriptor entry 5, the AND3 ``_37967_`` of the routed partition netlist of
r2. Traced back to the registers, its inputs are ``wp[0] & ~wp[1]``,
``wp[2] & ~wp[3]`` and ``~wp[4] & ~full & desc_valid`` (``wp`` is
``write_pointer``), which together decode an append at entry 5. Both faults
are named in ``make check-gatesim-faults``, so that they can be repeated.

As an OR3, the enable loads entry 5 from the parser's descriptor register
whenever ``wp[1:0]`` is 1, ``wp[3:2]`` is 1 or a descriptor is appended below
entry 16. An unread descriptor in entry 5 is then overwritten by the next one
of the same C-plane message. The fault is reachable. The bench on the RTL,
with the same function in place of entry 5's enable in a throwaway copy,
fails two runs and passes the other ten, the workload run among them:

.. code-block:: text

   FAIL +test=carriers: CHECK FAILED at 16083.855 ns, core cycle 23722: sweep 1e2002 block 114 port 1: verdict 0000, expected 8000
   FAIL +test=cplane_burst: CHECK FAILED at 4128.003 ns, core cycle 6088: sweep 800001 block 5 port 0: verdict 0000, expected 8000

On the netlists, ``make check-gatesim GATESIM_FAULT=_37967_=OR3x1_ASAP7_75t_R``
with the runs ``carriers``, ``cplane_burst`` and ``workload`` from all ones
(build 1,194 s, runs 368 s) gave the same two failures at the same cycles,
and the workload run passed again:

.. code-block:: text

   test=workload            ones     pass            367.6
   test=carriers            ones     FAIL            213.3
   test=cplane_burst        ones     FAIL             53.3
   PASS gatesim fault: caught by 2 of 3 runs: test=carriers (ones), test=cplane_burst (ones)

The existing runs catch the fault, so no test was added. It survives the
workload run alone, which was all that had been run before. The inverted
``vd_tdata[9]`` buffer was not run again here.

Open
----

* The whole sign-off runs of both levels have not been repeated on this RTL,
  so ``fha_top:levels`` stays in the pending list. It reads the partition's
  whole run of r2, which failed on gate simulation.
* The own check ran from seed 1 and all ones only. The sign-off's gate
  simulation covers three random starts.
* A run of the own check takes 88 to 415 s, much longer than the sign-off's
  gate simulation needs for the same run. The cause was not looked into.
* The synthesis tool's lint now warns about the four ``a_reset_seen``
  assertions, because an action that writes a variable cannot be built.
  This is intended, and the lint still passes.
* The fault names in ``make check-gatesim-faults`` are those of the routed
  netlists of r2, and a new layout renames the cells.
