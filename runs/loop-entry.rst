Loops entered from a line above them
=====================================

A two- or three-line loop ran below one instruction a cycle when the stream reached its head by a
backward branch from a line above it. Two inputs show it, on one core with the others idle:

- a call from the loop head X to a two-line helper at Y, far above X, and a return to X;
- a jump from X over four lines to X+5, and a branch back to X.

In both, the branch back to X comes while X is one of the last two lines that the stream left, so it
marked the range from X to the current line as a loop: X to Y+1, or X to X+5. The loop's own branch
back to X then stayed inside that range, and the fetch unit took a new range only outside a marked one,
so the short loop was never marked. At the loop's last line the prefetch candidates were the next two
lines of the long range, X was the victim on every pass, and each pass began with a bank hit.

Fix
---

A range longer than ``LINE_BUFFER_ENTRIES`` lines now gives way to a later backward branch that meets
the marking rule (rtl/cluster/fetch_unit.sv, stream history and loop range). The unit records at marking
time whether the range is longer than its entries, in one flop beside the range's bounds, so the marking
condition gains one gate and no wide compare. The interface specification's section Line buffers, prefetch and loops states the
rule and what a unit keeps and fetches in a range that it cannot hold.

Bench
-----

The bench already has twelve runs, the most that sign-off takes, so the loop2 and loop3 runs gained the
four inputs of this case after their own loops: the call and the jump, each with a three-line loop
(loop3) and a two-line loop (loop2), 60 passes. Each input runs on one
core in each partition at once, a different unit in each, with the other cores idle. The run counts the
responses from the third pass of the last loop to its end and fails on any cycle without one. The
inner-loop cases of loop3 are unchanged.

Four-state simulator runs, seed 1, on the RTL before the fix (4462870) and after it (ef9e77f)::

    before  LOOP ENTRY core 0 call from the head, 3-line loop: 2784 instructions in 3012 cycles from the third pass
    before  LOOP ENTRY core 1 jump over code, 2-line loop: 1856 instructions in 2084 cycles from the third pass
    after   LOOP ENTRY core 0 call from the head, 3-line loop: 2784 instructions in 2784 cycles from the third pass
    after   LOOP ENTRY core 1 jump over code, 2-line loop: 1856 instructions in 1856 cycles from the third pass

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - before the fix
     - after the fix
   * - loop3, 12 cores
     - 0.924 a cycle (2784 in 3012; one core 3016), BENCH FAIL with 12 errors
     - 1.000 on every core, BENCH PASS, 46,386 responses checked
   * - loop2, 12 cores
     - 0.891 a cycle (1856 in 2084), BENCH FAIL with 12 errors
     - 1.000 on every core, BENCH PASS, 29,602 responses checked

The inner-loop cases (an inner loop in the middle or the last line of a three-line loop) pass before and
after. The whole bench on the RTL, the synthesized and the routed netlists is part of the sign-off runs
cluster-r14-1 and yamuna-ic-r14-1.

Other entry counts
------------------

The bench does not override ``LINE_BUFFER_ENTRIES``. A copy of the partition with 2 entries ran loop2,
where the two-line loops fit the buffers, on the RTL before and after the fix (simulator, seed 1): before,
1856 instructions in 2084 cycles from the third pass and BENCH FAIL; after, 1856 in 1856 on all twelve
cores and BENCH PASS. With one entry the rate is one instruction a cycle only within a line, and no run
measures loops there.
