Release 1.2 rebuilt from its commit
===================================

Run rebuild-1-2 built release 1.2's hand-off again from commit b6fb815, in a new clone with an empty
build folder of its own, and compared its manifests with those of run release-1-2. Any two folders can
be used. The build folder stands outside the checkout and is reached through the link ``build``, which
the checkout ignores, so the checkout stays clean::

    git clone -q REPOSITORY CHECKOUT
    git -C CHECKOUT checkout -q b6fb815
    mkdir -p BUILD
    ln -sfn BUILD CHECKOUT/build
    cd CHECKOUT && time make handoff THREADS=4

The run took 10 min 41 s of wall time and 18 min 24 s of processor time, and ended with exit 0. Other
runs used part of the machine's fifteen cores beside it. It needed no package or tool beyond those
already installed, and no file of the checkout changed.

``make handoff`` rebuilt the partition from its RTL to GDS and views, the released top from its RTL to
its final layout, ECO 1 on the released top, and ECO 2 on ECO 1 from the patched RTL, with ECO 2's GDS,
parasitics, views and SDC files. It ran each level's UPF check and timing view check, and copied the
views into build/handoff with a manifest. The times below are taken from the last file that each part
wrote.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part of ``make handoff`` (rebuild-1-2)
     - wall time
   * - partition from RTL to views, its two checks and its folder
     - 2 min 1 s
   * - released top from RTL to its extracted final layout
     - 5 min 44 s
   * - ECO 1 with its parasitics
     - 36 s
   * - ECO 2 with GDS, views and SDC, its two checks and its folder
     - 2 min 20 s
   * - whole run
     - 10 min 41 s

::

    POWER INTENT PASS every logic cell of build/cluster/6_final.def is on its domain's supply in upf/cluster.upf
    ABSTRACT PASS cluster: 40 figures compared, 0 over the margin of 2.0 ps, largest difference 1.0 ps
    12 files of cluster in build/handoff/cluster/MANIFEST.tsv, commit b6fb815fd93e
    POWER INTENT PASS every logic cell of build/yamuna_ic_eco2/6_final.def is on its domain's supply in upf/yamuna_ic.upf
    ABSTRACT PASS yamuna_ic: 32 figures compared, 0 over the margin of 2.0 ps, largest difference 1.3 ps
    13 files of yamuna_ic in build/handoff/yamuna_ic/MANIFEST.tsv, commit b6fb815fd93e

Comparison with release-1-2
---------------------------

Both manifests are equal to those of release-1-2, line for line. The diff of the rows gives no output
for either level::

    $ diff <(grep -v '^#' CHECKOUT/build/handoff/cluster/MANIFEST.tsv) <(grep -v '^#' release/build/handoff/cluster/MANIFEST.tsv)
    $ diff <(grep -v '^#' CHECKOUT/build/handoff/yamuna_ic/MANIFEST.tsv) <(grep -v '^#' release/build/handoff/yamuna_ic/MANIFEST.tsv)

The headers are equal as well, because both name commit b6fb815fd93e with no local changes, so the two
manifests of each level are the same byte for byte. The files in release-1-2's folders still match its
manifests. The GDS rows of both runs::

    cluster.gds     GDS  -  4e34b9ef5ed1e7898a23c05c7942badbdc1bd5a72ee4eb10f4c811b7b2f20746  stage 6_gds_dates
    yamuna_ic.gds   GDS  -  492242313f5f23b41c9683165c6bc12af54e53e813eed75eaad0daf234f49764  stage 6_gds_dates

The top's three SPEF rows carry one checksum in both runs (c270f41a...), because the kit has one set of
extraction rules. For the top's parasitics the comparison is therefore one check and not three. The
partition's three SPEF files differ from one another and each matches its counterpart.

The final DEF of each layout, including the two that the hand-off does not hold, is also equal to that
of release-1-2's build:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - layout
     - final DEF SHA-256, rebuild-1-2 and release-1-2
   * - partition
     - 6dd8ba0cdf3fda14...
   * - released top
     - 273c6372c2f1bd59...
   * - ECO 1
     - 66c270da3928c0d8...
   * - ECO 2, handed over
     - 8f967beefef6a69b...

Not run
-------

- The sign-off command and the project's other checks (equivalence, the bench on the netlists, flat
  timing, scan, power-off and reset simulations). ``make handoff`` runs only the UPF check and the
  timing view check. Release 1.2's sign-off results hold for these files because the files are the same.
- The GDS of the released top and of ECO 1, which ``make handoff`` does not stream. Only their DEF files
  were compared.
- Release 1.1 (9f0a728). Its hand-off was rebuilt from a second clean clone in run handoff-2 (release
  1.1's record, section "Hand-off from one build to the next"), not in this run.
- Another machine, another thread count or other tool versions. The rebuild used the same installed
  tools and THREADS=4, as the release did.
- The run was not timed on an idle machine.
