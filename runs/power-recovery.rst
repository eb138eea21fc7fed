Release 1.3: power recovery and the clock distribution
======================================================

Release 1.3 lays both levels out again from RTL, at release 1.2's outlines and on the same locked
testbench, to draw less power and carry less clock insertion, with spare cells at both levels. The baseline
of every figure below is runs/power-baseline.rst (runs base-power-cluster, base-power-top and
base-clock-1-2, on release 1.2's layouts). Figures are the sign-off command's unless a line says "flow".

What changed
------------

- RTL (two commits, each with a row in the design review): ECO 2's change is folded into
  ``config_regs.sv``, and the region table takes one gated clock that runs in reset and when the table is
  written. The baseline gave the table's 2,020 registers 2.96 mW, 18.5% of the top's own power, while only
  the driver's writes change them. A first version with one gate for each of the 16 entries overflowed
  global routing in the table's corner of the strip (12,282 against 2,407 for release 1.2), since the 16
  gated trees each crossed the whole table.
- Partition clock tree: LVT buffers, and leaves that aim at 65 ps of slew at the slow corner in place of the
  library's 37.5 ps.
- Top clock: a trunk designed from the floorplan (plan, section Clock trees). Its root stands at the middle
  of the strip, three levels of LVT buffers on M6 and M7 reach the six partitions' gates over one length of
  wire each, and each gate, the LVT gate of four times the RTL's drive, drives its partition's pin
  straight. The register tree hangs on the trunk's root behind delay buffers. On extracted wires each
  partition's last trunk buffer and gate, and the register tree's delay buffers, take the Vt flavour of
  their footprint that levels the clocks. The delay chains of release 1.2 go.
- A Vt-recovery stage after routing at both levels (runs/vt-recovery.rst), and spare cells placed before
  routing at both levels (runs/spares.rst).
- The top's own flow gives the AXI4-Lite outputs their hold against the top's timing view, as ECO 1 did,
  and its ECO sessions mend only the hold ends that miss, since a session of one corner cannot see the
  other corner's setup.

Partition clock tree
--------------------

We judged the tree on release 1.2's placed partition, building only the tree and reading its placement
estimates (``clock_tree_synthesis`` with the settings below, the SRAMs left off). The clock power is the
layout tool's estimate of the clock group at the slow corner with its default activity, for comparison
only. The mean is over every register's clock pin with the constraints' derates.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - tree
     - buffers
     - buffer area
     - insertion min, mean, max
     - skew limit
     - clock power
   * - release 1.2: RVT, library's aim (37.5 ps)
     - 1,100
     - 244 um2
     - 363, 369, 374 ps
     - 30 ps
     - n/a
   * - LVT, library's aim
     - 1,071
     - 225 um2
     - 268, 280, 291 ps
     - 30 ps
     - n/a
   * - LVT, 50 ps
     - 735
     - 155 um2
     - 273, 280, 287 ps
     - 30 ps
     - n/a
   * - LVT, 60 ps
     - 418
     - 88 um2
     - 248, 262, 273 ps
     - 30 ps
     - 6.01 mW
   * - LVT, 60 ps, BUFx16f and BUFx24 too
     - 379
     - 122 um2
     - 230, 247, 263 ps
     - 30 ps
     - 6.48 mW
   * - LVT, 65 ps (release 1.3)
     - 349
     - 70 um2
     - 254, 271, 283 ps
     - 35 ps
     - 5.72 mW
   * - LVT, 70 ps
     - 377
     - 73 um2
     - 263, 284, 294 ps
     - 40 ps
     - 5.73 mW

What limited release 1.2's 357 ps was the tree's depth: six or seven levels of RVT BUFx12 leaves that
drove five or six gates or registers each, because the tree builder kept every register pin under
37.5 ps. The 1,849 clock gates stand one level above most registers and add a gate delay to every gated
path; taking them to LVT moved the insertion by less than a picosecond, so they stay RVT. Routed, the
partition's tree has 372 buffers, and its registers see 239 to 282 ps (mean 261.1 ps) inside the partition,
against 346.1 to 368.6 ps (mean 357.4 ps).

Top clock
---------

The first trunk (commit 6c52791) hung the register tree on the trunk's root without delay, and the
partitions' registers came out 170 to 200 ps after the top's. Putting the register tree's root behind a
branch of trunk buffers with wires routed to a leg's length (``set_net_routing -min_length``) levelled the
two at the slow corner, but those wires' delay is nearly the same at both corners, so at the fast corner the
top's registers stood 160 ps after the partitions', and the fast hold session padded 532 paths between the
AXI4-Lite and core registers, which then missed setup by 172 ps at the slow corner. Delay buffers, whose
delay scales as the partitions' trees do, replaced the branch: four BUFx4 at the trunk's root in the top as
released.

On extracted wires the six partitions' pins came out up to 38 ps apart, since the routed legs and the
loads at each level's ends are not quite alike. The route stage now trims them by the Vt flavour of each
partition's last trunk buffer and gate (run of commit 916b8c1, partition registers against the top's, by
their views)::

    partition registers against top registers: 31 -3 18 35 -3 22 ps
    partition registers against top registers: 24 6 18 27 7 15 ps
    partition registers against top registers: 14 20 18 17 22 15 ps
    partition registers against top registers: 14 20 18 17 12 15 ps

The top-slack-1 run then read +2.1 ps of setup, at the fetch inputs of ``u_cluster_4``, with the partitions
5 ps after the top by their views but 15.1 ps before it timed flat. The register tree's delay buffers are
now trimmed until the partitions stand 14 to 26 ps after the top by their views, which times level flat.
The final routed top reads, in the route stage's log::

    partition registers against top registers: 19 14 16 21 13 15 ps
    trunk cells: {BUFx16f_ASAP7_75t_SL ICGx4_ASAP7_75t_L} {BUFx16f_ASAP7_75t_R ICGx4_ASAP7_75t_R}
      {BUFx16f_ASAP7_75t_L ICGx4_ASAP7_75t_L} {BUFx16f_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}
      {BUFx16f_ASAP7_75t_L ICGx4_ASAP7_75t_R} {BUFx16f_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}

``make clock-report`` on the final layouts (run clock-report-13, slow corner)::

    core_clk  top clock divider               1   322.8   322.8   322.8    0.0   286.5   304.7
    core_clk  every sink                      -   511.0       -   569.8   58.8       -       -
    core_clk  every register and SRAM           75395 mean   535.9
    core_clk  top's registers                    8519 mean   538.8
    core_clk  partitions' registers and SRAMs   66876 mean   535.5
    core_clk  top's registers less the partitions' registers and SRAMs: 3.3 ps

The AXI4-Lite registers (153) count under ``axi_clk`` alone, at 551.2 to 554.5 ps. At the fast corner the
top's registers stand 17.6 ps ahead of the partitions' and the fetch-port registers of the six partitions
span 31.9 ps, since the SLVT and RVT flavours that level the trunk at the slow corner scale apart there.

Results
-------

Both levels in their whole sign-off runs, release 1.3 against release 1.2, slow corner unless named. Power
is on the testbench's workload at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2
     - release 1.3
     - release 1.3's target
   * - partition power
     - 20.914 mW
     - 19.518 mW
     - at most 19.2 mW: missed
   * - top's own power
     - 15.954 mW
     - 12.765 mW
     - at most 13.6 mW
   * - top power in all
     - 141.437 mW
     - 129.875 mW
     - at most 128.8 mW: missed
   * - clock power, partition and top's own
     - 7.464, 5.673 mW
     - 6.070, 5.047 mW (-18.7%, -11.0%)
     - 20% below: missed
   * - leakage, partition and top's own
     - 0.0760, 0.068 mW
     - 0.0441, 0.037 mW (-42.0%, -45.6%)
     - 30% below
   * - setup, hold, partition (every mode and corner)
     - +6.9, +9.9 ps
     - +15.9, +5.3 ps
     - at least +5 ps
   * - setup, hold, top
     - +12.8, +9.4 ps
     - +11.8, +8.3 ps
     - at least +5 ps
   * - IR drop, partition
     - 0.13% VDD, 0.15% VSS
     - 0.15% VDD, 0.27% VSS
     - 0.3%
   * - IR drop, top
     - 0.52% VDD, 0.28% VDD_HPU, 0.58% VSS
     - 0.55% VDD, 0.26% VDD_HPU, 0.68% VSS
     - 2.1%
   * - standby power of the top
     - 11.32 mW
     - 8.19 mW
     - measured
   * - SLVT share, partition and top
     - 6.98%, 9.24%
     - 3.81%, 2.89%
     - not above 1.2's

Runs: cluster-r13-1 (partition; it failed its record alone, since its figures had moved), cluster-r13-2
(the same layout, recorded: SIGNOFF PASS, 29 passed), yamuna-ic-r13-1 (top, recorded; it failed its levels
check alone, on the partition's first run), yamuna-ic-r13-2 (the same top after cluster-r13-2), checks-13
and standby-13.

The partition's power falls 6.7%, most of it in the clock tree's buffers (6.108 to 4.609 mW); its clock
gates and registers draw as before. Of the buffers' 4.61 mW, 3.55 mW is switching at the registers' pins
and the tree's wire, which a shallower tree barely changes, so the partition misses 19.2 mW by 0.32 mW.
The top's own power falls 20%, most of it in the region table (2.96 to 0.40 mW) and the clock buffers
(5.17 to 4.32 mW). The region table's gated clock also brings the standby power down from 11.32 to
8.19 mW.

Spare cells
-----------

Both levels carry spare groups of the kit's mix (runs/spares.rst); ``make check-spares`` on the final
layouts (run checks-13)::

    PASS 480 spare cells of 51.0883 um2, 96 tie cells of 4.1990 um2, for 42947 logic cells (at least 430, 1%)
    PASS 0 logic cells farther than 25 um from a full group, farthest 14.1 um (hold8230)
    PASS 440 spare cells of 46.8310 um2, 88 tie cells of 3.8491 um2, for 39660 logic cells (at least 397, 1%)
    PASS 0 logic cells farther than 50 um from a full group, farthest 25.6 um (load_slew10704)

The partition's cell area (sign-off's figure) fell with the tree from 7,892.6 um2 in release 1.2 to 7,676.8 um2 with the
spares in, so the spares' 55.3 um2 came out of the clock buffers' cut of about 170 um2. At 528 rows the
routed partition then stands at 62.4% of its core, under the floorplan check's 62.5%, and the check fails
there; signoff/pending lists it. The die goal holds (22,569.4 um2).

For ECO 2's three gates, the nearest groups to ``u_config_regs`` in the top that runs/spares.rst measured
are ``spare_g8`` (22.5 um) and ``spare_g7`` (26.1 um): the OR5 from NOR2, AOI22 (as a NOR2), NAND2 and AO22
of ``spare_g8``, the OAI21 from the OAI22 of ``spare_g7`` with one input on its TIELO, and the OA211 from the
NOR2, NAND2 and AOI22 of ``spare_g7``. The group numbers are those of that run's top; the released top's
groups stand on the same grid.

Every check accounts for the spares:

- equivalence: sign-off's equiv and rtl and the flow's own proof pass with the spares in both netlists;
- scan: the spare flops are in no chain (``make check-spares`` checks it, and lists them), and ``make
  scan-sim`` passes through every chain;
- clamps and power intent: the spares take the supply of the domain they stand in, and both checks pass;
- the power-off simulation leaves the 92 spare flops out of its state counts, since they drive nothing and
  the partitions' spares lie in no chain that could flush them with the supply off;
- the reset simulations and the crossing runs pass on the netlists with the spares in.

After the records, the delay-chain procedures of release 1.2 left ``flow/yamuna_ic/balance.tcl`` and
the fast-corner fetch-hold session left the tree. The top rebuilt from its clock tree stage (run
top-rebuild-13, 59a8b4a) gave a final DEF, GDS and netlist equal, SHA-256 for SHA-256, to the layout of
yamuna-ic-r13-2 (DEF 239b74d9..., GDS bb2ae289...). The check for drivers without parasitics is now one
procedure that the clock report, flat timing and the standby power script share; the clock report and its
faults, the six flat timing cases and the standby run (8.192 mW) give the same results.

What was not checked or stays open
----------------------------------

- The partition's power and clock power targets and the top's clock power and total power targets are
  missed, as above. Only the tree settings in the table were tried for the partition's clock power.
- ``make release`` from a clean clone was not run for release 1.3.
- The four-state and random-start reset runs were run on the RTL; the random-start runs on the routed
  netlists (``make reset-sim-random-netlist``) were not run for release 1.3.
- Hold in the partition is +5.3 ps at the fast corner, near the +5 ps asked.
