Integration notes
=================

yamuna-ic is handed to chip integration as one hard block, ``yamuna_ic``, which contains six placements
of the hardened partition ``cluster``. It sits between the handler core array to the north and the DMA
fabric to the south. The ports, registers and protocols are given in the interface specification, and
the floorplan and budgets in the design plan.

Hand-off views
--------------

``make`` builds every view from a clean checkout, into the build folder of each level. The Liberty views
are timing models of the functional mode, written one corner to a session from the routed layout with
its extracted wires. Figures inside the partition that involve the SRAMs rest on their typical-only model
and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - top (``build/yamuna_ic``)
     - partition (``build/cluster``)
   * - GDS
     - ``6_final.gds``, with the partition's GDS merged in
     - ``6_final.gds``
   * - LEF
     - ``yamuna_ic.lef``
     - ``cluster.lef``
   * - Liberty
     - ``yamuna_ic_slow.lib``, ``yamuna_ic_fast.lib``
     - ``cluster_slow.lib``, ``cluster_typical.lib``, ``cluster_fast.lib``
   * - netlist
     - ``6_final.v``, scan stitched
     - ``6_final.v``, scan stitched
   * - SPEF
     - ``6_final_slow.spef``, ``6_final_fast.spef``
     - ``6_final_slow.spef``, ``6_final_typical.spef``, ``6_final_fast.spef``
   * - SDC
     - ``yamuna_ic_func.sdc``, ``yamuna_ic_func_hpu_off.sdc``, ``yamuna_ic_scan_shift.sdc``
     - the constraints under ``constraints/``
   * - UPF
     - ``upf/yamuna_ic.upf``, with the clamps as ordinary gates rather than UPF isolation
     -

The top's SDC files are written from the final layout. Each port delay counts from one named register
of the top, the one whose clock arrival at the slow corner is nearest the mean over the top's own
registers. The partitions' registers are clocked later, by 26 ps on average at the slow corner and 29 ps
at the fast one. The fetch ports' budgets hold against the top's registers and not against the mean
over every register of the block, against which flat timing of the final layout reads -21.3 ps of setup
at the fetch inputs of ``u_cluster_0`` and -25.1 ps of hold at ``scan_out``.

Outline and bumps
-----------------

The routed die is 994.5 by 181.2 um. The fetch ports stand on the north edge, each above its partition,
and every other port at the centre of the south edge.

Bumps stand on a 48 um grid over the whole outline, in four rows of 21. Bumps over the partitions carry
VDD_HPU, bumps over the top's own area (the south row) carry VDD, and VSS alternates with both, which
gives 31 VDD_HPU, 11 VDD and 42 VSS bumps. Their coordinates are written to
``build/yamuna_ic/bumps/bumps.csv``.

Partition outline and pins
--------------------------

The placed partition ``cluster`` has a die of 156.33 by 150.12 um. Its supply pins are the M6 straps of
VDD and VSS, and every signal pin is on M5.

* North edge. The fetch pins of each unit stand above that unit, in port order.
* South edge. ``scan_in`` stands under the west logic column and ``scan_out`` under the east one. The
  other pins stand in the middle between the SRAM pairs, with ``clk`` and ``rst_n`` at its centre.

Supplies and the regulator
--------------------------

* VDD is always on and supplies the top.
* VDD_HPU supplies the six partitions and the top's fetch-port buffers. The package regulator switches
  it, together with the core array, on the handshake of ``hpu_power_req`` and ``hpu_power_ok`` that the
  interface specification, section Regulator handshake, gives. The regulator must not report a stale
  grant, and when it removes VDD_HPU on its own it must lower ``hpu_power_ok`` first.
* While VDD_HPU is off, the block's fetch outputs are unpowered, so the core array must be off with it.

Clocks and resets from the chip
-------------------------------

* ``clk`` at 1.2 GHz (833 ps), and at 10 ns in scan shift. It must run during both resets, since the
  resets are synchronized and the AXI4-Lite clock is divided from it.
* The AXI4-Lite master must be clocked by ``axi_clk_out``.
* ``rst_n`` for at least 32 ``clk`` cycles, ``rst_axi_n`` for at least 8 ``axi_clk_out`` cycles. Both may
  be asserted at any time and together.
* The DMA fabric must be reset together with ``rst_n`` and must never return a response to a request
  issued before that reset.
* ``hpu_power_ok`` may change at any time, since it is synchronized in the block.

Scan
----

The block has 16 scan chains. Chain ``k`` runs from ``scan_in[k]`` through chain ``k`` of every partition
from ``u_cluster_0`` (west) to ``u_cluster_5`` (east), then through the top's own segment ``k`` to
``scan_out[k]``. Shift runs with ``test_mode`` = 1, ``scan_en`` = 1 and ``clk`` at 10 ns. In
``test_mode`` the block keeps ``hpu_power_req`` high, so the regulator must hold VDD_HPU on while it is
set. Each chain holds 4,698 to 4,705 flops.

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
off, no unknown passes it, and it opens only after 16 partition clock edges in reset. Both runs pass
(run power-off-simulation).

In the routed netlist a partition's ``scan_out`` is unknown after a power-up until the last register of
each chain is written. It passes the open clamps into the scan inputs of the next partition and of the
top's own segments, which take it only in scan shift, and the block's ``scan_out`` ports stay known.
