Sign-off faults
===============

The sign-off configurations plant the block's own hazards, each in a copy of the project and its build,
and the faults check must see each one caught. The top's configuration holds four, and the partition's
the two that fit it.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - fault
     - what is planted
     - what catches it
   * - clamp_left_out (top)
     - tests/faults/clamp_left_out.patch: ``inval_done`` of ``u_cluster_2`` reaches the west miss bus
       without its clamp, and the top is synthesized again from the patched RTL.
     - ``make check-clamps`` on the synthesized top: ``VIOLATION u_cluster_2/inval_done: net _09587_
       drives no clamp of u_clamp_2``
   * - routed_clamp_left_out (top)
     - tests/faults/remove_routed_clamp.sh: the clamp of ``u_cluster_2``'s ``miss_valid`` is taken out of
       the routed top's netlist and its input wired to its output.
     - ``make power-off-sim-netlist``: ``ERROR cycle 230: clamp u_clamp_0.g_bit[0].u_and: unknown enable``
   * - line_buffer_kept (both)
     - tests/faults/line_buffer_kept.patch: the fetch unit's invalidation pass clears only error entries,
       so line buffers of the region outlive the command and INVAL_BUSY.
     - The bench's inval run (``core 3 word address 0020018e (accepted 337): data 123ba6c6, expected
       562885e4``) and its random run.
   * - scan_chain_cut (both)
     - tests/faults/cut_scan_chain.sh: the scan input of the middle flop of chain 5 is cut in the level's
       routed netlist.
     - ``make scan-sim-cluster`` or ``make scan-sim-yamuna_ic``: ``SCAN FAIL 65 wrong bits in chains 5``
       (partition), 70 wrong bits at the top.

The check runs alone with ``--only faults``. It runs each fault on its own copy, and each command and the
bench once more on a clean copy, where they must pass.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - run
     - time
     - per fault, from its logs
   * - mut_faults_cluster (``-j 2``)
     - 237 s, PASS 2 of 2
     - line_buffer_kept 2 min 1 s (bench of the faulty copy), clean bench 1 min 47 s, scan_chain_cut
       about 1 s for the cut and 1 s for each scan run
   * - mut_faults_top (``-j 2``)
     - 245 s, PASS 3 of 3
     - clamp_left_out 11 s (9 s of it synthesis), line_buffer_kept 2 min 1 s, clean bench 1 min 56 s,
       scan_chain_cut 17 s for each scan run
   * - mut_faults_top2 (``-j 3``), after the clamp fault's needs named the Liberty copies
     - 202 s, PASS 3 of 3
     - as mut_faults_top

The clamp fault's synthesis uses the project's own script, which sets four threads, so the runs were held
to two and three processors. Its build names the partition's Liberty and the kit's copies as old (``make -o``),
so that a copy with new file times cannot start the partition's flow again.

The fourth fault, routed_clamp_left_out, first looked for ``unknown``. Its first faults run
(faults-test, c6ea537, 223 s) refused it::

    error routed_clamp_left_out: the command prints 'unknown' without the fault too

since a clean run's summary counts the cycles of an unknown partition ``scan_out``. It now looks for
``unknown enable``, which only the faulty run prints (0751aca). The release run (runs/release-1.rst) then caught all four faults of the top
(163 s) and both of the partition (66 s).

Not checked
-----------

- The partition has no clamp of its own, so its configuration has no clamp fault.
