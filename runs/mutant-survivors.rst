Mutant survivors
================

The sign-off command's mutants check on the bench of 84c3455 leaves five survivors at the top (3, 9, 93,
98 and 99) and three at the partition (3, 23 and 98). Each was read against the RTL and the interface
specification, and each was either proved equal to the RTL or kept with the reason that no bench case can
see it. Four are proved. The other four change only an order or a timing that the specification leaves
free, so no bench case was added for them.

On ECO 2's changed RTL the command drew the same mutants and kept top 2 as a survivor in place of top 3
(run yamuna-ic-eco2-1). Top 2 is proved by its condition, as the table gives.

Survivors and outcomes
----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - survivor
     - what it changes
     - outcome
   * - top 2
     - ``miss_unit.sv:354`` in ``u_cluster_5``: a refill transfer of the region being invalidated no longer
       marks its own slot killed (``refill_good`` stuck at 0 in ``inval_valid && refill_good``). The
       sign-off command proved it equal in release 1.1's runs and left it as a survivor in yamuna-ic-eco2-1,
       on ECO 2's changed RTL, with the same draw.
     - Proved by its condition at the refill engine's ports (mutant-proof-refill_engine_top_2, 6 s). The
       changed line acts only when ``refill_valid`` and ``inval_valid`` meet at the partition. Each spine's
       sender chooses an invalidation or a transfer in a cycle, never both, and the spine stages only delay
       and reset the two bits together, so they never meet. At the partition's ports alone the mutant is not
       equal (the miter fails in frame 4 with both inputs free). A copy of the watch whose condition is a
       west spine transfer alone fails in frame 5, as it must.
   * - top 3
     - ``refill_engine.sv:345``: the compare of the east beat FIFO's head ID with entry 1 is stuck at 0, so
       that FIFO never frees entry 1 or marks it bad.
     - Proved by its condition at the refill engine's ports (mutant-proof-refill_engine_top_3, under a
       second). The east FIFO takes only beats whose ID is 12 or more, and its entries start at 0, so no
       head that the sender frees or marks carries ID 1.
   * - top 9
     - ``spine_sender.sv:85``: the west spine's sender raises ``refill_drop`` in the cycle in which it sends
       an invalidation command.
     - Proved equal at the top's ports in two steps (mutant-proof-cluster_drop_gate, 16 s, and
       mutant-proof-yamuna_ic_top_9, 60 s). The flag travels with ``refill_valid`` low, and the partition
       loads ``refill_drop`` into its port register only with ``refill_valid``, so the partition ignores it.
   * - top 93
     - ``fetch_unit.sv:143`` in unit 3 of ``u_cluster_0``: the unit takes rows while its transfer is still
       choosing its line buffer (``!transfer_allocating`` stuck at 1 in ``waiting_for_rows``).
     - Proved equal at the partition's ports (mutant-proof-cluster_top_93, 3,055 s). No row, forward or
       retry of a new transfer can reach the unit before its fourth cycle, when the line buffer is chosen.
   * - top 98
     - ``round_robin_arbiter.sv:42`` in bank 0 of ``u_cluster_5``: the priority moves only in cycles
       without a grant to the engine and stays put after each grant.
     - Still surviving. The bank still grants one waiting unit whenever any waits, and only the order
       changes. The specification gives no arbitration order or fairness bound, and the responses come in
       another order, so the mutant is not equal at the ports either.
   * - top 99
     - ``bank.sv:114`` in bank 2 of ``u_cluster_0``: the row sender issues one more SRAM read in the cycle
       in which its transfer is cancelled.
     - Still surviving. The extra row carries the cancelled transfer's number, which the unit no longer
       takes, and the bank counts as busy for two more cycles, so ``status_idle`` (and CLUSTER_IDLE in
       STATUS) can rise up to two cycles later. The specification fixes no such timing.
   * - partition 3
     - ``round_robin_arbiter.sv:28`` in the miss unit: while none of banks 0 to 2 asks, bit 2 of the plain
       grant is set. With no miss at all the priority then moves to bank 3, and with bank 3 alone asking
       bank 2 gets a grant that it ignores.
     - Still surviving. Only the order in which the miss unit takes misses of several banks changes (and
       with it the slot and DMA ID of each line). The specification leaves that order free.
   * - partition 23
     - ``miss_unit.sv:310``: the retry pulse of a slot's wait list no longer compares the waiting unit's
       transfer number.
     - Proved equal at the partition's ports (mutant-proof-cluster_23, 1,303 s). A stale entry of a wait
       list lasts only for the cycle after the unit's transfer number changes, and in that cycle the unit
       is requesting or has no transfer, so it ignores retry.
   * - partition 98
     - ``miss_unit.sv:88``: every refill transfer ends a slot's wait (``refill_held_drop`` stuck at 1 in
       ``refill_bad_end``), so the units on its retry list look the line up again at each good row.
     - Still surviving. The extra lookups cost bank cycles and move responses and DMA requests in time,
       and a unit that waits because every slot is busy can take a slot that frees before slot 0 does. The
       bench's checks of data, errors and order pass with the mutant (see Partition 98 in the bench). The
       interface specification fixes none of what changes: its section Latency leaves a miss's latency open
       and holds the bank-hit figure only without contention, which the extra lookup is, its section Miss
       and refill gives no order or time for a miss that finds every slot busy, and its section Requests
       that meet fixes only the outcome of the lookup after ``refill_last`` (a hit without a new DMA
       request), which is unchanged. The mutant is not equal at the ports either, so no proof can be had:
       in the bench it changes how many responses and DMA requests some runs make, and the same miter as
       for the proofs, with this mutant applied by hand, fails in frame 7 on the enable of bank 2's tag
       SRAM, which is the extra lookup.

Proofs
------

A proof applies the mutant by hand to a copy of the RTL (a patch under tests/cases/mutants) and compares
the copy with the RTL at the ports of the unit that holds it, the partition, the top's refill engine or
the top::

    make mutant-proofs

Both designs start from zeros and take any inputs, as in the sign-off command's own proofs. The SRAMs are
cut out, their input pins compared and their read data shared as free inputs, which only widens what is
proved. Equal ports of the partition or the refill engine make the top's ports equal too. Top 93 sits in one
unit, so its patch changes only unit 3, through a parameter. Top 9 sits in the west spine's sender, so its
patch changes only the sender whose ``CLUSTER_BASE`` is 0.

Top 3 changes the refill engine only where the east FIFO's head carries ID 1 while the sender frees or
marks a line, so it is proved by that condition: a watch module (tests/cases/mutants) raises ``bad`` on
it, and ``pdr`` proves that the RTL never raises it. The same watch with ID 12 in place of 1 gave a
counterexample in frame 3, as it must. A miter of the mutant itself was undecided (``dprove``, 238 s).

The equivalence checker was tried first on partition 23, on the RTL against the synthesized mutant and
on the synthesized RTL against the synthesized mutant, both from reset. Both ended without an answer
(exit 2) after 28 and 16 minutes, and tools/README.rst gives the two jobs and the checker's verdicts. Its
search pairs the registers of both designs and proves the pairing over one clock, and over one clock the
transfer numbers of the units do differ: the mutated retry fires in any state with a stale wait entry
and the unit waiting for rows. No such state follows another, which needs a second clock of induction.
So the open tools stand in for this step. Yosys builds the miter, and ABC's signal correspondence over
two frames followed by ``dprove`` proves it. The first miter exposed every wire as a port and gave a
counterexample on the inner ``retry`` in frame 7, which is why the target exposes only the SRAM pins.

Top 9 changes what the sender drives toward partitions 0 to 2, so its proof needs the partitions and is
made in two steps:

- mutant-proof-cluster_drop_gate compares the partition behind a gate that passes ``refill_drop`` only
  together with ``refill_valid`` (tests/cases/mutants/shells) with the partition behind the open gate.
  Signal correspondence merges every register of the two, because ``refill_drop`` enters only the
  partition's port register, which loads with ``refill_valid``.
- mutant-proof-yamuna_ic_top_9 compares the top with the mutant and the top's RTL, each with its six
  partitions cut out behind that gate. Each partition's pins, as the gate drives them, are compared, and
  its outputs are free inputs that both designs share. The AXI4-Lite slave and the two reset
  synchronizers, which hold every register that is not on ``clk``, and the kit's cells are cut out in the
  same way, so that one clock serves the whole miter.

The cut-out units are the same in both designs and get equal inputs in every cycle, so their outputs are
equal too, and the gated partition behaves as the partition itself. The two steps together therefore make
the top with its partitions equal at its ports. With the gate open the same top miter must fail, since the
flag then reaches the pins of partitions 0 to 2, and ``make mutant-proof-yamuna_ic_top_9-fault`` finds
that counterexample in frame 30.

Both steps run signal correspondence with a conflict limit of 10,000. At its default of 100 it removed 37
of the partition miter's 21,817 registers, and ``dprove`` had given no answer after four minutes when we
stopped it. In a trial run of the top's miter, ``pdr`` after correspondence at the default limit proved it
as well, in 17 s. Yosys takes about 100 s to build each of the three miters, and ``make
mutant-proof-yamuna_ic_top_9 mutant-proof-yamuna_ic_top_9-fault`` took 6 min 49 s in all on one processor.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - case
     - time
     - result
   * - cluster_23
     - 1,303 s
     - ``Networks are equivalent.  Time =  1276.09 sec``
   * - cluster_top_93
     - 3,055 s
     - ``Networks are equivalent.  Time =  3032.45 sec``
   * - refill_engine_top_3
     - under a second
     - ``Property proved.  Time =    0.24 sec``
   * - cluster_drop_gate
     - 16 s
     - ``UNSATISFIABLE  Time =     0.01 sec``, after correspondence left no register
   * - yamuna_ic_top_9
     - 60 s
     - ``Networks are equivalent.  Time =    53.35 sec``
   * - yamuna_ic_top_9, gate open
     - 6 s of ``bmc3``
     - ``Output 0 of miter "build/mutants/yamuna_ic_top_9/open/miter" was asserted in frame 30.``, as it must

Partition 98 in the bench
-------------------------

To see what partition 98 changes at the ports, we applied it by hand to a copy of ``miss_unit.sv``, so
that it sits in all six partitions, and built the bench in Verilator with the options and cell models of
the sign-off command's own bench build. Every run passes with the mutant, as on the RTL. Seven of the
twelve runs end with other counts of fetch responses or DMA requests. The counts are those that the bench
prints on its CHECKS line.

A copy of the bench that prints every DMA request shows where the replace run first differs. Its 16th
request, for host line 0x70000095, comes about six cycles earlier and with ID 3 in place of 0. The unit
that had to wait for a slot was retried at a good row of the slot that it waited for and took slot 3,
which had freed first, where on the RTL it waited for slot 0 to end and took that one. The bench's DMA
model draws a random latency for each request that it takes, so from there on the latencies fall on other
requests and the two runs drift apart. The specification fixes neither the slot nor the time of that miss.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - run
     - responses, RTL
     - responses, mutant
     - DMA, RTL
     - DMA, mutant
   * - inval
     - 155,537
     - 155,364
     - 10,041
     - 10,050
   * - errors
     - 16,814
     - 16,814
     - 1,599
     - 1,593
   * - replace
     - 7,940
     - 7,940
     - 682
     - 681
   * - reset_core
     - 19,264
     - 19,412
     - 726
     - 753
   * - reset_both
     - 22,376
     - 24,568
     - 725
     - 789
   * - power
     - 72,764
     - 72,423
     - 1,501
     - 1,498
   * - random seed 1
     - 44,253
     - 45,294
     - 1,429
     - 1,086

Runs not listed (workload, latency, loop2, loop3, reset_axi) gave the same counts.

Survivor 23 set aside or not
----------------------------

The sign-off command replaces a survivor "as set aside" when a proof of its own shows that it changes only
a RAM's idle pins, unused reads, an address bit or scan mode. For survivor 23 that proof is a ``pdr`` run
under ``prlimit --cpu=20``. The runs compared have the same RTL and bench (the inputs in their
report.json carry equal hashes for every RTL and bench file), and the proof's model comes out in one of
two forms:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - runs
     - first line of ``spread23.log``
     - outcome
   * - first mutation run of 84c3455, mut_cluster_base, mut_cluster_mutants, mut_path_length
     - ``2 : 0 82 68``
     - ``Property proved.`` in 16.0 to 17.7 s, so 23 is set aside and redrawn (96.7%)
   * - cluster-full-5, cluster-full-6
     - ``2 : 0 219 42``
     - cut off by the CPU limit at 11 to 14 s of ``pdr``'s clock, then ``Reached local conflict limit
       (500)`` in the equivalence proof, so 23 stays a survivor (93.3%)

The CI runs of 7d3dff1 and 84c3455 also kept 23 as a survivor, and their proof logs were not kept. The
first form proves within three seconds of the limit. The second is a different model: its frames fill with
other clauses from the first line on, and it was never seen to finish. A copy of the tree at another path
of the same length as that of the whole runs (mut_path_length) still gave the first form, so the length of
the path is not the cause. Our runs with one, two and three jobs all gave the first form and the two whole
runs with four jobs the second, but the first attempt at cluster-full-5, also a whole run, is recorded as
setting 23 aside, so the job count alone does not decide it either. We did not look further into how the
command builds the model. Since survivor 23 is proved equal by our own run, either figure is sound, and we
quote the lower one, 93.3%.

Scores
------

No bench case changed, and the scores are those of the bench of 84c3455. The sign-off command still
counts top 9 as a survivor, since its own proof cuts the partitions out and so compares their pins.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - level
     - all
     - control
     - run, time
   * - top
     - 93.3% (28 of 30)
     - 85% (17 of 20)
     - mut_top_mutants, ``--only mutants -j 2``, 1,528 s
   * - partition
     - 96.7% (29 of 30, 23 set aside)
     - 95% (19 of 20)
     - mut_cluster_mutants, ``--only mutants -j 2``, 490 s; 93.3% where 23 is not set aside

The bench check passes at both levels on the same tree (mut_cluster_bench and mut_top_bench, 15 of 15
items, 100 s and 109 s with one job). The twelve runs took 9.5 s and 9.9 s in the simulator.

Not checked
-----------

- Partition 98 has neither a bench case nor a proof, which leaves a gap in the bench.
- The proof of top 9 rests on the argument above that joins its two steps. No single miter holds the top
  and its six partitions, and none was tried.
- The proofs start from zeros rather than from reset with every register free, as the sign-off
  command's proofs do.
- The equivalence checker gave no answer on partition 23, so the proofs rest on the open tools.
- Our bench runs of partition 98 had the mutant in all six partitions, where the sign-off command puts it
  in ``u_cluster_0`` alone.
