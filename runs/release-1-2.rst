Release 1.2
===========

Release 1.2 was built from a clean clone of commit b6fb815 with an empty build folder, on four layout
threads and eight sign-off cores::

    make release SIGNOFF_JOBS=8

The run took 87 min 57 s and ended with exit 0. It rebuilt the partition and the released top from the
RTL to their last stages, ECO 1 on the released top and ECO 2 on ECO 1 from the patched RTL. It ran the
sign-off command with the release bars on the partition and on ECO 2, one after the other, ran the
project's own checks on ECO 2's netlist with the six routed partitions and on the changed RTL, and built
the hand-off folders. For its first 29 minutes a CI run (ci-run-16) ran beside it.

A first release run, of 67014a7, was stopped after the partition's sign-off had failed::

    ERROR mutants      0 of 1 items passed, 943 s
            error run: with no mutant on, run test=errors of yamuna_ic_tb does not pass on the RTL as Yosys reads it
    FAIL  gatesim      22 of 24 items passed, 1030 s
            fail synth/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL

The partition is tested inside the top's RTL, and that context was still release 1.1's, which the new
write-rules case fails. The partition's design file now takes ECO 2's copy of ``config_regs.sv`` for the
bench (b6fb815), and the partition's own RTL and layout are unchanged.

::

    PASS  faults       2 of 2 items passed, 87 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  frozen       8 of 8 items passed, 98 s
    PASS  faults       1 of 1 items passed, 96 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS yamuna_ic_eco2: 32 passed; not applicable: antenna, rebuilt
    FLAT TIMING func slow: worst slack max 11.6, min 25.9 (flat_func_slow.txt)
    FLAT TIMING func fast: worst slack max 194.3, min 9.4 (flat_func_fast.txt)
    SCAN PASS 16 chains, 693 to 694 flops
    SCAN PASS 16 chains, 4698 to 4705 flops
    CLAMPS PASS 0 violation(s), 282 clamped partition outputs, 1608 fetch pins, ...
    VT PASS SLVT share 9.24% of 40857 cells (limit 28%), build/yamuna_ic_eco2/6_final.def
    VT PASS SLVT share 6.98% of 44701 cells (limit 28%), build/cluster/6_final.def
    CROSSING PASS 561 cases: 444 during 12 transfers (148 cycles in all, each reset), 117 with 3 transfers ...
    CHECKS 14274 fetch responses checked, 3 domain drops, 8651 always-on registers, 46180575 register checks
    CHECKS 16823 fetch responses checked, 1605 DMA requests, 0 errors
    ABSTRACT PASS yamuna_ic: 32 figures compared, 0 over the margin of 2.0 ps, largest difference 1.3 ps
    POWER INTENT PASS every logic cell of build/yamuna_ic_eco2/6_final.def is on its domain's supply in upf/yamuna_ic.upf
    13 files of yamuna_ic in build/handoff/yamuna_ic/MANIFEST.tsv, commit b6fb815fd93e

The flat timing lines are the reports' own ``worst slack`` lines; every mode of the top was timed at both
corners. The project's checks in the same run, on ECO 2's netlist with the six routed partitions and on
the changed RTL: flat timing (+11.6 ps setup, +9.4 ps hold), the scan shift simulation, the power-off
simulation on the RTL and the netlists, the four-state reset simulation, the random starts on the RTL and
on the netlists (9 and 9 runs), the reset crossing runs on the RTL and the netlists (561 and 561 cases),
the errors run on the routed netlists (``make bench-netlist``, 0 errors), the clamp check, the Vt share,
ECO 2's AXI4-Lite output report (hold without credit +40.3 ps slow, +15.2 ps fast, against the 10 ps
target), the power intent and timing view checks, and both floorplan checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (release run)
     - partition
     - ECO 2, handed over
   * - setup, slow corner, every mode
     - +6.9 ps
     - +12.8 ps
   * - hold, fast corner, every mode
     - +9.9 ps
     - +9.4 ps
   * - AXI4-Lite outputs against the top's view, hold without credit
     - n/a
     - +44.3 ps slow, +16.7 ps fast
   * - IR drop
     - 0.13% VDD, 0.15% VSS
     - 0.52% VDD, 0.28% VDD_HPU, 0.58% VSS
   * - power
     - 20.91 mW
     - 141.44 mW
   * - coverage, lines and branches
     - 99.16%, 99.32%
     - 98.34%, 98.14%
   * - mutants, all and control
     - 96.7% (survivor 23 set aside), 95%
     - 93.3%, 85% (survivors 2, 9, 93, 98, 99)
   * - frozen against ECO 1
     - n/a
     - 8 of 8; 3 cells added, 3 removed, 20 nets routed again
   * - faults caught
     - 2 of 2
     - 1 of 1 (the patch left out)

Earlier releases
----------------

The partition, the released top and ECO 1 are rebuilt from their own RTL and scripts, which this release
does not change. The sign-off runs that signed off release 1.1's layouts recorded the SHA-256 of each
input, and the builds of b6fb815 in the main build folder and in ci-run-16's clean clone give the same
files:

.. list-table::
   :header-rows: 1
   :widths: 22 28 25 25

   * - layout
     - signed off in
     - GDS SHA-256
     - DEF SHA-256
   * - partition
     - cluster-outline-2
     - 4e34b9ef5ed1e789...
     - 6dd8ba0cdf3fda14...
   * - released top
     - yamuna-ic-outline-2
     - 5230d1f916016855...
     - 273c6372c2f1bd59...
   * - ECO 1
     - yamuna-ic-eco1-1
     - 66ecfc13a652f85a...
     - 66c270da3928c0d8...

Release 1.1's own run had found its GDS and DEF equal to those of these runs. This release's clean build
gave the partition's GDS and DEF and ECO 2's the same as the main build's; its release run does not
stream the released top's and ECO 1's GDS, which only ci-run-16 and the main build did. The released top's
and ECO 1's configurations stay runnable against release 1.1's RTL. ``signoff run --only
lock,design,bench`` on each (runs pend-test-1 and eco1-bench-1) ends OPEN, with ``+test=errors`` failing
on the deviation alone, as signoff/pending lists. Their whole runs were not repeated.

Hand-off
--------

``make handoff`` in the main build folder, from the same sources, gave both manifests equal line for line
to the release's, apart from the header that names the commit (the main folder had uncommitted record
changes)::

    $ diff <(grep -v '^#' main/build/handoff/yamuna_ic/MANIFEST.tsv) <(grep -v '^#' release/build/handoff/yamuna_ic/MANIFEST.tsv)
    $ diff <(grep -v '^#' main/build/handoff/cluster/MANIFEST.tsv) <(grep -v '^#' release/build/handoff/cluster/MANIFEST.tsv)

The top's folder now holds ECO 2's views: ``yamuna_ic.gds`` has SHA-256 4922423...49764, and the
partition's files are those of release 1.1.

Changes after the release commit
--------------------------------

Three changes came after b6fb815, so the release run did not run them. None changes a check or the layout.

- 2eb3caf: both ECO stages source one copy of the fill-room procedures. ``make yamuna_ic_eco1
  yamuna_ic_eco2`` reran both stages, and their GDS, DEF and netlists kept their SHA-256.
- b965217: the write-rules rows read back through the bench's ``read_check``, which now takes a label and
  the INVAL_BUSY to expect, in place of a copy of it. ``--only bench`` passed 15 of 15 on ECO 2's RTL
  (bench-rc-eco2) and failed only ``+test=errors`` on release 1.1's, on the same row (bench-rc-rtl11).
- bdcdd5f: the crossing bench checks an access that the reset left alone in one function. 561 of 561
  cases passed on ECO 2's RTL and netlists with the same case and outcome lines, and the fault target
  still fails its faulty copy.

Not run
-------

- The whole sign-off runs of the released top and of ECO 1 against release 1.1's RTL.
- The mutant proofs (``make mutant-proofs``), which run outside the release; the proof of top 2 was run
  on its own (runs/mutant-survivors.rst).
- The release run was not repeated on an idle machine.
