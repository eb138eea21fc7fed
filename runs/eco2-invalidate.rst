ECO 2: the INVALIDATE write response
====================================

The interface specification's write rules answer a write of CTRL or INVALIDATE with ``axi_wstrb[0]`` = 0
with "no change, OKAY (this is checked first)". Releases 1.0 and 1.1 answer such a write of INVALIDATE
with SLVERR while INVAL_BUSY is 1, because ``config_regs`` forms the write's error flag from INVAL_BUSY
alone::

    access_error = !(is_ctrl || is_region || (is_invalidate && !inval_busy));

The write has no effect either way, but a driver that retries it reads the SLVERR as a failed install.
ECO 2 fixes it in the top as handed over, ECO 1's routed layout, and changes nothing else.

The bench first
---------------

The bench run ``+test=errors`` now walks every row of the write rules, once with INVAL_BUSY clear and once
with it held set for about 1,170 cycles by a refill whose second beat the DMA responder holds back. Each
row checks the response, the register read back afterwards (the written register, CTRL, STATUS and two
region entries), and whether an invalidation started: every INVALIDATE that must be ignored names a
region with a line resident in ``u_cluster_4``, which must still hit afterwards with no DMA request.

Before the fix it fails on that one row and passes every other (bench3-rtl, ``signoff run
signoff/yamuna_ic.toml --only design,bench``, on release 1.1's RTL; bench-netlist-eco1, ``make
bench-netlist`` on ECO 1's routed top with its routed partitions)::

    ERROR cycle 8137: write rules: INVALIDATE, wstrb[0]=0, INVAL_BUSY=1: response SLVERR, expected OKAY
    NOTE errors: write rules walked with INVAL_BUSY clear and with INVAL_BUSY held set for 1174 cycles
    CHECKS 16823 fetch responses checked, 1616 DMA requests, 1 errors
    BENCH FAIL

    ERROR cycle 8067: write rules: INVALIDATE, wstrb[0]=0, INVAL_BUSY=1: response SLVERR, expected OKAY
    BENCH FAIL

The other eleven runs pass on both. The twelve runs take 9.9 s together, 1.6 s more than before. Four
faulty copies of ``config_regs.sv`` made the case fail on their own rows: INVALIDATE that ignores the
strobe, CTRL that ignores the strobe, the region forced to 0, and a writable ID.

The RTL change
--------------

The RTL stays as released. ``eco/eco2/config_regs.patch`` changes one line, and ``make`` applies it to a
copy in ``build/yamuna_ic_eco2/rtl``, which replaces the released file in the top's file list::

    access_error = !(is_ctrl || is_region || (is_invalidate && !(inval_busy && request_wstrb[0])));

The patch reaches ``access_error``, which sets the next state of ``response_error`` and of
``response_rdata``. A write's read data is 0 with either flag, so only ``response_error`` changes. The
equivalence proof of the final netlist against the changed RTL covers that claim.

The ECO
-------

``make yamuna_ic_eco2`` synthesizes the changed RTL as the top was synthesized (5 s) and then runs two
steps on ECO 1's database as ``make`` builds it.

- ``scripts/eco_cone.py`` takes the cone of ``response_error``'s next state from the new netlist. It stops
  at register outputs and ports: 24 gates over 17 register outputs. It then computes the truth table of
  every net of ECO 1's routed netlist that depends only on those 17 outputs (478 nets), and uses such a
  net wherever the cone has a net of the same function. Three gates are left to copy (16 s).
- ``flow/yamuna_ic_eco2/patch.tcl`` adds the three gates, moves the register's D pin onto the new logic,
  and removes the gates that no longer drive anything. Each new gate takes the run of fill cells nearest
  the pins that it connects, in one row, and no other cell moves. The touched nets are routed again
  incrementally, and the room left is filled (9 s, router 0 violations).

``build/yamuna_ic_eco2/reports/eco2_cells.txt`` lists every change:

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - change
     - cells
     - names
   * - added
     - 3 gates
     - ``eco2_0`` OAI21x1 (drives D of ``u_config_regs.response_error``), ``eco2_1`` OR5x1, ``eco2_2``
       OA211x2 (takes ``request_wstrb[0]``)
   * - removed as dead
     - 3 gates, 3 nets
     - ``_40837_`` AO331x2, ``_40838_`` OA33x2, ``_40839_`` INVx1
   * - fill
     - 3 fill cells removed, 14 placed
     - ``ECO2_FILL_*``
   * - routed again
     - 16 nets
     - the 3 new nets, the 8 existing nets that the new gates read, and the nets that fed the removed gates

Before the patch, the register's D pin had +284.6 ps of setup at the slow corner on ECO 1's extracted
wires. The final netlist is proved equal to the changed RTL (``make yamuna_ic_eco2-final-equivalence``,
EQUIVALENT in 23 s).

A metal-only version
--------------------

The released top has no spare cells, so this ECO adds cells on the base layers. A metal-only version
would have needed, within a few tens of um of ``u_config_regs``, spare gates placed and tied off before
the top was routed: an OA211, an OR5 and an OAI21, or enough spare NAND and NOR gates to build the same
three functions. The three dead gates would then stay in place, disconnected, and the frozen table would
also keep the base layers.

Sign-off
--------

``signoff/yamuna_ic_eco2.toml`` includes the locked top limits. Its ``files.synth`` is the changed RTL's
netlist, and its design file names the patched copy, so both equivalence checks prove ECO 2's netlist
against the changed RTL. Its ``[frozen]`` table starts from ECO 1's DEF and keeps ports, pins, pin order,
outline, clock tree, placement and logic. The first try excepted the new gates by their names
(``eco2_*``), and the command refused it (run eco2-frozen-1)::

    fail logic: 1 changes: u_config_regs.response_error (its logic differs from eco2_2.Y on)
    fail listed: 1 frozen.except names that match no change: eco2_*

The command names a changed register, not the gates of its new logic, so ``except`` names
``u_config_regs.response_error`` and the three removed gates, with the reason. All eight items then pass
(run eco2-frozen-2)::

    PASS  frozen       8 of 8 items passed, 62 s
            note: placement: frozen.except allows 3 changes
            note: logic: frozen.except allows 1 changes

The configuration's own fault puts ECO 1's layout in ECO 2's place, and the equivalence check must fail
on it.

The whole sign-off run (yamuna-ic-eco2-1, ``signoff run signoff/yamuna_ic_eco2.toml -j 8 --record``,
started at commit 7efcfc3, 43 min 33 s) passed every check but one, and wrote the figures into
runs/signoff.csv. The fault's build failed, because a copy of the project lacks built files over 1 MB
unless the fault names them::

    ERROR faults       0 of 1 items passed, 0 s
            error eco2_patch_left_out: the fault's build failed, which is no catch [...]: cp: cannot stat
            'build/yamuna_ic_eco1/6_final.gds': No such file or directory

The fault now copies the DEF and netlist alone and names the files that its check reads under ``needs``.
Run yamuna-ic-eco2-faults (``--only faults``) then caught it, and its message also confirms which register
the patch changes::

    PASS  faults       1 of 1 items passed, 92 s
    eco2_patch_left_out: caught by equiv:registers: 1 of 8657 registers' next states differ from the
    synthesised netlist: u_config_regs.response_error

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - ECO 1 (yamuna-ic-eco1-1)
     - ECO 2 (yamuna-ic-eco2-1)
   * - setup, worst mode and corner
     - +13.0 ps (slow, ``func``)
     - +12.8 ps (slow, ``func``)
   * - hold, worst mode and corner
     - +9.4 ps (fast, ``func``)
     - +9.4 ps (fast, ``func``)
   * - static IR drop, VDD / VDD_HPU / VSS
     - 0.517% / 0.284% / 0.581%
     - 0.517% / 0.284% / 0.581%
   * - power at the workload
     - 141.44 mW
     - 141.44 mW
   * - frozen: cells added, removed, moved; nets routed again
     - 38, 0, 0; 79
     - 3, 3, 0; 20
   * - bench, coverage
     - 12 of 12; lines 98.34%, branches 97.96%
     - 12 of 12; lines 98.34%, branches 98.14%
   * - mutants, all and control
     - 93.3% and 85%
     - 93.3% and 85%

The top's mutants were drawn again on the changed RTL and both bars hold, with the same draw. The five
survivors are the same but one: the command's own proof set mutant 3 aside this time and not mutant 2,
the reverse of release 1.1's runs. Mutant 3 has the project's own proof already. Mutant 2 changes the
partition's miss unit (``refill_good`` stuck at 0 where a refill transfer of the invalidated region marks
its own slot killed). At the partition's ports it is not equal: with its inputs free, the miter fails in
frame 4. In the top, the changed line needs ``refill_valid`` and ``inval_valid`` at once, which no spine
sends, and ``make mutant-proof-refill_engine_top_2`` proves that condition unreachable at the refill
engine's ports in 6 s (runs/mutant-survivors.rst).

The project's checks on ECO 2
-----------------------------

All ran on ECO 2's routed netlist with the routed partitions, and the RTL checks on the changed RTL
(checks-eco2-1, ``make -k checks scan-sim abstract-check power-intent-check bench-netlist`` with the
ECO's netlist and file list, 10 min 35 s):

- clamps 0 violations over 282 clamped outputs and 1,608 fetch pins; SLVT 9.24% of 40,857 cells;
- scan shift through all 16 chains of the partition and of the top;
- the power-off simulation on the changed RTL and on the routed netlists, three drops and 14,276 responses
  checked after power-up;
- the four-state reset run, the random-start resets (9 of 9 on the RTL and 9 of 9 on the netlists) and
  the reset crossing bench (561 of 561 on the RTL and on the netlists);
- the timing views against the routed netlists, 1.3 ps at most at the top, and the UPF check;
- ``make bench-netlist``, the errors run on ECO 2's routed netlist: BENCH PASS, 0 errors.

Flat timing on ECO 2 (``make flat-timing``): setup +11.6 ps at the slow corner in ``func`` and hold +9.4 ps
at the fast one, against +10.6 ps and +9.4 ps on ECO 1. The AXI4-Lite outputs against the top's view read
the same as on ECO 1: +44.3 ps of hold at the slow corner and +16.7 ps at the fast one, without the credit.

Not run
-------

- The released top's and ECO 1's whole sign-off runs were not repeated. With the new bench their
  ``+test=errors`` runs fail on the deviation, and signoff/pending lists those items under their names.
- A metal-only version was not built.
