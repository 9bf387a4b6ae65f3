s2: synthesis of the correlator and the top after the first timing fixes
========================================================================

The correlator was synthesized alone and the top with the partition as a
black box, at the slow corner with ideal clocks and the project's synthesis
settings, before and after the RTL changes that followed runs s1 and p1.

.. list-table::
   :header-rows: 1

   * - unit
     - before: cells, worst slack
     - after: cells, worst slack
     - worst path after
   * - ``fha_corr``, 8 hypotheses
     - 19,470, -151.5 ps
     - 19,869, -67.9 ps
     - ``cfg_mu`` to the c_init slot number, 15 levels
   * - ``fha_corr``, 16 hypotheses
     - 26,926, -152.4 ps
     - 27,465, -53.7 ps
     - the same, 14 levels
   * - ``fha_top`` without partitions
     - 17,710, -17.2 ps
     - 19,449, -34.0 ps
     - ``u_expand.u_desc_index``

In the correlator the jump of the pilot generator from the section's first
RB (-152 ps) now starts from registered positions and takes one cycle more,
which is hidden behind the c_init computation. The 8 x 8 byte products of
the power pipeline were split into 8 x 4 products and an add, the record's
power field takes its leading-one search and shift over two cycles, and the
subcarrier class is carried one-hot, so that each hypothesis and the class
power loop select it with an AND-OR. The record latency grew from 17 to 18
cycles.

The path from ``cfg_mu`` into the c_init slot number and the c_init partial
products (-28 ps) remain. A split version of the c_init unit reached -21.3
ps, but it added three cycles at each message start and the bench's
``errors`` run then lost a record, so it was set aside until the cause is
known. This stays open.

In the top, the register bus and the descriptor returns were given
registered hops, which removes the long-wire misses of p1 but cost 1,739
cells. The ideal-clock slack of the top alone got worse (-17.2 to -34.0
ps) on paths that were not changed (the expander's symbol index, the
verdict FIFO, a register counter). The cause was not found and is open.
Neither change has been placed yet.
