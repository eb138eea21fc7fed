Runs
====

One row for each run that decided something. Slack figures are at the slow corner for setup and the
fast corner for hold, in ps; "flow" figures come from the layout tool's own estimate, "sign-off" from
the sign-off command. Area is the placed cell area of the level, macros included.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 12 10 10 8 8 18

   * - run (record)
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area, cells
   * - first-synthesis
     - 513e41b
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - partition 11,779 um2, 34,032 cells; top 28,504 cells
   * - cluster-place-1
     - 513e41b
     - placement
     - -47.7 (flow)
     - -461
     - not timed
     - n/a
     - n/a
     - 13,123 um2 with macros, 37,947 cells
   * - cluster-place-2
     - 3b0055b
     - placement
     - 0 (worst +18, flow)
     - 0
     - not timed
     - n/a
     - n/a
     - 13,123 um2, 37,555 cells
   * - cluster-route
     - f4e8c33
     - GDS and views
     - +27.2 (sign-off)
     - 0
     - +13.4 (sign-off)
     - 0
     - 0
     - 61.3% utilization, 43,778 cells
   * - top-route-1
     - a85a569
     - detailed route
     - -120 (sign-off)
     - n/a
     - -0.5 (sign-off)
     - 0
     - 109, then 0
     - 30,923 top cells
   * - top-route-2
     - ba2f371
     - detailed route
     - -437 (flow)
     - -89,728
     - -133 (flow)
     - 0
     - 0
     - 994.9 x 181.2 um die
   * - top-route-3
     - bc217f3
     - detailed route
     - -401 (flow)
     - -108,863
     - -186 (flow)
     - 0
     - 0
     - 994.5 x 181.2 um die
   * - cluster-route-2
     - bc217f3
     - GDS and views
     - +33.3 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0
     - 0
     - 7,912 um2 of cells, 23,403 um2 die, SLVT 10.9%
   * - function-signoff
     - 627731e
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 12 of 12, mutants 73% and 60% (partition), 80% and 65% (top)
   * - ci-run
     - bc217f3
     - RTL to routing at both levels
     - see top-route-3 and cluster-route-2
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 93.3% and 95% (partition), 86.7% and 80% (top)
   * - cluster-full (cluster-signoff)
     - bc217f3
     - whole sign-off
     - +33.3 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - 25 groups pass; gatesim and structure fail; IR 0.29%
   * - bench-end-of-space
     - b1543ab
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 12 of 12; coverage 99.16/99.32% and 98.34/97.96%; mutants as ci-run
   * - top-route-4 (top-clock-tree)
     - 4cbdb14
     - GDS, hold ECO
     - -43.3 (sign-off, before the ECO); -57.8 (flow)
     - -7,527 (sign-off)
     - -10.2 (sign-off, before the ECO); +7.5 (flow, after)
     - 0
     - 0
     - 39,696 top cells, SLVT 0%; partition views of cluster-full-2
   * - cluster-full-2 (cluster-signoff)
     - 054528c
     - whole sign-off
     - +14.0 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - 26 groups pass, IR 0.585%; 45,222 cells, SLVT 8.1%, 62% utilization routed
   * - cluster-full-3 (cluster-signoff)
     - fbdc9cf
     - whole sign-off, SIGNOFF PASS
     - +10.8 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - 27 groups pass, IR 0.15%; 44,618 cells, SLVT 6.2%, 61% utilization routed
   * - top-route-5 (top-clock-tree, yamuna-ic-signoff)
     - 00c88a4
     - GDS, hold ECO, whole sign-off stopped after IR and bench
     - -71.7 (sign-off)
     - -23,390 (sign-off)
     - met (sign-off)
     - 0
     - 0
     - 39,621 top cells; IR 0.57%
   * - top-route-6 (top-clock-tree, yamuna-ic-signoff)
     - 5ca5263
     - GDS, hold ECO, whole sign-off
     - -49.6 (sign-off)
     - -5,439 (sign-off)
     - +9.0 (sign-off)
     - 0
     - 0 router; sign-off DRC not finished
     - 39,591 top cells, SLVT 0%
   * - ci-run-2
     - 5ca5263
     - RTL to GDS at both levels, clean checkout
     - see top-route-6 and cluster-full-3
     - n/a
     - n/a
     - 0
     - 0
     - mutants 96.7% and 95% (partition), 90% and 80% (top); 36 min 50 s
   * - top-route-7 (top-timing-closure)
     - 5aeb23f
     - GDS, clock balance and ECO on sign-off's extraction
     - +3.7 (sign-off); +12.4 (flow, before the fast-corner ECO)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 router
     - 40,086 top cells, SLVT 6.9%
   * - yamuna-ic-full-4 (yamuna-ic-signoff)
     - 51772c6
     - whole sign-off of top-route-7
     - +3.7 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 3,620 V6.S.1-2-3 markers (fetch-buffer strip)
     - 27 groups pass; drc fails
   * - top-route-8 (yamuna-ic-signoff)
     - 4560fdf
     - GDS, V6 cut pitch in the fetch-buffer strip
     - +8.6 (sign-off)
     - 0
     - +0.8 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - see yamuna-ic-full-5
   * - yamuna-ic-full-5 (yamuna-ic-signoff)
     - 4560fdf
     - whole sign-off of top-route-8
     - +8.6 (sign-off)
     - 0
     - +0.8 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - 28 groups pass; levels fails (partition GDS streamed again); IR without the partitions' power
   * - cluster-full-4 (cluster-signoff)
     - d1b49cd
     - whole sign-off of the GDS streamed with cleared dates, SIGNOFF PASS
     - +10.8 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - 27 groups pass, IR 0.15%; figures equal to cluster-full-3's
   * - flat timing of top-route-8 (flat-timing)
     - a0b5e0a
     - flat timing, port references from the top's own registers
     - +5.9 (flat)
     - 0
     - +6.6 (flat)
     - n/a
     - n/a
     - -27.1 and -19.9 ps before the change
   * - top-route-9 (top-placed-timing)
     - f54a99d
     - GDS, timing repair after the scan stitch
     - +6.4 placed (flow); +2.4 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 router
     - 39,921 top cells, SLVT 6.3%; flat timing +4.2 and +11.1
   * - yamuna-ic-full-7 (yamuna-ic-signoff)
     - f54a99d
     - whole sign-off of top-route-9
     - +2.4 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - 28 groups pass; levels fails only on its stale pending row
   * - yamuna-ic-full-8 (yamuna-ic-signoff)
     - 305d2bc
     - whole sign-off of top-route-9, SIGNOFF PASS
     - +2.4 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - every group passes; IR 0.54% VDD, 0.27% VDD_HPU, 0.78% VSS at 141.98 mW
   * - ci-run-3 (yamuna-ic-signoff)
     - e8af640
     - CI on a clean clone, through hand-off views
     - as top-route-9
     - 0
     - as top-route-9
     - 0
     - 0 router
     - passed in 41 min 32 s; top and partition GDS and top DEF equal byte for byte to the main build's
   * - ci-run-4 (mutant-survivors)
     - ca06adf
     - CI on a clean clone, with the errors run's new case
     - as top-route-9
     - 0
     - as top-route-9
     - 0
     - 0 router
     - passed in 41 min 57 s; mutants 90% and 80% at the top, same survivors; top GDS equal to the main build's
   * - ci-run-5 (yamuna-ic-signoff)
     - 7d3dff1
     - CI on a clean clone, on the replaced machine
     - as top-route-9
     - 0
     - as top-route-9
     - 0
     - 0 router
     - passed in 41 min; partition and top GDS and top DEF equal byte for byte to the main build's
   * - cluster-full-5 (cluster-signoff)
     - 6a7a55e
     - whole sign-off of the partition rebuilt on the replaced machine, SIGNOFF PASS
     - +10.8 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - every group passes; IR 0.15% VDD, 0.12% VSS at 20.92 mW; 7,902.5 um2 of cells
   * - yamuna-ic-full-9 (yamuna-ic-signoff)
     - 84c3455
     - whole sign-off of the top rebuilt on the replaced machine, SIGNOFF PASS
     - +2.4 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - every group passes; IR 0.54% VDD, 0.27% VDD_HPU, 0.78% VSS at 141.98 mW; mutants 93.3% and 85%
   * - ci-run-6 (yamuna-ic-signoff)
     - 84c3455
     - CI on a clean clone, with the two new bench cases
     - as top-route-9
     - 0
     - as top-route-9
     - 0
     - 0 router
     - passed in 40 min 39 s; mutants 93.3% and 85% (top), 93.3% and 95% (partition); GDS and DEF as the main build's
   * - cluster-full-6 (cluster-signoff)
     - 84c3455
     - whole sign-off of the partition with the two new bench cases, SIGNOFF PASS
     - +10.8 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - every group passes; IR 0.15% VDD, 0.12% VSS at 20.92 mW; mutants 93.3% and 95%
   * - ci-run-7 (yamuna-ic-signoff)
     - 5f73f97
     - CI on a clean clone, after the records of this table
     - as top-route-9
     - 0
     - as top-route-9
     - 0
     - 0 router
     - passed in 38 min 50 s; GDS and DEF as the main build's
   * - ci-run-8 (yamuna-ic-signoff)
     - 0f423bc
     - CI on a clean clone; failed in its first second
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the sign-off command refused an empty tb/pending beside signoff/pending; removed in cefe50e
   * - ci-run-9 (yamuna-ic-signoff)
     - cefe50e
     - CI on a clean clone, with the one-line stamp and tb/pending removed
     - as top-route-9
     - 0
     - as top-route-9
     - 0
     - 0 router
     - passed in 40 min 39 s; GDS and DEF as the main build's
   * - abstract-check
     - a753b74
     - timing views against the routed netlists, both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every port group within 2.0 ps: 1.2 ps at most in the partition, 1.3 ps at the top
   * - handoff-1 (abstract-check)
     - 38b850b
     - ``make handoff`` on a clean clone, RTL to both hand-off folders
     - as top-route-9
     - 0
     - as top-route-9
     - 0
     - 0 router
     - passed in 10 min 47 s; every view equal byte for byte to the worktree's but the top's SPEF, whose date line differs
   * - clock-insertion (clock-insertion)
     - 8b8a668
     - clock report of both routed levels, slow and fast corners
     - +2.1 (kit cut resistances), +9.7 (flow's extraction)
     - 0
     - +9.4 (kit cut resistances), +11.1 (flow's extraction)
     - n/a
     - n/a
     - top registers 686.6 ps late, 643.1 ps mean of early and late (slow); partitions' registers 26.2 ps later
   * - power-off-simulation
     - 6f2ad26
     - power-off simulation with state loss on the RTL and the routed netlists; resets from random starts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - both pass, 3 drops, 14,274 responses checked on the netlists in 171 s; both faulty copies fail;
       9 of 9 random-start reset runs pass
   * - cluster-outline-1 (outline)
     - b92dbcd
     - whole sign-off of the partition at the new outline, SIGNOFF FAIL on the stale pending row and record only
     - +6.9 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - die 22,569.4 um2, 63.4% utilization; IR 0.13% VDD, 0.15% VSS at 20.91 mW; cells 7,892.6 um2
   * - yamuna-ic-outline-1 (outline)
     - b92dbcd
     - whole sign-off of the top at the new outline, SIGNOFF FAIL on the pending row, record and levels only
     - +11.9 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - die 174,796.9 um2; IR 0.52% VDD, 0.28% VDD_HPU, 0.58% VSS at 141.43 mW
   * - cluster-outline-2 (outline)
     - 063a716
     - whole sign-off of the partition with the cut resistances in the flow's extraction, SIGNOFF PASS
     - +6.9 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - as cluster-outline-1; mutants 93.3% and 95%; recorded in runs/signoff.csv
   * - yamuna-ic-outline-2 (outline)
     - 063a716
     - whole sign-off of the top with the ECO on sign-off's parasitics, SIGNOFF PASS
     - +13.0 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - IR 0.52% VDD, 0.28% VDD_HPU, 0.58% VSS at 141.44 mW; mutants 93.3% and 85%; recorded in runs/signoff.csv
   * - checks-outline-2 (outline, power-off-simulation)
     - 063a716 (bench fix b7d8f6f)
     - the project's checks on the layouts of yamuna-ic-outline-2
     - flat +10.6
     - 0
     - flat +9.4
     - n/a
     - n/a
     - scan shift, clamps (282), Vt (top 9.25%, partition 6.98%), power intent, timing views (within 1.2 ps),
       four-state and random-start resets, power-off simulation on the netlists all pass
   * - clock-insertion-2 (clock-insertion)
     - 063a716
     - clock report of both routed levels, slow and fast corners
     - +12.6 (flow)
     - 0
     - n/a
     - n/a
     - n/a
     - top registers 696.9 ps late, 653.2 ps mean of early and late (slow); partitions' registers 33.4 ps later
   * - ci-run-10 (ci-time)
     - 308b45a
     - CI on a clean clone with the three parallel jobs, failed at the top's timing view check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - two checks of one sub-make rewrote the same stage stamps at once; failed after 16 min 28 s
   * - ci-run-11 (ci-time)
     - e1ffd9f
     - CI on a clean clone, layout job serial inside the parallel jobs
     - as yamuna-ic-outline-2
     - 0
     - as yamuna-ic-outline-2
     - 0
     - 0 router
     - passed in 21 min 47 s (was 40 min 39 s in ci-run-6); GDS and DEF as the main build's
   * - mut_faults_cluster, mut_faults_top (signoff-faults)
     - 03509ae
     - sign-off faults check alone, two jobs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS 2 of 2 (partition) in 237 s and 3 of 3 (top) in 245 s, and 3 of 3 again (mut_faults_top2,
       0446930) in 202 s; every planted fault caught
   * - mut_cluster_mutants, mut_top_mutants (mutant-survivors)
     - 03509ae
     - sign-off mutants check alone, two jobs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - partition 96.7% and 95% (23 set aside) in 490 s, top 93.3% and 85% in 1,528 s; same survivors
   * - mutant-proofs (mutant-survivors)
     - b336e79
     - proofs of three survivors by the open tools
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - partition 23 in 1,303 s, top 93 in 3,055 s and top 3 in under a second, all proved
   * - release-1 (release-1)
     - 0751aca
     - ``make release`` on a clean clone with an empty build folder, SIGNOFF PASS at both levels with the release bars
     - +6.9 partition, +13.0 top (sign-off)
     - 0
     - +9.9 partition, +9.4 top (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - 71 min 11 s; faults 2 of 2 and 4 of 4; every project check passes; GDS and DEF as the main build's
   * - ci-run-12 (ci-time)
     - 8f38d20
     - CI on a clean clone of the release commit and its records, machine otherwise idle
     - as yamuna-ic-outline-2
     - 0
     - as yamuna-ic-outline-2
     - 0
     - 0 router
     - passed in 16 min 41 s
   * - fetch-clock-reference (clock-insertion)
     - 271faa7
     - clock arrival at each partition's fetch-port registers, flat, on the layouts of yamuna-ic-outline-2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 405 registers a partition; mean late arrival 717.1 to 751.0 ps (slow), 387.8 to 417.0 ps (fast)
   * - reset-crossing
     - 3c496ba
     - resets in each cycle of five AXI4-Lite transfers, on the RTL and the routed netlists; random-start resets
       on the routed netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 162 of 162 cases pass on both, in 1.0 s and 19 s; random starts 9 of 9 pass on the routed netlists in
       9 min 24 s; both faulty copies fail
   * - flat-timing-block (flat-timing)
     - 44fbd53
     - flat timing of the functional modes with the fetch budgets from the mean over every register
     - -24.4 (flat, fetch inputs of ``u_cluster_4``); +10.6 from the top's reference
     - -4,304.8
     - +9.4 (flat, unchanged)
     - n/a
     - n/a
     - reference register 682.7 ps (mean of early and late, slow) against the top's 653.2 ps
   * - forwarded-clock-view (abstract-check)
     - 7db2e68
     - the top's view with arcs from ``clk`` to ``axi_clk_out``, on the layouts of yamuna-ic-outline-2
     - n/a
     - n/a
     - AXI4-Lite outputs -10.5 (slow), -14.0 (fast), against the view
     - n/a
     - n/a
     - latency carried within 1.1 ps of the netlist; no common-path credit, same figures with it and without
   * - mutant-proofs-2 (mutant-survivors)
     - 5e3d795
     - proof of top survivor 9 by the open tools, in two steps, and the same miter with the gate open
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - partition gate in 16 s and top 9 in 60 s, both proved; with the gate open the top's miter fails in
       frame 30; 6 min 49 s in all
   * - mut98-bench (mutant-survivors)
     - 5e3d795
     - the bench in Verilator on a copy with partition survivor 98 in all six partitions
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 runs pass, as on the RTL; seven end with other counts of responses or DMA requests
   * - reset-crossing (reset-crossing)
     - 3c496ba
     - resets in each cycle of five AXI4-Lite transfers, on the RTL and the routed netlists; random-start resets
       on the routed netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 162 of 162 cases pass on both, in 1.0 s and 19 s; random starts 9 of 9 pass on the routed netlists in
       9 min 24 s; both faulty copies fail
   * - reset-crossing-2 (reset-crossing)
     - d2e6dec
     - the crossing bench with requests presented during each reset, a write and a read at once, CTRL writes
       and late ready, on the RTL of release 1.1, the patched RTL and ECO 1's routed netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 561 of 561 cases pass on each, in 0.84 s, 0.92 s and 36.6 s; the faulty copy fails
   * - eco1-axi-hold (eco1-axi-hold)
     - 565990b
     - ECO 1 on the released top: delay cells on the AXI4-Lite outputs, incremental route, views
     - +12.6 (flow, slow), AXI4-Lite outputs +503.4 (was +621.0)
     - 0
     - +9.4 (flow); AXI4-Lite outputs against the view +44.2 slow, +16.7 fast (was -9.4, -13.7)
     - 0
     - 0 router
     - 38 delay cells; 3 min 8 s from the released database to views; timing views within 1.3 ps
   * - eco1-frozen (eco1-axi-hold)
     - draft of 52839f1
     - sign-off's frozen check alone, with the new cells and fill cells listed under ``except``, failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every kind unchanged, but four ``except`` names matched no change; the list was removed
   * - yamuna-ic-eco1-1 (eco1-axi-hold)
     - 52839f1
     - whole sign-off of ECO 1 with its frozen table, SIGNOFF PASS, recorded in runs/signoff.csv
     - +13.0 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - 58 min 32 s; 38 cells added, none moved; IR 0.52% VDD, 0.28% VDD_HPU, 0.58% VSS at 141.44 mW
   * - ci-run-13 (ci-time)
     - 9f0a728
     - CI on a clean clone with ECO 1 in the layout job, beside the release run
     - as yamuna-ic-eco1-1
     - 0
     - as yamuna-ic-eco1-1
     - 0
     - 0 router
     - passed in 31 min 14 s on a loaded machine
   * - handoff-2 (release-1-1)
     - 9f0a728
     - ``make handoff`` on a second clean clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18 min; both manifests equal to the release run's
   * - release-1-1 (release-1-1)
     - 9f0a728
     - ``make release`` on a clean clone, SIGNOFF PASS on the partition, the released top and ECO 1 with the
       release bars
     - +6.9 partition, +13.0 top and ECO 1 (sign-off)
     - 0
     - +9.9 partition, +9.4 top and ECO 1 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - 150 min 19 s; faults 2 of 2 and 4 of 4; every project check passes; GDS and DEF as the main build's
   * - ci-run-14 (ci-time)
     - 21742fc
     - CI on a clean clone with ECO 1, machine otherwise idle
     - as yamuna-ic-eco1-1
     - 0
     - as yamuna-ic-eco1-1
     - 0
     - 0 router
     - passed in 22 min 54 s
   * - ci-run-15 (ci-time)
     - a75ae35
     - CI on a clean clone after the random-start runs were given one shared loop
     - as yamuna-ic-eco1-1
     - 0
     - as yamuna-ic-eco1-1
     - 0
     - 0 router
     - passed in 23 min 9 s, machine otherwise idle
   * - bench3-rtl (eco2-invalidate)
     - 62a97a8
     - bench with the write-rules walk, on release 1.1's RTL and, by ``make bench-netlist``, on ECO 1's
       routed netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - errors run fails on one row, INVALIDATE with ``axi_wstrb[0]`` = 0 while INVAL_BUSY = 1, on both; 12 of
       12 pass on the patched RTL
   * - eco2-frozen-1 and -2 (eco2-invalidate)
     - 7efcfc3
     - ECO 2 stage on ECO 1's database, then the frozen check
     - as ECO 1
     - n/a
     - as ECO 1
     - 0
     - 0 router
     - 3 gates added, 3 removed, 16 nets routed again; frozen failed on ``except = eco2_*``, then 8 of 8
       with the changed register and the removed gates excepted
   * - checks-eco2-1 (eco2-invalidate)
     - 7efcfc3
     - every project check on ECO 2's routed netlist and changed RTL
     - +11.6 (flat)
     - n/a
     - +9.4 (flat)
     - n/a
     - n/a
     - all pass in 10 min 35 s; crossing 561 of 561; AXI4-Lite hold against the view +44.3 (slow), +16.7
       (fast)
   * - yamuna-ic-eco2-1 (eco2-invalidate)
     - 7efcfc3
     - whole sign-off of ECO 2, ``--record``
     - +12.8 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - 30 checks pass, faults failed on the fault's own build (files missing from the copy); 174,797 um2
       die, 141.44 mW
   * - yamuna-ic-eco2-faults (eco2-invalidate)
     - 67014a7
     - the fault with its needs listed, ``--only faults``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 of 1 caught by equiv: only ``u_config_regs.response_error``'s next state differs
   * - mutant-proof-refill_engine_top_2 (mutant-survivors)
     - 59b4914
     - proof of top survivor 2 by its condition at the refill engine's ports
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - proved in 6 s; the partition-port miter fails in frame 4, a weakened watch in frame 5
   * - ci-run-16 (ci-time)
     - b6fb815
     - CI with ECO 2 on a clean clone, release 1.2's run beside it
     - as yamuna-ic-eco2-1
     - 0
     - as yamuna-ic-eco2-1
     - 0
     - 0 router
     - passed in 29 min 0 s
   * - release-1-2 (release-1-2)
     - b6fb815
     - ``make release SIGNOFF_JOBS=8`` on a clean clone: partition and ECO 2 signed off with the release
       bars
     - +6.9 partition, +12.8 ECO 2 (sign-off)
     - 0
     - +9.9 partition, +9.4 ECO 2 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - 87 min 57 s; faults 2 of 2 and 1 of 1; every project check passes; hand-off manifests equal to a
       second build's
   * - ci-run-17 (ci-time)
     - ee0aa99
     - CI on a clean clone of release 1.2's records, machine otherwise idle
     - as yamuna-ic-eco2-1
     - 0
     - as yamuna-ic-eco2-1
     - 0
     - 0 router
     - passed in 25 min 33 s
   * - release-1-2 first try (release-1-2)
     - 67014a7
     - ``make release`` on a clean clone, stopped after the partition's sign-off
     - +6.9 partition (sign-off)
     - 0
     - +9.9 partition (sign-off)
     - 0
     - n/a
     - partition failed mutants and gatesim on ``+test=errors``, run inside release 1.1's top RTL
   * - cluster-bench-eco2, pend-test-1, eco1-bench-1 (release-1-2)
     - b6fb815
     - ``--only lock,design,bench``: the partition inside ECO 2's RTL, the released top and ECO 1 on 1.1's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - partition 15 of 15; the two earlier top configurations OPEN on ``+test=errors`` alone, as listed
   * - bench-rc-eco2, bench-rc-rtl11 (release-1-2)
     - b965217
     - bench after its read-back was given one task, on ECO 2's RTL and release 1.1's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15 of 15 on ECO 2's; only ``+test=errors`` fails on 1.1's, on the same row
   * - ci-run-18 (ci-time)
     - b965217
     - CI on a clean clone after the review's mends
     - as yamuna-ic-eco2-1
     - 0
     - as yamuna-ic-eco2-1
     - 0
     - 0 router
     - passed in 29 min 11 s; bench, coverage and mutants pass at both levels
   * - standby-power (standby-power)
     - 8c61584
     - standby power of the top as handed over, VDD_HPU off, typical corner, 2,000 cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11.32 mW on VDD (clock 5.38, sequential 5.86, combinational 0.08); the three faulty dumps fail
   * - spares-cluster-1 (spares)
     - a0a9524
     - partition with 48 spare groups, GDS and views
     - +2.7 (flow)
     - 0
     - +13.4 (flow)
     - 0
     - 0 router
     - routed utilization 63.8%, over the 63.5% bound; 45,535 logic cells and 480 spare cells
   * - spares-top-1 (spares)
     - d1d32d4
     - top with 44 spare groups, all flops clocked, GDS and views, on spares-cluster-1's views
     - +8.7 (flow)
     - 0
     - +7.3 (flow)
     - 0
     - 0 router
     - 41,584 logic cells and 440 spare cells; power intent fails on 29 clock buffers in the VDD_HPU strip
   * - spares-top-2 (spares)
     - 8d40b0a
     - as spares-top-1, with the fetch-buffer strip's spare flops on a tied clock
     - +4.5 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 0 router
     - 41,067 logic cells and 440 spare cells; register tree 449.0 to 495.3 ps, power intent passes
   * - vt-cluster-3 (vt-recovery)
     - ebcaacb
     - ``make cluster`` with the Vt stage; sign-off ``--only power`` and ``--only slack``
     - +6.2 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0 router
     - leakage 0.0760 to 0.0473 mW (sign-off), 20.86 mW in all; SLVT 3.6%, 44,701 cells
   * - vt-top-3 (vt-recovery)
     - ebcaacb
     - ``make yamuna_ic`` on vt-cluster-3's views; sign-off ``--only power`` and ``--only slack``
     - -12.4 (sign-off), -12.5 before the stage
     - not read
     - +6.4 (sign-off)
     - 0
     - 0 router
     - leakage 0.0525 to 0.0228 mW (sign-off); SLVT 1.9%, 40,589 cells
   * - base-power-cluster, base-power-top (power-baseline)
     - 502d061, b6fb815
     - sign-off ``--only power`` on release 1.2's partition and top (ECO 2)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - partition 20.914 mW, top 141.437 mW (own 15.954); clock 7.464 and 5.673 mW
   * - base-clock-1-2 (power-baseline)
     - b6fb815
     - clock report and fetch-clock reference on release 1.2's layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - flat mean 731.6 ps, spread 100.0 ps; partition 357.4 ps inside
   * - standby-1-2 (standby-power)
     - 8c61584
     - ``make standby-power`` on ECO 2's routed top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11.32 mW on VDD at the typical corner
   * - rebuild-1-2 (rebuild-1-2)
     - b6fb815
     - ``make handoff`` on a clean clone with its own build folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - both manifests equal to release-1-2's, 10 min 41 s
   * - rt-bench, rt-bench2 (power-recovery)
     - 75db92e, 046d0bf
     - sign-off ``--only lock,design,bench`` on the changed RTL of the top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15 of 15 bench runs on each
   * - top-slack-1 (power-recovery)
     - 916b8c1
     - the top on the trunk trimmed to the partitions' median, sign-off ``--only slack,clocks``
     - +2.1 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0 router
     - fetch inputs of u_cluster_4; partitions 15.1 ps before the top, timed flat
   * - cluster-r13-1 (power-recovery)
     - 1100601
     - whole sign-off of release 1.3's partition
     - +15.9 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - FAIL on record alone; 19.518 mW, 7,676.8 um2 of cells, 43,523 cells
   * - cluster-r13-2 (power-recovery)
     - 1100601
     - whole sign-off of release 1.3's partition, recorded
     - +15.9 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS, 29 passed; 19.518 mW
   * - clock-report-13, fetch-clock-reference-13, flat-timing-13, flat-timing-block-13 (power-recovery)
     - e5adf80
     - clock report, fetch-clock reference and flat timing on release 1.3's layouts
     - +9.6 (flat)
     - 0
     - +8.2 (flat)
     - n/a
     - n/a
     - flat mean 535.9 ps, spread 58.8 ps, top less partitions +3.3 ps
   * - checks-13, standby-13 (power-recovery)
     - ca88dcf
     - clamps, scan, power intent, views, Vt, spares, power-off, resets, crossing, bench on the netlists, standby
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every check passes; standby 8.19 mW
   * - yamuna-ic-r13-1 (power-recovery)
     - e5adf80
     - whole sign-off of release 1.3's top, recorded
     - +11.8 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - FAIL on levels alone (the partition's run had failed its record); 129.875 mW, own 12.765 mW
   * - yamuna-ic-r13-2 (power-recovery)
     - e5adf80
     - whole sign-off of release 1.3's top after cluster-r13-2, recorded
     - +11.8 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS, 30 passed; 129.875 mW in all, 12.765 mW its own
   * - ci-run-19 (ci-time)
     - ca88dcf
     - CI on a clean clone
     - flow
     - 0
     - flow
     - 0
     - 0
     - passed in 27 min 37 s
   * - handoff-13 (power-recovery)
     - ca88dcf
     - ``make handoff`` in the main build and in ci-run-19's clean clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - both manifests equal
   * - top-rebuild-13 (power-recovery)
     - 59a8b4a
     - the top rebuilt from its clock tree stage after the unused balance procedures left the tree
     - flow as yamuna-ic-r13-2
     - 0
     - flow as yamuna-ic-r13-2
     - 0
     - 0
     - final DEF, GDS and netlist equal, SHA-256 for SHA-256, to the signed-off layout
   * - ci-run-20 (ci-time)
     - d9800c5
     - CI on a clean clone, machine otherwise idle
     - flow
     - 0
     - flow
     - 0
     - 0
     - passed in 21 min 42 s
   * - rt-loop-entry (loop-entry)
     - ef9e77f
     - loop2 and loop3 on the RTL before and after the loop fix, and at 2 entries
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - before: 0.924 and 0.891 a cycle, BENCH FAIL; after: 1.000, BENCH PASS
   * - cluster-peak-1 (peak-power)
     - c802db9
     - sign-off power and IR at the peak, 530-row partition
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21.899 mW; drop 0.156% VDD, 0.148% VSS
   * - cluster-r14-1 (release-1-4)
     - c802db9
     - whole sign-off of the partition with the loop fix, 530 rows
     - +11.2 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0
     - FAIL on the die goal alone, 22,654 um2; 7,789.7 um2 of cells
   * - cluster-r14-2 (release-1-4)
     - 778b72f
     - whole sign-off of the partition at 528 rows, recorded
     - +17.7 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS, 29 passed; 7,718.2 um2, 34,194 cells; 21.851 mW at the peak
   * - yamuna-ic-r14-1 (release-1-4)
     - 778b72f
     - whole sign-off of the top, recorded
     - +11.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0
     - FAIL on the clamp_left_out fault's clean copy; 143.580 mW at the peak, own 12.471 mW
   * - top-trim-1 (release-1-4)
     - none
     - the top from the floorplan with a trunk trim that slows the others toward a late partition
     - flow
     - 0
     - flow
     - 0
     - 0
     - lags spread 21 ps, taken back
   * - checks-14 (release-1-4)
     - 81ecf55
     - the project's checks on release 1.4's routed netlists and RTL
     - +12.0 (flat)
     - 0
     - +8.1 (flat)
     - n/a
     - n/a
     - every check passes; fetch-port clock spread 16.9 ps
   * - yamuna-ic-r14-2 (release-1-4)
     - 552beed
     - whole sign-off of the top with the release bars
     - +11.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS, 31 passed; record 20 of 20 within 2%
   * - ci-run-21 (ci-time)
     - 32dc338
     - CI on a clean clone, machine otherwise idle
     - flow
     - 0
     - flow
     - 0
     - 0
     - passed in 28 min 38 s
   * - handoff-14 (ci-time)
     - 32dc338
     - ``make handoff`` in the main build and in ci-run-21's clean clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - both manifests equal
   * - cluster-r14-3 (release-1-4)
     - 18ab84f
     - whole sign-off of the partition with the release bars
     - +17.7 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS, 30 passed
   * - rt-loop-third-pass (loop-third-pass)
     - 4eeac1b
     - short loops across a line boundary on the RTL, 25,116 runs of a probe outside the tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - loops of 2 to 4 instructions lose 4 cycles in the third pass in some runs; none from 5 on
   * - ci-run-22 (ci-time)
     - 4125649
     - CI on a clean clone, machine otherwise idle
     - flow
     - 0
     - flow
     - 0
     - 0
     - passed in 30 min 1 s
   * - release-clone-14 (release-1-4)
     - 367c186
     - ``make release`` from a clean clone, both levels from the RTL
     - +17.7, +11.8 (sign-off)
     - 0
     - +7.9, +8.0 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS at both levels with the release bars; every project check passes; manifests equal
   * - ci-run-23 (ci-time)
     - 4c89680
     - CI on a clean clone, machine otherwise idle
     - flow
     - 0
     - flow
     - 0
     - 0
     - passed in 28 min 13 s
   * - ci-run-24 (ci-time)
     - d7c30f8
     - CI on a clean clone, machine otherwise idle
     - flow
     - 0
     - flow
     - 0
     - 0
     - passed in 26 min 2 s

Runs that only confirm a fix (reruns of the bench, the four-state reset simulation) are noted in the
record of the run that found the fault. runs/signoff.csv holds the figures that ``signoff run --record``
wrote for each level's last whole run. The Murphi model runs are recorded in the plan's section on
protocol model checking.
