Outline at RTL freeze
=====================

At RTL freeze the outline joined the locked limits: at most 22,600 um2 for the partition's die and
175,100 um2 for the top's. The partition of run cluster-full-6 had a die of 23,411.5 um2 and read 60.6%
utilization without taps (61.1% with them) against the specification's 63%. Its core had been sized
for a growth of 1.24 from the scan netlist to routing, and the routed cells grew by 1.16 only
(6,808 um2 to 7,902 um2).

Fix
---

The partition's floorplan now takes the measured growth of 1.16. The width stays at 153.792 um, which
holds the four data SRAMs and three columns wide enough for the south pins, and the area sets the
number of rows, rounded up: 528 in place of 548. The design plan, section Floorplan, gives the reasons
for keeping the width. The top follows from the partition's abstract with no change of its own. Its
bump array keeps its four rows on the 48 um grid, since the first row is centred in the south strip and
the top row's pads still lie over the partition row, so the bump file is unchanged.

The floorplan check now also reads the routed partition (``cluster-check-routed``) and holds it to 63%
within half a point, counting cells, taps and macros as sign-off does. On the partition of
cluster-full-6 it fails::

    FAIL routed utilization 60.6% under 62.5%: the core is sized for less than 63%

(that message is from the first form of the check, which left the taps out; with them the old partition
reads 61.1% and fails the same bound). On the new partition it passes::

    PASS routed utilization 63.4% (13892 um2 of 21925 um2; target 63%)

Runs cluster-outline-1 and yamuna-ic-outline-1
----------------------------------------------

Both are whole sign-off runs at commit b92dbcd, built on the main build folder from the floorplan
stage on. Every check passed at both levels but three that asked for bookkeeping: the goals check
wanted the two pending rows removed, since both goals were met, and the record check wanted the new
areas recorded. The top's levels check failed because the partition's run had failed on those two.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (sign-off)
     - before (cluster-full-6, yamuna-ic-full-9)
     - after (cluster-outline-1, yamuna-ic-outline-1)
     - limit
   * - partition die
     - 155.952 x 150.12 um, 23,411.5 um2
     - 155.952 x 144.72 um, 22,569.4 um2
     - 22,600 um2
   * - partition utilization (cells, taps and macros)
     - 61.1%
     - 63.4%
     - 63%
   * - partition setup, hold
     - +10.8 ps, +10.9 ps
     - +6.9 ps, +9.9 ps
     - 0
   * - partition IR drop, VDD and VSS
     - 0.15%, 0.12%
     - 0.13%, 0.15%
     - 0.3%
   * - partition power
     - 20.92 mW
     - 20.91 mW
     -
   * - top die
     - 994.464 x 181.17 um, 180,167 um2
     - 994.464 x 175.77 um, 174,797 um2
     - 175,100 um2
   * - top setup, hold
     - +2.4 ps, +9.3 ps
     - +11.9 ps, +9.4 ps
     - 0
   * - top IR drop, VDD, VDD_HPU and VSS
     - 0.54%, 0.27%, 0.78%
     - 0.52%, 0.28%, 0.58%
     - 2.1%
   * - top power
     - 141.98 mW
     - 141.43 mW
     -
   * - top wire length
     - 459,886 um
     - 474,849 um
     -

The partition's worst setup path is a fetch input, ``fetch_req_addr[50]`` to a unit's queued
address, which carries eight hold buffers for the -60 ps minimum input delay. Its margin fell by 3.9 ps
with the denser rows. The top gained 9.5 ps of setup. Its worst path of yamuna-ic-full-9, from a beat
FIFO's read pointer to the east spine sender, was repaired in the ECO with a different set of cells on
the new layout.

Runs cluster-outline-2 and yamuna-ic-outline-2
----------------------------------------------

Commit 063a716 adds the kit's cut resistances to every extraction of the flow (runs/clock-insertion.rst
gives the cause) and fixes the floorplan check on routed DEFs. Both levels were rebuilt from the
floorplan stage and both whole sign-off runs, with ``--record``, gave SIGNOFF PASS::

    SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS yamuna_ic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's layout is the same as in cluster-outline-1, since its repairs run on global-route
estimates, and its figures are unchanged. The top's ECO now repairs on parasitics that read as
sign-off's, and its flow figure after the ECO (+13.2 ps) agrees with sign-off's within 0.3 ps, where
yamuna-ic-outline-1 read +10.7 ps in the flow and +11.9 ps at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - cluster-outline-2
     - yamuna-ic-outline-2
   * - die
     - 22,569.4 um2 (goal 22,600)
     - 174,796.9 um2 (goal 175,100)
   * - setup, slow corner, every mode
     - +6.9 ps
     - +13.0 ps
   * - hold, fast corner, every mode
     - +9.9 ps
     - +9.4 ps
   * - IR drop
     - 0.13% VDD, 0.15% VSS (limit 0.3%)
     - 0.52% VDD, 0.28% VDD_HPU, 0.58% VSS (limit 2.1%)
   * - power
     - 20.91 mW
     - 141.44 mW
   * - mutants, all and control
     - 93.3%, 95%
     - 93.3%, 85%
   * - lines and branches
     - 99.16%, 99.32%
     - 98.34%, 97.96%

The top's worst setup end is now a fetch port, ``fetch_rsp_ready[19]`` into ``u_cluster_4``
(+13.0 ps). Its budget counts from a top register's late clock and ends at the partition's pin, with
only the clock port in common, so about 50 ps of the 5% derate falls on it (``make clock-report``). The
worst register-to-register path, from the AXI4-Lite address register to the region table, has +15.8 ps.
