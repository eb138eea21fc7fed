Top placed timing
=================

The placed top read a setup WNS of -510.6 ps at the slow corner with ideal clocks (4_place, top-route-8),
against the plan's aim of no worse than -42 ps (5% of the period). The top still closed in sign-off,
because its first timing repair ran only after the clock tree. This record covers the stage that now
repairs the placed top and the figures before and after it.

Cause
-----

We read the placed report and timed the stitched database (4_stitch) in a session of our own.

- The top's placement had no timing repair, only electrical repair. Its long paths in the centre logic
  were left as synthesis made them. The worst was the beat FIFO's read pointer into the refill engine's
  ``dma_rsp_ready``, with 25 cells and two long wires (-480 ps on 4_stitch).
- The worst end of 4_place, ``scan_out[15]`` at -510.6 ps, is a path that the next stage removes. Until
  the top's scan segments are stitched, each scan output is driven by the last partition's chain through
  its clamp, from the far end of the strip.
- Once stitched, the scan inputs of the top's flops take new wires that nothing had repaired (-191 ps at
  ``u_east_stage_3.data_out[94]/SI``).

The partitions play no part in these figures. With an ideal clock the timer takes each partition view's
clock tree delay off at its clock pin (-267.7 ps early and -310.7 ps late at the slow corner, read on
``u_cluster_2/clk``), so a partition's registers are timed as if the tree had balanced them with the
top's. A trial that set the view's insertion on the partitions' clock pins as well counted it twice.

Change
------

A stage between the scan stitch and the clock tree, ``4_repair``, reads the stitched top and repairs it
at the slow corner with ideal clocks: electrical repair with test mode and the scan enable free, then
setup repair, with SLVT allowed as in the later stages. It writes its own report
(``reports/4_repair_timing.txt``), which CI now holds to no negative slack, and the clock-tree stage starts
from its database. The early check of the top reads this placed DEF.

Runs
----

The stage was tried in a copy of the top's build (top_try9), which the main build then reproduced. Both
layouts were judged with ``signoff run --only slack`` and then whole.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - placed setup WNS, flow
     - sign-off setup
     - sign-off hold
   * - top-route-8, no placement repair
     - -510.6 ps (4_place), -480 ps (4_stitch)
     - +8.6 ps
     - +0.8 ps
   * - top_try9 and top-route-9, repair stage after the stitch
     - +6.4 ps (4_repair)
     - +2.4 ps
     - +9.3 ps

The repair resized 11,608 cells and added 319 buffers. The routed top has 39,921 cells, 6.3% of them SLVT,
against 40,260 and 9.3% on top-route-8. Setup at sign-off is 6.2 ps thinner and hold 8.5 ps wider. The
whole run of this layout is yamuna-ic-full-8 (SIGNOFF PASS), and its flat timing is in
runs/flat-timing.rst.

Not checked
-----------

The placed figure rests on the layout tool's placement estimates of the wires. The placed partition is
still judged by its own placement report (cluster-place-2), since its flow repairs timing at placement.
