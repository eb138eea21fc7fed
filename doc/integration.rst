Integration notes
=================

yamuna-ic is handed to chip integration as one hard block, ``yamuna_ic``, which contains six placements
of the hardened partition ``cluster``. It sits between the handler core array to the north and the DMA
fabric to the south. The ports, registers and protocols are given in the interface specification, and
the floorplan and budgets in the design plan.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and copies each level's views into a folder of
its own, ``build/handoff/cluster`` and ``build/handoff/yamuna_ic``. A level is copied only once its final
layout has passed the UPF check and its timing views the check against the routed netlist (see Using the
timing views below). Each folder holds a generated ``MANIFEST.tsv``, which lists every file with its
corner or mode, its SHA-256, the stage run that wrote it and the commit whose sources built it. Two
builds of one commit give the same manifest.

Release 1.4 hands over both levels as their own flows leave them (``build/cluster`` and
``build/yamuna_ic``). The top's flow gives the AXI4-Lite outputs their hold margin against the top's own
timing view (see Using the timing views below), which release 1.1 had from ECO 1, and its RTL answers a
write of INVALIDATE without byte lane 0 as the interface specification gives, which release 1.2 had from
ECO 2 (see Known deviation in releases 1.0 and 1.1 below). Both levels carry spare cells for a later change
in metal alone (see Spare cells below).

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - view
     - top (``yamuna_ic``)
     - partition (``cluster``)
   * - GDS
     - ``yamuna_ic.gds``, with the partition's GDS merged in
     - ``cluster.gds``
   * - LEF
     - ``yamuna_ic.lef``
     - ``cluster.lef``
   * - Liberty
     - ``yamuna_ic_slow.lib``, ``yamuna_ic_typical.lib``, ``yamuna_ic_fast.lib``
     - ``cluster_slow.lib``, ``cluster_typical.lib``, ``cluster_fast.lib``
   * - netlist
     - ``yamuna_ic.v``, scan stitched, with the partitions as instances of ``cluster``
     - ``cluster.v``, scan stitched
   * - SPEF
     - ``yamuna_ic_slow.spef``, ``yamuna_ic_typical.spef``, ``yamuna_ic_fast.spef``
     - ``cluster_slow.spef``, ``cluster_typical.spef``, ``cluster_fast.spef``
   * - SDC
     - ``yamuna_ic_func.sdc``, ``yamuna_ic_func_hpu_off.sdc``, ``yamuna_ic_scan_shift.sdc``
     - ``cluster_func.sdc``, ``cluster_scan_shift.sdc``
   * - UPF
     - ``yamuna_ic.upf``, domains PD_TOP on VDD and PD_HPU on VDD_HPU
     - ``cluster.upf``, one domain PD_CLUSTER on VDD

The corners are SS at 0.63 V and 100 C (slow), TT (typical) and FF (fast). The Liberty views are timing
models of the functional mode, each written in a session that holds its corner alone, from the routed
layout with its extracted wires and from the functional constraints without the driving cell. The kit
has one set of extraction rules, so the three SPEF files of a level hold the same parasitics.

Each SDC file is the mode's constraints as sign-off reads them, written from the final layout. Every port
budget in it counts from one named register, the one whose clock arrival at the slow corner is nearest
the mean over the level's own registers, so the file needs nothing outside it.

The top's UPF puts the six partitions, the fetch-port buffers (``u_fetch_in_buffer_*``,
``u_fetch_out_buffer_*``) and the 264 spare and tie cells of the fetch-buffer strip (groups
``spare_g22`` to ``spare_g43``) in PD_HPU. ASAP7 has no isolation cell, so the UPF states no isolation and
the clamps are ordinary AND gates of the design (``u_clamp_0`` to ``u_clamp_5``, in PD_TOP). The top's power
grid stage reads this UPF and takes the switched domain's instances and supply from it, and the clamp check,
the power-off simulation and the UPF check of the final layout read the same file. The UPF check takes each
cell's domain from the UPF alone and compares it with the cell's supply pins in the final DEF. The partition's UPF has a single domain,
whose supply the parent switches as a whole.

SRAM models
-----------

The kit's ``fakeram_256x128`` and ``fakeram_32x46`` have a single typical Liberty view. The flow reads it at
every corner with a 10% derate (5% on the cells), so every timing figure that involves an SRAM, at the
partition and through the partition's views at the top, is an estimate. The SRAMs' power is not taken from
that view either. Sign-off counts the specification's figures, 2.0 mW for each data SRAM and 0.4 mW for
each tag SRAM, which are estimates as well.

Using the timing views
----------------------

The views were checked against the routed netlists in one context (run abstract-check). Each view stands
in a wrapper that drives its pins straight, ``clk`` is ideal at the view's pin, and the port budgets of the
level's functional constraints count from that ``clk`` edge, since a view has no register to count from.
In that context the worst setup and hold slack of every port group at the slow and fast corners agrees
with the routed netlist within 2.0 ps (0.8 ps at most in the partition and 1.2 ps at the top on the
hand-off layouts of release 1.4, run checks-14).
Integration should time the views in the same way.

- The top's view has ``clk`` as its only clock pin, and relates the AXI4-Lite pins to it. The master's
  clock ``axi_clk_out`` rises on every second ``clk`` edge, so an AXI4-Lite transfer has two ``clk``
  cycles, and its budgets count from ``axi_clk_out``, whose latency the view does not give (the routed
  netlist of release 1.4 in the sessions of the timing view check, run checks-14):

  .. list-table::
     :header-rows: 1
     :widths: 30 35 35

     * - ``axi_clk_out`` after ``clk``
       - slow
       - fast
     * - late
       - 564.3 ps
       - 306.4 ps
     * - early
       - 491.1 ps
       - 268.1 ps
     * - credit for the clock path shared with the AXI4-Lite output registers
       - 57.6 ps
       - 30.8 ps

  ``constraints/yamuna_ic_abstract.sdc`` writes this context out. The view cannot credit the clock path
  that ``axi_clk_out`` shares with the registers behind the AXI4-Lite ports, so against the view those
  ports are pessimistic by the credit in the table. A copy of the view with arcs from ``clk`` to
  ``axi_clk_out`` carries the latency, but not the credit (run record Timing views against the routed
  netlists, section Forwarded clock in the top's view). The top's flow therefore puts a delay cell on
  each output path that needs one, in its fast-corner session, until the output holds with 14 ps without
  the credit. Against the hand-off view they read +23.0 ps of hold at the fast corner and +71.4 ps at the
  slow one, with the 8 ps uncertainty and without the credit, and +495.2 ps of setup at the slow corner
  (run checks-14, ``make yamuna_ic-axi-report``).
- ``rst_n``, ``rst_axi_n`` and ``hpu_power_ok`` are asynchronous. Their bound to the first synchronizer
  stage is met inside the block, and the view's arcs on them must not be used.
- ``scan_in`` carries no data in functional mode.

Port budgets and their clock reference
--------------------------------------

Sign-off counts each port budget of the top from one of the top's own registers, the one nearest their
mean clock arrival, and the top's SDC files name it. The budgets hold against that reference. Timed flat,
the mean over the partitions' registers and SRAMs is 2.9 ps after the mean over the top's registers at the
slow corner and 24.5 ps after it at the fast one. Flat timing reads +12.0 ps of setup and +8.1 ps of hold
with the budgets counted from the top's reference, and +7.9 ps and +8.1 ps with the fetch budgets counted
from the mean over every register of the block. These figures come from run checks-14
(``make clock-report``, ``make flat-timing`` and ``make flat-timing-block`` on the hand-off layouts of
release 1.4). The partition's SDC files count its budgets from one of its own registers in the same way.

Clock reference of the fetch ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six partitions' fetch-port registers are not clocked level with each other (see below), so each
cluster of the core array should take the clock reference of its fetch ports from the registers behind
the partition it faces. These are the registers that start a path to the partition's fetch outputs (144
in each partition) or end a path from its fetch inputs (273), 405 in all, since 12 do both. The table
gives the arrival of the rising edge of ``clk`` at their clock pins, counted from the ``clk`` port and
timed flat, with the routed netlist and parasitics of each partition and the derates of the functional
constraints. Late arrivals carry the late derate (1.05) and early arrivals the early one (0.95). A setup
check takes the late arrival at the launching register and the early one at the capturing register, and a
hold check the other way round. The figures come from run checks-14 (``make fetch-clock-reference`` on
the hand-off layouts of release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - partition
     - slow, late: min, mean, max (ps)
     - slow, early
     - fast, late
     - fast, early
   * - ``u_cluster_0``
     - 519.4, 536.5, 549.6
     - 451.1, 462.9, 477.2
     - 331.4, 340.5, 350.5
     - 288.5, 295.1, 304.3
   * - ``u_cluster_1``
     - 522.5, 539.7, 552.8
     - 454.7, 466.4, 480.8
     - 323.4, 332.6, 342.5
     - 282.3, 288.8, 298.1
   * - ``u_cluster_2``
     - 531.9, 549.1, 562.2
     - 462.7, 474.4, 488.7
     - 347.8, 356.9, 366.8
     - 303.3, 309.9, 319.1
   * - ``u_cluster_3``
     - 515.0, 532.2, 545.3
     - 447.0, 458.8, 473.1
     - 334.1, 343.2, 353.2
     - 290.7, 297.2, 306.5
   * - ``u_cluster_4``
     - 515.9, 533.0, 546.1
     - 448.4, 460.2, 474.5
     - 311.2, 320.3, 330.3
     - 271.1, 277.6, 286.8
   * - ``u_cluster_5``
     - 517.9, 535.1, 548.2
     - 449.8, 461.5, 475.9
     - 327.2, 336.3, 346.3
     - 284.6, 291.2, 300.4

The mean late arrival spans 16.9 ps over the six partitions at the slow corner and 36.6 ps at the fast
one. ``u_cluster_2`` is the latest at both corners, ``u_cluster_3`` the earliest at the slow corner and
``u_cluster_4`` at the fast one. The trunk cells that drive the six partition clock pins are of different
Vt flavours, which scale apart from one corner to the other, so a cluster's reference must be taken at
each corner, not scaled from one to the other. Within a partition the fetch-port registers span 30.3 ps
or less. Measured as the mean of early and late arrival, which is what a reference register stands for,
they sit from 5.0 ps before to 11.3 ps after the mean over the top's own registers (500.5 ps) at the slow
corner (run checks-14).

Outline and bumps
-----------------

The routed die is 994.464 by 175.77 um (release 1.4, run yamuna-ic-r14-2). The fetch ports stand on the
north edge, each above its partition, and every other port at the centre of the south edge.

Bumps stand on a 48 um grid over the whole outline, in four rows of 21. Bumps over the partitions carry
VDD_HPU, bumps over the top's own area (the south row) carry VDD, and VSS alternates with both, which
gives 31 VDD_HPU, 11 VDD and 42 VSS bumps. Their coordinates are written to
``build/yamuna_ic/bumps/bumps.csv``.

Partition outline and pins
--------------------------

The placed partition ``cluster`` has a die of 155.952 by 144.72 um (release 1.4, run cluster-r14-2). Its
supply pins are the M6 straps of VDD and VSS, and every signal pin is on M5.

* North edge. The fetch pins of each unit stand above that unit, in port order.
* South edge. ``scan_in`` stands under the west logic column and ``scan_out`` under the east one. The
  other pins stand in the middle between the SRAM pairs, with ``clk`` and ``rst_n`` at its centre.

Supplies and the regulator
--------------------------

VDD is always on and supplies the top. VDD_HPU supplies the six partitions and the top's fetch-port
buffers. The package regulator switches it, together with the core array, on the handshake of
``hpu_power_req`` and ``hpu_power_ok`` that the interface specification gives in its section Power
sequencing. While VDD_HPU is off the block's fetch outputs are unpowered, so the core array must be off
with it.

Power-up starts when the driver writes HPU_ENABLE = 1.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - step
     - block
     - regulator
   * - 1
     - raises ``hpu_power_req`` once it has seen ``hpu_power_ok`` low since the last power-down or ``rst_n``
     -
   * - 2
     -
     - brings VDD_HPU into range, then raises ``hpu_power_ok``
   * - 3
     - runs the partition clocks with the partition resets held for 16 ``clk`` cycles, opens the clamps and
       releases the resets once no refill from the last power-down is outstanding and no invalidation is
       in progress (with neither, HPU_ON reads 1 within 64 ``clk`` cycles of ``hpu_power_ok``)
     -

Power-down starts when the driver writes HPU_ENABLE = 0.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - step
     - block
     - regulator
   * - 1
     - closes the clamps, asserts the partition resets, stops the partition clocks and lowers
       ``hpu_power_req``, within 16 ``clk`` cycles
     -
   * - 2
     -
     - lowers ``hpu_power_ok`` and then removes VDD_HPU

The regulator must meet these rules:

* It raises ``hpu_power_ok`` only while ``hpu_power_req`` is high and VDD_HPU is good, and never reports
  a stale grant.
* It removes VDD_HPU only after ``hpu_power_req`` has fallen, since the clamps are closed by then.
* When it removes VDD_HPU on its own, it lowers ``hpu_power_ok`` at least 8 ``clk`` cycles before VDD_HPU
  leaves its range. The block then powers down as in the second table and powers up again once it has seen
  ``hpu_power_ok`` low, if HPU_ENABLE is still 1.
* Each level of ``hpu_power_ok`` lasts at least 3 ``clk`` cycles. The input is synchronized in the block,
  so it may change at any time.
* While ``test_mode`` is 1 the block holds ``hpu_power_req`` high, and VDD_HPU must stay on.

Clocks and resets from the chip
-------------------------------

* ``clk`` at 1.2 GHz (833 ps), and at 10 ns in scan shift. It must run during both resets, since the
  resets are synchronized and the AXI4-Lite clock is divided from it.
* The AXI4-Lite master must be clocked by ``axi_clk_out``.
* ``rst_n`` for at least 32 ``clk`` cycles, ``rst_axi_n`` for at least 8 ``axi_clk_out`` cycles. Both may
  be asserted at any time and together.
* The DMA fabric must be reset together with ``rst_n`` and must never return a response to a request
  issued before that reset.

Scan
----

The block has 16 scan chains. Chain ``k`` runs from ``scan_in[k]`` through chain ``k`` of every partition
from ``u_cluster_0`` (west) to ``u_cluster_5`` (east), then through the top's own segment ``k`` to
``scan_out[k]``. Shift runs with ``test_mode`` = 1, ``scan_en`` = 1 and ``clk`` at 10 ns. In
``test_mode`` the block keeps ``hpu_power_req`` high. Each chain holds 4,698 to 4,705 flops.

Power-off simulation
--------------------

``make power-off-sim`` runs a four-state simulation of the block on the RTL and on the routed top with its
six routed partitions, whose paths ``POWER_OFF_TOP_NETLIST`` and ``POWER_OFF_CLUSTER_NETLIST`` give. While
VDD_HPU is off every register, SRAM word and output of the partitions and every fetch-port buffer output is
unknown, and the registers and SRAM words stay unknown after the supply returns until the design writes
them. The bench drops the supply three times during handler runs:

- after the driver clears HPU_ENABLE with refills in flight, whose responses come back only during the
  next power-up;
- when the regulator lowers ``hpu_power_ok`` in the cycle in which ``u_cluster_5`` takes an INVALIDATE
  command, with the supply removed 8 cycles later;
- while an AXI4-Lite write and read are in progress.

After each power-up the handlers fetch a region that was installed or moved while the domain was off, and
every response must match the reference model. From the first drop on, every always-on register is tested
by name in every cycle, and every clamp gate at its pins: its enable is known and low while the supply is
off, no unknown passes it, and it opens only after 16 partition clock edges in reset. Both runs pass on
release 1.4 (run checks-14).

In the routed netlist a partition's ``scan_out`` is unknown after a power-up until the last register of
each chain is written. It passes the open clamps into the scan inputs of the next partition and of the
top's own segments, which take it only in scan shift, and the block's ``scan_out`` ports stay known.

Known deviation in releases 1.0 and 1.1
---------------------------------------

In the hand-offs of releases 1.0 and 1.1, a write of INVALIDATE with ``axi_wstrb[0]`` = 0 while INVAL_BUSY
is 1 is answered SLVERR. The interface specification's write rules check the strobe first and give OKAY
with no change. In both cases the write has no effect, so only the response differs. A driver that always
writes INVALIDATE with ``axi_wstrb[0]`` = 1, or that waits for INVAL_BUSY to clear, never sees it. Their
RTL tests INVAL_BUSY before the strobe (``config_regs.sv``). Release 1.2 was handed over from ECO 2, which
answers OKAY, and from release 1.3 on the RTL itself does; the bench run ``+test=errors`` checks every row
of the write rules.

Spare cells
-----------

Each level carries groups of spare cells, placed before routing and spread over the core: four inverters,
a NAND2, a NOR2, an AOI22, an OAI22, an AO22 and a plain flop, all of the kit's RVT library, with their
inputs on the group's own tie cells and their outputs unloaded. Instances are named ``spare_g<N>_<kind>``.
The partition has 48 groups (480 cells), every logic cell within 25 um of a full group; the top has 44
(440 cells), every logic cell within 50 um. The spare flops are in no scan chain. Their clocks are on the
level's clock tree, except the 22 top spare flops in the fetch-buffer strip, whose clocks are tied, so that
no clock buffer of the always-on tree stands in the VDD_HPU strip. The strip's groups are on VDD_HPU and
in PD_HPU, the south strip's on VDD and in PD_TOP.
