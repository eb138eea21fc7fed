Power and clock baseline of release 1.2
=======================================

Before any change for release 1.3 we measured release 1.2's layouts as they were signed off: the
partition, and the top as handed over (ECO 2). Every clock target of release 1.3 counts from these runs.

Runs
----

- base-power-cluster: ``signoff run signoff/cluster.toml --only power -j 4`` on the partition's layout of
  release 1.2 (the same GDS and DEF as the release run's).
- base-power-top: ``signoff run signoff/yamuna_ic_eco2.toml --only power -j 4`` in a clean clone of b6fb815,
  on the build folder of run release-1-2.
- base-clock-1-2: ``scripts/clock_report.tcl`` with the settings of ``make clock-report`` and
  ``make fetch-clock-reference``, in one session for each level, view and corner, on the same layouts. The
  top's sessions read ECO 2's routed top. ECO 1 and ECO 2 left the clock tree as the released top had it, as
  sign-off's frozen check showed in runs yamuna-ic-eco1-1 and yamuna-ic-eco2-1.
- standby-1-2: ``make standby-power`` on ECO 2's routed top (runs/standby-power.rst).

Power by part
-------------

Sign-off's power figure, in mW, on the testbench's workload at the typical corner (5,280 ns):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - part
     - partition
     - top in all
     - top's own
   * - internal
     - 6.268
     - 10.045 (own)
     - 10.045
   * - switching
     - 4.970
     - 5.841 (own)
     - 5.841
   * - leakage
     - 0.076
     - 0.068 (own)
     - 0.068
   * - clock
     - 7.464
     - 5.673 (own)
     - 5.673
   * - sequential
     - 2.418
     - 6.928 (own)
     - 6.928
   * - combinational
     - 1.405
     - 3.353 (own)
     - 3.353
   * - macro
     - 9.626 (8 SRAMs)
     - 125.483 (six partitions)
     - n/a
   * - total
     - 20.914
     - 141.437
     - 15.954

The top counts each partition at its own run's figure, so its macro part is six times 20.914 mW. Leakage is
small at this corner: at the slow corner it is about seven times as large.

Largest contributors
--------------------

``scripts/power_contributors.py`` groups sign-off's ``power/instances.tsv`` (macros and fill left out). The
partition's logic carries flat names, so it is grouped by cell::

    cell                  kind            cells  internal switching   leakage    total  share
    BUFx12                clock buffers     954     1.764     2.974    0.0006    4.738  42.0%
    SDFHx1                registers       10586     2.104     0.066    0.0042    2.174  19.3%
    ICGx1                 clock gates      1849     1.232     0.100    0.0247    1.356  12.0%
    BUFx8                 clock buffers      97     0.382     0.700    0.0000    1.082   9.6%
    BUFx4                 clock buffers      57     0.118     0.170    0.0000    0.288   2.6%
    BUFx2                 logic            5153     0.089     0.133    0.0015    0.224   2.0%
    SDFHx2                registers         407     0.140     0.033    0.0006    0.174   1.5%
    BUFx3                 logic             658     0.020     0.088    0.0039    0.112   1.0%
    BUFx4                 logic            1891     0.083     0.028    0.0003    0.111   1.0%
    INVx2                 logic             650     0.007     0.096    0.0015    0.104   0.9%
    OA332x1               logic            2308     0.056     0.025    0.0009    0.082   0.7%
    INVx3                 logic             290     0.006     0.066    0.0010    0.072   0.6%
    OA331x2               logic             232     0.015     0.052    0.0005    0.068   0.6%
    INVx1                 logic            4579     0.008     0.058    0.0019    0.068   0.6%
    INVx6                 logic             124     0.002     0.041    0.0012    0.044   0.4%
    OR2x2                 logic             596     0.010     0.029    0.0014    0.041   0.4%
    AND4x1                logic             548     0.023     0.015    0.0011    0.039   0.3%
    OA331x1               logic             836     0.018     0.018    0.0005    0.036   0.3%
    SDFHx4                registers          41     0.032     0.003    0.0008    0.035   0.3%
    INVx4                 logic             146     0.002     0.032    0.0009    0.035   0.3%
    all cells but macros and fill           44701                                 11.288

The top's instances keep their units' names::

    unit                  kind            cells  internal switching   leakage    total  share
    (top level)           clock buffers     951     1.837     3.332    0.0005    5.169  32.4%
    (top level)           logic           28580     0.885     2.054    0.0563    2.995  18.8%
    u_region_table        registers        2020     2.952     0.004    0.0013    2.958  18.5%
    u_refill_engine       registers        5165     1.663     0.073    0.0022    1.739  10.9%
    g_miss_bus[*]         registers         372     0.525     0.001    0.0001    0.526   3.3%
    (top level)           clock gates       758     0.451     0.017    0.0055    0.474   3.0%
    u_west_stage_2        registers         143     0.236     0.014    0.0004    0.251   1.6%
    u_west_stage_1        registers         142     0.225     0.018    0.0000    0.244   1.5%
    u_east_stage_3        registers         143     0.227     0.015    0.0000    0.242   1.5%
    u_east_stage_5        registers         141     0.224     0.017    0.0000    0.241   1.5%
    u_west_stage_0        registers         141     0.224     0.015    0.0000    0.239   1.5%
    u_east_stage_4        registers         142     0.226     0.012    0.0000    0.238   1.5%
    u_axil_slave          registers         151     0.113     0.000    0.0005    0.114   0.7%
    u_fetch_out_buffer_2  logic             140     0.017     0.042    0.0000    0.058   0.4%
    u_fetch_out_buffer_5  logic             140     0.016     0.041    0.0000    0.058   0.4%
    u_fetch_out_buffer_3  logic             140     0.016     0.041    0.0000    0.057   0.4%
    u_fetch_out_buffer_0  logic             140     0.016     0.041    0.0000    0.057   0.4%
    u_fetch_out_buffer_4  logic             140     0.016     0.040    0.0000    0.057   0.4%
    u_fetch_out_buffer_1  logic             140     0.016     0.040    0.0000    0.056   0.4%
    u_config_regs         registers          35     0.051     0.000    0.0000    0.051   0.3%
    all cells but macros and fill           40857                                 15.954

Leakage by Vt in the partition: 6,252 SLVT cells leak 59.4 uW of the 76 uW, 12,716 LVT cells 10.3 uW and
81,156 RVT cells (fill and taps among them) 6.4 uW.

Clock
-----

Late insertion at the slow corner in ps, on the flow's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 14 12

   * - group
     - min
     - mean
     - max
     - spread
   * - partition's registers, inside the partition (11,090)
     - 346.1
     - 357.4
     - 368.6
     - 22.5
   * - partition's SRAMs, inside the partition (8)
     - 367.0
     - 369.1
     - 374.1
     - 7.1
   * - top's registers (8,650)
     - 669.1
     - 696.9
     - 724.8
     - 55.7
   * - top's divide-by-2 register
     - 438.2
     - 438.2
     - 438.2
     - n/a
   * - partition clock pins
     - 392.1
     - 408.0
     - 426.2
     - 34.1
   * - every core_clk register and SRAM, timed flat (75,238)
     - 669.1
     - 731.6
     - 769.1
     - 100.0
   * - partitions' registers and SRAMs, timed flat
     - 707.1
     - 736.1
     - 769.1
     - 62.0

The mean of early and late arrival at the top's registers is 653.2 ps, 78.4% of the period. The fetch-port
registers of the six partitions arrive at 717.1 to 751.0 ps late. At the fast corner the flat spread is
73.0 ps. The clock networks hold:

- partition: 1,108 buffers and 1,849 clock gates, 6 to 7 levels, 25,818 um of routed clock wire, of which
  11,422 um on M2 and M3;
- top: 928 buffers, 24 delay buffers (nine ahead of the register tree, the rest ahead of the partitions'
  gates) and 764 clock gates, 16,364 um of clock wire.

Standby
-------

With VDD_HPU off and the top idle, the top draws 11.32 mW at the typical corner, 5.38 mW of it in the clock
network and 5.86 mW in registers, of which 2.92 mW in the region table's 2,020 registers on an ungated clock
(runs/standby-power.rst).

What can be reduced
-------------------

- The partition's clock buffers are 54% of its power less the SRAMs (6.11 of 11.29 mW). The tree has 1,108
  buffers for 11,090 registers behind 1,849 gates, mostly BUFx12 leaves that drive five or six gates or
  registers each, because the tree builder aims at 37.5 ps of slew at the registers. An aim nearer the
  limit and LVT buffers need fewer buffers and levels, which cuts both the power and the 357 ps of
  insertion. The tree's 244 um2 of buffers is also where the partition's cell area can fall to make room
  for spare cells.
- The top's clock buffers are a third of its own power (5.17 mW), for the same reason, and the nine delay
  buffers ahead of the register tree and the chains ahead of the partitions' gates exist only to level a
  slow trunk.
- The region table's 2,020 registers take 2.96 mW (18.5% of the top's own power) while they are written only
  by the driver's register writes. They have a synchronous reset ahead of their enable, so synthesis gave
  them no clock gate. Gating each entry's clock with its write and the reset removes most of it, in the
  workload and in standby.
- The refill engine's 823 registers on an ungated clock and the twelve spine and miss-bus stages
  (2.2 mW) are pipeline registers that take data every cycle of a refill; we leave them as they are.
- Leakage is small at the typical corner, and nine tenths of it is in SLVT cells that timing repair put in.
  Moving cells with slack back to LVT or RVT after routing cuts it by more than the 30% asked, at no cost in
  area.
- The hold buffer chains on the partition's fetch inputs (BUFx2, 0.22 mW) hold the inputs against data
  60 ps early, as the partition's port budget asks, and stay.
