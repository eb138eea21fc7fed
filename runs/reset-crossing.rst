Resets during AXI4-Lite transfers, and random starts on the routed netlists
===========================================================================

Register accesses cross from ``axi_clk`` into the core clock domain as a four-phase handshake on related
clocks. Until now the testbench's reset runs started a reset in twelve cycles of one write and one read of
a region register, and the random-start reset runs covered the RTL only. This record covers two new
checks: the reset crossing bench, which starts each reset in each core clock cycle of five transfers,
and the random-start reset runs on the routed top with its six routed partitions. The runs were made at
commit 3c496ba on the routed netlists in the build folder (top ``6_final.v`` with md5 a93996db,
partition ``6_final.v`` with md5 dd251464).

The reset crossing bench
------------------------

``tests/reset/reset_crossing_tb.sv`` drives the top's AXI4-Lite port with a master of its own, which
drives 100 ps after a rising edge of ``axi_clk_out``, samples in its low phase, holds every response for
one cycle before taking it, and is reset with ``rst_axi_n``. The fetch and DMA ports are idle, and a
regulator model answers ``hpu_power_req`` after 20 cycles. Before each case the partitions are powered,
INVAL_BUSY is clear and REGION_BASE[5] holds a value of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - transfer
     - cycles
     - what the core domain does with it
   * - write of INVALIDATE (region 5)
     - 10
     - starts the invalidation sequencer, with the partitions powered
   * - write of REGION_BASE[5]
     - 10
     - writes the region table
   * - write of REGION_BASE[5], data two ``axi_clk_out`` cycles after the address
     - 14
     - writes the region table
   * - read of REGION_BASE[5]
     - 10
     - reads the region table
   * - read of STATUS
     - 10
     - reads HPU_ON, POWER_BUSY, INVAL_BUSY and CLUSTER_IDLE

The cycles run from the request's first cycle to the last cycle of its response, as measured on each
transfer alone at the start of the run. For each of these 54 cycles the bench applies ``rst_n`` alone
(32 ``clk`` cycles), ``rst_axi_n`` alone (8 ``axi_clk_out`` cycles, and at least 16 ``clk`` cycles) and
both together, a quarter period after the cycle's rising edge, so 162 cases. In each case it checks,
against the interface specification's sections Resets and AXI4-Lite interface:

- the interrupted transfer's response or its absence. ``rst_n`` alone gives SLVERR with read data 0 before
  the reset ends, or the normal response if it was presented within 8 cycles of the fall. A write whose
  data is accepted after the reset gets SLVERR. A transfer that ``rst_axi_n`` or both resets interrupt
  gets no response;
- the ready and valid outputs in every cycle: low from 8 ``clk`` cycles into ``rst_n`` and 4
  ``axi_clk_out`` cycles into ``rst_axi_n``, no response without an access, and a presented response
  held until it is taken;
- an access presented in the first cycle after the reset's window (8 ``clk`` cycles after ``rst_n`` rises,
  4 ``axi_clk_out`` cycles after ``rst_axi_n`` rises), which must be accepted at its first edge. It reads
  the register under test, or writes INVALIDATE again, which checks that the sequencer is idle after
  ``rst_n``;
- the register's value: 0 after ``rst_n``, the old value after ``rst_axi_n`` alone, or the new value if
  both write channels had been accepted before it fell;
- the sequencers: INVAL_BUSY clear within 128 cycles, STATUS 0 and CTRL 0 after ``rst_n``, STATUS
  ``00003f01`` and CTRL 1 after ``rst_axi_n`` alone, with ``hpu_power_req`` high throughout.

The interface specification did not say what ``rst_axi_n`` does to an invalidation in progress, nor what
a cancelled write that took effect does. It now states what the RTL does: the invalidation sequencer is
reset by ``rst_n`` only, and such a write acts in full, so an INVALIDATE started in this way runs to
completion and a second INVALIDATE right after the reset can get SLVERR.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 12 20 32

   * - run
     - time
     - result
     - figures
   * - ``make reset-crossing-sim-rtl``
     - 1.0 s
     - CROSSING PASS
     - 162 cases
   * - ``make reset-crossing-sim-netlist``
     - 19 s
     - CROSSING PASS
     - 162 cases, each with the same outcome and cycles as on the RTL
   * - ``make reset-crossing-sim-fault``
     - 1.1 s
     - faulty copy fails
     - see below
   * - ``make reset-sim-random-netlist``
     - 9 min 24 s
     - 9 of 9 pass
     - seeds 1 to 3, each top reset alone and both together
   * - ``make reset-sim-random-netlist-fault``
     - 8 min 34 s
     - faulty copy fails
     - see below

The netlist run ends::

    CROSSING NOTE write INVALIDATE: 10 clk cycles from request to response taken, response 00
    CROSSING NOTE write REGION_BASE: 10 clk cycles from request to response taken, response 00
    CROSSING NOTE write REGION_BASE, data late: 14 clk cycles from request to response taken, response 00
    CROSSING NOTE read REGION_BASE: 10 clk cycles from request to response taken, response 00
    CROSSING NOTE read STATUS: 10 clk cycles from request to response taken, response 00
    ...
    CROSSING OUTCOME write REGION_BASE, data late, SLVERR once its data was taken after the reset: 3 cases
    ...
    CROSSING PASS 162 cases: 5 transfers, 3 resets, 54 cycles in all

The outcomes are the same for the four single-phase transfers. ``rst_n`` starting in cycles 0 to 2 gives
SLVERR, since the core domain enters reset before it acts on the request, and in cycles 3 to 9 the
normal OKAY response of cycle 6, whose effect the reset then clears. For the write with late data,
``rst_n`` in cycles 0 to 2 holds the data off, so it is taken in the first cycle after the reset and
answered with SLVERR, cycles 3 to 6 give SLVERR and cycles 7 to 13 OKAY. ``rst_axi_n`` or both resets in
cycles 0 and 1 come before the first handshake, and in the other cycles cancel the transfer. Every write
of REGION_BASE[5] that ``rst_axi_n`` alone cancelled after both its handshakes took effect (16 of 16),
since the interface passes a write to the core domain one ``axi_clk_out`` cycle after accepting it and
needs two cycles to enter reset.

Faulty inputs
-------------

- An RTL copy of the AXI4-Lite interface in which the core domain's reset no longer clears the request
  to the core domain (``request_valid``) fails. The write that ``rst_n`` interrupted is answered with
  SLVERR and then done once the core domain leaves reset::

      CROSSING ERROR 5291313 write REGION_BASE, rst_n in cycle 1: REGION_BASE[5] reads 020007c0 with 00 after the reset, expected 00000000
      CROSSING ERROR 5470623 write REGION_BASE, rst_n in cycle 2: REGION_BASE[5] reads 02000800 with 00 after the reset, expected 00000000
      CROSSING ERROR 10635585 write REGION_BASE, data late, rst_n in cycle 5: REGION_BASE[5] reads 02001040 with 00 after the reset, expected 00000000

- A copy of the routed top in which the HPU_ENABLE register is fed its own value
  (``scripts/hold_register.sh``) fails the random-start runs with ``rst_n`` alone where that register
  starts at 1::

      seed 1: RESET ERROR 47538 top after reset: hpu_power_req is 1, must be low
      seed 2: RESET ERROR 47538 top after reset: hpu_power_req is 1, must be low
      seed 3: RESET PASS resets core

  Seed 3 starts the register at 0, so it passes, as it must.

Random starts on the routed netlists
------------------------------------

``make reset-sim-random-netlist`` runs the reset bench (runs/reset-simulation.rst) with every flop,
clock-gate latch and SRAM word and output of the routed top and of its six routed partitions, and of the
bench's own partition, starting at a random 0 or 1. A probe run, not part of the target, read them at
1 ps for seed 1:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - state read at 1 ps
     - count
     - unknown
     - at 1
   * - flops of the top
     - 8,651
     - 0
     - 4,255
   * - flops of one partition
     - 11,090
     - 0
     - 5,549
   * - clock-gate latches of the top and one partition
     - 2,613
     - 0
     - 219
   * - outputs and first 32 words of one partition's eight SRAMs
     - 264
     - 0
     - not counted

The latches are open while the clock is low, so they show their enables rather than a drawn value.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - seed
     - both together
     - ``rst_n`` alone
     - ``rst_axi_n`` alone
   * - 1
     - RESET PASS
     - RESET PASS
     - RESET PASS
   * - 2
     - RESET PASS
     - RESET PASS
     - RESET PASS
   * - 3
     - RESET PASS
     - RESET PASS
     - RESET PASS

The three selections of a seed run side by side on one thread each, and the seeds took 189 s, 181 s and
194 s. The same runs on the RTL, ``make reset-sim-random``, still pass in under a second.

Findings and weaknesses
-----------------------

- A probe run outside the committed benches wrote INVALIDATE with ``axi_wstrb[0]`` = 0 while INVAL_BUSY was
  set. It was answered SLVERR, where the interface specification's table of write rules says that the
  strobe is checked first and the write gets OKAY. With INVAL_BUSY clear the same write gets OKAY. The
  RTL is unchanged and no bench checks this case.
- Four faulty RTL copies pass the crossing bench, because each only shifts a step within a window that
  the specification allows: the invalidation sequencer without its reset (with the domain off after
  ``rst_n`` it returns to idle at once or after its 8 drop cycles, before the first access after the
  reset reaches it), the configuration registers' response without its reset, the AXI4-Lite side seeing
  the core reset two cycles later, and the AXI4-Lite reset not clearing the request to the core domain.
- Every transfer is accepted before the ready outputs fall, except the late write data. A request first
  presented while a reset is already in progress is not among the cases (added in reset-crossing-2).
- The master takes every response one cycle after it is presented. Other ready delays, a read and a
  write at once and CTRL writes are not among the cases (added in reset-crossing-2), nor the other region
  registers.
- The netlist runs have no timing, as in every simulation of the project.

Added cases (reset-crossing-2)
------------------------------

The master now runs its write side (``aw``, ``w``, ``b``) and its read side (``ar``, ``r``) as two
independent accesses, and each access can delay its valid outputs or its ready output. The five
transfers above run as before, and their 162 cases print the same case lines as in the first run. Seven
transfers were added, each with every reset starting in each of its core clock cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - transfer
     - cycles
     - what it adds
   * - write of REGION_BASE[5], data two ``axi_clk_out`` cycles before the address
     - 14
     - ``axi_wvalid`` ahead of ``axi_awvalid``
   * - write of REGION_BASE[5], ``axi_bready`` four cycles after ``axi_bvalid``
     - 16
     - a write response held through the reset's fall
   * - read of REGION_BASE[5], ``axi_rready`` four cycles after ``axi_rvalid``
     - 16
     - a read response held through the reset's fall
   * - write and read of REGION_BASE[5] in the same cycle
     - 14
     - two accesses waiting at once, served alternately
   * - the same, ``axi_arvalid`` one cycle after the write's valids
     - 14
     - the read arriving while the write is in flight
   * - write of CTRL with HPU_ENABLE = 0, partitions on
     - 10
     - a power-down started by the write
   * - write of CTRL with HPU_ENABLE = 1, partitions off
     - 10
     - a power-up started by the write

That gives 148 cycles and 444 cases. A further 117 cases present a write of REGION_BASE[5], a read of
REGION_BASE[5] or a write of CTRL with HPU_ENABLE = 1 for the first time during a reset, in each
``axi_clk_out`` cycle from the fall of ``rst_n`` (21 cycles), from the rise of ``rst_axi_n`` (5 cycles), or
from the rise of ``rst_axi_n`` while ``rst_n`` of both together is still low (13 cycles), up to the first
cycle after the reset's window. The master is reset with ``rst_axi_n``, so it presents nothing while that
reset is low.

The checks are those of the first run, applied to each access, with these additions taken from the
interface specification's sections Resets, AXI4-Lite interface and Power sequencing:

- a request held off by a reset is accepted by the first edge after the reset's window and answered as
  without a reset. A read then returns the value after the reset (the old value after ``rst_axi_n`` alone,
  0 after ``rst_n``);
- a read beside a write may return the old or the new value, since the specification leaves the order
  free. A write that ``rst_axi_n`` cancelled after both handshakes may or may not act, and CTRL is then
  read to learn which;
- after a CTRL write the power state follows the HPU_ENABLE that is read back. Without a reset,
  ``hpu_power_req`` is low 16 ``clk`` cycles after the write's response, or high 8 cycles after it, and
  STATUS reaches 0 or ``00003f01``. Where ``rst_axi_n`` alone left HPU_ENABLE as it was, ``hpu_power_req``
  must keep its level through the whole case;
- the response bound of 8 ``axi_clk_out`` cycles is not applied to the two accesses of a pair, because it
  holds only without another access waiting.

Outcomes of the added cases on ECO 1's netlist, the same on every design below:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - outcome
     - cases
   * - transfers presented during a reset, accepted after it and answered normally
     - 117 of 117
   * - CTRL writes cancelled by ``rst_axi_n`` alone after both handshakes, HPU_ENABLE changed
     - 16 of 16
   * - same-cycle write and read, write cancelled by ``rst_axi_n`` alone after both handshakes, write acted
     - 10 of 12
   * - late-ready transfers answered OKAY with ``rst_n`` alone, each response held unchanged until taken
     - 26 (13 write, 13 read)

The two same-cycle writes that did not act are the first cancelled writes in these runs that left the old
value, which the specification allows. In each of them the read was served first and the write still
waited in the AXI4-Lite interface when ``rst_axi_n`` fell.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - run
     - time
     - result
   * - reset-crossing-2 on the RTL of release 1.1 (``make reset-crossing-sim-rtl``)
     - 0.84 s
     - CROSSING PASS, 561 of 561
   * - reset-crossing-2 on the RTL with the INVALIDATE patch of ECO 2 (``RTL_SOURCES`` with a patched copy of
       ``config_regs.sv``)
     - 0.92 s
     - CROSSING PASS, 561 of 561
   * - reset-crossing-2 on ECO 1's routed top with the routed partitions (``make reset-crossing-sim-netlist``)
     - 36.6 s
     - CROSSING PASS, 561 of 561
   * - reset-crossing-2, ``make reset-crossing-sim-fault``
     - 0.81 s
     - faulty copy fails (FAULT PASS)

The runs were made at commit d2e6dec, on the top ``6_final.v`` of ECO 1 (md5 279f46bb) and the partition
``6_final.v`` (md5 dd251464), with two simulator threads. The three designs print the same 561 case lines.
The patch changes only a write of INVALIDATE with ``axi_wstrb[0]`` = 0, which no case makes, so the same
result was expected there. On the same machine within the same hour, the bench as it was before took
13.5 s on the netlists, so the added cases take about 2.7 times as long. The machine's load average was 7
to 9 during the netlist run, which makes these times approximate.

The faulty copy of the AXI4-Lite interface now also fails 10 of the added cases, among them::

    CROSSING ERROR 24711837 write REGION_BASE, data early, rst_n in cycle 5: REGION_BASE[5] reads 020029c0 with 00 after the reset, expected 00000000
    CROSSING ERROR 30076125 write REGION_BASE, bready late, rst_n in cycle 1: REGION_BASE[5] reads 02003340 with 00 after the reset, expected 00000000
    CROSSING ERROR 60820701 write CTRL 1, rst_n in cycle 1: CTRL reads 00000001 with 00 after the reset, expected 00000000

On ECO 2, the crossing bench ran again on the changed RTL and on ECO 2's routed top with the six routed
partitions (checks-eco2-1, ``make reset-crossing-sim`` with ``CHECK_FILE_LIST`` set to ECO 2's file list,
commit 7efcfc3), and ended ``CROSSING PASS 561 cases`` on both, with the same outcome lines as on ECO 1.

A second faulty copy was tried as a probe, outside the make targets. Its ready outputs follow the core
reset one cycle early, so that a request held off by ``rst_n`` would be taken while the core domain is
still in reset. It stalls the interface at the first ``rst_n`` case and both the old and the new bench end
in a time-out, so it shows nothing about the cases presented during a reset. No fault aimed at those cases
alone has been run.

Not run
-------

- The crossing bench on the synthesized netlists, and from a random start.
- A fault that only the requests presented during a reset would find.
- Writes of INVALIDATE or CTRL with ``axi_wstrb[0]`` = 0, and with it the one case that the INVALIDATE patch
  changes.
- Writes and reads of the other region registers, and pairs of a write and a read of different registers.
- A read presented before the write, ready held low for other lengths than 1 and 4 cycles, and ready raised
  before the response.
- The bench in the Verilator build that sign-off uses for the main testbench.

The first two checks have since run in the release run (release-1-1) on ECO 1's netlist with the six
routed partitions, and passed there. ``make ci`` runs the crossing bench on the RTL and the routed netlists,
but not the random starts on the netlists, which take about 10 minutes.
