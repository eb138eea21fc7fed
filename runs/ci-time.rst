CI time
=======

CI aims at 30 minutes. The clean-clone runs up to ci-run-9 took 38 min 50 s to 41 min, because
``make ci`` ran its three parts one after the other. In ci-run-6 (84c3455), for example:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part of ``make ci``
     - time in ci-run-6
     - time in ci-run-11
   * - partition: bench, coverage and mutants (sign-off command)
     - 6 min 15 s
     - 5 min 37 s, beside the others
   * - top: bench, coverage and mutants (sign-off command), of which mutants 15 min
     - 14 min 48 s
     - 15 min 39 s, beside the others
   * - layout flow of both levels to GDS, equivalence, the project's checks, early sign-off runs
     - 19 min 36 s (the whole run less the two parts above)
     - 21 min 47 s, the longest job; it now also runs the power intent, timing view and power-off checks
   * - whole run
     - 40 min 39 s
     - 21 min 47 s

The function checks need no layout, and the layout flow needs no result of theirs. ``make ci`` now
runs three jobs at once: the partition's function checks, the top's, and the layout flow, level by
level. Each job takes four threads, twelve of the machine's fifteen cores. No check was dropped, and
the layout job is now the longest.

ci-run-10 (308b45a) failed after 16 min 28 s at the top's timing view check::

    rm: cannot remove 'build/yamuna_ic/4_repair.md5.new': No such file or directory
    make[4]: *** [flow/yamuna_ic.mk:146: build/yamuna_ic/4_repair.md5] Error 1

Under ``make -j 3`` the sub-makes of the layout job took job slots too, so the power intent check and
the timing view check ran at once, and both rewrote the top's stage stamps. The layout job's sub-makes
now run with ``-j1`` (e1ffd9f). ci-run-11 (e1ffd9f), on a clean clone with an empty home folder, then
passed in 21 min 47 s, and its partition GDS, top GDS and top DEF were equal byte for byte to those of
the main build, which yamuna-ic-outline-2 signed off.

ci-run-12 (8f38d20), on a clean clone with the machine otherwise idle, passed in 16 min 41 s. ci-run-11
had run while other simulations used part of the machine.

ci-run-13 (9f0a728) adds ECO 1 to the layout job: the ECO stage, its GDS, parasitics and views, the
proof of its netlist, its router report and slack, the frozen check of its sign-off configuration, and
the project's checks on its netlist, with the reset crossing runs. It passed in 31 min 14 s on a clean
clone with an empty home folder, while the release run and a second clean build of the hand-off folders
used the rest of the machine (a load of 12 to 17 on 15 cores for most of the run). The ECO's part of the
layout job took about 3 minutes of that. It was not timed on an idle machine.

ci-run-14 (21742fc), the same CI on a clean clone of the release's records with the machine otherwise idle,
passed in 22 min 54 s.

ci-run-15 (a75ae35), after the random-start runs were given one shared loop, passed on a clean clone of
an otherwise idle machine in 23 min 9 s.

ci-run-16 (b6fb815) adds ECO 2: the top's function checks run on its changed RTL, and the layout job
builds ECO 2 on ECO 1, proves its netlist against the changed RTL, reads its router report and AXI4-Lite
slack, runs its frozen check (8 of 8), runs the project's checks on its netlist and the changed RTL, and
the errors run on its routed netlist (``make bench-netlist``). It passed in 29 min 0 s on a clean clone
with an empty home folder, while release 1.2's run used eight cores beside it. It was not timed on an
idle machine.

ci-run-17 (ee0aa99), the same CI on a clean clone of release 1.2's records with the machine otherwise
idle, passed in 25 min 33 s.

ci-run-18 (b965217), after the review's three mends (the shared fill-room procedures, the bench's one
read-back task and the crossing bench's one check), passed on a clean clone in 29 min 11 s. Both levels'
bench, coverage and mutants checks passed on the mended bench.

ci-run-19 (ca88dcf), release 1.3's CI: the lock check first, the function checks of both levels on rtl/
alone, both levels' flows with the Vt stage and the spare cells, the spares check at both levels, the routed
partition's utilization as the listed miss, the project's checks on the top's own routed netlist, and no
ECO. It passed in 27 min 37 s on a clean clone with an empty home folder, while the top's sign-off run
yamuna-ic-r13-1 used eight cores beside it. Mutants on the final RTL: partition 96.7% and 95%, top 93.3%
and 85%; coverage 99.16% and 99.32%, 98.34% and 98.14%. It was not timed on an idle machine.

ci-run-20 (d9800c5), after the review's mends (the standby bench on the testbench's AXI4-Lite master, one
shared check for drivers without parasitics, the unused balance procedures out of the top's flow), passed
on a clean clone of an otherwise idle machine in 21 min 42 s, with the routed partition's utilization as
its one listed miss.

ci-run-21 (32dc338), release 1.4's CI: the loop runs with their four inputs from above, the routed
partition held to the floorplan check with no listed miss, the clamp check, UPF check and power-off
simulation on the UPF that names the strip's spare cells. It passed in 28 min 38 s on a clean clone with
an empty home folder, on an otherwise idle machine. ``make handoff`` in that clone then gave manifests equal
to the main build's at both levels, SHA-256 for SHA-256 (12 files of the partition, 13 of the top; run
handoff-14).

ci-run-22 (4125649), after changes to documents and run records alone, passed in 30 min 1 s on a clean
clone with an empty home folder, on an otherwise idle machine.

ci-run-23 (4c89680), with the records of the clean-clone release, passed in 28 min 13 s on a clean clone
with an empty home folder, on an otherwise idle machine.

ci-run-24 (d7c30f8), after the last document mends, passed in 26 min 2 s on a clean clone with an empty
home folder, on an otherwise idle machine.
