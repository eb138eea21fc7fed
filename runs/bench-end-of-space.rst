Bench case at the end of the address space
===========================================

The prefetch stop at the last line of the handler address space (2bd4c3f) had rested on review. The
``errors`` run now holds a case for it, so the bench still has twelve runs (b1543ab).

Case
----

Region 3 covers handler lines 0x3ffff00 to 0x3ffffff, and region 9 maps handler lines 0 and 1 to host
lines of their own. In every partition both ways of set 0 in banks 0 and 1, the sets that lines 0 and 1
would use, are first filled with lines of region 3. One unit of each partition then runs one of three
patterns: straight-line code up to the last word (byte 0xfffffffc), the same followed by a loop over the
last two lines, or straight-line code to the end of line 0x3fffffe with responses held back. The bench
checks every response against the reference model, checks that no DMA request goes to the host lines of
handler lines 0 and 1, and reads the four set-0 lines again, which must cause no DMA request. Partitions
0 to 2 run with region 9 valid, so that a wrapped prefetch shows as a DMA request; partitions 3 to 5 run
with it cleared, where it would take a way for an error refill.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - result
   * - before 2bd4c3f (its change reversed in a scratch copy)
     - ``errors`` fails on seeds 1, 2 and 3 with 14 errors each: lines 0 and 1 are fetched and set-0
       lines are evicted in all six partitions. The other eleven runs pass.
   * - bbeec3f with the new case
     - all twelve runs pass on seeds 1 to 3 at both levels (72 of 72), 8.3 to 9.9 s a set; sign-off's
       bench 15 of 15 items at both levels

Coverage and mutants on the same tree (``signoff run ... --only coverage`` and ``--only mutants``):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - lines, branches (limit 90%)
     - mutants, all (limit 85%)
     - mutants, control (limit 70%)
   * - partition
     - 99.16% (588 of 593), 99.32% (291 of 293)
     - 28 of 30, 93.3%
     - 19 of 20, 95%
   * - top
     - 98.34% (1126 of 1145), 97.96% (528 of 539)
     - 26 of 30, 86.7%
     - 16 of 20, 80%

The survivors are those of the earlier runs, and none lies in the prefetch stop. The top has no spare
mutant: one more survivor would put it under the limit.

Not covered
-----------

- The interface specification says that prefetch stops at the last line and does not wrap. It does not
  say what a demand fetch that follows the last word does, and the case does not test one.
- Branches never reached: an invalidation that meets a slot in mid-fill in the miss unit (the top sends
  commands only at line boundaries), HPU_ENABLE cleared during the power request, power lost during reset
  or with the clamps open, a REGION_VALID write with ``wstrb[0]`` low, and default items of case
  statements. The power sequencer's cases are gaps of the bench.
