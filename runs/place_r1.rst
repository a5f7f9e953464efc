place_r1: first placement of the full design
============================================

The first full synthesis (PMT_DEPTH 32, commit a84de48) gave 94,055 cells with 18,908 flops, against the
plan's estimate of about 50,000. The outline was set from it at 50% utilization after the scan swap and at
1.3:1, 262.4 x 201.7 um of core. The largest flop groups are the fill path's beat buffer (5,613), the line
locks (3,584), the reorder window (2,452) and the assembler (2,403).

Global placement with the placer's routability mode took 33 minutes. It stayed for thirty rounds at an
estimated overflow of about 100, while a trial global route of the same placement found no overflow on any
layer at 20% usage::

   M2   33.89%   0 / 0 / 0
   M3   31.15%   0 / 0 / 0
   Total 19.92%  0 / 0 / 0

We turned the routability mode off (GPL_ROUTABILITY_DRIVEN = 0) for later runs, which brought global
placement to about 7 minutes.

Placed timing missed by 278.6 ps (TNS -1,734.5 ns, 20,197 endpoints). The worst paths all ran from the
pending-miss table's one-cycle stage into the line locks (3,581 endpoints), the reorder window (1,565) and the
table itself (618). The worst one, 19 stages, went from the quad's tile key through the 22-bit compare
against every entry, the merge and allocate decision and the lock take to a count flop of one of the 512
lines. About 14,000 more endpoints were scan enable pins, timed at the core period from an input delay of
45% of it.

What followed: the table was restructured so that its stage only decides (place_r3), and scan_en is held
off by case analysis in the functional mode, since the shift mode times it at 100 MHz.
