Timing views against the routed netlists
========================================

The hand-off Liberty of each level was timed against the routed netlist it was written from, with the
netlist's extracted wires, at the slow and fast corners. The run (abstract-check) was made with
``make abstract-check`` at commit a753b74, on the layouts of top-route-9 and cluster-full-6, and took 12 s
for both levels. ``make handoff`` on a clean clone of 38b850b (handoff-1) rebuilt both levels from RTL in
10 min 47 s and gave the same figures, and views equal byte for byte but for the date line of the top's
SPEF files.

Context
-------

Each view is instantiated in a wrapper whose ports drive its pins straight. The netlist and the wrapper
read the same port budgets, and every budget counts from the clock edge at ``clk``, because the view has
no register to count from. The figures therefore carry the clock latency to the registers, which
sign-off's reference register absorbs, and they are not sign-off's slacks. At the slow corner that latency
is 643.1 ps on average over the top's own registers (runs/flat-timing.rst) and 267.7 to 310.7 ps through
the partition's tree (runs/top-placed-timing.rst).

- The partition's wrapper reads the partition's functional constraints without the driving cell, as the
  views were written.
- The top's view has ``clk`` as its only clock pin. Its wrapper reads a context of its own
  (``constraints/yamuna_ic_abstract.sdc``), which gives the AXI4-Lite budgets against ``clk`` with a
  two-cycle setup, shifted by the forwarded clock's latency that the netlist session measures at
  ``axi_clk_out``. Scan inputs carry no data in functional mode and are false in both.
- Both views are compared without credit for a clock path that a port's clock shares with the
  registers behind it, since the view holds that path inside its arcs. Only the AXI4-Lite groups have such
  a path. The netlist's figures with the credit are kept in the report beside the others.

The margin is 2.0 ps. It lies below the top's least sign-off setup slack, +2.4 ps (yamuna-ic-full-9), so
that a view error large enough to turn that pass into a miss fails the check.

Results
-------

Largest difference between view and netlist, over every port group, setup and hold:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - level
     - figures compared
     - largest difference
     - where
   * - partition
     - 40
     - 1.2 ps
     - miss and invalidate outputs, setup, slow
   * - top
     - 32
     - 1.3 ps
     - scan outputs, setup, slow

Some lines of ``build/yamuna_ic/reports/abstract_check.txt``::

    corner   group              check    netlist  credited      view view-netlist  verdict
    slow     input axi          setup      353.7     429.7     353.8         +0.1  ok
    slow     output axi         hold        -5.7      70.3      -5.9         -0.2  ok
    slow     output fetch       setup     -600.7    -600.7    -601.7         -1.0  ok
    fast     output axi         hold        -9.7      27.9      -9.8         -0.1  ok
    ABSTRACT PASS yamuna_ic: 32 figures compared, 0 over the margin of 2.0 ps, largest difference 1.3 ps

The forwarded clock ``axi_clk_out`` leaves the top 723.4 ps (late) and 632.8 ps (early) after the ``clk``
edge at the slow corner, and 365.9 ps and 321.3 ps at the fast one. The clock path that it shares with the
AXI4-Lite registers is worth 76.0 ps of credit at the slow corner and 37.7 ps at the fast one. Without that
credit the AXI4-Lite outputs read -5.9 ps and -9.8 ps of hold against the view, where the netlist with
the credit reads +70.3 ps and +27.9 ps. The view is pessimistic there, and the integration notes say so.

Fault
-----

``make abstract-check-fault`` times a copy of the partition's slow view whose first clock-to-output arc of
``status_idle`` is 10% slower. The check fails on that group alone::

    slow     output status      setup       11.3      11.3     -27.7        -39.0  OVER
    slow     output status      hold       554.1     554.1     576.7        +22.6  OVER
    ABSTRACT FAIL cluster: 20 figures compared, 2 over the margin of 2.0 ps, largest difference 39.0 ps
    FAULT PASS the abstract check failed on status_idle alone

Not checked
-----------

- The top's asynchronous inputs (``rst_n``, ``rst_axi_n``, ``hpu_power_ok``) are listed as not compared.
  Their bound to the first synchronizer stage ignores the clock latency, which the view's arcs hold, so the
  wrapper declares them asynchronous. The bound is met inside the block (+446.6 ps at the slow corner).
- ``test_mode`` and ``scan_en`` are held by case analysis, so no path is timed on them in either view.
- The typical views were not compared, since the flow signs off at the slow and fast corners only.
- Scan shift mode was not compared. The views are of the functional mode.

Forwarded clock in the top's view
---------------------------------

The top's view has no arc to ``axi_clk_out``, so the wrapper's context adds the forwarded clock's latency
as a constant and no timer can credit the clock path that the port shares with the AXI4-Lite registers.
We tried whether the view can carry the forwarded clock instead, on the released layouts
(yamuna-ic-outline-2, 063a716). There the abstract check reads different AXI4-Lite figures from the ones
above, which are of top-route-9. The netlist sessions of the check, run again, give the forwarded clock
750.2 ps late and 657.2 ps early at the slow corner and 385.9 and 339.2 ps at the fast one, and the credit
is 76.9 and 38.5 ps.

First, the model writer (``write_timing_model``, in the same session as the views) was given other
constraints at the fast corner:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - constraints of the model
     - arcs on ``axi_clk_out``
   * - the view's own, with ``axi_clk`` and ``axi_clk_out``
     - none (the released view)
   * - without the generated clock on ``axi_clk_out``, its budgets on ``axi_clk``
     - none
   * - the view's own and an output delay on ``axi_clk_out`` against ``core_clk``
     - none
   * - without both generated clocks, the AXI4-Lite budgets on ``core_clk``
     - two ``rising_edge`` arcs from ``clk``, the pair that the writer gives every output

The writer gives the arc only where the port is reached as data from a register's clock pin, here the
divider register's, and never through a clock network. In the last model the AXI4-Lite registers have
no clock, so it holds no arc on any AXI4-Lite pin and cannot stand in for the view.

Second, a copy of each released view took the two arcs of that model (``scripts/forwarded_clock_arc.py``)
and was timed in the wrapper with the context ``constraints/yamuna_ic_abstract_forwarded.sdc``, which
generates ``axi_clk_out`` on the view's pin, divided by 2 from ``clk``, and counts the AXI4-Lite budgets
from it as the functional constraints do. The timer reads the copy and carries the generated clock's
latency through the arc. The AXI4-Lite hold does not improve, and its figures are the same with and without
common-path credit. The forwarded clock's arc and the arcs to the AXI4-Lite outputs start at the view's
``clk`` pin, which is the only point that their clocks share, so the 5% derates apply to both arcs in full.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure, ps
     - netlist, with credit
     - netlist, without it
     - view with the constant
     - view copy with the arc
   * - ``axi_clk_out`` late and early, slow
     - 750.2, 657.2
     - 750.2, 657.2
     - 750.2, 657.2 (given)
     - 751.3, 657.1
   * - the same, fast
     - 385.9, 339.2
     - 385.9, 339.2
     - 385.9, 339.2 (given)
     - 386.2, 339.1
   * - AXI4-Lite outputs, hold, slow
     - +67.7
     - -9.2
     - -9.4
     - -10.5
   * - AXI4-Lite outputs, hold, fast
     - +24.9
     - -13.6
     - -13.7
     - -14.0
   * - AXI4-Lite outputs, setup, slow
     - +621.0
     - +544.1
     - +543.5
     - +543.4
   * - AXI4-Lite inputs, hold, fast
     - +86.7
     - +48.2
     - +48.2
     - +48.2

So the view can carry the forwarded clock in a form that OpenSTA reads, and an integrator could then time
the AXI4-Lite ports without a latency constant. The credit stays lost, and the copy reads 0.3 to 1.1 ps
less hold than the constant. The hand-off views were left as they are. The run, forwarded-clock-view at
commit 7db2e68, is ``make forwarded-clock-view`` (14 s for both corners), which writes the model, the
copies and the timing into ``build/yamuna_ic/forwarded``. Lines of ``timing_fast.txt``::

    axi_clk_out at the view's pin, fast corner: rise 386.2 late, 339.1 early; fall 391.2 late, 339.6 early
    with common-path credit  input axi setup   565.4 hold    48.2, output axi setup   724.4 hold   -14.0
    without it               input axi setup   565.4 hold    48.2, output axi setup   724.4 hold   -14.0

Not tried or not checked: the copy was not put through the comparison of the check, only the AXI4-Lite
groups were timed with it, the typical corner was left out, and no other way of stopping the clock before
the port (a clock sense setting, say) was given to the model writer.
