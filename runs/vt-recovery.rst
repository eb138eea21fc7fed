Vt recovery after routing
=========================

Release 1.3 must cut the leakage of each level by at least 30% at the typical corner, where sign-off
measures power. On ASAP7 an LVT cell leaks about ten times its RVT twin and an SLVT cell about a hundred
times, so the SLVT cells that timing repair placed on the long paths hold most of it. We added a stage
after routing at both levels that moves cells with setup slack to spare to a higher threshold (SLVT to
RVT or LVT, LVT to RVT) on the routed database and its extracted wires. The three flavours of a kit cell
share their outline, pins and metal obstructions and differ only in their threshold implant layers, so a
swap needs no new routing, only a new GDS.

The stage
---------

``flow/common/vt_recovery.tcl`` serves both levels, with the level's inputs as make settings:

- Every mode is a mode of its own in one session (partition ``func`` and ``scan_shift``; top ``func``,
  ``func_hpu_off`` and ``scan_shift``), timed at each corner of the session. The partition times both
  corners in one session, as its routing stage does. The top takes one corner a session, as its ECO
  stages do: ``6_vt_slow`` finds the moves at the slow corner, and ``6_vt`` takes them again at the fast
  corner, puts back any that make hold worse below the floor, and writes ``6_final``.
- Setup at the slow corner binds, with a floor of 12 ps. Hold may not get worse below the flow's hold
  margin (15 ps in the partition, 5 ps at the top).
- Clock-network cells, clock gates, dont_touch cells, macros, taps, fill, decap, tie cells and spares stay.
  Registers move, timed as any cell. The partition also keeps the cells on the paths of its data ports
  (342 cells): a top built on a partition whose fetch paths had moved missed by 23 ps at the fetch inputs,
  since the top's timing into the partition counts on slack beyond the port budgets.
- Batches of 500 moves, ordered by slack, are timed incrementally. A move whose paths fall below a floor
  goes back, and so do the moves beside an endpoint near or below a floor that loses more than 0.1 ps.
  The stage stops when a batch keeps nothing, after a second pass in batches of 125 over the moves put
  back.
- The stage checks that the two masters of each swap have the same outline and pin shapes, that the SLVT
  count did not rise, and runs the router's DRC check on the swapped layout.

The partition's stage took 63 s and the top's two sessions 50 s and 38 s (four threads). Each level's
report is ``build/LEVEL/reports/vt_recovery.txt``.

Partition
---------

Run vt-cluster-3: ``make cluster`` at the stage's last commit, then ``signoff run signoff/cluster.toml
--only power`` and ``--only slack`` (vt-power-cluster-3, vt-slack-cluster-3). Before is release 1.2's
layout: its power from base-power-cluster, a power run on the main build, and its slack from the release
run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - before
     - after
     - change
   * - leakage, sign-off (typical)
     - 0.0760 mW
     - 0.0473 mW
     - -37.8%
   * - power, sign-off, in all
     - 20.914 mW
     - 20.864 mW
     - -0.24%
   * - leakage of the cells, flow (typical)
     - 66.8 uW
     - 46.5 uW
     - -30.4%
   * - leakage of the cells, flow (slow)
     - 487.5 uW
     - 356.0 uW
     - -27.0%
   * - setup, sign-off (slow, every mode)
     - +6.9 ps
     - +6.2 ps
     -
   * - hold, sign-off (fast, every mode)
     - +9.9 ps
     - +9.9 ps
     -
   * - SLVT, LVT share of the cells
     - 7.0%, 14.9%
     - 3.6%, 9.0%
     -

The stage moved 4,421 cells: 2,918 LVT to RVT, 1,231 SLVT to RVT and 272 SLVT to LVT, most of them
inverters, buffers and complex gates. The stage's own slacks, in ps::

    scene                        setup     after      hold     after
    slow_func                      4.4       4.4      30.4      36.3
    fast_func                    196.3     196.3      11.1      11.1
    slow_scan_shift             5443.9    5444.2      30.4      36.3
    fast_scan_shift             5692.6    5692.7      14.0      14.0

The clock group (clock buffers and the 1,849 clock gates, 723 of them SLVT) holds 25.7 of the 46.5 uW
left, and the stage leaves it alone. The flow's final report (``6_final_func.txt``, its own session)
reads +3.7 ps setup and +12.6 ps hold, as release 1.2's does. The router's check found no violation, the
routed netlist is proved equal to the RTL (``make cluster-final-equivalence``), and the Vt check reads
3.62% SLVT.

Top
---

Run vt-top-3: ``make yamuna_ic`` on vt-cluster-3's views, then sign-off's power and slack on the final
DEF (vt-power-yamuna_ic-3, vt-slack-yamuna_ic-3) and on the stage's input (vt-power-yamuna_ic-before,
vt-slack-yamuna_ic-before). A new partition view rebuilds the top from its synthesis, so the top before
the stage is a new layout, not release 1.2's.

Before is the stage's input (``6_eco_fast``, its DEF timed by sign-off through a copy of the top's
configuration), after is ``6_final``. Sign-off's power runs alone count the top's own cells and give the
partitions no power.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - before
     - after
     - change
   * - leakage, sign-off (typical)
     - 0.0525 mW
     - 0.0228 mW
     - -56.6%
   * - power of the top's cells, sign-off
     - 16.257 mW
     - 16.169 mW
     - -0.54%
   * - leakage of the cells, flow (typical)
     - 43.5 uW
     - 20.4 uW
     - -53.1%
   * - leakage of the cells, flow (slow)
     - 321.0 uW
     - 176.3 uW
     - -45.1%
   * - setup, sign-off (slow, every mode)
     - -12.5 ps
     - -12.4 ps
     -
   * - hold, sign-off (fast, every mode)
     - +6.8 ps
     - +6.4 ps
     -
   * - SLVT, LVT share of the cells
     - 6.8%, 11.7%
     - 1.9%, 5.0%
     -

The stage moved 5,042 cells: 3,022 LVT to RVT, 1,733 SLVT to RVT and 287 SLVT to LVT, 160 of them
scan flops. The fast session put none back. The stage's own slacks, in ps::

    scene                        setup     after      hold     after
    slow_func                    -12.7     -12.6      28.4      28.3
    slow_func_hpu_off            -12.7     -12.6      28.4      28.3
    slow_scan_shift              774.9     774.8      25.9      28.3
    fast_func                    196.4     196.4       6.7       6.7
    fast_func_hpu_off            196.4     196.4       6.7       6.7
    fast_scan_shift              802.9     802.9       6.6       6.6

The rebuilt top misses setup before the stage. Its slow ECO stage left +9.8 ps in the flow, and after
the fast ECO stage, which repairs hold and is not timed at the slow corner, the refill engine's path from
``g_fifo[1]`` to ``g_spine[1].u_sender.out_data[61]`` and four clock-gate enables behind
``u_refill_engine.beat[258]`` read -12.5 ps in sign-off. The cells on those paths do not move. Release
1.2's top as handed over, built on release 1.2's partition, read +12.8 ps, so the miss comes with the
rebuild on the new partition views and not from the stage. The router's check found no violation, and
the Vt check reads 1.86% SLVT. The top's routed netlist is proved equal to its RTL (``make
yamuna_ic-final-equivalence``). Sign-off reads hold 0.4 ps lower after the stage, still above the 5 ps
floor, below which the stage holds hold where it found it.

Checks of the stage
-------------------

- The footprint check fails on a bad input: with pin A of ``INVx1_ASAP7_75t_L`` moved by 18 nm in a copy
  of the partition's database, the stage stopped with ``pin A differs between INVx1_ASAP7_75t_L and
  INVx1_ASAP7_75t_R``.
- A second ``make cluster`` ran no stage.
- ``make scan-sim`` passed on both swapped netlists: 16 chains of 693 to 694 flops in the partition and
  of 4,698 to 4,705 through the top and its six partitions.

Not done
--------

- ECO 1 and ECO 2 start from the top's ``6_final`` and were not rebuilt, so the top as handed over, its
  frozen checks and its sign-off were not run on the new top.
- The power-off simulation and the netlist bench were not run again; the swaps change no connection.
- The top's flat timing and the timing view check were not run.
