Release 1.4
===========

Release 1.4 carries the loop rule for short loops entered from a line above them (runs/loop-entry.rst),
the top's UPF with the fetch-buffer strip's spare cells in PD_HPU (runs/strip-spares-upf.rst) and power
and IR drop taken at the workload's peak (runs/peak-power.rst). Both levels were laid out again from the
RTL, on four layout threads, and signed off on eight cores, one run at a time.

Partition outline
-----------------

The loop rule adds about 140 cells to the synthesized partition (34,194 against 34,051). The floorplan
sized the core from the projected routed area, which then took 530 rows, and the first sign-off run
failed its die goal::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 22654 (at most 22600)
    SIGNOFF FAIL cluster (not signed off): 28 passed; failed: goals

Every other check of that run passed. The outline of release 1.3 is now frozen at 528 rows
(``CORE_ROWS``), and the floorplan stage fails if the projected routed area does not fit those rows within
half a point of 63%. The projection reads 63.1%; the partition placed at 60.3% and routed at 62.6%,
inside the floorplan check's 63% +/- 0.5, which the routed partition of release 1.3 (62.4%) had missed.

Top sign-off and the clamp check
--------------------------------

The top's first run failed on one of its faults, before the fault was planted::

    ERROR faults       3 of 4 items passed, 285 s
            error clamp_left_out: the command fails without the fault: make: *** [tools/checks.mk:22: check-clamps] Error 1

On the clean copy the clamp check reads the synthesized top, which has no spare cells, and reported the
264 spare and tie cells that the UPF now names as elements that match nothing. The check now lets a
netlist without any spare cell lack the ``spare_*`` elements, while a netlist with spare cells must hold
each of them (2c06433). A copy of the routed netlist with ``spare_g30_flop`` renamed fails on that element,
and the check's two fault targets still fail. The layout did not change, and the second run, with the
release bars, gave SIGNOFF PASS::

    PASS  faults       4 of 4 items passed, 292 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS yamuna_ic: 31 passed; not applicable: frozen, antenna, rebuilt

Fetch-port clock balance
------------------------

The top's trunk trim steps each partition's last trunk buffer and clock gate through the SLVT, LVT and RVT
flavours until every partition stands within 4 ps of the six's median. On release 1.4's top the lags by
the partitions' views came out as::

    partition registers against top registers: 27 14 51 34 -6 19 ps
    partition registers against top registers: 21 23 43 26 3 19 ps
    partition registers against top registers: 21 23 33 16 16 19 ps

``u_cluster_2`` ends 14 ps behind the median with both of its cells at SLVT. Timed flat, the mean arrival
at the fetch-port registers spans 532.2 to 549.1 ps, 16.9 ps against release 1.3's 15 ps. One attempt
(run top-trim-1, in a build folder of its own) aimed the others at 4 ps short of a partition that is
still late with both cells at SLVT. The steps of 5 to 14 ps made ``u_cluster_3`` swing between 24 and
38 ps, and the lags ended 16 16 21 26 5 19 ps after the delay buffers' trim, a 21 ps spread. The change was
taken back, and the miss stays listed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - run
     - commit
     - result
   * - cluster-peak-1
     - c802db9
     - power and IR at the peak on the 530-row partition: 21.899 mW, 0.156% and 0.148%
   * - cluster-r14-1
     - c802db9
     - FAIL on the die goal alone (22,654 um2), recorded figures taken back
   * - cluster-r14-2
     - 778b72f
     - SIGNOFF PASS, 29 passed, recorded: setup +17.7 ps, hold +7.9 ps, 21.851 mW
   * - yamuna-ic-r14-1
     - 778b72f
     - FAIL on the clamp_left_out fault's clean copy alone, recorded: setup +11.8 ps, hold +8.0 ps,
       143.580 mW
   * - top-trim-1
     - none
     - trunk trim toward a late partition: 21 ps spread, taken back
   * - checks-14
     - 81ecf55
     - every project check passes on the routed netlists (list below)
   * - yamuna-ic-r14-2
     - 552beed
     - SIGNOFF PASS with the release bars, 31 passed, its figures within 2% of the recorded ones
   * - cluster-r14-3
     - 18ab84f
     - SIGNOFF PASS with the release bars, 30 passed, its figures within 2% of the recorded ones
   * - release-clone-14
     - 367c186
     - ``make release`` from a clean clone: both levels SIGNOFF PASS with the release bars, every project
       check passes, hand-off manifests equal to the main build's

The project's checks (checks-14), on the routed top with its six routed partitions and on the RTL: flat
timing from the top's reference (+12.0 ps setup, +8.1 ps hold) and from the block's mean (+7.9 ps, +8.1
ps), the scan shift simulation, the clamp check, the Vt share, the four-state reset simulation, 9 and 9
random starts on the RTL and the netlists, 561 and 561 reset crossing cases, the power-off simulation on
the RTL and the netlists, the errors run on the routed netlists (16,823 responses, 0 errors), the AXI4-Lite
output report, both timing view checks, the UPF check with its two faults, the spare cell check at both
levels, both floorplan checks, the standby power (8.219 mW) and the clock report.

Release from a clean clone
--------------------------

Run release-clone-14 ran ``make release SIGNOFF_JOBS=8`` in a clean clone of 367c186, with build/ empty,
on an otherwise idle machine. It rebuilt both levels from the RTL and took 2 h 4 min 24 s, with exit
status 0::

    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS yamuna_ic: 31 passed; not applicable: frozen, antenna, rebuilt
    12 files of cluster in build/handoff/cluster/MANIFEST.tsv, commit 367c18621d8b
    13 files of yamuna_ic in build/handoff/yamuna_ic/MANIFEST.tsv, commit 367c18621d8b

Both GDS files, both final DEF files and the top's final netlist are equal byte for byte to the main
build's, which the runs above signed off, and the SHA-256 of every hand-off file equals that of the main
build's manifest. The sign-off figures are those of cluster-r14-2 and yamuna-ic-r14-2 (setup +17.7 and
+11.8 ps, hold +7.9 and +8.0 ps, 21.851 and 143.580 mW). Every project check of ``make signoff``
passed, and those whose figures were read (flat timing, scan, clamps, Vt share and spares) give the
figures of checks-14.

