Release 1.1
===========

Release 1.1 was built from a clean clone of commit 9f0a728 with an empty build folder, on four layout
threads and eight sign-off cores::

    make release SIGNOFF_JOBS=8

The run took 150 min 19 s and ended with exit 0. It rebuilt both levels from the RTL to GDS and ECO 1 on
the released top, ran the sign-off command with the release bars on the partition, the released top and
ECO 1, one after the other, ran the project's own checks on the top as handed over, and built the
hand-off folders. For its first 31 minutes a CI run (ci-run-13) and a second clean build of the hand-off
folders (handoff-2) ran beside it.

::

    PASS  faults       2 of 2 items passed, 64 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       4 of 4 items passed, 160 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS yamuna_ic: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  frozen       7 of 7 items passed, 139 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS yamuna_ic_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    FLAT TIMING func slow, fetch ports from the top reference: setup 10.6, hold 25.9
    FLAT TIMING func fast, fetch ports from the top reference: setup 193.4, hold 9.4
    SCAN PASS 16 chains, 693 to 694 flops
    SCAN PASS 16 chains, 4698 to 4705 flops
    CLAMPS PASS 0 violation(s), 282 clamped partition outputs, 1608 fetch pins, ...
    VT PASS SLVT share 9.24% of 40857 cells (limit 28%), build/yamuna_ic_eco1/6_final.def
    VT PASS SLVT share 6.98% of 44701 cells (limit 28%), build/cluster/6_final.def
    CROSSING PASS 162 cases: 5 transfers, 3 resets, 54 cycles in all
    CHECKS 14274 fetch responses checked, 3 domain drops, 8651 always-on registers, 46180575 register checks
    ABSTRACT PASS yamuna_ic: 32 figures compared, 0 over the margin of 2.0 ps, largest difference 1.3 ps
    POWER INTENT PASS every logic cell of build/yamuna_ic_eco1/6_final.def is on its domain's supply in upf/yamuna_ic.upf
    13 files of yamuna_ic in build/handoff/yamuna_ic/MANIFEST.tsv, commit 9f0a7284525f

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (release run)
     - partition
     - released top
     - ECO 1, handed over
   * - setup, slow corner, every mode
     - +6.9 ps
     - +13.0 ps
     - +13.0 ps
   * - hold, fast corner, every mode
     - +9.9 ps
     - +9.4 ps
     - +9.4 ps
   * - AXI4-Lite outputs against the top's view, hold without credit
     - n/a
     - -9.4 ps slow, -13.7 ps fast
     - +44.2 ps slow, +16.7 ps fast
   * - die
     - 22,569.4 um2
     - 174,796.9 um2
     - 174,796.9 um2
   * - IR drop
     - 0.13% VDD, 0.15% VSS
     - 0.52% VDD, 0.28% VDD_HPU, 0.58% VSS
     - 0.52% VDD, 0.28% VDD_HPU, 0.58% VSS
   * - power
     - 20.91 mW
     - 141.44 mW
     - 141.44 mW
   * - mutants, all and control
     - 96.7% (survivor 23 set aside), 95%
     - 93.3%, 85%
     - 93.3%, 85%
   * - faults caught
     - 2 of 2
     - 4 of 4
     - none listed

The project's checks in the same run, on ECO 1's netlist with the six routed partitions: flat timing in
every mode at both corners (+10.6 ps setup, +9.4 ps hold), the scan shift simulation, the power-off
simulation on the RTL and the netlists (14,274 responses), the four-state reset simulation, the random
starts on the RTL and on the netlists (9 and 9 runs), the reset crossing runs on the RTL and the netlists
(162 and 162 cases), the clamp check, the Vt share, the AXI4-Lite output report before and after the ECO,
the power intent and timing view checks, and both floorplan checks.

The GDS and DEF of the partition, the released top and ECO 1 are equal byte for byte to those of the
main build, whose ECO 1 yamuna-ic-eco1-1 signed off and whose partition and released top are the layouts
of release 1.0. The release runs' record checks compared their figures with runs/signoff.csv.

Hand-off from one build to the next
-----------------------------------

Release 1.0's manifests differed from one build to the next, because the top's SPEF files carried the
date of their extraction and the manifest the time at which each stage ended. The SPEF date line is now
left empty, as the partition's already was, and the manifest names the stage alone. handoff-2 ran
``make handoff`` on a second clean clone of 9f0a728, in 18 min, and its two manifests are equal to the
release's, line for line::

    $ diff release/build/handoff/yamuna_ic/MANIFEST.tsv handoff2/build/handoff/yamuna_ic/MANIFEST.tsv
    $ diff release/build/handoff/cluster/MANIFEST.tsv handoff2/build/handoff/cluster/MANIFEST.tsv

The three SPEF files of each level have one checksum, since the kit has one set of extraction rules.

Not run
-------

- The ECO's configuration lists no fault of its own, so its faults check is not applicable.
- The release run was not repeated on an idle machine. Its 150 minutes include the three whole sign-off
  runs, of which the released top's repeats release 1.0's.
- The mutant proofs (``make mutant-proofs``) run outside the release.
