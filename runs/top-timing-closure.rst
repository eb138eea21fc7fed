Top timing closure
==================

Top-route-6 missed setup in sign-off by 49.6 ps over 411 endpoints, nearly all of them fetch inputs into
the outer partitions, while the flow's own report of the same layout was within a few picoseconds of
that figure only by chance. This record covers the runs that found why the flow and sign-off disagreed and
that closed the top's setup and hold in sign-off.

Cause
-----

Three faults of the flow, found by timing the final database of top-route-6 in a session of our own with
sign-off's SPEF and with the flow's:

- The route and ECO stages called ``extract_parasitics`` and went on timing with the global-route
  estimates, since the timer takes an extraction only once it is read back as SPEF. The last clock
  balance, which was meant to run on extracted wires, therefore ran on estimates, and the hold ECO
  likewise. With the SPEF read back, the partitions' pin arrivals came within 15 ps of sign-off's; on the
  estimates they had been up to 260 ps off.
- The layout tool's own extraction gave the long trunk nets about 15% less coupling capacitance than
  sign-off's (28.4 against 33.8 fF on the trunk net to ``u_cluster_1``). At the fast corner that clocked
  ``u_cluster_0`` 15 ps earlier in the flow than in sign-off, which decided its fetch-input hold.
- The layout tool times a maximum output delay that has a reference register against that register's
  early arrival, where sign-off takes its late one. Every fetch output read about 107 ps worse in the flow
  (-36.8 ps against +70.5 ps at ``fetch_req_ready[10]``), and setup repair stopped at those ends, which it
  may not touch.

The remaining misses were physical. Partition 3's only miss-bus stage stood 100 um from the partition's
pins, so ``inval_done`` missed by 49.6 ps. The centre logic (the beat FIFOs' read pointers into the refill
engine's state, the region table's compare) missed by up to 60 ps once the routed wires were timed, and
the top had no SLVT cells to spend on it.

Changes
-------

- The routed top is extracted from its DEF as sign-off extracts it, the SPEF is read back, and the
  constraints are read again so that the port reference is picked on extracted clocks. Output delays that
  count from a register are set again less that register's late-to-early spread (5aeb23f, d9a4fc9).
- The last clock balance moves each partition by whole delay buffers to the place that leaves the most
  slack in the least of setup into it, setup out of it and hold at its fetch inputs at the fast corner,
  which it reads from a session of that corner. Padding that no partition needs comes out: the register
  tree went from 13 delay buffers to 8.
- The fetch port nets take no cell after port buffering. Before this, the fast-corner ECO put 2,262 hold
  buffers into the top, 298 of them on fetch input nets, which cost those inputs 130 ps of setup.
- The single miss-bus stages of partitions 2 and 3 are held in a box 10 um wide under their pins (340ff0d).
- The ECO repairs setup on the extracted wires at the slow corner before hold, keeping 15 ps in hand, and
  repair may take SLVT cells at the top; hold keeps 5 ps in hand.

Runs
----

Each run rebuilt the top from the stage that changed (3 to 7 minutes) and was judged with
``signoff run --only slack`` on a copy of the configuration that points at its build folder.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - sign-off setup
     - sign-off hold
     - worst ends
   * - top-route-6, the layout before this work
     - -49.6 ps, 411 ends
     - +9.0 ps
     - ``u_cluster_3/inval_done``, fetch inputs into partitions 0, 1, 4 and 5
   * - SPEF read back, balance by setup slack alone (top_try)
     - -63.6 ps, 124 ends
     - +4.2 ps
     - fetch inputs into ``u_cluster_5`` behind four hold buffers
   * - fetch nets untouched, fast-corner hold in the balance, miss-bus boxes (top_try3)
     - -59.6 ps, 86 ends
     - -1.5 ps
     - refill engine read pointers; hold at ``u_cluster_0/fetch_req_addr[4]``
   * - extraction as sign-off's, setup repair in the ECO (top_try4)
     - -53.0 ps, 85 ends
     - +4.5 ps
     - refill engine read pointers into ``dma_rsp_ready`` and the entry states
   * - SLVT allowed to the top's repairs (top_try5)
     - -13.0 ps, 6 ends
     - +5.6 ps
     - region table compare
   * - output delays corrected, so that repair reaches the centre logic (top_try6)
     - -8.1 ps, 21 ends
     - +8.0 ps
     - spine sender of the west spine, after the fast-corner hold buffers
   * - setup repaired with 15 ps in hand, hold with 5 (top_try7, top-route-7)
     - +3.7 ps
     - +7.9 ps
     - none

The main build from the committed scripts gave a DEF identical byte for byte to top_try7's. On it the
flow's last balance read, per partition 0 to 5, setup into and out of the partition of 12/89, 21/53,
45/63, 40/74, 26/54 and 37/34 ps and fetch-input hold at the fast corner of 20, 29, 34, 45, 34 and 10 ps,
with delay buffers ahead of the gates 0, 1, 6, 6, 2 and 1. The top has 40,086 cells, 6.9% of them SLVT,
and 0 router violations.

Open
----

- Flat timing still fails: setup -18.2 ps (slow, fetch inputs into ``u_cluster_0``) and hold -12.3 ps
  (fast, ``scan_out[0]``) on top-route-7, and -27.1 ps (fetch inputs into ``u_cluster_5``) and -19.9 ps
  (``scan_out[1]``) on top-route-8. In the flat session the port budgets count from a register inside a
  partition, about 70 ps later than the top's own registers, as recorded in signoff/pending.
- The margins (15 ps of setup in the ECO, 5 ps of hold) were set from these runs alone.
