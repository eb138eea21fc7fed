Spare cells at both levels
==========================

Release 1.3 carries spare groups in the partition and in the top, so that the next change of function can
be made in metal alone. The groups and their rules are given in the plan's section on spare cells. Both
levels were built with ``make cluster THREADS=4`` and ``make yamuna_ic THREADS=4``, the partition from its
release 1.2 floorplan onwards (run spares-cluster-1, commit a0a9524) and the top from synthesis on that
partition's views (runs spares-top-1 and spares-top-2, commits d1d32d4 and 8d40b0a). Flow figures are the
layout tool's own.

The spare flop's clock
----------------------

We first tried both ways of connecting the flop's clock pin on the stitched partition, with the 48 groups
in place, and ran ``check_setup -verbose``:

- CLK on ``clk``, before the tree: no warning, and no unconstrained endpoint reaches a spare flop.
- CLK on the group's TIELO net: ``There are 48 unclocked register/latch pins``, one for each spare flop.

So the flop is clocked from the level's clock net and is left free of dont_touch, and the tree builder
takes it as a sink. The top's fetch-buffer strip is the exception, as below.

Partition
---------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - spares-cluster-1
   * - spare cells, tie cells
     - none
     - 480 of 51.0883 um2, 96 of 4.1990 um2
   * - logic cells, routed
     - 44,701
     - 45,535 (1% is 456)
   * - farthest logic cell from a full group
     - n/a
     - 14.1 um (limit 25)
   * - placed utilization
     - 60% (13,124 um2)
     - 60.1% (13,186 um2 of 21,925), pass
   * - routed utilization
     - 63.4% (13,892.1 um2)
     - 63.8% (13,991.5 um2 of 21,924.6), fails the 63.5% bound by 69.4 um2
   * - hold buffers
     - 6,027
     - 6,838
   * - register tree
     - 346.0 to 356.6 ps, skew 10.6 ps, 25,681 um
     - 366.2 to 383.9 ps, skew 17.7 ps, 26,528 um
   * - setup, hold (func)
     - +3.7, +12.6 ps
     - +2.7, +13.4 ps
   * - setup, hold (scan_shift)
     - +5437.4, +14.0 ps
     - +5374.3, +13.4 ps
   * - router DRC, antennas, overflow
     - 0
     - 0

Of the 99.5 um2 that the routed partition grew, the spares and their tie cells are 55.3 um2. The rest is
mostly in 811 more hold buffers, after a tree that came out 20 to 27 ps later, with 7 ps more skew, once
it took the 48 spare flops. The floorplan check fails the routed bound::

    FAIL routed utilization 63.8% over 63.5%

The spares check passes on the routed DEF, equivalence of the routed netlist passes, the power intent
check passes, and ``signoff run --early`` passes its constrained and sdc checks (19 and 20 items).

Top
---

The top has 44 groups, 22 along the middle of the south strip and 22 in the fetch-buffer strip, 440 spare
cells of 46.8310 um2 and 88 tie cells of 3.8491 um2 for 41,067 logic cells (1% is 411). The farthest
logic cell is 25.5 um from a full group (limit 50). Cells fill 22.0% of the south strip's rows, against
22.1% in release 1.2, whose top had 40,819 logic cells.

In the first try (run spares-top-1, commit d1d32d4) every spare flop was clocked from ``clk``. The tree
builder then put 29 buffers into the fetch-buffer strip to reach the 22 north flops. They drive only
cells of the strip, but they end on VDD_HPU without being in PD_HPU, and the power intent check fails::

    MISMATCH clkbuf_4_1_0_clk/VDD on VDD_HPU, PD_TOP has VDD
    POWER INTENT FAIL 29 supply pins of build/yamuna_ic/6_final.def disagree with upf/yamuna_ic.upf

To see what the north flops cost we ran the top from the same partition views without spares (run
spares-top-none) and with the north flops' clocks tied (run spares-top-tied), both with a local change
to the scripts. The tied form is what commit 8d40b0a builds, and its run (spares-top-2) gave the same
DEF as spares-top-tied.

.. list-table::
   :header-rows: 1

   * - figure
     - spares-top-none
     - spares-top-2 (north flops tied)
     - spares-top-1 (all flops clocked)
   * - register tree
     - 414.2 to 466.8 ps, skew 52.6 ps, 18,763 um
     - 449.0 to 495.3 ps, skew 46.3 ps, 18,378 um
     - 494.7 to 564.8 ps, skew 70.0 ps, 21,601 um
   * - setup, hold at the slow corner after the ECO stage
     - -8.9 (TNS -72.0), +19.0 ps
     - +4.5, +18.1 ps
     - +8.7, +16.8 ps
   * - setup, hold at the fast corner, final
     - +189.1, +8.8 ps
     - +199.7, +9.1 ps
     - +198.6, +7.3 ps
   * - router DRC
     - 0
     - 0
     - 0
   * - registers without a clock in the layout tool's ``check_setup``
     - not run
     - 22, the north spare flops
     - 0
   * - power intent
     - not run
     - pass
     - fails on 29 clock buffers

After the slow-corner ECO stage the slack moves by up to 18 ps from one of these runs to the next, so
there the spares leave the top's timing within its noise (but see the ECO section below for the slow
corner after the fast-corner stage). Clocking the north flops makes the register tree 80 to 98 ps later than
without spares. A process outside this work stopped spares-top-none after its last stage had written its
database, DEF, netlist and report.

Sign-off's early run on the placed DEF of spares-top-tied, which equals spares-top-2's
(``signoff run signoff/yamuna_ic.toml --early``), passes
its constrained check, 26 of 26 items, with ``0 register clock pins have no clock`` in every mode, so it
accepts the tied clocks that ``check_setup`` lists. It passed on spares-top-1 as well. For spares-top-2,
equivalence of the routed top, the power intent check and its planted fault, the clamp check on the routed
netlist and ``make yamuna_ic-check`` pass.

ECO 1 and ECO 2 on the new top
------------------------------

We rebuilt both ECOs on spares-top-2 (``make yamuna_ic_eco1 yamuna_ic_eco2``). Two of CI's checks fail on
them, and neither is in signoff/pending:

- Setup at the slow corner after the top's fast-corner hold stage, which the ECOs' AXI4-Lite output
  reports time over the whole top, is -34.75 ps (ECO 1) and -33.79 ps (ECO 2), at
  ``u_refill_engine.beat[226]`` from ``dma_rsp_data[226]``. The fast-corner stage put a hold buffer on
  that path. The same measure on spares-top-none reads -10.38 ps (``u_cluster_5/fetch_rsp_ready[3]``),
  and release 1.2's ECO 2 read +16.18 ps, so the new partition views cost the top most of its margin
  here and the spares the rest.
- ECO 2's ``[frozen]`` table excepts the three dead gates by their synthesized names (``_40837_`` to
  ``_40839_``). The top is synthesized again whenever the partition's timing view changes, and the gates
  are now ``_34856_``, ``_40816_`` and ``_40817_``, so the frozen check fails on both lists.

ECO 1's frozen check passes, and so does ``make check-clamps`` on the routed top. No whole sign-off was run
at either level, nor the scan shift, power-off or bench simulations on the new netlists.

Checks
------

``make check-spares`` passes on both routed levels. ``make check-spares-fault`` gives::

    FAULT PASS without_nand2: FAIL spare_g24 lacks NAND2 (0 of 1)
    FAULT PASS floating_input: FAIL spare input spare_g24_inv0/A is unconnected
    FAULT PASS logic_input: FAIL spare input spare_g24_inv0/A is on _00001_, driven by u_miss_unit.miss_slot[0]$_DFFE_PP_/QN
    FAULT PASS moved_group: FAIL 943 logic cells farther than 25 um from a full group, farthest 31.9 um (hold9569)
    FAULT PASS no_spares: FAIL no spare cells in build/checks/spares/fault/no_spares.def
    FAULT PASS cut_short: FAIL cannot read the inputs: section from line 157430 has no END

No single group of the partition covers a cell alone: the worst, ``spare_g2``, leaves a cell 24.7 um from
the next group. The moved-group fault therefore moves ``spare_g2`` and its neighbour ``spare_g3``.

ECO 2 in spare cells
--------------------

ECO 2's three gates stand beside ``u_config_regs``, whose nearest groups in spares-top-1 are
``spare_g8`` (22.5 um) and ``spare_g7`` (26.1 um). The AO22 and AOI22 inputs are tied high and the OAI22
inputs low, so each use below moves only the inputs that carry signals.

.. list-table::
   :header-rows: 1

   * - gate
     - spare cells
     - group
   * - OR5 (a+b+c+d+e)
     - NOR2 (a, b); AOI22 as NOR2 (c, d, with A2 and B2 high); NAND2 of both gives a+b+c+d; AO22 as OR2 with e
     - spare_g8
   * - OAI21 (!((a1+a2)b))
     - OAI22 with B2 left on TIELO
     - spare_g7
   * - OA211 ((a1+a2)bc)
     - NOR2 (a1, a2); NAND2 (b, c); AOI22 as NOR2 of the two
     - spare_g7

OR5 and OA211 take three levels of x1 cells where the released gates take one. ECO 2's register had
+284.6 ps of setup before the patch.
