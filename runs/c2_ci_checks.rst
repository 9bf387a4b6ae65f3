c2: coverage and the floorplan and scan check in CI
===================================================

CI ran neither the sign-off coverage check nor the floorplan and scan check,
so a landing that lowered coverage below 90%, mirrored a grid SRAM, widened
a partition channel past 12 um, moved a pin off its edge or stitched a chain
across clock domains passed CI. Both now run in CI at both levels, and the
floorplan and scan check takes every limit from a setting of the flow or a
stated target. The layouts are those of commit 85298a8, built in an empty
build folder with the same routed DEF as the release runs of r8 (partition
a450b141, top 0103f18e). The change to ``flow/flow.mk`` then rebuilt both
placements and the partition's route, with the same DEF again (placed
partition 71be561a, placed top 5e9c256a).

What the new steps read
-----------------------

.. list-table::
   :header-rows: 1

   * - CI step
     - reads
     - fails on
   * - ``coverage``
     - sign-off ``coverage`` of ``fha_port`` and then of ``fha_top``: the
       RTL and bench that each design description lists, built for
       coverage, over every bench run
     - lines or branches under 90% at either level
   * - ``flow-fha_port-check``, ``flow-fha_top-check``
     - the level's placed DEF and its LEF list (``3_place.def``,
       ``3_place.lefs``), the level's ``config.mk`` (``MAX_ROUTING_LAYER``,
       ``MACRO_ROWS_HALO_X`` and ``_Y``, ``PLACE_DENSITY``), its locked
       limits (``top_layer``, ``top_supply_layer``, the ``die_area_um2``
       goal), the outline's rules in ``flow/lib/outline.py`` (``CHANNEL``,
       ``MAX_UTILIZATION``, ``SCAN_AREA_PER_REGISTER``), the routable limit
       of ``scripts/utilization.tcl``, the scan settings of the level's
       ``setup.tcl``, the bank pin channel of the partition's
       ``floorplan.tcl`` and the partition's synthesis results
     - any item below, and any file, setting or object that it cannot find

The check's items are: die area against its goal, and the top's outline of
three times its width; the routing layer setting, pin layers and the highest
supply layer against the locked layers; utilization of the core below 75%,
cell density outside the macros within ``PLACE_DENSITY`` and, for the
partition, the synthesized netlist with scan twins within 63% of the frozen
core; the macro halos and the grid banks' pin channels free of cells; the
count, fixed status, orientation and pin face of every macro master; the
positions that the chapter Specification, section Placement of units, gives
the register file, the grid banks, the partition column and the spine
SRAMs; inner channels of at most 12 um that hold only repeaters, clock
buffers and taps; every pin's shape on the edge of its group, the fronthaul
pins at their partition's height and the verdict pins between the SRAM
stacks; and every chain traced from ``scan_in`` to ``scan_out`` with one
clock, the planned count, equal shares on one clock, lockup latches on
core_clk, no end on a synchronizer's first stage, and every scan flop on a
chain.

Change
------

The check's utilization windows (55% to 70% and 40% to 75%), its 11 um
floor on channels, the 5 um and 5% bands round mid-height and the 0.2 um
band round each edge were not derived anywhere and are gone. A macro master
that disappeared left its orientation loop empty and passed, and a missing
``scan_in`` bus gave no chain and passed. The check now counts both. The
pin face of each SRAM comes from its LEF pins in the placed orientation, so
a mirrored SRAM fails on orientation and on its face. ``flow-<level>-check``
now depends on the DEF it reads, so it runs from a clean checkout, and
``FLOW_CHECK_RESULTS`` points it at a copy with a planted fault.

The crossing entry of the elastic buffer's synchronizers in
``signoff/fha_port.toml`` named ``u_eb.read_reset_n`` and
``u_eb.write_reset_n`` under ``gated_by``, the names that the side resets
had before they became ``read_side_rst_n`` and ``write_side_rst_n``. The
clears of those synchronizers are ``write_rst_n`` and ``read_rst_n``, which
are gates and have no net of their own in the netlist. The entry now names
the registers behind them: ``u_eb.write_side_rst_n`` and
``u_eb.u_read_ack.stage2`` for ``write_rst_n``, and ``rst_n``,
``u_eb.read_side_rst_n`` and ``u_eb.u_write_ack.stage2`` for
``read_rst_n``. The top's entry names ``u_core_reset_sync.stage2`` and
``u_cfg_reset_sync.stage2``, which clear ``u_req_sync`` and ``u_ack_sync``
in the register interface, and needed no change.

``check-full-rule`` and ``trace-full-rule`` no longer pass
``+peak_every_port``.

Commands
--------

.. code-block:: text

   make route-fha_top CORES=4                       # 564 s, synthesis of both levels to the top's GDS
   make place CORES=4                               # 237 s, after the change to flow/flow.mk
   make flow-fha_port-check                         # 9 s
   make flow-fha_top-check                          # 12 s
   make coverage-fha_port                           # 1,130 s
   make coverage-fha_top                            # 1,041 s
   signoff run signoff/fha_port.toml --only crossings --out build/signoff-cdc-before -j 4   # 91 s, old names
   signoff run signoff/fha_port.toml --only crossings --out build/signoff-cdc -j 4          # 83 s, new names
   make flow-fha_port-check FLOW_CHECK_RESULTS=<folder with a planted fault>

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - fha_port
     - fha_top
   * - die area, goal
     - 15,779.6 um2, 15,780
     - 202,970.1 um2, 202,971 (260.118 x 780.300 um, 2.9998 times as
       tall)
   * - utilization of the core, limit
     - 64.2%, below 75%
     - 69.4%, below 75%
   * - cell density outside macros, ``PLACE_DENSITY``
     - 54.9%, 0.70
     - 6.8%, 0.60
   * - starting utilization, limit
     - 62.19%, 63%
     - \-
   * - channels (north to south)
     - \-
     - 15.93, seven of 11.07, 15.12 um, 12.096 um from the west edge
   * - chains and flops
     - 4: rx 452, core 3 x 2,936
     - 12: 8 rx through one partition each, core 3 x 2,028 with 8 lockup
       latches each, cfg 86
   * - floorplan and scan check
     - 21 items pass
     - 31 items pass
   * - sign-off coverage, lines and branches
     - 98.003% and 97.004% (PASS)
     - 98.416% and 97.398% (PASS)
   * - sign-off crossings
     - 7 of 7 items pass with the old names and with the new ones
     - not run

Four faults, each planted in a copy of a placed DEF, fail the check
(exit 1), each on the item that it breaks:

.. list-table::
   :header-rows: 1

   * - fault
     - failure line
   * - partition: ``u_grid.g_bank[2]`` turned from N to FN in the DEF
     - ``FAIL macro_orientation: ... {u_grid.g_bank\[2\].u_ram.u_macro MY
       FIRM} {u_grid.g_bank\[2\].u_ram.u_macro pins face east, not west}``
   * - partition: the core_clk flop ``u_corr.class_2[0]`` taken out of its
       chain and stitched behind ``u_eb.in_data[0]`` in the rx chain (odb)
     - ``FAIL chain_0: complete, 453 flops on 'core_clk rx_clk', 0 lockup
       latches, through 0 partitions``
   * - top: ``win_strobe`` moved 1 um south, off the north edge
     - ``FAIL pin_sides: 1 off their edge: {win_strobe at 200.256
       779.216}``
   * - top: ``u_port0`` moved 1.08 um north
     - ``FAIL partition_column: ... channels 14.85 12.15 11.07 ... um,
       inner ones 12.0 um at most`` (and ``keep_out``, 18 cells)

A folder without the DEF and its LEF list stops the check with
``couldn't open ".../3_place.lefs"`` (exit 1).

CI time
-------

``make ci`` was not run, because four steps of four threads would have
needed more threads than this run was given. The new steps were timed one
at a time beside other work on the machine. The floorplan and scan checks
take 9 s and 12 s, and both also pass with an empty HOME. The coverage takes
1,130 s for the partition and 1,041 s for the top, most of it one compiler
process on each coverage build.

GNU make's slot order was modelled with a makefile of sleeps, scaled 1:100,
with the step times of the clean ``make ci`` of r7 and the times above. The
step list of r8 gives 1,693 s in that model (1,691 s measured in r7). With
both coverage runs as one step and the partition's mutants and the
full-rule check held behind the layouts, the model gives 2,172 s (36 min),
and the coverage step ends last. With the two coverage steps apart and
listed after the bench checks, they took the slots that the layouts free,
and the model gave 2,453 s. Five steps at a time gave about 1,980 s in the
model, with up to 20 threads on 15 cores, and were not tried.

Open
----

* ``make ci`` from a clean clone, and CI's own time for this landing.
* Between the partition column and the spine the channel holds spine logic
  on the placed top (811 scan flops and about 1,500 gates with their left
  edge less than 12 um east of the column), and the west channel holds
  8 AO22 cells. The chapter Specification, section Floorplan, keeps every
  channel to repeaters, clock taps and port buffers. The check holds only
  the channels between partitions to that,
  and does not judge these two.
* Sign-off ``crossings`` passed with ``gated_by`` names that match nothing
  in the netlist, so its pass says nothing of those names.
* With the bench of this commit the errors run reads ``PORT_PEAK`` on
  port 3 alone, so ``check-full-rule`` reads one port until the bench reads
  every port in that run.
* The crossing check was not run on the top.
