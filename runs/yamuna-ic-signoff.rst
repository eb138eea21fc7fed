Whole sign-off of the top
=========================

Nine whole runs of ``signoff run signoff/yamuna_ic.toml --record`` were made on the top. The first three
ran three jobs at a time, each on the partition views of its day; the later ones ran eight to twelve jobs
at a time, on the partition of cluster-full-3, cluster-full-4 and then cluster-full-5. The last two,
yamuna-ic-full-8 and yamuna-ic-full-9, gave SIGNOFF PASS.

- yamuna-ic-full, on the layout of 7a7504f, was stopped at 54 minutes after the partition had been
  rebuilt under it. It had found two faults of the configuration: the AXI address bits [1:0], which the
  interface ignores, were not listed as unread inputs, and the crossing entry for shift mode named
  ``rst_axi_n``, which has no crossing in that mode. Both were fixed before the next run.
- yamuna-ic-full-2, on top-route-5 (00c88a4), was stopped after slack, IR and the bench to make room for
  the layout below. It read setup -71.7 ps over 700 endpoints, all but two of them fetch inputs, with
  hold met; IR 0.57% on VDD, 0.04% on VDD_HPU and 0.51% on VSS.
- yamuna-ic-full-3, on top-route-6 (5ca5263), had passed or opened 26 groups after 2 h 15 min, three
  jobs at a time beside the partition's run and the CI run, when it was stopped so that the work could
  be committed. DRC (269 of
  380 windows read) and mutants (106 runs) had not finished, so this run gives no verdict, and the top
  has no sign-off DRC figure. The top's mutants were scored on the same RTL in ci-run-2 (90% and 80%).

Yamuna-ic-full-3
----------------

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         9 of 9 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    OPEN  slack        52 of 54 items passed
    PASS  corners      14 of 14 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       21 of 21 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          32 of 32 items passed

Setup misses at the slow corner in func and func_hpu_off, 411 endpoints and -5.44 ns in all:

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - from, to
     - endpoints
     - worst
   * - ``u_cluster_3/inval_done``, its first miss-bus stage
     - 1
     - -49.6 ps
   * - fetch inputs into ``u_cluster_5``
     - 127
     - -38.4 ps
   * - fetch inputs into ``u_cluster_1`` and ``u_cluster_4``
     - 219
     - -25.6 ps
   * - fetch inputs into ``u_cluster_0``
     - 63
     - -16.3 ps
   * - inside the refill engine (``dma_rsp_ready``)
     - 1
     - -1.2 ps

Hold is met in every mode and corner, by 9.0 ps at the fast corner. IR drop, with the bump feed points of
signoff/yamuna_ic.sources.toml, is 0.57% on VDD, 0.27% on VDD_HPU and 0.58% on VSS against the top's
2.1%.

Between full-2 and full-3 the last clock balance was set to clock the partitions 40 ps after the top's
registers, since full-2 had the fetch inputs up to 72 ps short and the fetch outputs at least 104 ps in
hand. The fetch outputs keep at least 70 ps now. The miss-bus path out of ``u_cluster_3`` went the other
way, from -19.8 to -49.6 ps.

In sign-off's extraction the outer partitions are clocked up to 40 ps earlier against the top's registers
than in the flow's, where all six stand within 20 ps, so the balance that the flow reaches on its own
extraction does not carry over in full.

Yamuna-ic-full-4
----------------

On top-route-7 (51772c6, the layout of runs/top-timing-closure.rst), 40 minutes at twelve jobs. Every
group passed but two::

    FAIL  slack        54 of 55 items passed
            fail pending/*: nothing fails under the pending row yamuna_ic:slack: remove the row
    FAIL  drc          3 of 4 items passed
            fail rule/V6.S.1-2-3: 3620 of 'Min. spacing between V6 : 45nm' at (890.18, 177.39) in yamuna_ic,
            (890.18, 179.55) in yamuna_ic, (892.88, 178.74) in yamuna_ic and 3617 more; stock blocks have none

Setup was +3.7 ps and hold +7.9 ps in every mode and corner, so the pending row for the top's slack was
taken out. Every V6 marker lay between y = 177 and 180 um, in the fetch-buffer strip, where the grid's
stacks from the M2 rails to the M7 straps had the default cut pitch. Top-route-6's stopped run had the same
markers (4,945 in the 282 windows it read). The stacks now take the 0.078 um cut pitch of the other V6
arrays (4560fdf). On that layout, top-route-8, ``--only slack,drc`` passed: setup +8.6 ps, hold +0.8 ps,
DRC with no rule beyond a stock block's.

Yamuna-ic-full-5
----------------

On top-route-8 (4560fdf), 43 minutes at ten jobs, beside a CI run of the same commit. Every group passed
but ``levels``::

    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
            note: 559175 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    FAIL  levels       0 of 1 items passed
            fail cluster: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL yamuna_ic (not signed off): 28 passed; failed: levels

Setup was +8.6 ps and hold +0.8 ps in every mode and corner. IR drop read 0.73% on VDD, 0.04% on VDD_HPU
and 0.94% on VSS, but without the partitions' power: with no partition run on this GDS, the power check
counted each partition only by its Liberty (``the power of cluster is only what Liberty and power.macro_mw
state``), and the top's power came out 16.2 mW against 141.6 mW in yamuna-ic-full-4. So this run gives no
IR figure against the limit; yamuna-ic-full-4 printed none, and the last one with the partitions' power is
yamuna-ic-full-3's. The partition's GDS had been streamed again at 11:10 that day, after its route
stage ran again for a change to its reports (2b7b81b). Its DEF and netlist were compared byte for byte with
the earlier ones and are the same; the GDS differs in its time stamps. ``levels`` asks for a run of the
partition on the very GDS that the top reads, so a whole run of the partition and then of the top is the
next step. The mutants that survived are listed in the run's report (for example a stuck ``head_id`` compare
in the refill engine's error event); the group passed its bar.

Yamuna-ic-full-6
----------------

After cluster-full-4 (d1b49cd) the top's GDS was streamed again with the partition's new GDS and run whole
on top-route-8. Power now counted each partition with the 20.92 mW of its own run. The run was stopped
after 25 minutes, with every group finished so far passing (``ir`` among them) and ``drc``, ``gatesim``
and ``mutants`` still running, because the placement repair of top-route-9 changed the layout. It gives no
figure.

Yamuna-ic-full-7
----------------

On top-route-9 (f54a99d), 44 minutes at ten jobs::

    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
            note: 560962 markers lie in 14 rules that stock blocks break too, and are not judged
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row yamuna_ic:levels: remove the row
    figures: power_mw=141.98 setup_slack_ns=0.002408 hold_slack_ns=0.009344
    SIGNOFF FAIL yamuna_ic (not signed off): 28 passed; failed: levels

``levels`` found the partition's run on the GDS that the top reads, and failed only because the pending
row for it still stood. The row came off in 305d2bc, together with the flat timing row.

Yamuna-ic-full-8
----------------

On top-route-9 with the pending list empty (305d2bc), 38 minutes at twelve jobs::

    PASS  slack        54 of 54 items passed
    PASS  ir           3 of 3 items passed
    PASS  drc          3 of 3 items passed
            note: 560962 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: power_mw=141.98 setup_slack_ns=0.002408 hold_slack_ns=0.009344
    SIGNOFF PASS yamuna_ic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off. Setup is +2.4 ps (``u_refill_engine.g_fifo[1].u_beat_fifo.read_pointer[0]`` to
the east spine sender's region, slow corner, ``func``) and hold +9.3 ps, in every mode and corner. With
each partition at the 20.92 mW of cluster-full-4, the top draws 142 mW in the workload run, and static IR
drop is 0.54% on VDD, 0.27% on VDD_HPU and 0.78% on VSS, against the top's 2.1%. Mutants: 27 of 30 caught
(90%), 16 of 20 in control logic (80%); the survivors are those of ci-run-2.

Yamuna-ic-full-9
----------------

The machine was replaced after yamuna-ic-full-8, so both levels were built again from an empty build
folder, and the bench gained the two cases of runs/mutant-survivors.rst. Yamuna-ic-full-9 judged the
layout of 84c3455 in 45 minutes at ten jobs, with the partition of cluster-full-5 (same GDS) and a CI
run beside it::

    PASS  gatesim      24 of 24 items passed
    PASS  ir           3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: 560962 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed
    figures: power_mw=141.98 setup_slack_ns=0.002408 hold_slack_ns=0.009344
    SIGNOFF PASS yamuna_ic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every layout figure equals yamuna-ic-full-8's: setup +2.4 ps, hold +9.3 ps, IR drop 0.54% on VDD, 0.27%
on VDD_HPU and 0.78% on VSS. The netlist runs of the bench passed with the new test mode case in the
reset_core run. Mutants: 28 of 30 caught (93.3%) and 17 of 20 in control logic (85%), with survivors 3,
9, 93, 98 and 99.

CI on a clean clone
-------------------

Ci-run-3 ran ``.ci/run`` on a clean clone of e8af640 with an empty home folder and passed in 41 minutes
32 seconds. It built both levels from RTL to GDS and hand-off views, and its partition GDS, top GDS and
top DEF were equal byte for byte to the main build's. Flat timing passed in every case on its own, without
falling back on the row that signoff/pending still held at that commit.

Two more clean clones ran ``.ci/run`` on the replaced machine. Ci-run-5, on 7d3dff1, passed in 41
minutes. Ci-run-6, on 84c3455 with the Makefile's corrected stage order and the new bench cases, passed
in 40 minutes 39 seconds. In both, the partition GDS, top GDS and top DEF were equal byte for byte to
those of the main build on the same machine. Before the Makefile correction, ``make yamuna_ic`` on an
empty build folder stopped at the top's fast-corner hold stage, which ran before the partition's fast
view had been written. CI did not show this, because it builds the partition first.

Ci-run-7, a clean clone of 5f73f97, which changes only documents after 84c3455, passed in 38 minutes 50
seconds with the same partition GDS, top GDS and top DEF.

Ci-run-8, on 0f423bc, failed at once. That commit had added an empty tb/pending beside signoff/pending,
and the sign-off command stops on two lists of open items::

    SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one
    make: *** [Makefile:138: ci-function] Error 2

The file came out again in cefe50e, and signoff/pending stays the one list.

Ci-run-9, a clean clone of cefe50e, which also takes each stage's stamp in one line (9cf882e), passed in
40 minutes 39 seconds with the same partition GDS, top GDS and top DEF.
