Standby power of the top
========================

With no handler installed the driver leaves HPU_ENABLE clear, so VDD_HPU stays off, the clamps stay
closed and only the top draws from VDD, with the core clock still running. This record measures that
standby power on the top as handed over in release 1.2 (ECO 2's routed top), at the typical corner.

Method
------

``make standby-power`` runs two steps:

- ``tests/power/standby_tb.sv`` simulates the routed top with its six routed partitions, the kit's cell
  models and the project's SRAM models, in four states without timing. It resets the top for 32 cycles,
  waits 512 cycles with every port idle, HPU_ENABLE clear and ``hpu_power_ok`` low, and then dumps the top
  module's own nets for 2,000 cycles of 833 ps. The partitions' nets are not dumped, since their domain is
  off. The bench fails if ``hpu_power_req``, ``dma_req_valid`` or an AXI4-Lite response valid leaves 0 in
  the window.
- ``scripts/standby_power.tcl`` reads the routed database with the kit's typical Liberty (TT, 0.7 V,
  25 C), the partition's typical view and the top's typical SPEF, the ``func_hpu_off`` constraints and the
  dump, and reports the power with ``report_power``. The elements of the switched domain, which it takes
  from the UPF, are reported apart and left out of the standby figure. They are the partitions, whose view
  carries no power, and the 1,608 fetch-port buffers, whose leakage is 0.2 uW at this corner.

The script fails on a missing input, on parasitics that leave a loaded driver unannotated, on a dump that
annotates less than 95% of the top's pins, on ``hpu_power_req``, ``hpu_power_ok`` or a clamp enable that
is not 0 throughout the dump, on a clock whose source runs in the dump more than 1% off its constrained
period, on a pin that the timer clocks at the constraint's rate while its net runs at another rate in
the dump, and on a row of the report that it cannot read or that the instances do not add up to.

Runs
----

Both targets ran at commit 8c61584 on release 1.2's layouts (top ``6_final.v`` md5 edf6701a, database
6814e923, typical SPEF b538c0dc; partition ``6_final.v`` dd251464, typical view 9c2129fb). Each
simulation took about 5 s on two threads and each power session about 5 s.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - standby run
   * - annotated pins
     - 153,018 of 153,018
   * - switched domain
     - ``hpu_power_req``, ``hpu_power_ok`` and all 28 clamp enable nets 0 throughout
   * - clocks in the dump
     - ``core_clk`` 833.0 ps (duty 0.499), ``axi_clk`` and ``axi_clk_out`` 1666.0 ps
   * - clock pins timed at the constraint's rate
     - 5,626 pins on 353 nets, each switching at that rate in the dump

``make standby-power-fault`` gave these lines on three faulty dumps::

    FAIL switched domain on in build/checks/standby/hpu_on.vcd: hpu_power_req is 1 at 480008,
      hpu_power_ok is 1 at 480008, 28 of 28 clamp enable nets are 1
    FAIL the dump annotates 14879 of 153018 pins (9.7%), less than 95%
    FAIL clock core_clk runs at 999.6 ps in the dump, constrained to 833.0 ps

The first dump comes from the bench with HPU_ENABLE set and the regulator granting VDD_HPU, the second
keeps one signal in ten of the standby dump, and the third stretches its times by a fifth.

Results
-------

Standby power on VDD, in mW, at the typical corner:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group
     - internal
     - switching
     - leakage
     - total
   * - clock
     - 2.119
     - 3.257
     - 0.006
     - 5.383
   * - sequential
     - 5.849
     - 0.001
     - 0.005
     - 5.855
   * - combinational
     - 0.009
     - 0.002
     - 0.067
     - 0.078
   * - macro
     - 0
     - 0
     - 0
     - 0
   * - total
     - 7.977
     - 3.261
     - 0.078
     - 11.316

Nearly all of it is the core clock. The clock tree draws 5.38 mW, and the 4,309 registers whose clock
has no gate (151 of them on ``axi_clk``) draw 5.85 mW at their clock pins although their contents do not
change. The units with the most
power, with the clock tree by kind of cell:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - unit
     - cells
     - mW
     - registers with an ungated clock
   * - clock tree leaf buffers
     - 270
     - 4.161
     - n/a
   * - ``u_region_table``
     - 2,020
     - 2.922
     - 2,020 of 2,020
   * - ``u_refill_engine``
     - 5,165
     - 1.135
     - 823 of 5,165
   * - clock gates (``clockgate$_*``)
     - 758
     - 0.405
     - n/a
   * - clock tree buffers above the leaves
     - 42
     - 0.395
     - n/a
   * - spine stages ``u_west_stage_0`` to ``2``, ``u_east_stage_3`` to ``5``
     - 852
     - 1.028
     - 852 of 852
   * - miss bus stages ``g_miss_bus[0]`` to ``[5]``
     - 372
     - 0.542
     - 372 of 372
   * - partition clock trunk (``partition_clock_*``)
     - 13
     - 0.145
     - n/a
   * - ``u_axil_slave``
     - 151
     - 0.099
     - 151 of 151, on ``axi_clk``

The single cells with the most power are the partition clock trunk's root and buffers (29 uW at most)
and the top tree's leaf buffers. ``build/checks/standby/standby_power.txt`` lists the 20 largest
instances and the 20 largest units. The region table, the spine and miss bus stages and part of the
refill engine hold their value with a multiplexer on a free-running clock, so gating their clocks would
remove most of the sequential group and part of the leaf buffers' switching. No change was made.

What the figure rests on and what was not checked
-------------------------------------------------

- It is a typical-corner figure at 25 C. The slow and fast corners were not run, and leakage at 100 C is
  far larger than the 0.078 mW here.
- The simulation has no timing, so glitches are not counted. In standby the logic does not switch, so
  this matters little here.
- At the start of the window 16,529 of the 41,076 dumped nets were unknown, mostly the refill engine's
  and the spine stages' data registers, which have no reset and are not written in standby, and the
  outputs of the unpowered partitions. These nets do not switch, as in silicon, but the timer counts an
  unknown level as low where a cell's leakage depends on its state.
- The pins of the core clock's network ahead of its clock gates take their activity from the constraints
  rather than from the dump. The script checks that each of their nets switches at that rate in the dump.
