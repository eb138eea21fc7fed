Clock insertion and the top's setup margin
==========================================

The top's registers are clocked through a tree of their own, eight delay buffers ahead of a BUFx12 root
and five or six more tree buffers, so that they stand level with the partitions' registers, which sit 276
to 320 ps inside each partition by its timing view. The partitions get their clock over a separate
trunk from the clock port. The top signs off with +2.4 ps of setup (yamuna-ic-full-9), on the path from
the refill engine's beat FIFO read pointer to the east spine sender. This record measures the clock
insertion and skew of both levels and reads the worst paths of the top to find what limits that margin.

Method
------

``scripts/clock_report.tcl`` times one level at one corner in a session of its own and writes a table of
late arrivals at every clock sink, by group, with the skew (latest less earliest), the early mean and the
mean of both, which is what the port budgets count from. At the top it reads the partitions either by
their abstract and Liberty view (``build/cluster/cluster_slow.lib`` and ``cluster_fast.lib``), adding the
view's ``min_clock_tree_path`` and ``max_clock_tree_path`` at each clock pin's slew, or flat, with the
partition's routed netlist and SPEF in each instance. From the DEF it traces each sink's clock back to the
port (cells, delay buffers, clock gates and driver-to-input distance) and sums the routed clock wire by
layer. For the worst setup and hold paths it splits the data delay into cells and wires, finds the branch
of the launch and capture clocks, times the path again without derates, and reads the places of its cells,
the layers of its nets and the margins of its start and end registers. The script runs in the layout tool
and sets each maximum output delay again as the top's flow does (tools/README.rst).

The script stops on a file it cannot read, on a parasitics file that leaves a loaded driver unannotated,
on a clock that reaches no sink and on a timer that lists no setup end. ``make clock-report-fault`` showed
it failing on the partition's SPEF given for the top and on constraints whose clock enters on the scan
enable::

    FAULT PASS the clock report failed on partition_parasitics_at_top: drivers with loads have no parasitics in build/cluster/6_final_slow.spef
    FAULT PASS the clock report failed on clock_without_sinks: no clock sinks in cluster

Every figure below comes from one run at commit 8b8a668 on the layouts of yamuna-ic-full-9 (84c3455) and
cluster-full-6, two threads a session, 2 min 45 s for all three targets::

    make clock-report clock-report-kit-vias clock-report-fault CLOCK_THREADS=2

The reports are in ``build/clock_report``. Two sets of parasitics were timed. The flow's own
(``6_final_slow.spef`` and ``6_final_fast.spef``) is the one the route and ECO stages repair against. The
``kit_vias`` set extracts the same DEFs with the kit's cut resistances (``scripts/extract_kit_vias.tcl``).
Its SPEF of the top equals, line for line after the header, the parasitics of yamuna-ic-full-9's own
extraction, and its SPEF of the partition equals cluster-full-6's.

Insertion and skew
------------------

Late arrivals with 5% derates, in ps, on the flow's parasitics. "Partition" rows are the partition alone
in its own constraints, whose clock port has the driving cell of the inputs.

.. list-table::
   :header-rows: 1
   :widths: 34 10 20 8 20 8

   * - sinks
     - count
     - slow: min, mean, max
     - skew
     - fast: min, mean, max
     - skew
   * - partition registers
     - 11,090
     - 332.8, 342.2, 353.3
     - 20.5
     - 172.0, 180.7, 189.9
     - 17.9
   * - partition SRAMs
     - 8
     - 355.9, 359.1, 363.8
     - 7.9
     - 187.6, 188.9, 191.0
     - 3.4
   * - top registers, ``core_clk``
     - 8,650
     - 666.5, 686.6, 711.9
     - 45.5
     - 346.8, 357.5, 377.1
     - 30.3
   * - top registers, ``axi_clk``
     - 153
     - 697.7, 698.5, 699.2
     - 1.5
     - 350.2, 351.1, 351.7
     - 1.5
   * - clock divider register
     - 1
     - 456.6
     -
     - 233.7
     -
   * - partition clock pins
     - 6
     - 382.4 to 432.7
     - 50.3
     - 212.2 to 229.8
     - 17.6
   * - partition sinks by the view
     - 6 views
     - 658.6 to 752.1
     - 93.5
     - 359.1 to 402.8
     - 43.7
   * - partition registers, flat
     - 66,540
     - 682.7, 717.6, 753.6
     - 70.9
     - 372.0, 390.0, 408.1
     - 36.1
   * - partition SRAMs, flat
     - 48
     - 705.7, 734.4, 764.1
     - 58.4
     - 387.6, 398.2, 409.2
     - 21.6
   * - every ``core_clk`` sink, flat, divider aside
     - 75,238
     - 666.5 to 764.1
     - 97.6
     - 346.8 to 409.2
     - 62.4

The mean of early and late arrival at the top's registers is 643.1 ps at the slow corner (77.2% of the
833 ps period) and 335.6 ps at the fast one, and at the partitions' registers, flat, 669.3 and 364.9 ps.
The partitions therefore sit 26.2 ps after the top at the slow corner and 29.3 ps at the fast one, as
flat timing found. They do not sit level with each other: at the slow corner the registers of
``u_cluster_2`` and ``u_cluster_3`` average 742.5 and 738.6 ps against 692.0 ps in ``u_cluster_0``,
because the last clock balance put six delay buffers ahead of their gates for slack and none ahead of
``u_cluster_0``'s. Inside the partition the registers span 20.5 ps and sit 17 ps ahead of the SRAMs.

Sign-off's parasitics move every arrival by a few ps. The top's registers read 696.5 ps late and 652.2 ps
as the mean of both at the slow corner (78.3% of the period), and the partitions' registers 675.8 ps.

The partition's view lacks the derates inside the partition. By the view, ``u_cluster_0``'s sinks span
658.6 to 701.7 ps at the slow corner. Flat, its registers reach 682.7 to 703.1 ps and its SRAMs 713.6 ps,
so the view starts its earliest sink 24 ps early and ends its latest 12 ps early.

Length of the trees
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 10 26

   * - sinks
     - cells from the port
     - delay buffers
     - gates
     - port to sink, um (min, mean, max)
   * - top registers, ``core_clk``
     - 14 to 16
     - 8
     - 0 to 1
     - 149.6, 286.1, 487.0
   * - top registers, ``axi_clk``
     - 16
     - 8
     - 0
     - 149.6, 157.0, 166.1
   * - partition clock pins
     - 6 to 10
     - 0 to 6
     - 1
     - 123.3 to 481.8
   * - inside the partition, registers
     - 5 to 7
     - 0
     - 0 to 1
     - 116.6, 179.3, 238.3
   * - inside the partition, SRAMs
     - 5
     - 0
     - 0
     - 189.3, 199.4, 218.0

The top's clock network has 1,930 nets, 1,139 buffers, 23 delay buffers (8 on the register tree, 15 ahead
of the partition gates), 764 clock gates, one inverter, the divider register and the AXI clock
multiplexer. It carries
16.7 mm of routed wire: 3.5 mm on M2, 5.0 on M3, 3.0 on M4, 1.3 on M5, 3.5 on M6 and 0.4 on M7. The
partition's has 3,036 nets, 1,186 buffers and 1,849 clock gates on 24.7 mm, most of it on M3 and M4.

Worst paths of the top
----------------------

Setup at the slow corner and hold at the fast corner, ``func``. The clock columns give the arrival at the
start register's clock pin (late for setup, early for hold) and at the end register's, after its edge.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 12 20 18

   * - path (parasitics)
     - slack
     - launch clock
     - capture clock
     - data: cells, wires
     - clock common to
   * - A: ``g_fifo[1].u_beat_fifo.read_pointer[0]`` to ``g_spine[1].u_sender.out_region[0]``, setup (kit vias)
     - +2.1
     - 689.8
     - 603.6
     - 750.2: 684.3 in 19 cells, 66.0
     - ``clkbuf_3_4__f_clk``
   * - B: ``u_refill_engine.state[9][0]`` to ``u_power_sequencer.clock_run[1]``, setup (kit vias)
     - +3.2
     - 708.0
     - 601.1
     - 712.9: 630.7 in 18 cells, 82.2
     - ``clkbuf_0_clk``
   * - C: ``g_fifo[0].u_beat_fifo.read_pointer[0]`` to ``dma_rsp_ready``, setup (kit vias)
     - +3.9
     - 686.0
     - 599.0
     - 780.1: 712.3 in 29 cells, 67.8
     - ``clkbuf_leaf_288_clk``
   * - A, setup (flow's)
     - +15.7
     - 678.2
     - 594.2
     - 739.1: 687.6, 51.4
     - ``clkbuf_3_4__f_clk``
   * - ``fetch_rsp_ready[2]`` into ``u_cluster_0``, setup (flow's; +6.6 on kit vias)
     - +9.7
     - 685.9 (reference register)
     - 332.8 (pin)
     - 40.7 after 330 ps outside: 40.4, 0.3
     - the clock port
   * - ``u_refill_engine.beat[173]`` to ``beat[244]`` (scan input), hold (kit vias)
     - +9.4
     - 316.0
     - 366.4
     - 40.0: 39.7, 0.3
     - ``clkbuf_3_4__f_clk``

On sign-off's parasitics the first ten setup ends lie between +2.1 and +7.6 ps: A, B and C, then the fetch
inputs of ``u_cluster_0`` (+6.6 ps), ``clock_run[0]`` into its partition's gate enable (+7.0),
``clamp_open[0]`` into the first miss-bus stage (+7.3) and the region table's select (+7.6). The layout
tool reads A at +2.1 ps where sign-off reads +2.4, and the worst hold at +9.4 ps where sign-off reads +9.3.

What limits the margin
----------------------

The ECO repaired setup to 15 ps on parasitics that have no via resistance. The technology LEF gives the
cut layers none, and the route and ECO stages extract without the kit's figures. Sign-off sets them, and
A loses 13.6 ps between the two (+15.7 to +2.1), B 10.3 ps (+13.5 to +3.2), ``clamp_open[0]`` 5.6 ps and
the fetch inputs 3.1 ps. The ECO had left A, B and ``clamp_open[0]`` at +13 to +16 ps on its own
parasitics, so the row of ends between +2 and +8 ps in sign-off is mostly its 15 ps target less the
vias. The partition runs the other way. Its views and its flow's report use the layout tool's own
extraction, which reads its worst setup end at +7.7 ps where the kit's cut resistances give +10.9 ps and
cluster-full-6 reads +10.8 ps.

Placement sets the length of A and C. Their start and end registers stand together beside the DMA pins
(x 565 to 586 um) and under ``u_cluster_3``'s refill pins (x 572 to 592 um): A's are 29 um apart and C's
0.5 um. The beat FIFOs span x 579 to 700 um and the east sender's registers are centred at x 636 um. But
each path reads the refill engine's entry tables by the FIFO head's ID, and those stand 230 um to the
west, with the region (x 334 to 338 um), drop and bad flags and entry states (x 338 to 364 um). A goes out
and back over 549.5 um of driver-to-input hops, C over 535.5 um, 454 and 444 um of it on M6. The trip
costs A 106.0 ps west and 161.3 ps east, 267.3 ps of its 750.2 ps, through six repeaters, and C 277.1 ps
of 780.1 ps. B runs from the entry states east to the power sequencer's logic at x 558 um (75.9 ps) and
back west to the ``clock_run[1]`` copy under ``u_cluster_1`` at x 216 um (271.6 ps). The tables are read
on the west side too, so moving them alone would lengthen other paths. The drop flags into the entry
states (81.7 ps of setup today), the DMA select into ``pending_addr`` (22.0 ps) and the invalidation
sequencer into the entry states (27.8 ps) would each lose about 0.6 ps for every um added, the rate
measured on A's two legs.

The wire layers leave nothing to gain. A's, B's and C's long nets already run on M6, the lowest-resistance
horizontal layer open to signals at the top (M7 runs vertically, M8 and M9 carry power), and the cut
resistances of the stacks down to M6 are what the kit's figures add.

The clock costs A 22 ps. Launch and capture share the register tree down to ``clkbuf_3_4__f_clk``, 556.1
of the 689.8 ps launch clock and 492.3 of the 603.6 ps capture clock, so 63.8 ps of pessimism come back.
Below the branch the read pointer takes two leaf buffers (``clkbuf_leaf_16_clk``, then
``clkbuf_leaf_293_clk``) and the sender two others (``clkbuf_leaf_17_clk``, then
``clkbuf_leaf_325_clk``). The derates cost 12.2 ps on these 133.6 and 111.3 ps, and without derates the
launch side is still 10.1 ps longer. The same two subtrees set the worst hold the other way round, with
11.2 ps of nominal skew against it at the fast corner. B shares only the root buffer: its uncommon clocks
of 369.7 and 301.6 ps cost 33.5 ps of derate, and ``clock_run[1]`` is clocked 34.6 ps ahead of the state
register without derates. C's registers share one leaf buffer, and its clock costs nothing.

The trunks do not limit A, B or C. The eight delay buffers (33.4 ps each late at the slow corner) and the
tree down to the branch are common to both clocks of every path between the top's registers, and their
derate comes back as pessimism. At the partition boundary it is the other way. The fetch inputs count from
a top register's late clock (672.6 ps past the port) and are captured at the partition's pin (321.9 ps),
with only the port in common and no pessimism returned, so the derates cost them 49.0 ps.

Proposals
---------

Gains are read from the figures above at the slow corner on sign-off's parasitics. Every clock move was
checked against the margins of the registers it touches: setup at the slow corner and hold at the fast
corner, where a delay buffer gives 17.2 ps late and 15.4 ps early.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - change
     - gain
     - cost and check
   * - Extract with the kit's cut resistances in the route and ECO stages, as ``scripts/extract_kit_vias.tcl`` does
     - The ECO then aims at sign-off's parasitics. A and B were repaired on figures 13.6 and 10.3 ps too high.
     - Sign-off setup is bounded at +6.6 ps by the fetch inputs, whose nets the ECO leaves alone (+4.2 ps)
   * - One delay buffer ahead of ``clkbuf_leaf_325_clk``, the leaf of the east sender's output registers
     - A +29.8 ps
     - Setup out of those registers 65.5 ps; hold into ``out_region[0]`` 15.4 ps at the fast corner becomes -1.8 ps and needs repair on the path from ``u_east_stage_3``, which has 358 ps of setup
   * - Two delay buffers ahead of ``clock_run[1]``
     - B +59.6 ps
     - Setup out of it 217.7 ps, hold into it 84.3 ps at the fast corner; no repair
   * - One delay buffer ahead of ``dma_rsp_ready``
     - C +29.8 ps
     - Setup out of it 267.8 ps; hold into it 18.2 ps at the fast corner becomes 1.0 ps, under the ECO's 5 ps
   * - The three clock moves together
     - Sign-off setup +2.4 to +6.6 ps, the fetch inputs
     - The next ends, at +6.6 to +7.6 ps, are those that the first change lifts
   * - A copy of the region, drop and bad flags for the FIFO heads, written with the originals and placed beside the FIFOs (RTL, so an ECO patch)
     - About 250 ps on A and C, their trip to the tables less local wiring
     - 144 flops; the region table's results fan out to both copies
   * - Read pointers of FIFO 1 on the east sender's leaf buffer, 26 um away
     - A +22 ps (12.2 of derate, 10.1 of skew)
     - Setup into ``read_pointer[0]`` 44.8 ps loses 21.5; hold out of it 30.8 ps at the fast corner loses about half that, as the fast delays run
   * - Earlier clock for the read pointer, off ``clkbuf_leaf_293_clk``
     - Not made: the stage is 57.6 ps late, against 44.8 ps of setup into ``read_pointer[0]``
     -
   * - Moving the spine sender, or another layer for the long nets
     - None: A's two registers already stand together by the pins, and its wires run on M6
     -
   * - Shorter trunks
     - None on A, B and C; 10 ps on the fetch inputs for every 100 ps taken off both the register tree and the partition's insertion
     - The register tree's 270 ps of delay buffers match the partition's 276 to 320 ps inside, so the partition's tree would have to shrink first

After the new outline and the extraction fix
--------------------------------------------

The first proposal was built: every extraction of the flow now sets the kit's cut resistances
(063a716), so the route and ECO stages repair against parasitics that read as sign-off's. The outline
changed at the same time (runs/outline.rst). The clock moves and the RTL copy of the flags were not
built, because the first change together with the new layout already removed the register-to-register
paths from the top's worst ends. The report was run again on the layouts of 063a716
(``make clock-report CLOCK_THREADS=2``, 53 s), where the flow's extraction equals the former kit_vias
set, which was then removed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, slow corner unless named
     - yamuna-ic-full-9 (84c3455)
     - yamuna-ic-outline-2 (063a716)
   * - top setup at sign-off
     - +2.4 ps
     - +13.0 ps
   * - top setup after the ECO, flow, against sign-off
     - +9.7 ps, 7.3 ps high
     - +13.2 ps, 0.2 ps high
   * - worst end at sign-off
     - beat FIFO 1 read pointer to the east sender
     - ``fetch_rsp_ready[19]`` into ``u_cluster_4`` (port budget)
   * - worst register-to-register end at sign-off
     - +2.4 ps (the same)
     - +15.8 ps, AXI4-Lite address register to the region table
   * - beat FIFO 1 read pointer, worst end, flow
     - +15.7 ps
     - +18.6 ps (to ``dma_rsp_ready``)
   * - top registers, ``core_clk``: min, mean, max late arrival
     - 666.5, 686.6, 711.9 ps
     - 669.2, 696.9, 724.8 ps
   * - mean of early and late, top registers
     - 643.1 ps (77.2%)
     - 653.2 ps (78.4%)
   * - mean of early and late, partition registers, flat
     - 669.3 ps, 26.2 ps after the top
     - 686.6 ps, 33.4 ps after the top
   * - the same at the fast corner
     - 364.9 ps against 335.6 ps, 29.3 ps after
     - 379.0 ps against 342.7 ps, 36.3 ps after
   * - partition registers alone, slow: min, mean, max, skew
     - 332.8, 342.2, 353.3, 20.5 ps
     - 346.1, 357.4, 368.6, 22.5 ps

The margin is now set by the fetch ports. Their budgets count from a top register's late clock and end
at a partition pin, with only the clock port in common, so the derate on the uncommon clock paths costs
them about 50 ps (66.1 ps of slack without derates against 12.6 ps with them, on the flow's parasitics).
A shorter clock would help there, but the top's register tree carries nine delay buffers to stand level
with the partitions' 290 to 330 ps of internal insertion, so the partition's tree would have to shrink
first. The partition's registers now sit 15 ps later inside the partition than before (357.4 against
342.2 ps), which follows the denser rows. The partitions' registers sit further after the top's than
before, which matters only where the budgets are counted from the mean over every register (the
weakness that runs/flat-timing.rst records).

Fetch-port registers of each partition
--------------------------------------

The flat sessions of the report now also find, for each partition, the registers that start a path to
its fetch outputs or end a path from its fetch inputs, each port assigned to a partition by its core. A
register found outside that partition stops the report, and so does a partition with no register behind
its fetch inputs or outputs. Run fetch-clock-reference took the two flat sessions of commit 271faa7 on
the released layouts of 063a716, run directly with two threads each (23 and 26 s), and printed them with
``make fetch-clock-reference``::

    partition    launch capture registers late min    mean     max early min    mean     max    both
    u_cluster_0     144     273       405    725.0   731.7   738.8     626.3   632.0   637.9   681.8
    u_cluster_3     144     273       405    744.3   751.0   758.1     644.7   650.4   656.3   700.7
    u_cluster_4     144     273       405    710.4   717.1   724.2     615.2   620.9   626.8   669.0

The integration notes give the whole table at both corners. On this layout the partitions' registers as a
whole average 733.0, 751.7, 739.9, 752.4, 718.4 and 720.9 ps late at the slow corner, from ``u_cluster_0``
to ``u_cluster_5``. They are still not level, but the order is not the one of yamuna-ic-full-9 given
above, where ``u_cluster_0`` was 50.5 and 46.6 ps ahead of ``u_cluster_2`` and ``u_cluster_3``. At the fast corner
the order changes again (``u_cluster_0`` latest, ``u_cluster_2`` earliest), so a reference for each
partition has to be read at each corner. The other rows of the flat report are as before.

``make clock-report-fault`` now also gives the flat session a copy of the top netlist in which the
buffers of ``fetch_req_ready[2]`` and ``fetch_req_ready[6]`` take each other's partition output, and the
report stops on it::

    FAULT PASS the clock report failed on fetch_port_of_another_partition: fetch ports of u_cluster_0 reach register u_cluster_1/g_unit[2].u_fetch_unit.queued_valid$_DFFE_PP_

Not run or not checked
----------------------

- No proposal was built. The gains are read from one layout's timing, and a change of the tree or of
  placement will move other paths.
- The partition's hold reads +7.4 ps at the fast corner here (``fetch_req_addr[4]``, an input that counts
  from a register of the partition) where cluster-full-6 reads +10.9 ps. The gap was not traced.
- In one run of the ``kit_vias`` variant the slow session of the top listed no worst setup end, and
  three reruns of the same session did not repeat it. The script now fails on an empty list.
- ``scan_shift`` and ``func_hpu_off`` were not reported, nor the typical corner.
- The grouping's stop on a partition with no register behind its fetch ports was not seen to fire.
