Mutant survivors
================

The top's mutation run in yamuna-ic-full-8 caught 27 of 30 mutants (90%) and 16 of 20 in control logic
(80%), and the partition's in cluster-full-4 29 of 30 and 19 of 20 (its three survivors are discussed in
runs/function-signoff.rst). The seven survivors at the top were read against the RTL and the interface
specification to find a test that would see each at the ports.

Added test
----------

Survivor 105 stuck ``refill_valid`` at 1 in the merge term of ``u_cluster_2``'s miss unit, for slot 3
only. The errors run gained a case (ca06adf): in each partition a unit demands the last line of the
address space, whose DMA response is an error, and a second unit demands the same line 0 to 5 cycles
later. The case checks one DMA request a partition and one error response a demand, as the interface
specification requires (sections Requests that meet and Fetch errors). A copy of the RTL with the merge
term stuck for all four slots fails it in rounds 1 to 3 with two DMA requests in partition 2, and the
unchanged RTL passes. The drawn mutant still survives, because the case always merges into slot 0. To
reach slot 3, slots 0 to 2 must be held by prefetches that their units abort, with the DMA latency fixed
so that slot 3 is the last transfer on the refill port before the merged round. That case is not built.

With the case in, the twelve runs take 10.1 s in the simulator, coverage is unchanged (98.34% of lines,
97.96% of branches at the top), and a mutation run on the same draw gave the same survivors. Ci-run-4, a
clean clone of ca06adf, passed with the case in at both levels in 41 minutes 57 seconds.

Survivors that the ports cannot show
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - survivor
     - reason
   * - 3
     - The compare ``head_id == 1`` on the east beat FIFO. That FIFO takes only IDs 12 to 31, and the bad
       event is raised only with a valid head, so the compare is 0 wherever it is used.
   * - 9
     - Sets the drop flag in a cycle that sends an invalidation command. A partition reads
       ``refill_drop`` only with ``refill_valid``, so the flag is never sampled.
   * - 23
     - The reset bypass mux selects its test input only with ``test_mode`` at 1. Functional operation
       holds ``test_mode`` at 0, and no bench run uses test mode.
   * - 93
     - ``transfer_allocating`` is set only in the first three cycles of a line transfer, before any row
       of it can arrive, so no row with the new transfer number can meet the guard.
   * - 98
     - Bank 0 of partition 5 grants waiting units in another order but always grants one. The
       specification gives no arbitration order or fairness bound.
   * - 99
     - The extra read in a cancel cycle returns a row tagged with the cancelled transfer's number, which
       the unit no longer accepts, and the read never meets a lookup.

Open
----

Survivor 105 in its drawn form needs the slot-3 case above. The reasons for the other six rest on
reading the RTL and were not proved formally.
