Release 1.0
===========

Release 1.0 was built from a clean clone of commit 0751aca with an empty build folder, on four layout
threads and eight sign-off cores::

    make release SIGNOFF_JOBS=8

The run took 71 min 11 s and ended with exit 0. It rebuilt both levels from the RTL to GDS, ran the
sign-off command at each level with the release bars, ran the project's own checks, and built the
hand-off folders. Its partition GDS, top GDS and top DEF are equal byte for byte to those of
cluster-outline-2 and yamuna-ic-outline-2, whose figures runs/signoff.csv records, and the release
runs' record checks compared their figures with that file.

::

    PASS  faults       2 of 2 items passed, 66 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       4 of 4 items passed, 163 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS yamuna_ic: 31 passed; not applicable: frozen, antenna, rebuilt
    SCAN PASS 16 chains, 693 to 694 flops
    SCAN PASS 16 chains, 4698 to 4705 flops
    CLAMPS PASS 0 violation(s), 282 clamped partition outputs, 1608 fetch pins, ...
    VT PASS SLVT share 9.25% of 40819 cells (limit 28%), build/yamuna_ic/6_final.def
    VT PASS SLVT share 6.98% of 44701 cells (limit 28%), build/cluster/6_final.def
    POWER INTENT PASS every logic cell of build/yamuna_ic/6_final.def is on its domain's supply in upf/yamuna_ic.upf
    ABSTRACT PASS yamuna_ic: 32 figures compared, 0 over the margin of 2.0 ps, largest difference 1.2 ps
    13 files of yamuna_ic in build/handoff/yamuna_ic/MANIFEST.tsv, commit 0751aca130c8

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (release run)
     - partition
     - top
   * - setup, slow corner, every mode
     - +6.9 ps
     - +13.0 ps
   * - hold, fast corner, every mode
     - +9.9 ps
     - +9.4 ps
   * - die
     - 22,569.4 um2
     - 174,796.9 um2
   * - IR drop
     - 0.13% VDD, 0.15% VSS
     - 0.52% VDD, 0.28% VDD_HPU, 0.58% VSS
   * - power
     - 20.91 mW
     - 141.44 mW
   * - mutants, all and control
     - 96.7% (survivor 23 set aside), 95%
     - 93.3%, 85%
   * - faults caught
     - 2 of 2
     - 4 of 4

The project's checks in the same run: flat timing (+10.6 ps setup, +9.4 ps hold), the scan shift
simulation, the power-off simulation on the RTL and the routed netlists (14,274 responses), the
four-state and random-start reset simulations, the clamp check, the Vt share, the power intent and
timing view checks, and both floorplan checks. Flat timing's results were made in the same build folder
by a first attempt of the run, which stopped at once because ``--release`` and ``--record`` cannot be
given together; its layouts were not rebuilt in between.

The commits after 0751aca change run records, documents, the mutant proofs and the file list of one
fault entry, and no input of the layout.
