Power-off simulation with state loss
====================================

Until now the power-off bench forced the partitions' outputs unknown while VDD_HPU was off and let their
registers and SRAM words keep their values, so the power-up path never started from a lost state. The
bench now removes the supply in earnest. While VDD_HPU is off, every register, SRAM word and output of
the six partitions and the output of every fetch-port buffer is unknown, and after the supply returns
the registers and SRAM words stay unknown until the design writes them. The runs below were made at
commit 6f2ad26 on the routed netlists in the build folder (top ``6_final.v`` with md5 4a738091, partition
``6_final.v`` with md5 ea7964cb).

How the state is lost
---------------------

``scripts/power_off_hooks.py`` writes two bound modules from the design under test, one into every
``cluster`` instance and one into ``yamuna_ic``. It takes the registers from the RTL elaborated into one
flat module (each ``reg`` written on a clock edge) or from the netlists (every instance of a kit register
cell), and fails if a list is empty. A name that does not resolve stops the simulation at compile time.

- RTL: every partition register and both SRAM arrays of each bank are forced unknown while the supply is
  off and released when it returns, so they keep the unknown until written.
- Netlists: the partitions' outputs and SRAM words are forced as on the RTL. The registers are made
  unknown by shifting unknowns through all 16 scan chains of each partition (696 shifts) behind the
  partition's clock, scan enable and scan input buffers. Forcing the kit cells' state nets directly slowed
  the simulator more than tenfold (tools README, section Simulation).
- Both: the outputs of all 1,608 fetch-port buffers are forced unknown while the supply is off.

After each removal and each return the bench counts the known bits of every partition and fails on any.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - lists written from the design
     - RTL
     - routed netlists
   * - registers of one partition
     - 385 variables, 11,090 bits
     - 11,090 flops and 1,849 clock gates
   * - SRAMs of one partition
     - 8
     - 8
   * - always-on registers of the top
     - 164 variables (8,651 bits) and 6 clock gates
     - 8,651 flops and 764 clock gates
   * - clamp gates, fetch-port buffers
     - 282, 1,608
     - 282, 1,608

The bit counts of the two forms agree, which is a check on the elaborated RTL's list.

What the bench does
-------------------

After reset and a first power-up the 24 cores run handlers from region 0. The domain is then dropped
three times, and after each power-up every core fetches again and every response is checked against the
reference model.

#. Refills in flight. The driver clears HPU_ENABLE with 14 DMA requests outstanding, 16 when the supply
   goes. Their responses are held back until 120 cycles into the next power-up, and STATUS reads
   ``00000002`` (POWER_BUSY, not HPU_ON) while they are outstanding. While the domain is off, region 0 is
   moved to a new host base without an INVALIDATE and region 9 is installed with one, so a stale line in
   a bank, line buffer, fetch unit or miss slot would return the old host's data.
#. During an invalidation. Region 0 moves back with the driver's full sequence while the cores fetch it,
   and the regulator lowers ``hpu_power_ok`` in the cycle in which ``u_cluster_5`` takes the INVALIDATE
   command (cycle 2,620). It removes the supply 8 cycles later, the least notice that the interface
   specification allows.
#. During AXI4-Lite accesses. A write whose data channel is held back and a read whose response is not
   yet taken are both in progress when the regulator removes the supply (write from cycle 4,165 to
   4,191, read from 4,159 to 4,181, supply removed at 4,173 on the netlists). Both answer OKAY and the
   read returns REGION_BASE[0].

From the first drop to the end, the bench tests every always-on register by name in every cycle, and the
clock gates while the clock is high. It keeps the south-edge checks: no unknown on a control output or on
a payload with its valid high, and no bit that was known before the first drop becomes unknown. Every
clamp gate is watched at its pins in every cycle. Its enable must be known and low while the supply is
off, no unknown may pass it while it is open, and it may open only after its partition has had 16 clock
edges with its reset asserted since the supply returned, while that reset still holds.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - run
     - time
     - result
     - figures
   * - ``make power-off-sim-rtl``
     - 2 s
     - BENCH PASS
     - 14,276 responses checked, 821,440 register checks, 1,128 clamp openings
   * - ``make power-off-sim-netlist``
     - 171 s
     - BENCH PASS
     - 14,274 responses checked, 46,180,575 register checks, 1,128 clamp openings
   * - ``make power-off-sim-fault``
     - 26 s
     - both faulty copies fail
     - see below
   * - ``make reset-sim-random``
     - 1 s
     - 9 of 9 pass
     - seeds 1 to 3, rst_n alone, rst_axi_n alone, both together
   * - ``make reset-sim-random-fault``
     - 1 s
     - faulty copy fails on seeds 1 and 3
     - see below
   * - ``make reset-sim-rtl``, ``reset-sim-netlist``, ``reset-sim-fault``
     - 1 s each
     - pass, pass, fault found
     - four-state, both resets together, on the RTL and the synthesized netlists, and
       ``reset-sim-netlist`` also on the routed netlists (2 s)

The fewest partition clock edges in reset before a clamp opened was 16 in both forms, the specified
figure exactly. The netlist run reads::

    CHECKS 14274 fetch responses checked, 3 domain drops, 8651 always-on registers, 46180575 register checks
    CHECKS 282 clamps, 1128 clamp openings, fewest reset edges before an opening 16
    CHECKS 764 always-on clock gates, 136164 cycles of an unknown scan output through an open clamp
    BENCH PASS

Faulty inputs
-------------

- An RTL copy of the power sequencer that opens the clamps of ``u_cluster_2`` one cycle before the end
  of the reset run fails at the first power-up::

      ERROR cycle 228: clamp u_clamp_2.g_bit[0].u_and opened after 15 clock edges of partition reset since VDD_HPU returned

- A copy of the routed top without the clamp of ``u_cluster_2``'s ``miss_valid`` (the clamp check's own
  fault) fails once the unknown from the unpowered partition has reached the power sequencer::

      ERROR cycle 230: clamp u_clamp_0.g_bit[0].u_and: unknown enable

- For the random-start reset runs, an RTL copy without the reset of HPU_ENABLE fails where HPU_ENABLE
  starts at 1::

      seed 1: RESET ERROR 47538 top after reset: hpu_power_req is 1, must be low

  The four-state reset run's own fault, the missing reset of ``axi_bvalid``, passes from a random start,
  because the bench holds ``axi_bready`` high and takes a random pending response before the reset.

Resets from a random start
--------------------------

The reset bench takes ``+resets=core`` (``rst_n`` alone), ``+resets=axi`` (``rst_axi_n`` alone) or both,
and applies the partition's reset alone in every run. ``make reset-sim-random`` runs each selection on the
RTL with every register of the top and the partitions starting at random values, for seeds 1, 2 and 3. Each
run checks the outputs that its reset must hold low during the reset, the idle outputs after it
(``hpu_power_req`` and ``dma_req_valid`` low, so no access in progress before ``rst_n`` set HPU_ENABLE),
an ID read after ``rst_axi_n`` alone, and the power-up after both.

On the routed layouts of the new outline
----------------------------------------

The first run on the netlists of cluster-outline-2 and yamuna-ic-outline-2 (commit 063a716) failed in
cycle 51, before the first drop::

    ERROR cycle 51: unknown south-edge control output: 00000000000000000001xxxxx

The unknown bits were ``scan_out[4:0]`` of the block. The top's segments are stitched by place, and on
the new layout five of them end on a register without a reset. The bench had taken ``scan_out`` for a
control output, but the interface specification, section Scan, says that outside scan shift its value
has no meaning. The bench now leaves ``scan_out`` out of the control outputs. It still fails on any
south-edge bit, ``scan_out`` included, that was known before the first drop and is unknown after it.
The run then passed (``make power-off-sim-netlist``, 14,274 responses, 8,651 always-on registers and 764
always-on clock gates watched, 113,808 cycles of an unknown partition ``scan_out`` through an open
clamp), and ``make power-off-sim-fault`` again reported both faulty copies.

Findings and weaknesses
-----------------------

- In the routed netlist each partition's ``scan_out`` comes from the last register of each chain, which
  has no reset. After every power-up these bits are unknown until the design writes those registers, and
  they passed open clamps in 136,164 clamp-cycles into the next partition's scan inputs and the scan
  inputs of the top's own segments. With ``scan_en`` low no register takes them and the ``scan_out``
  ports stayed known, so the bench counts them and does not fail on them. The interface specification's
  statement that the clamps open while every partition output is at its reset value does not hold for
  ``scan_out`` in the netlist (in the RTL it is tied low).
- The early clamp enable is found only by the count of reset edges. The partitions' outputs reach their
  reset values within the first two clock edges of the reset run, so no unknown passes a clamp opened a
  cycle early.
- The always-on registers are tested from the first drop on. Before it, 37 of the RTL's always-on
  registers (payload registers without a reset) are still unknown after ``rst_n`` and are first written
  by the first workload. The first power-up is therefore covered by the south-edge and clamp checks only.
- On the netlists the partitions' 1,849 clock gates are not read, because their outputs show their state
  only while the clock runs. They take an unknown enable from the flushed registers.
- RTL registers that the elaboration finds constant, such as ``candidate_held[0]`` of each fetch unit,
  are not in the RTL list.

Not run
-------

- The power-off simulation on the synthesized netlists, with timing, or with a power-down written during
  a power-up.
- The random-start reset runs on the netlists. One run of the routed netlists (``+resets=core``, seed 1)
  passed in 2 minutes 7 seconds, which is too long for the target.
- Resets in each cycle of a transfer between the two clocks.
- ``make signoff``, which now runs ``power-off-sim`` and ``reset-sim-random`` through ``checks``.
