ECOs of earlier releases
========================

Release 1.1 handed over ECO 1, AXI4-Lite output hold by delay cells on the routed top, and release 1.2
ECO 2, the INVALIDATE write rule as a metal change on ECO 1. Release 1.3 laid both levels out again with
the INVALIDATE rule in the RTL and the output hold in the top's own flow, so the layouts since then need
neither ECO.

release-1-2/ keeps every file of the two ECOs as it stands at commit b6fb815 (release 1.2), each at its
path in that commit: the make includes, the stage scripts, the RTL patch, the cone script, the design file
of the patched RTL, both sign-off configurations and the planted fault. Neither the build nor CI reads
them. They run from a checkout of their own commit, as the README's section Rebuilding a release gives:
b6fb815 builds ECO 1 and ECO 2, and 9f0a728 (release 1.1) builds ECO 1 alone.
