Power and IR drop at the workload's peak
========================================

The requirements set the IR limit at 1.25 times peak power, and the peak as the testbench's sustained
workload with all 24 cores crossing line boundaries while refills stream. Until release 1.3 neither
sign-off configuration set a power window, so power and IR drop took the activity of the whole workload
run. That run holds reset, power-up, a cold warm-up pass in which three units a cluster fetch, four
lead-ins, 64-cycle gaps and drains, around four measured windows of 700 cycles. Only inside those windows
do all 24 cores fetch at once. There the 18 cores on resident code alone return 18 instructions a cycle
(``sustained_ipc`` is 1.000 on every one), against a mean of about 9.8 over the whole run (62,379
responses checked in a run of about 6,340 cycles, seed 1). The partition's sequential and
combinational power follows that activity, so the figures over the whole run were below the peak.

Fix
---

The workload prints two figures, ``peak_from_ns`` and ``peak_to_ns``, the bounds of the first phase's 560
counted cycles, from the latest first response of the resident cores plus 16 cycles to the earliest end
of their count. All 24 cores fetch in that window, three a cluster from resident code and one from cold
code that keeps refills coming. Both sign-off configurations give the two figures to the power check as
``from_ns`` and ``to_ns``, so power, and with it IR drop, come from the window at both levels. The
partition's activity is ``u_cluster_0``'s in the same run. The plan's section on the power grid says so.

The window on the RTL is 2199.5 to 2666.0 ns. On the synthesized netlist, where sign-off takes its
activity, it is 2188.7 to 2655.2 ns of a 5,280 ns run::

    note: activity is counted from 2188.71 to 2655.19 ns of the run's 5279.97

Partition
---------

Run cluster-r14-2 on release 1.4's partition, typical corner:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3, whole run (cluster-r13-2)
     - release 1.4, peak (cluster-r14-2)
   * - power in all
     - 19.518 mW
     - 21.851 mW
   * - internal, switching, leakage
     - 5.158, 4.716, 0.0441 mW
     - 6.420, 5.785, 0.0465 mW
   * - clock, sequential, combinational, SRAMs
     - 6.070, 2.485, 1.335, 9.628 mW
     - 6.512, 3.249, 2.441, 9.650 mW
   * - static drop, VDD and VSS (share 0.3%)
     - 0.149%, 0.271%
     - 0.149%, 0.148%

The two columns come from different layouts and different parts of the run, so they show the size of the
change and not its cause alone. The SRAMs count at the specification's fixed figures and the clock
network moves little, while the data path's sequential and combinational power rise by 31% and 83%.

Top
---

Run yamuna-ic-r14-1 on release 1.4's top, typical corner, with each partition counted at the 21.851 mW of
its own run::

    note: activity is counted from 2188.71 to 2655.19 ns of the run's 5279.97
    note: each cluster counts with the 21.85 mW of its own run
    drop/VDD | 0.52129 % (at most 2.1), 3.65 mV at clkbuf_leaf_79_clk (645.408, 22.95)
    drop/VDD_HPU | 0.29657 % (at most 2.1), 2.08 mV at u_cluster_3 (580.392, 98.367)
    drop/VSS | 0.79086 % (at most 2.1), 5.54 mV at partition_clock_west_2 (216, 24.84)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3, whole run (yamuna-ic-r13-2)
     - release 1.4, peak (yamuna-ic-r14-1)
   * - power in all
     - 129.875 mW
     - 143.580 mW
   * - the top's own
     - 12.765 mW
     - 12.471 mW
   * - static drop, VDD, VDD_HPU and VSS (share 2.1%)
     - 0.551%, 0.265%, 0.677%
     - 0.521%, 0.297%, 0.791%

IR limit
--------

The plan sets 3% at 1.25 times the peak, which is 2.4% at the peak, and shares it as 0.3% in the partition
and 2.1% at the top. The drops of the two levels add on the rails that pass through both:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - top, at the peak
     - partition, at the peak
     - both, times 1.25 (limit 3%)
   * - VDD
     - 0.521%
     - (not in the partition)
     - 0.65%
   * - VDD_HPU
     - 0.297%
     - 0.149% (its VDD)
     - 0.56%
   * - VSS
     - 0.791%
     - 0.148%
     - 1.17%

Each level meets its share, and the sum meets 3% on every rail, so no further attempt was needed. The
worst points of the two levels are added, which overstates the sum, since they do not lie at one place.
Every figure rests on the specification's SRAM power and the kit's typical-only SRAM model, and is an
estimate in that sense.
