Mutant survivors
================

The top's mutation run in yamuna-ic-full-8 caught 27 of 30 mutants (90%) and 16 of 20 in control logic
(80%). Seven survived at the top and three at the partition. Each was read against the RTL and the
interface specification to find a test that would see it at the ports.

Added tests
-----------

Survivor 105 stuck ``refill_valid`` at 1 in the merge term of ``u_cluster_2``'s miss unit, for slot 3
only. The errors run first gained a case (ca06adf) in which a unit demands the last line of the address
space, whose DMA response is an error, and a second unit of the partition demands the same line 0 to 5
cycles later. A copy of the RTL with the term stuck for all four slots fails it with two DMA requests in
partition 2, but the drawn mutant survived, because that case always merges into slot 0.

The second case (84c3455, ``merged_demand_errors_slot_3``) reaches slot 3. In every partition, slots 0
to 2 are taken by a prefetch and two demands whose DMA responses the bench's DMA model keeps back. A
demand in no region then makes error refills through slot 3, so that the last transfer on the refill
port is of slot 3 when units 3 and 2 demand one line in DMA error. The case checks one DMA request for
that line in each partition and one error for each demand. A copy of the RTL with the drawn mutant
applied by hand fails it in both rounds, in partition 2 only, with two DMA requests. The same commit
makes the first case restore the DMA latency that it found. The errors run's log on the unchanged RTL
was otherwise identical (16,742 responses checked, 1,467 DMA requests).

Survivor 23 inverted the test-mode reset input of partition 5's reset bypass. The reset_core run now
ends with a test mode case (84c3455). With HPU_ENABLE at 0 and ``test_mode`` set, it checks that
``hpu_power_req`` is high and that every partition follows ``rst_n`` alone: every ``fetch_req_ready``
is high before a minimum-length pulse, low through it, and high again after it. The run then returns to
functional mode inside a reset and runs traffic again. The hand-mutated copy fails with
``fetch_req_ready 0fffff with test_mode set and rst_n high``. The cycle checks that expect
``hpu_power_req`` low while the domain is off now hold in functional operation only, since the interface
specification has it high in test mode.

With both cases, the mutation runs on the bench of 84c3455 (``--only lock,design,bench,coverage,mutants``)
gave these results. Coverage did not change (98.34% of lines and 97.96% of branches at the top). The
twelve runs took 12.0 s in the simulator, against 10.1 s before.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - level
     - all
     - control
     - survivors
   * - top
     - 93.3%
     - 85%
     - 3, 9, 93, 98, 99
   * - partition
     - 93.3% (96.7%)
     - 95%
     - 3, 23, 98 (3, 98)

The partition's figure depends on whether the sign-off command sets survivor 23 aside. In some runs it
set 23 aside by its own rule, without proof, and drew another mutant in its place, which gives 96.7% and
the survivors in parentheses. It did so in the first mutation run of 84c3455 and in the first attempt at
cluster-full-5, and not in cluster-full-5 itself or in the CI runs of 7d3dff1 and 84c3455, which give
93.3%. No new test changes the partition's figure, and we quote 93.3%.

Survivors that the ports cannot show
------------------------------------

The top's survivors 3, 9, 93, 98 and 99, and the partition's 3, 23 and 98, remain. For the partition's
23 and 98, a copy of the RTL with the mutant applied by hand passed all twelve runs. The reasons below
were found by reading the RTL, and none was proved formally.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - survivor
     - reason
   * - top 3
     - The compare ``head_id == 1`` on the east beat FIFO. That FIFO takes only IDs 12 to 31, and the bad
       event is raised only with a valid head, so the compare is 0 wherever it is used.
   * - top 9
     - Sets the drop flag in a cycle that sends an invalidation command. A partition reads
       ``refill_drop`` only with ``refill_valid``, so the flag is never sampled.
   * - top 93
     - ``transfer_allocating`` is set only in the first three cycles of a line transfer, before any row
       of it can arrive, so no row with the new transfer number can meet the guard.
   * - top 98
     - Bank 0 of partition 5 grants waiting units in another order but always grants one. The
       specification gives no arbitration order or fairness bound.
   * - top 99
     - The extra read in a cancel cycle returns a row tagged with the cancelled transfer's number, which
       the unit no longer accepts. It keeps the bank busy about two cycles longer, and the specification
       fixes no idle timing.
   * - partition 3
     - Changes the miss unit's priority pointer, and its grant only when no bank asks. Only the order of
       a partition's misses changes, and the specification leaves that order free.
   * - partition 23
     - A stale retry bit exists only in the cycle after a unit's transfer number changes. In that cycle
       the unit is requesting or has no transfer, and it ignores retry.
   * - partition 98
     - Ends a slot's retry list at its first good refill row, so a waiting unit looks up the line again
       at each row and waits again. Data, errors and DMA request counts do not change, only bank
       traffic and timing, which the specification leaves open.
