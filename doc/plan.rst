Design plan
===========

yamuna-ic caches the handler code of the NIC's 24 RV32 handler cores. The code lives in host memory and
reaches the block over a 256-bit DMA read channel. The block is six identical ``cluster`` partitions,
one per cluster of four cores, and a top ``yamuna_ic`` that holds the region table, the refill engine,
the invalidation and power sequencers and the AXI4-Lite registers. The ports, registers and protocols are
given in the interface specification.

Design and data flow
--------------------

Partition
~~~~~~~~~

* Fetch units, one per core. Each holds ``LINE_BUFFER_ENTRIES`` line buffers (planned 3) of one 64-byte
  line, each with its 26-bit line address, valid bit, region and fill state. It also records the last
  two distinct lines the stream left, marks loops and prefetches as the interface specification, section
  Fetch ports, describes. A unit has one line transfer from the banks in flight, and a demand aborts its
  own prefetch.
* Crossbar. A 4x4 crossbar of 128-bit paths connects the four units with the four banks. Each bank
  arbitrates round-robin among the units, demand requests ahead of prefetches, and sends a line as four
  row beats, the requested row first. Every transfer carries a tag, and a line buffer takes a row only
  for its unit's current transfer.
* Banks, interleaved by line. Each bank has a ``fakeram_256x128`` data SRAM (two ways of 32 sets of four
  rows) and a ``fakeram_32x46`` tag SRAM (one 23-bit entry {region, tag} per way). The line valid bits,
  their region IDs and one LRU bit per set are flops, so that an invalidation compares all 256 lines of a
  partition in one cycle.
* Miss unit. Four miss slots. A bank miss allocates a slot, reserves the victim way and clears its valid
  bit, and sends ``miss_valid``. Other units join the slot only while no transfer of that slot has
  reached the partition, counting the current cycle. Refill rows are written into the data SRAM one a
  cycle, ahead of reads of the other way, and forwarded over the crossbar to every waiting unit. The
  valid bit is set after the last row, and an error or dropped line is never made valid.

Top
~~~

* Refill engine. 24 miss entries indexed by {cluster, slot}. It looks up the region table in a pipeline
  of its own (16 range compares, then the 64-bit host address sum) and issues ``dma_req_*``. DMA beats
  enter a beat buffer, are split into two 128-bit rows and leave on the west spine (clusters 0 to 2) or
  the east spine (clusters 3 to 5). The drop flag of a line is tested at the buffer's output.
* Region table. 16 entries of handler base and limit, host base and valid, in the core domain.
* Invalidation sequencer. Drops the outstanding refills of the region, sends the command down both
  spines at a line boundary and collects ``inval_done`` from every powered partition.
* Power sequencer. Drives ``hpu_power_req``, the partition clock gates, the clamp enables and the
  partition resets, in the order of the interface specification, section Power sequencing.
* AXI4-Lite interface on ``axi_clk`` and the register file on ``core_clk``, with a synchronous handshake
  between them.
* Spine stages. Register stages on the refill, miss and invalidation buses along the south strip.

The two spines together carry 2 x 128 bits a cycle, which matches the DMA channel's 256 bits a cycle. At
the workload's peak every unit needs one line each 16 cycles, so the four units of a partition keep the
four banks busy about a quarter of the time.

Address and cache organization
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - handler address bits
     - use
   * - [5:2]
     - word in the line (a row is bits [5:4])
   * - [7:6]
     - bank
   * - [12:8]
     - set, 32 sets of two ways
   * - [31:13]
     - tag, 19 bits

The data SRAM is addressed by {way, set, row}. A partition holds 4 banks x 64 lines = 256 lines, or 16 KB.
The tag SRAM has no write mask, so a fill reads the set's tag word and writes both ways back. Read data
are used only in the cycle after the read. The project's own SRAM models overwrite on a write and give
unknown outputs after a cycle with ``ce_in`` low, and every bench uses them.

Pipelines
---------

The latency tables count the accept cycle as cycle 1 and end when the instruction is valid at the port.

Line-buffer hit, 3 cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - 1
     - request accepted, address registered at the port
   * - 2
     - three line-address compares and the 48-way word select, result registered
   * - 3
     - instruction valid at ``fetch_rsp_*``

Bank hit, 7 cycles to the first instruction:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - 1
     - request accepted, address registered
   * - 2
     - line-buffer miss, request registered toward the crossbar
   * - 3
     - crossbar arbitration, address presented to the tag SRAM
   * - 4
     - tag read and two compares, hit way and valid from flops, data SRAM address presented
   * - 5
     - data row with the requested word registered at the bank
   * - 6
     - row crosses the crossbar into the line buffer, requested word bypassed into the response register
   * - 7
     - instruction valid

Neither table has room for another stage. Cycle 2 of the line-buffer hit (three 26-bit compares and a
48-way select of 32 bits) and cycle 4 of the bank hit (SRAM read and compare) are the partition's critical
paths, and they set its use of SLVT cells.

A miss leaves the bank in cycle 4, takes a slot, and crosses the south strip to the refill engine, which
we plan with two cycles for the lookup and one for the request register. The returning rows cross the strip
again and are forwarded as they are written. The register stages of the strip (see the section Floorplan)
add up to three cycles each way. The miss latency is left to the RTL and the DMA fabric and is not
specified.

Clocks and modes
----------------

All clocks come from the port ``clk``, so there are no asynchronous clocks.

* ``core_clk`` (833 ps) is defined on ``clk``. The top's clock tree feeds the top's registers and, through
  one clock gate per partition, each partition's ``clk`` pin. The power sequencer stops these gates while
  the domain is off, and ``test_mode`` forces them on.
* ``axi_clk`` (1666 ps) is a divide-by-2 register on ``core_clk``, followed by a clock gate whose output
  is the generated clock. The divider runs through every reset, and ``rst_n`` only sets its phase.
* ``axi_clk_out`` is a generated clock on the output port beside the AXI4-Lite pins. The AXI4-Lite ports
  are timed against it, so the master's clock and the interface's clock share the divider.
* ``scan_clk`` (10 ns) is defined on ``clk`` in ``scan_shift``. A clock mux on ``test_mode`` bypasses the
  divider, so the AXI4-Lite registers shift on the same clock as the rest.

The top has the modes ``func``, ``func_hpu_off`` (the partitions clamped and their clock gates off) and
``scan_shift``. The partition has ``func`` and ``scan_shift``. Uncertainty is 25 ps for setup and 8 ps
for hold in every mode, with 5% derates and 10% on the SRAMs, whose Liberty is a single typical view.
Every figure that rests on the SRAM timing is therefore an estimate.

The register transfer between ``axi_clk`` and ``core_clk`` is a synchronous handshake between related
clocks. It is timed as such and has no synchronizer.

Clock trees
~~~~~~~~~~~

The partition's tree is built by the tree builder on the placed partition with LVT buffers, and its leaves
aim at 65 ps of slew at the slow corner, which keeps sign-off's 60 ps limit at the typical corner. It has
about 350 buffers in four or five levels above the 1,849 clock gates that synthesis infers, and about 270 ps
of insertion at the slow corner. Each SRAM takes a buffer of its own on the net that feeds the nearest
ungated register's leaf, so that it sees about the registers' latency.

The top has two trees from ``clk``, which share the trunk's root at the middle of the south strip.

* The partition trunk reaches the six partitions' clock gates through three levels of LVT buffers on M6
  and M7: one over the middle of each half's run from the root, one over the middle of each half, and one
  for each partition. Every gate is then four buffers and about 125 + 125 + 83 + 83 um of wire from the
  root, whichever partition it serves, and the nets of each level are routed to one length. Each gate
  stands under its partition's clock pin and, swapped for the LVT gate of four times the RTL's drive,
  drives the pin straight.
* The register tree feeds the top's own registers and clock gates. The tree builder builds it from the
  trunk's root, with the partition's aim and buffers.

A partition's registers sit the insertion of its timing view after its clock pin (about 230 ps), behind
the trunk and the gate, while the register tree over the strip takes about 320 ps from the root. Delay
buffers go ahead of the register tree's root until the two stand level on the placement's estimates (two
in the top of release 1.4). They are cell delays, as most of the partitions' path is, so the two stay level
at the fast corner as well.

On the routed top, extracted as sign-off extracts it, the six partitions come out up to about 40 ps apart,
since the routed legs and the loads at each level's ends are not quite alike. Each partition's last trunk
buffer and gate then take the SLVT, LVT or RVT flavour of the same footprint, which moves its clock by 5 to
8 ps a step without touching the wires, until the six stand within 4 ps of their median where a step
allows. The register tree's delay buffers take the RVT or SLVT flavour in turn until the partitions' registers
stand 14 to 26 ps after the top's on average by their views, which times level flat: the partitions' own
trees come out about 20 ps earlier flat than their views give.

The gates' enables leave six copies of the power sequencer's clock-run register, and the clamps' enables
six copies of its clamp-open register, one for each partition, so that no enable has to reach all six
partitions in the cycle after the gate's early clock. The clamp-open copies stand at the centre of the
strip, next to the refill engine that sets their next state, and the clock-run copies are left to the
placer.

Scan
~~~~

The top's own flops form segment k of chain k behind chain k of ``u_cluster_0`` to ``u_cluster_5``, 540
to 545 flops a segment, ordered by place. No segment ends on a synchronizer's first stage. All chains
shift on ``scan_clk``, so they need no lockup latch, and hold in shift mode is repaired like any other.
The top's first timing repair comes after the segments are stitched, so that their wires are repaired
with the rest. It runs with ideal clocks, at which the timer takes each partition view's clock tree delay
off at its clock pin, so the partitions' registers are timed as if clocked with the top's.
The constraints set no slew limit on clock paths, so the project has no script of its own for clock slew.

Spare cells
~~~~~~~~~~~

Both levels carry spare groups, so that a later change of function can be made in the metal layers
alone. A group stands in one row, 4.27 um long, and holds x1 RVT cells:

.. list-table::
   :header-rows: 1

   * - cells
     - inputs held by
   * - four INVx1
     - two on TIELOx1, two on TIEHIx1
   * - NAND2x1, AOI22x1, AO22x1
     - TIEHIx1
   * - NOR2x1, OAI22x1
     - TIELOx1
   * - DFFHQNx1
     - D on TIELOx1, CLK on the level's clock net (tied low in the fetch-buffer strip)

Outputs stay unconnected, and every instance name starts with ``spare_gN_``. The groups are placed FIRM
on a grid over each band of rows after the scan chains are stitched, so that no spare flop is in a chain,
and before the repair that legalizes the other cells. Gates, tie cells and tie nets are dont_touch. The
flop's clock pin is on the clock net, so that it is a timed register, and the flop is left free, since the
tree builder must connect that pin. A tied clock would leave an unclocked register for every group in the
layout tool's setup check.

.. list-table::
   :header-rows: 1

   * - level
     - pitch
     - groups
     - spare cells
     - rule
   * - partition
     - 20 um
     - 48
     - 480, at least 1% of the logic cells
     - every logic cell within 25 um of a full group
   * - top
     - 45 um, one line along each strip
     - 44
     - 440, at least 1% of the logic cells
     - every logic cell within 50 um of a full group

The top's north groups stand in the fetch-buffer strip, join its fence and take VDD_HPU. No clock runs in
that strip, and clocking their flops drew the register tree across the partition row into it, so these
flops' clock pins are tied low. Sign-off's constraint checks accept a register with a constant clock.
``make check-spares`` checks both routed levels against these rules.

Resets
------

``rst_n`` and ``rst_axi_n`` each pass a two-flop synchronizer and are then distributed as synchronous
resets, since no ASAP7 scan flop has an asynchronous reset. ``rst_n`` covers the core domain and the DMA
channel, ``rst_axi_n`` the AXI4-Lite interface alone. Each partition's ``rst_n`` is a registered output of
the power sequencer that reaches its partition through repeated wire in the south strip, without a spine
stage. In ``test_mode`` the partition resets follow ``rst_n`` directly, so that scan controls them. The
minimum lengths (32 ``clk`` cycles, 8 ``axi_clk_out`` cycles and 16 ``clk`` cycles) stand in the interface
specification, section Resets. The 32 cycles of ``rst_n`` cover the synchronizer, up to three spine stages
to the farthest partition, the partition's own reset and the clearing of the refill pipeline, with margin.

Inside the partition the reset is registered again, one copy for each fetch unit and one for the rest, so
the outputs that the reset gates start at a register. On a core-domain reset the top therefore runs the
partition clocks three more cycles, so that this register takes the reset.

Power domains and clamps
------------------------

* VDD_HPU supplies the six partitions and the top's fetch-port buffers. The package regulator switches
  it, on the handshake of ``hpu_power_req`` and ``hpu_power_ok``.
* VDD supplies the rest of the top, which stays on so that the driver can install code while the
  partitions are off.
* ASAP7 has no isolation cells. Every partition output that reaches top logic (``miss_*``,
  ``inval_done``, ``status_idle``, ``scan_out``) passes an ``AND2x2_ASAP7_75t_R`` clamp on the VDD side,
  placed at the partition's south pins, with the enable from the power sequencer. A project script checks
  the netlist for an unclamped crossing.
* The fetch ports run between two switched domains (the core array and VDD_HPU), so they are not clamped.
  Their top buffers stand in a row strip along the north edge that is powered from VDD_HPU, so that no
  always-on cell sees a floating input.
* The power-off simulation drops the domain three times during handler runs, with every register, SRAM
  word and output of the domain unknown while it is off, installs and moves regions, powers up and runs
  handlers again. It checks that no unknown reaches an always-on register or a south-edge output, on the
  RTL and on the routed netlists.

Protocol model checking
-----------------------

The invalidation protocol and the refill pipeline are model-checked in two Murphi models.

* The message model (``model/messages.m``) holds two partitions' miss slots and refill ports, the
  refill engine with its beat buffer and spines, the DMA channel, the sequencer, table writes and the
  driver. A message that a state does not expect is an error. A variant adds power cycling.
* The pipeline model (``model/pipeline.m``) runs the partition's fetch units, crossbar, banks and miss
  unit and the top's refill pipeline cycle by cycle, with all their tables.

They check that no line or error entry of an invalidated region survives completion, that every line
buffer and way takes only rows of its own line in order, that a reserved way is invalid, and that every
miss, demand fetch and INVALIDATE completes. ``make model`` runs four checks with rumur 2025.02.02 on
two threads, and each reports no error.

.. list-table::
   :header-rows: 1
   :widths: 52 18 14 16

   * - run
     - states
     - time
     - result
   * - message model
     - 1,581,992
     - 33 s
     - no error
   * - message model with power cycling
     - 1,674,360
     - 41 s
     - no error
   * - pipeline model without liveness
     - 2,946,132
     - 146 s
     - no error
   * - pipeline model with liveness, two lines
     - 348,156
     - 42 s
     - no error

The models found four faults in the first rules. Each fix is now a rule of the interface specification,
and the design review lists them as M1 to M4.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - case
     - fault
     - rule, in the interface specification
   * - M1
     - a no-region error refill reaches the partition after an INVALIDATE and the region's install
     - section Invalidation, step 1
   * - M2
     - a miss joins a slot whose row 0 is on the refill input in the same cycle
     - section Requests that meet
   * - M3
     - a demand takes a row of its unit's aborted prefetch
     - section Invalidate and section Requests that meet
   * - M4
     - a tag hit in the cycle of ``inval_valid`` fills a line buffer after ``inval_done``
     - section Invalidate

To see each model fail once, we seeded a fault into each. With the drop flag tested at the beat
buffer's input, the message model gives a trace of 23 steps. With allocation not waiting for a transfer
from the victim way, the pipeline model gives a trace of 14 cycles.

Each counterexample is to become a bench test. The bench runs ``+test=inval``, ``+test=latency`` and
``+test=errors`` hold these cases, but they do not yet force the exact cycle timing of M2, M3 and M4,
which a later change of the testbench adds.

The message model leaves out the following.

* It has one miss slot a partition, because two slots run past five minutes, and two lines and two
  regions.
* A region lookup and its DMA request are one step, and DMA errors come on beat 1 only.
* The miss port and the ``inval_done`` path have no register stages, and each spine is one stage of any
  delay.
* A partition reset is held until its spine is empty. There is no synchronizer, no ``rst_n`` and no
  AXI4-Lite timing.

The pipeline model leaves out the following.

* It has one partition and one line buffer a unit. A line has two rows, each one DMA beat, and the beat
  buffer holds one beat. SRAM latency is folded into the tag stage and one crossbar register.
* Unit 1 fetches on demand only, and unit 0 prefetches any line, with no loop rule. Each unit has at
  most one outstanding demand, always for the last row.
* Only region 0 is invalidated. There are no DMA errors and no power cycling.
* Arbitration has fixed priority, and the DMA request channel is always ready.
* Liveness is checked at two lines only.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The outline is sized from the synthesized cells and the growth that the routed partition showed. The
cell area of the scan netlist (each flop replaced by its scan twin) is multiplied by 1.16, the growth
measured from the scan netlist to the routed partition in run cluster-full-6 (6,808 um2 to 7,902 um2).
The macros are added at their outline, and the sum is placed at 63% utilization. The first outline
used a projected growth of 1.24, and the routed partition then read 60.6%.

Utilization is the area of the standard cells, taps and macros over the core area, as sign-off counts
it. Fill and decap cells are left out. The sizing above leaves the taps out (about 110 um2), so the
routed partition reads about half a point over 63%. The project's floorplan check holds the routed
partition to 63% within half a point, so a core sized for less fails as well.

The width is fixed, and the height was taken from the projected area and is now frozen at 528 rows. The
floorplan stage fails if the projected routed area no longer fits them within half a point of 63%. The
width holds the four data SRAMs (16.72 um each) and three logic columns of about 29 um. The middle
column carries about 180 south pins at three tracks each (26 um), and each outer column holds two tag SRAMs and the bank logic beside its
data SRAMs' pins. A narrower core would push the south pins over the SRAMs. The north edge gives each
fetch unit 38 um for its 67 ports. The placer puts the line-buffer registers of most fetch units beside the
data SRAMs' read pins, inside the band, so the crossbar's 128-bit paths are short and do not span the
height. The paths that do span it are the fetch ports, from the north pins down to the units' address
registers and line buffers, and the tightest setup paths of the partition are of that kind. A lower
core shortens them, and it brings the strip's aspect ratio closer to 6:1, where a narrower one would
move it away.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item (run cluster-outline-1)
     - measured
   * - synthesized cells, with scan twins
     - 6,000 um2, 6,808 um2
   * - the eight SRAM macros
     - 5,890 um2
   * - core (528 rows)
     - 153.792 x 142.56 um
   * - die, with a 1.08 um ring
     - 155.952 x 144.72 um, 22,569 um2
   * - utilization after placement
     - 59.4%
   * - utilization after routing (cells, taps and macros)
     - 63.4%
   * - setup slack after placement, slow corner, OCV and uncertainty, ideal clocks
     - worst slack +27.7 ps

The four data SRAMs stand in a band along the south, 84 um tall, in two pairs that face a logic column
(MY, column, R0). The miss unit and the refill pins lie between the pairs, and each tag SRAM stands in
the column beside its data SRAM's pins. The fetch units stand along the north edge under their ports,
with the crossbar between them and the banks. The partition is hardened once and placed six times, all
in R0.

Die
~~~

The die follows from the partition's outline. The figures are those of run yamuna-ic-outline-1.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - size
   * - six partitions at a 166.32 um pitch, five channels of 10.368 um, 3.456 um at each end
     - 994.464 um wide
   * - VDD_HPU fetch-buffer strip (10 rows)
     - 2.7 um
   * - partition row
     - 144.72 um
   * - south strip of top rows (89 rows)
     - 24.03 um
   * - gaps of four rows below and above the partition row
     - 2 x 1.08 um
   * - die height, with the 1.08 um ring
     - 175.77 um
   * - die area
     - 174,797 um2

The strip is 5.66:1, close to the 6:1 of the requirements. No channel is wider than 12 um, so there is
no top area between partitions and the top's logic stands in the middle of the south strip. The middle
of ``u_cluster_0`` lies about 416 um from the DMA pins.

Edges and pins
~~~~~~~~~~~~~~

* North edge. 67 fetch signals a core, 268 over each partition and 1,608 in all, each above its
  partition's fetch pins.
* South edge, centre. The DMA channel (330 pins), the AXI4-Lite interface (106), clock, reset and power
  (6) and test (34), about 480 pins.

South strip
~~~~~~~~~~~

M7 is vertical, so the east-west buses cannot cross over the partitions and run in the south strip. Each
side of the centre carries about 280 horizontal wires:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - bus, one spine serving three partitions
     - wires
   * - refill row, slot, row number, region, last, error and drop, shared
     - 139
   * - refill valid, invalidation valid and partition reset for each partition, and the shared
       invalidation region
     - 13
   * - miss valid, slot and address, 29 a partition
     - 87
   * - ``inval_done`` and ``status_idle``, two a partition
     - 6
   * - scan chains, 16 that cross each cut twice
     - 32
   * - total
     - about 280

ASAP7 routes M4 at a 48 nm pitch and M6 at 64 nm, both horizontal, which gives 500 and 375 tracks in
24 um. The buses use about a third of these tracks, which leaves room for the top logic in the middle of
the strip and for the power straps.

A register stage stands every 150 to 225 um along each spine, so the path to ``u_cluster_0`` has two or
three stages. We allow about half of the cycle for a stage's buffered wire and keep the rest for the
logic at its ends. The spacing is an estimate for buffered M4 and M6 wire at the slow corner and is
checked on the first top placement.

Timing budgets
--------------

The top's port budgets are given in the interface specification, section Port timing. The partition's
budgets below are derived from them and set in the partition's constraints and sign-off configuration.
Each is an external delay at the slow corner, counted from the mean clock arrival at the partition, and
the flat timing script checks them on the routed top. Every cycle has 833 ps less 25 ps of
uncertainty, 808 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 12 44 14

   * - partition ports, mode ``func``
     - external delay
     - made of
     - left inside
   * - ``fetch_*``, inputs and outputs
     - 400 ps
     - 330 ps at the top's ports, 50 ps for the top's fetch-port buffer at the slow corner, 20 ps for the
       strip wire and the clock offset
     - 408 ps
   * - ``refill_*``, ``inval_valid``, ``inval_region``
     - 150 ps
     - 50 ps clock to output of the spine register, 60 ps of wire up to about 100 um, 40 ps of skew and
       margin
     - 658 ps
   * - ``miss_*``, ``inval_done``, ``status_idle``
     - 150 ps
     - 20 ps for the clamp, 60 ps of wire, 30 ps setup of the top's register, 40 ps of skew and margin
     - 658 ps
   * - ``rst_n``
     - 300 ps
     - 50 ps clock to output of the power sequencer's reset register, 20 ps for the test-mode mux,
       200 ps for about 450 um of repeated wire to ``u_cluster_0``, 30 ps of margin
     - 508 ps
   * - ``scan_*``, ``test_mode``
     - 330 ps
     -
     - 478 ps

In ``scan_shift`` every port has 4000 ps, 40% of the 10 ns period.

The fetch inputs end at the port registers, and the outputs start at the response register and from the
registered ready state. The top has no room for hold buffers on a fetch input, so the partition holds its
fetch inputs against data that arrives up to 60 ps before its mean clock arrival (a minimum input delay
of -60 ps). That covers the offset between the partition's clock and the top's, and the derates on their
separate clock paths. The hold buffers that it calls for take most of the 408 ps left inside: on the
routed partition of run cluster-outline-1 the fetch inputs are the tightest setup paths, and the worst
(``fetch_req_addr`` to a unit's queued address, +6.9 ps) carries eight of them, about 300 ps at the slow
corner. The tag read and compare of the bank hit has +29 ps. The clamp's AND gate takes about 20 ps at light load and up to 45 ps into 5.8 fF,
so a clamp that drives a long wire uses most of the 40 ps of skew and margin. The outputs that the
partition reset gates start at the partition's own reset register (see the section Resets).

The 60 um of wire in the miss budget holds only if the first miss-bus stage stands near the partition's
miss pins. Partitions 2 and 3 have one stage each, which the placer pulled up to 100 um toward the refill
engine, so those two stages are held in a box 10 um wide under their partition's pins.

Power grid, layers and IR drop
------------------------------

Signals use M2 to M6 in the partitions and up to M7 at the top. M8 and M9 carry power only. The
partition's grid is M1 rails with M5 and M6 straps, and its supply pins are the M6 straps. The top adds
M7 straps onto those pins and M8 and M9 above.

Bumps stand on a 48 um grid over the whole outline. A bump over a partition carries VDD_HPU, one over the
top's own area VDD, and VSS alternates with them, so VDD_HPU and VSS bumps are about 68 um apart. The first row is centred in the south strip, 13.1 um
from the south edge, and carries the die's only VDD bumps, 96 um apart. The three rows above it lie over
the partitions, and no row lies over the fetch-buffer strip.

The IR limit is 3% at 1.25 times the workload's peak power. Static drop scales with current, so this is
3% / 1.25 = 2.4% at the workload's peak power, which sign-off measures. The drops of the two levels add,
so the limit is shared out.

The peak is the workload's first counted window: 560 cycles in which all 24 cores fetch and the six
cold streams, one a partition, keep refills coming, between the figures ``peak_from_ns`` and
``peak_to_ns`` that the workload prints. Sign-off's power and IR checks take their activity from that
window at both levels, the partition's from ``u_cluster_0``. Reset, the warm-up pass, the lead-ins and
the drains between windows fetch far less, and over the whole run the mean fetch rate is about half the
window's.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - share
     - basis
   * - partition
     - 0.3%
     - fed at all its M6 pins it drops about 0.2%
   * - top
     - 2.1%
     - bumps to the partition pins, and the top's own VDD
   * - total
     - 2.4%
     - at the workload's peak power

A rough estimate of 28 mW a partition (about 1.3 W/mm2 over its core), with the SRAMs at 2.0 mW per data
SRAM and 0.4 mW per tag SRAM, gives about 4% at the top with one feed point a bump and about 2% with feed
points over each bump's footprint. The top's share therefore needs feed points over the footprint and
M8 and M9 straps of both rails as dense as the rules allow, and even then its margin is small. An IR run
on the floorplan with estimated currents comes before the grid is frozen, and the workload's activity
replaces the estimate later. The kit's SRAM Liberty carries a placeholder energy of 1.345 pJ a clock
edge, so sign-off reads a run-time copy without it and takes the SRAM power given above.

Cells and thresholds
--------------------

Synthesis keeps every register (no merging of equal or constant registers), infers clock gates and mixes
thresholds so that SLVT cells are at most 28% of the cells. A project script measures the share at each
level.

The first synthesis gave the following cell counts (run "first synthesis" in the run records). The top's
figure comes from a trial synthesis of its own logic, without the partitions.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - level
     - cells
     - registers
     - planned cells
   * - partition, ``LINE_BUFFER_ENTRIES`` = 3
     - 34,032
     - 11,077
     - 50,000
   * - top's own logic
     - 28,504
     - 8,712
     - 28,000

``LINE_BUFFER_ENTRIES`` stays at 3, since it is the largest value of its range and the nearest to the
planned cell count.

Estimates
---------

The partition outline, the spine stage spacing, the fetch-port buffer share and the partition power were
first estimated here and have since been measured on the routed layouts (see the run records). Two
estimates remain:

* Every SRAM timing figure rests on the kit's typical-only model, derated by 10%.
* The SRAM power in the IR runs is the specified 2.0 mW for each data SRAM and 0.4 mW for each tag SRAM,
  since the macros have no characterized power.

RTL freeze
----------

The RTL is frozen at commit 280b884, after the last changes that the routed top called for (a copy of
the clock-run and clamp-open registers for each partition, and the region lookup's compare registered
ahead of its lowest-match select). A later change to rtl/ needs a reason from a sign-off report, a review
or a failing test, and names it in its commit message.
