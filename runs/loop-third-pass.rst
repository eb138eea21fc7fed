Short loops across a line boundary in their third pass
======================================================

A loop of two or three instructions across a line boundary, such as X:14, X:15, X+1:0, was reported to
answer X+1:0 four cycles late in its third pass, as a bank hit, and to run at one instruction a cycle
after that. The interface specification promised one instruction a cycle from the third pass on for
every loop of up to three lines, so we measured which loops lose a pass before stating the exception.

Probe
-----

The probe was a test added to a copy of the top-level testbench, on the RTL of 4eeac1b, and is not part
of the tree. One core fetches with ``fetch_rsp_ready`` held high and every other core idle. Its line
buffers first hold other lines: four words of an earlier line after one to three whole lines, or four
words of an earlier line and then 2, 4 or 8 words of X+5 (entry from above). It then runs 100 passes of a
loop that ends in word 0 to 5 of X+1, with X and X+1 cold. The DMA responder answers every read a fixed
number of cycles after its request, 35 to 125 cycles in steps of one, and cores 0 and 12 (partitions 0
and 3) each ran every case. Each pass is timed from the last response of the pass before it.

- Loops of 2 to 8, 12, 17 and 18 instructions, 1 to 6 of them in X+1: 24,024 runs.
- The same loops from empty line buffers: 3 instructions on cores 0, 4, 8, 12, 16 and 20, and 2
  instructions entered after 2, 4 or 6 words of X+5 on cores 0 and 12: 1,092 runs, none of them slow.
- Every run printed its pass timings, and none printed BENCH FAIL. The sweep kept only those lines,
  so a run that ended on an error without BENCH FAIL would not have shown.

Results
-------

Runs with other lines in the buffers first, seed 1:

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - loop, instructions in X + in X+1
     - runs
     - third pass 4 cycles late
     - second pass 4 cycles late
   * - 2 (1 + 1)
     - 1,092
     - 910
     - 182
   * - 3 (2 + 1)
     - 1,092
     - 1,092
     - 0
   * - 3 (1 + 2)
     - 1,092
     - 182
     - 182
   * - 4 (3 + 1)
     - 1,092
     - 0
     - 1,092
   * - 4 (2 + 2)
     - 1,092
     - 364
     - 0
   * - 4 (1 + 3)
     - 1,092
     - 182
     - 182
   * - 5 to 18
     - 17,472
     - 0
     - 11,648

Two of the probe's lines, latency 50, core 0::

    PROBE lat 50 body 3 entry 0 pass 3: 7 cycles
    PROBE lat 50 body 3 entry 0: 1 slow passes, 6 DMA requests

A slow pass is always 4 cycles late, and no pass after the third is slow. In the two runs whose line
requests were traced, the lost line is requested from the bank a second time (X+1 for X:14, X:15, X+1:0,
and X for X:14, X:15, X+1:0, X+1:1) and no second refill is requested from the DMA channel. The bench's
loop runs, which measure the rate, have no loop of four or fewer instructions across a line boundary.

Cause
-----

In the first pass the stream waits in X+1 for its refill. Once that transfer ends, the unit can start a
prefetch of X+2 before the branch back has marked X to X+1 as a loop. Its victim is chosen two cycles
later (rtl/cluster/fetch_unit.sv, victim entry), from prefetch candidates that are registered and so
still follow the stream before the branch. One of the loop's two lines is then wanted by no candidate,
and it is replaced when its entry has the lowest index of the unwanted ones. Why only loops of four or
fewer instructions lose the third pass, and others at most the second, was not worked out cycle by cycle.

Decision
--------

The requirements ask for one instruction a cycle on loops of up to three lines, which every probed loop
keeps from the fourth pass on, so the RTL stays as it is. The interface specification's section Line
buffers, prefetch and loops states that a prefetch that began before the range was marked may replace one
of its lines, and that a loop of four or fewer instructions across a line boundary can lose one bank
access in its third pass.

Not covered
-----------

- No bench run covers the exception, since the bench already has sign-off's twelve runs. The probe ran in
  the four-state simulator alone. A Verilator build of an earlier version of the probe ran one case, 3
  instructions from empty buffers at latency 50, with the same result (no loss).
- Only three line-buffer entries were probed, and only one core at a time.
