Whole sign-off of the partition
===============================

The partition had two whole runs of ``signoff run signoff/cluster.toml`` this session, one on the layout
of bc217f3 (cluster-full) and one after the fetch budgets changed (cluster-full-2, layout of 054528c,
run with ``--record``, which wrote runs/signoff.csv). Each took about 37 minutes with four jobs.

Cluster-full
------------

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 0:
            axi_rvalid without a read in progress
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL cluster (not signed off): 25 passed; failed: gatesim, structure, record

- The partition reads no ``test_mode``: its clock gates take ``scan_en`` and its reset registers are
  scanned. The port stays for the interface, and the sign-off configuration now lists it with that
  reason.
- The netlist runs start from a random state, and the bench's AXI4-Lite master checked the interface's
  outputs before the first reset. It now checks them only after a reset (b1543ab).
- IR drop was 0.29% on VDD and 0.27% on VSS against 0.3%.

Cluster-full-2
--------------

::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.585 % (at most 0.3), 4.09 mV at clkbuf_2_2__f_clk (110.862, 54.27)
            fail drop/VSS: 0.55014 % (at most 0.3), 3.85 mV at clkbuf_2_2__f_clk (110.862, 54.54)
    figures: synth_cells=34051 die_area_um2=23412 cell_area_um2=8019.1 power_mw=20.505
             setup_slack_ns=0.014009 hold_slack_ns=0.006222
    SIGNOFF FAIL cluster (not signed off): 26 passed; failed: ir

Every group but IR passes, the bench, coverage, mutants, equivalence, DRC and LVS among them. The
tighter fetch budgets took setup from +33.3 to +14.0 ps and hold from +11.3 to +6.2 ps.

The drop rose to 0.585% while the average drop stayed at 0.15 mV and the total current at 0.37 A. The
worst node is a BUFx12 of the clock tree at x = 110.4 um, just east of bank 2's data SRAM, whose halo
ends at 110.3 um. The core grid's M5 straps stop at the halo, so the rail segments there are fed from one
side only, and the tree's new placement put a large buffer on such a segment.

Two trials rebuilt the partition with denser M5 straps and ran ``--only ir`` (and ``slack``) on them:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - M5 strap pitch
     - IR drop, VDD and VSS
     - sign-off slack
   * - 5.4 um (cluster-full-2)
     - 0.585%, 0.550%
     - setup +14.0 ps, hold +6.2 ps
   * - 2.7 um
     - 0.357%, 0.321%, at a leaf buffer beside bank 1's data SRAM
     - not run
   * - 1.62 um
     - 0.15%, 0.12%
     - setup +10.8 ps, hold +10.9 ps

The flow now straps M5 every 1.62 um (fbdc9cf).

Cluster-full-3
--------------

The whole run on the partition of fbdc9cf:

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: synth_cells=34051 die_area_um2=23412 cell_area_um2=7902.5 power_mw=20.922
             setup_slack_ns=0.010763 hold_slack_ns=0.010872
    SIGNOFF PASS cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition is signed off. IR drop is 0.15% on VDD and 0.12% on VSS, setup +10.8 ps at the slow corner
and hold +10.9 ps at the fast corner in the functional mode, with every other group passing. The run took
59 minutes with three jobs, beside the top's runs.

Cluster-full-4
--------------

The partition's GDS was streamed again after cluster-full-3, from a DEF that was the same byte for byte,
when a change to its report script made the route stage run again. The new GDS differed only in its
stream dates, but the top's ``levels`` check asks for a partition run on the very GDS that the top reads.
Since d1b49cd both levels stream their GDS with the dates cleared, so that an unchanged DEF gives the
same bytes. Cluster-full-4 judged that GDS, 25 minutes at ten jobs::

    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: power_mw=20.922 setup_slack_ns=0.010763 hold_slack_ns=0.010872
    SIGNOFF PASS cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals cluster-full-3's: setup +10.8 ps, hold +10.9 ps, IR drop 0.15% on VDD and 0.12% on
VSS.

Cluster-full-5 and cluster-full-6
---------------------------------

The machine was replaced after cluster-full-4, and the partition was built again from an empty build
folder. Its DEF and GDS came out equal byte for byte in the main build and in the clean clones of CI.
The first attempt at cluster-full-5 was started on a build made with ``make yamuna_ic`` alone, which
leaves out the sign-off copies of the SRAM views that ``make cluster`` writes, and 17 groups failed on
the missing files. After ``make cluster``, cluster-full-5 (6a7a55e, 35 minutes at six jobs, beside
mutation runs of the bench) gave SIGNOFF PASS. Cluster-full-6 judged the same layout with the bench of
84c3455, which adds the test mode and slot 3 cases, in 20 minutes at twelve jobs::

    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    figures: synth_cells=34051 die_area_um2=23412 cell_area_um2=7902.5 power_mw=20.922
             setup_slack_ns=0.010763 hold_slack_ns=0.010872
    SIGNOFF PASS cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Both runs give cluster-full-4's figures: setup +10.8 ps, hold +10.9 ps, IR drop 0.15% on VDD and 0.12%
on VSS. Mutants: 28 of 30 caught (93.3%) and 19 of 20 in control logic (95%), with survivors 3, 23 and
98 (runs/mutant-survivors.rst).

