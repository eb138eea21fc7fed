ECO 1: AXI4-Lite output hold against the top's timing view
==========================================================

Integration times the top through its Liberty view, not its netlist. The view has ``clk`` as its only
clock pin, and the AXI4-Lite budgets count from the forwarded clock ``axi_clk_out``, so a timer that reads
the view cannot credit the clock path that ``axi_clk_out`` shares with the AXI4-Lite output registers
(76.9 ps at the slow corner, 38.5 ps at the fast one). On the released top the timing view check read
these lines (``build/yamuna_ic/reports/abstract_check.txt``, layouts of yamuna-ic-outline-2)::

    corner   group              check    netlist  credited      view view-netlist  verdict
    slow     output axi         hold        -9.2      67.7      -9.4         -0.2  ok
    fast     output axi         hold       -13.6      24.9     -13.7         -0.1  ok

The view is right, and the netlist with the credit passes sign-off, but an integrator who times the view
sees a hold violation that only a waiver would clear.

Carrying the credit in the view
-------------------------------

We first tried to give the view the forwarded clock (run forwarded-clock-view, recorded in the timing view
record). The model writer gives an arc from ``clk`` to ``axi_clk_out`` only when no generated clock is
defined, and then no AXI4-Lite arc. A copy of the hand-off view with those arcs added carries the latency
of ``axi_clk_out`` to within 1.1 ps of the netlist, but the data arcs and the clock arc share only the
view's ``clk`` pin, so the derates apply to both in full and the outputs still read -10.5 ps (slow) and
-14.0 ps (fast). No form of the view that the timer reads carries the credit, so the margin has to be in
the design.

The ECO
-------

``flow/yamuna_ic_eco1/axi_hold.tcl`` runs on the released routed top, ``build/yamuna_ic/6_final.odb`` as
``make`` builds it at the release's scripts, which are unchanged. At the fast corner, on the released
top's extracted wires, it switches off the common-path credit, which reads at least as low as the view
does, and inserts an ``HB4xp67_ASAP7_75t_R`` delay cell between an AXI4-Lite output's path and its port
buffer until that output's hold reaches +14 ps, 4 ps above the target to allow for the new nets' wires.
Each cell takes the nearest run of fill cells beside the cell that drives the path, in one row, so no
other cell moves, and the rest of that run is filled again. Only the changed nets are routed again,
incrementally.

- 38 delay cells on 38 of the 41 outputs; ``axi_rdata[2]``, ``[3]`` and ``[16]`` already had +15.0 ps or
  more.
- 38 fill cells removed and 76 placed (``ECO1_FILL_*``), ``build/yamuna_ic_eco1/reports/eco1_cells.txt``.
- The router ended with 0 violations (5 after its first pass). The stage took 21 s on four threads, and
  the ECO with its GDS, parasitics, views and constraints 3 min 8 s.
- The ECO's netlist is proved equal to the RTL by the flow's equivalence check (45 s).

Results
-------

AXI4-Lite outputs, worst over the 41 ports, in ps (``make yamuna_ic_eco1-axi-report``; the view figures from
``make abstract-check``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - slow, before
     - slow, after
     - fast, before
     - fast, after
   * - hold against the view, no credit, 8 ps uncertainty
     - -9.4
     - +44.2
     - -13.7
     - +16.7
   * - hold on the netlist without the credit
     - -13.3
     - +40.3
     - -15.1
     - +15.2
   * - hold on the netlist with the credit
     - +67.7
     - +121.3
     - +24.9
     - +55.2
   * - setup on the netlist, 750 ps budget
     - +621.0
     - +503.4
     - +763.1
     - +708.5
   * - whole top, setup and hold (flow's extraction)
     - +12.59 / +25.85
     - +12.59 / +25.85
     - +193.52 / +9.42
     - +193.52 / +9.42

The timing view check passes on the ECO's views, 1.3 ps at most between view and netlist over every port
group. Flat timing of the ECO with the six routed partitions reads +10.6 ps of setup and +9.4 ps of hold,
as before, in every mode.

Sign-off
--------

The ECO's own configuration (signoff/yamuna_ic_eco1.toml) includes the top's locked limits, its bump
sources and the modes, macros and crossings that the released top's configuration reads, and freezes
ports, pins, pin order, outline, clock tree, placement and logic against the released top's DEF. Its whole
run, yamuna-ic-eco1-1 at commit 52839f1 on the layout above, took 58 min 32 s on eight cores and was
recorded in runs/signoff.csv::

    PASS  frozen       7 of 7 items passed, 189 s
    PASS  slack        54 of 54 items passed, 564 s
    PASS  ir           3 of 3 items passed, 1186 s
    PASS  drc          3 of 3 items passed, 3500 s
    SIGNOFF PASS yamuna_ic_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - released top (yamuna-ic-outline-2)
     - ECO 1 (yamuna-ic-eco1-1)
   * - setup, slow corner, every mode
     - +13.0 ps
     - +13.0 ps (12.955)
   * - hold, fast corner, every mode
     - +9.4 ps
     - +9.4 ps (9.409)
   * - cells added, removed, resized, moved
     - n/a
     - 38, 0, 0, 0 (fill cells are not counted)
   * - nets routed again
     - n/a
     - 79
   * - IR drop
     - 0.52% VDD, 0.28% VDD_HPU, 0.58% VSS
     - 0.52% VDD, 0.28% VDD_HPU, 0.58% VSS
   * - power
     - 141.44 mW
     - 141.44 mW
   * - cell area
     - 6,272.7 um2
     - 6,276.6 um2

The sign-off command's frozen check counts the delay cells as added, and neither as moved cells nor as
changed logic, and it does not count fill cells. A first try of the configuration that listed the new
cells and the fill cells under ``except`` failed on that list (run eco1-frozen, ``4 frozen.except names
that match no change``), so the configuration excepts nothing. Its setup and hold figures are the released
top's, since its worst paths are elsewhere. The ECO's configuration lists no fault of its own: the
released top's planted faults cover the same RTL, and the frozen check was not tried on a layout with a
moved cell.

Not checked
-----------

- The typical corner was not timed, as for every other figure of the block.
- Scan shift mode was not timed against the view. The views are of the functional mode.
