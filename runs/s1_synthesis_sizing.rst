s1: first full synthesis and the sizing parameter
=================================================

Both levels were synthesized at the slow corner from the RTL as it stood at
07:04, with the partition as a black box in the top. The partition came to
42,134 cells with 16 hypotheses against the 35,000 of the specification.
The same RTL was then synthesized with the package set to other values.

.. list-table::
   :header-rows: 1

   * - HYPOTHESES
     - fha_port cells
   * - 16
     - 42,134
   * - 10
     - 37,466
   * - 8
     - 35,515

About 975 cells go with each hypothesis. Eight is nearest to 35,000 of the
values tried and lies inside the accepted range of 6 to 18, so the package
was set to 8. Seven was not run on the same RTL, and its estimate (about
34,540) is nearly as close. The count will move with the correlator changes
that follow, and the choice is checked again at the next full synthesis.

The top came to 16,412 cells against an estimate of 30,000. Nothing was
added to reach the estimate. SLVT cells were 5.9% of the partition and 4.1%
of the top.

The worst ideal-clock paths before repair were in the correlator
(``u_corr.class_pipe`` to ``u_corr.u_power.class_power``, 13 cells with
fan-outs of 29 and 23, -162 ps) and, at the top, from ``vd_tready`` through
a fan-out of 129 into the output FIFO (-118 ps). Both were given to the RTL
as fixes.
