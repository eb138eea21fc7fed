Top clock tree, scan and ECO
============================

Top-route-3 missed setup by 401 ps at the flow's route estimate. Its tree builder took the partitions
into one balanced tree with the top's registers and padded that tree to about 1.1 ns of insertion. The
partition clock gates then sat near the root while the top's registers came 20 levels later, and the
power sequencer's one clock-run register had to reach six gates across the strip in what was left of the
cycle. This record covers the runs that rebuilt the tree and took the top to a final database and GDS.

Changes
-------

- The register tree is built for the top's own registers only. The partitions get a trunk of their own
  from a buffer beside the clock port, with one buffer under each partition's clock pin. Each clock gate
  stands under its partition's pin and drives it through a BUFx12f, since the gate alone gave a 180 ps edge
  at the pin.
- Delay buffers balance the six partitions within 20 ps of each other and the partitions' registers
  (pin arrival plus the view's insertion, about 296 ps) against the mean arrival at the top's registers,
  first on placement estimates after the tree, again on global-route estimates, and a last time on
  extracted wires after detailed routing, where the count of buffers comes from one extraction at 33 ps
  each.
- The power sequencer keeps a copy of clock-run and of clamp-open for each partition (RTL, 280b884),
  and the region lookup's compare is registered before the lowest-match select (same commit).
- Spine and miss-bus stages are held by placement regions under the partitions they serve. Regions of
  40 um left 116 router violations at the edge of the box under ``u_cluster_3``; boxes of 60 um, and none
  for the spine stages under partitions 2 and 3, routed clean.
- The partition takes 400 ps of external delay on its fetch ports and holds its fetch inputs against data
  60 ps early (054528c). Before that the top's hold repair put up to three buffers on each fetch input, the
  fetch strip overflowed in global routing (up to 182% near x = 305 um), and the clamp check failed.
- The top's flops are swapped for scan flops after the power grid and stitched into 16 segments after
  placement, each behind chain k of the six partitions, 540 to 545 flops a segment. No segment ends on a
  synchronizer's first stage.
- A hold ECO on the routed top repairs hold on extracted wires at the slow and then the fast corner, and
  writes the final database. A setup repair in the same session gained nothing: its worst ends are the
  fetch ports, whose nets it may not touch, and resizing for them made the rest worse (TNS -23.1 ns to
  -28.3 ns), so it was taken out.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - top-route-3
     - top-route-4 (flow)
     - top-route-4 (sign-off)
   * - setup at the slow corner, func
     - -401 ps
     - -57.8 ps
     - -43.3 ps, 505 endpoints
   * - hold, func
     - -186 ps
     - -1.9 ps
     - -10.2 ps, 13 endpoints
   * - top register latency, slow corner
     - about 1,060 ps
     - about 630 to 720 ps (extracted)
     -
   * - router violations
     - 0
     - 0
     -
   * - clamp check on the routed netlist
     - 257 violations
     - pass, 282 clamped outputs, 1,608 fetch pins
     -

Sign-off's slack check on top-route-4 (``signoff run signoff/yamuna_ic.toml --only slack,electrical``)
reported::

    fail setup/func/SS: -0.043279 ns (at least 0), u_cluster_2/inval_done to
         g_miss_bus[2].g_stage[0].u_miss_stage.control_out[1]$_SDFF_PP0_/D; 505 of 19719 endpoints miss
    pass output_setup/func/SS: 0.09323 ns, u_cluster_2/fetch_rsp_data[23] to fetch_rsp_data[279]
    fail hold/func/SS: -0.010219 ns, u_east_stage_4.data_out[135]$_DFF_P_/QN to
         u_east_stage_4.data_out[86]$_DFF_P_/SI; 4 of 19707 endpoints miss
    fail hold/func/FF: -0.007911 ns, u_west_stage_0.data_out[2]$_DFF_P_/QN to u_cluster_0/refill_last
    PASS electrical 19 of 19 items

The flow's own figures and sign-off's differ at the ports, because the flow's constraints take one
reference register near the mean arrival, chosen when they are read, while sign-off counts from the mean
itself. The flow's estimate of the clock trees also differs from extraction by up to 150 ps at a
partition, which is why the balance is redone on extracted wires.

Trials
------

Each trial ran the top from synthesis to the final database in 3 to 5 minutes; the figures are the flow's
setup at the global-route estimate.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - trial
     - setup
     - note
   * - stage regions 40 um wide under all six partitions
     - -401 ps
     - 116 router violations where wires crowd the edge of the box under ``u_cluster_3``
   * - regions 60 um wide, none under partitions 2 and 3 (top-route-4)
     - -57.8 ps
     - no router violation; sign-off -43.3 ps
   * - regions 60 um wide under all six partitions
     - not routed
     - global routing overflowed across x = 620 um
   * - regions for the miss-bus stages alone under partitions 2 and 3
     - -201 ps
     - the refill engine spread out
   * - partitions balanced against each other on extracted wires only
     - -294 ps
     - after the buffers the partitions came out 250 ps late against the top
   * - partition views with M5 straps every 1.62 um, clamp-open copies free
     - -225 ps
     - the copies stood beside their clamps, 570 um from the refill engine
   * - the same with the copies held at the centre, fetch input nets held (top-route-5)
     - -55.9 ps
     - no router violation; sign-off -71.7 ps, 700 endpoints, all but two of them fetch inputs
   * - the partitions set 40 ps after the top's registers in the last balance (top-route-6)
     - -46.9 ps
     - no router violation; sign-off -49.6 ps, 411 endpoints; the final layout

The flow's estimate of the clock trees differs from extraction by up to 150 ps at a partition, and small
changes move the placement of the centre logic, so these figures scatter widely; each trial above
changed one thing.

Open
----

- Setup at the slow corner: partition outputs into the first miss-bus stage and the fetch inputs, where
  the clock offset between a partition and the top's registers and the derates on their separate clock
  paths (about 5% of 700 ps on each side) use up the top's share of the budget. The whole sign-off runs of
  top-route-5 and top-route-6 are recorded in yamuna-ic-signoff.
- The balance needs three passes because the placement and global-route estimates of the trunk differ
  from extraction, and the padding it leaves adds insertion and so derate to every path between a
  partition and the top.
