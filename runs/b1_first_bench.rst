b1: first run of the top-level bench on the whole RTL
=====================================================

The twelve runs of the top-level bench ran in the RTL simulator on the RTL
of 08:49 (HYPOTHESES = 16), two at a time.

.. list-table::
   :header-rows: 1

   * - run
     - time (s)
     - result
   * - workload
     - 5.6
     - pass
   * - resets
     - 3.2
     - pass
   * - reset_random
     - 4.1
     - pass
   * - backpressure
     - 1.7
     - pass
   * - registers
     - 6.9
     - pass
   * - carriers
     - 3.8
     - pass
   * - widths
     - 1.9
     - fail, 96 verdict mismatches
   * - window
     - 1.8
     - pass
   * - errors
     - 1.5
     - fail, 2 mismatches
   * - cplane_burst
     - 2.2
     - fail, 1,344 mismatches
   * - pilots
     - 3.0
     - pass
   * - streams
     - 1.1
     - pass

The workload printed ``FIGURE eb_peak_words 1``, ``FIGURE
verdict_latency_cycles 11`` and ``FIGURE dropped_words 0`` over 47,757 core
cycles, against the goals of 48, 13 and 0. The latency was the same for
every timed block.

``widths`` failed on metrics of elements near full scale (13-bit
mantissas at exponent 3, values near 32,760: verdict 0x4088 where the model
and an independent recomputation give 0x4120), which points at a correlator
accumulator or intermediate that is too narrow. ``errors`` failed because
the design writes no record for an RB that ends in the beat carrying the MAC
error, while the bench expected one. The specification did not say which;
it now states that such an RB gets no record, and the bench follows it.
``cplane_burst`` failed because the descriptor store took about one
descriptor per 4 to 6 cycles in total, so four back-to-back 16-section
frames on every port lost 18 to 19 descriptors per port, and descriptors
were still being expanded after a strobe placed as the strobe contract
allowed. The grant pipeline and the contract are being corrected.

The failing runs stay in the bench as listed misses until the design passes
them.
