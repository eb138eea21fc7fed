Design review
=============

Reviewers who had no part in the plan read only the requirements and the plan, worked concrete cases
through it (ordinary operation, errors and mode changes, and the area, timing and IR budgets) and
reported the faults they could show, each with its failing case. The plan was fixed as the table says,
and a second review of the fixed plan found cases S1 to S6, each adopted with its fix.

The last column names the test or run that covers each case. Their results are kept in the run records,
not here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A loop over lines L, L+1 and L+2 evicts L to prefetch L+3, so the branch back to L misses on every
       pass and the rate falls below one instruction per cycle.
     - serious
     - The unit records the last two lines it left. A backward branch to the current line or one of
       them marks the range as a loop, whose lines are kept and past which nothing is prefetched.
     - Bench runs ``+test=loop2`` and ``+test=loop3``, and ``+test=workload``, whose
       ``sustained_ipc`` includes a three-line loop.
   * - R2
     - A refill takes the way that a unit is still reading, so the unit's remaining rows return the new
       line under the old address. Without a reservation a second refill evicts the first before its
       waiters replay.
     - serious
     - The victim way is reserved and its valid bit cleared at allocation, and allocation waits while a
       transfer from that way is in flight. Refill rows are forwarded as they are written, so no unit
       replays.
     - Bench run ``+test=replace``. The Murphi pipeline model (model/pipeline.m).
   * - R3
     - An error refill from a prefetch past a region's end is either cached with no region, so an
       invalidation never removes it, or not cached and replayed forever.
     - serious
     - An error line is never cached. The waiting line buffers take an error flag, reported only to a
       demand fetch, and every invalidation clears error entries.
     - Bench run ``+test=errors``.
   * - R4
     - A line of region r has both beats in the top's beat buffer when INVALIDATE r is written. It is no
       longer outstanding, so it is not dropped and is installed after completion.
     - serious
     - A refill is outstanding until its last row has entered the path to its partition, and the drop
       flag is tested at the beat buffer's output.
     - The Murphi message model (model/messages.m). Bench run ``+test=inval``, which holds lines in
       the beat buffer when INVALIDATE is written.
   * - R5
     - The kit's SRAM models OR each write into the old word, so a second fill of a row returns the OR
       of two lines and tags never match again.
     - serious
     - The project models both SRAMs with overwrite and with unknown outputs while ``ce_in`` is low. A
       tag fill writes both ways of the set back.
     - Bench run ``+test=replace`` on the RTL and on the netlists.
   * - R6
     - The AXI4-Lite master cannot tell which ``clk`` edge is an AXI4-Lite edge, and resetting the
       divider with ``rst_n`` stops ``axi_clk`` and freezes the interface.
     - serious
     - ``axi_clk_out`` forwards the divided clock and the AXI4-Lite ports are timed against it. The
       divider runs through every reset, and the configuration is reset only by ``rst_n``.
     - Bench runs ``+test=reset_core``, ``+test=reset_axi`` and ``+test=reset_both``. The reset
       crossing runs on the RTL and the routed netlists (``make reset-crossing-sim``), with each reset
       starting in each core clock cycle of five AXI4-Lite transfers. Sign-off timing in ``func`` with
       the forwarded clock.
   * - R7
     - With one feed point a bump the top's static drop is about 4% against its share, and the kit's SRAM
       Liberty adds a placeholder energy to the specified SRAM power.
     - serious
     - The IR limit is split 0.3% to the partition and 2.1% to the top, feed points cover each bump's
       footprint, and sign-off reads an SRAM Liberty copy without its power.
     - The IR run on the placed top with estimated currents. Sign-off IR checks at both levels.
   * - R8
     - Top logic between ``u_cluster_2`` and ``u_cluster_3`` makes their channel about 80 um wide,
       against the limit of 12 um.
     - serious
     - The top's logic stands in the middle of the south strip and the partitions stand side by side.
     - The floorplan check, which measures every channel.
   * - R9
     - The bank hit put the word select and the response in one cycle, which took 8 cycles or a path
       too long for the clock.
     - minor
     - The requested word is bypassed from the crossbar row into the response register.
     - Bench run ``+test=latency`` (``bank_hit_cycles``).
   * - R10
     - A branch just after a prefetch starts waits for the whole prefetch, about 12 cycles.
     - minor
     - A demand request aborts the unit's own prefetch in flight.
     - Bench run ``+test=latency``, with a branch just after a prefetch starts.
   * - R11
     - Partition reset was released before the clamps opened, so a miss or ``inval_done`` raised in
       between was lost and its slot or the invalidation waited forever.
     - minor
     - The clamps open while the partition reset still holds, and the reset is released after.
     - Bench run ``+test=power``. The power-off simulation.
   * - R12
     - In scan shift the power sequencer's flops shift with the pattern, toggle the clamps and the
       partition clocks, and can let the regulator drop VDD_HPU.
     - minor
     - ``test_mode`` opens the clamps, runs the partition clocks and holds ``hpu_power_req`` high.
     - The scan shift simulation through every chain. The reset_core run checks ``hpu_power_req`` high
       and every partition following ``rst_n`` alone with ``test_mode`` set and HPU_ENABLE at 0.
   * - R13
     - Sizing the partition at 63% of its synthesized area ends at 64 to 70% once scan, the clock tree
       and hold repair are added.
     - minor
     - The partition is sized from its projected routed area.
     - The floorplan check's utilization on the routed partition.
   * - S1
     - A unit that joins a miss after the slot's first row was forwarded misses the earlier rows.
     - serious
     - Units join a miss only before its first row is forwarded. A later request waits and repeats its
       tag lookup after the refill ends.
     - The Murphi pipeline model. Bench run ``+test=random``.
   * - S2
     - An error entry left by a prefetch before a region was installed is later reported for valid code.
     - serious
     - A demand fetch that finds an error entry left by a prefetch discards it and fetches again. Only a
       demand fetch's own refill reports an error.
     - Bench run ``+test=errors``.
   * - S3
     - Power-up takes a stale high ``hpu_power_ok`` as the grant and opens the clamps before VDD_HPU is
       good.
     - serious
     - ``hpu_power_req`` rises again only after the synchronized ``hpu_power_ok`` has been seen low,
       after a power-down and after ``rst_n``.
     - Bench run ``+test=power``, whose regulator holds ``hpu_power_ok`` high after a power-down.
   * - S4
     - An invalidation during power-up is sent to a partition still in reset, which never answers.
     - serious
     - A partition that is clamped or in reset counts as answered and gets no command. Partition resets
       are released only when no invalidation is in progress.
     - The Murphi message model. Bench run ``+test=power``.
   * - S5
     - ``rst_n`` alone leaves an accepted AXI4-Lite access without a response, and the master waits
       forever.
     - serious
     - The interface completes the access with SLVERR. Only ``rst_axi_n`` cancels a response.
     - Bench run ``+test=reset_core``. The reset crossing runs, which check the response of every
       transfer that ``rst_n`` interrupts in any of its cycles.
   * - S6
     - A three-line loop with an inner loop replaces its marked range on every inner backward branch and
       stalls on every pass.
     - serious
     - The range is kept while a backward branch stays inside it and replaced only when the stream leaves
       it. The unit records the last two distinct lines other than the current one.
     - Bench run ``+test=loop3``.
   * - S7
     - A DMA response with an ID that no request carries (cluster field 6 or 7) indexes the refill
       engine's 24-entry tables past their end. The lookup index has no reset and can point past the end
       before its first use.
     - minor
     - None in the RTL. ``dma_rsp_id`` carries only the ID of an outstanding request, and the value
       read with the lookup index is used only with a valid lookup. The top's equivalence proof takes
       reads past a table's end as don't-care.
     - None. The bench's DMA responder returns only issued IDs.

The outline was changed at RTL freeze, and a reviewer who had no part in the change read the
requirements, the specification and the new floorplan sections. It found no serious fault and the five
minor cases below, each adopted with its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The plan left taps out of utilization "as sign-off counts it", but sign-off counts cells, taps
       and macros. On the new outline sign-off reads 63.4% where the plan read 62.9%.
     - minor
     - Utilization is cells, taps and macros over the core, as sign-off counts it, in the plan and in
       the floorplan check.
     - The floorplan check on the routed partition (``cluster-check-routed``), run cluster-outline-1.
   * - F2
     - The plan justified the lower core by a shorter crossbar. On the routed partition the line-buffer
       registers of three of the four units lie inside the SRAM band, beside the read pins, so the
       crossbar does not span the height.
     - minor
     - The plan names the fetch-port paths, from the north pins down to the units' registers, as the
       ones that span the height, and the aspect ratio as the second reason.
     - The placement of run cluster-outline-1.
   * - F3
     - The plan named the line-buffer and bank-hit cycles as the limiting paths. At sign-off the 20 worst
       setup endpoints are fetch-port paths (+6.9 ps), each with about 300 ps of hold buffers that the
       -60 ps minimum input delay calls for, and the insertion delay is about 355 ps, not 300.
     - minor
     - The timing budget section names the fetch inputs and their hold buffers, and the clock section
       gives about 350 ps.
     - Partition sign-off, run cluster-outline-1.
   * - F4
     - The power section put the first bump row 12 um from the south edge and all same-rail bumps about
       68 um apart. The row is centred in the south strip at 13.1 um, and its VDD bumps, the only ones
       on the die, are 96 um apart.
     - minor
     - The figures are corrected.
     - The bump file that the top's floorplan check compares (``yamuna_ic-check``).
   * - F5
     - The die table did not add up: the two gaps of four rows beside the partition row were left out.
     - minor
     - The gaps have a line of their own.
     - The die size that the top's floorplan prints, run yamuna-ic-outline-1.

The Murphi models of the invalidation protocol and the refill pipeline (design plan, section Protocol
model checking) found four more faults in the first rules. Each fix is a rule of the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A miss in no valid region has its error refill queued when INVALIDATE is written. The command
       enters the spines ahead of it, the invalidation completes, the driver installs the region, and the
       error then reaches the partition for code that is now valid.
     - serious
     - The drop step of every INVALIDATE also drops every outstanding no-region error refill, and every
       lookup that ends without a region in the drop window. They end with a drop transfer, and the
       units look up again. Refills in error from the DMA channel are not affected.
     - The Murphi message model (``make model``). Bench runs ``+test=errors`` and ``+test=inval``.
   * - M2
     - A miss reaches the slot search in the cycle in which the slot's first refill transfer is on the
       partition's refill input. It joins the slot and misses row 0.
     - serious
     - A request joins a slot only while no transfer of that slot has reached the partition, counting
       the current cycle. Otherwise it waits and looks up again after the refill ends.
     - The Murphi pipeline model (``make model``). Bench run ``+test=inval``.
   * - M3
     - A demand aborts its unit's prefetch while a row of the prefetch is still in the crossbar register,
       and the demand's line buffer takes that row.
     - serious
     - The partition tags every transfer. A line buffer takes a row only for its unit's current
       transfer, and rows of an aborted or killed transfer are discarded.
     - The Murphi pipeline model (``make model``). Bench run ``+test=latency``.
   * - M4
     - A request in the tag stage in the cycle in which INVALIDATE reaches the partition hits on a valid
       bit that clears at the end of that cycle. Its transfer starts after the kill and fills a line
       buffer with a line of the invalidated region after ``inval_done``.
     - serious
     - The command also kills every transfer that has not yet delivered a row, whose region is not yet
       known. The hit is discarded and looked up again.
     - The Murphi pipeline model (``make model``). Bench run ``+test=inval``.

One deviation from the interface specification was found after release 1.1, by a directed probe of the
reset crossing runs. It changes no architecture, so it had no second review. ECO 2 fixes it in the top as
handed over, and the RTL of releases 1.0 and 1.1 keeps it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The driver writes INVALIDATE with ``axi_wstrb[0]`` = 0 while INVAL_BUSY is 1. The write has no
       effect, as the write rules give, but it is answered SLVERR where they give OKAY, because
       ``config_regs`` tests INVAL_BUSY before the strobe. A driver that retries such a write reads the
       SLVERR as a failed install.
     - minor
     - The strobe is tested first (ECO 2, a patch of the RTL applied by the ECO's build, and a functional
       ECO on ECO 1's routed top).
     - Bench run ``+test=errors``, which walks every row of the write rules with INVAL_BUSY clear and
       held set. It fails on release 1.1's RTL and ECO 1's netlist on this row alone, and passes on
       ECO 2's RTL and routed netlist.

Release 1.3 is a new base, laid out again for power. Its work order was reviewed before the work began,
for its budgets and limits, and the findings below come from that review and from release 1.2's records.
Each row names the run that closes it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A fresh clone runs ``signoff run signoff/yamuna_ic_eco2.toml --only design,bench`` and stops with
       "there is no file build/yamuna_ic_eco2/rtl/top/config_regs.sv": the INVALIDATE fix lived only as a
       patch on a build copy, and the partition's design file named that copy.
     - serious
     - The change stands in ``rtl/top/config_regs.sv``, and no design file names a file under build/.
     - Runs rt-bench and rt-bench2 (15 of 15 on rtl/), ci-run-19 from a clean clone.
   * - P2
     - The top's registers sat 653.2 ps (78.4% of the period) behind the clock port, behind nine delay
       buffers, and counted from the mean over every register of the block the fetch inputs of
       ``u_cluster_4`` read -24.4 ps of setup.
     - serious
     - A designed trunk of three LVT levels to every partition's gate, a partition tree with LVT buffers
       and a 65 ps aim, and the register tree levelled to the partitions by delay buffers and Vt trims.
     - Run clock-report-13: flat mean 535.9 ps, top less partitions +3.3 ps; flat-timing-block +9.6 ps.
   * - P3
     - The next functional change needs new gates on the base layers, since neither level has spare cells
       (ECO 2 could not be made in metal alone).
     - serious
     - Spare groups at both levels, placed before routing, with a project check of count, mix, distance,
       ties and chains.
     - ``make check-spares`` on both levels, and its six planted faults (runs/spares.rst).
   * - P4
     - Power was never broken down by part, so nothing showed that the clock buffers took 54% of the
       partition's logic power and that the region table's 2,020 registers burned 2.96 mW unwritten.
     - minor
     - A baseline by part and by contributor before any change (runs/power-baseline.rst), and the same
       figures for release 1.3.
     - Runs base-power-cluster, base-power-top, cluster-r13-1, yamuna-ic-r13-1.
   * - P5
     - Region table: 2,020 registers behind a synchronous reset ahead of their enable got no clock gate.
     - minor
     - One gated clock for the table, open in reset and on a table write (RTL). One gate for each entry
       overflowed global routing and was taken back.
     - Runs rt-bench2, yamuna-ic-r13-1 (bench, mutants, equivalence), standby-13.
   * - P6
     - Spares of about 40 um2 against the partition's 31 um2 in hand under its die goal, at 528 rows.
     - serious
     - The spares went in only with the clock tree's cut of about 170 um2 of buffers. The routed
       partition then stands at 62.4% of its core, under the floorplan check's 62.5%, which stays listed.
     - cluster-r13-1 (die 22,569 um2), ``make cluster-check-routed``.
   * - P7
     - The clock figures to beat came from the layouts before the outline change.
     - serious
     - Every clock figure was measured again on release 1.2's layouts before any change.
     - Run base-clock-1-2.
   * - P8
     - "Every core_clk sink" took in the divide-by-2 register, which must lead the AXI4-Lite registers, and
       the AXI4-Lite registers sat in the core clock's group.
     - serious
     - The clock report shows the divider on its own and counts the AXI4-Lite registers under ``axi_clk``
       alone.
     - Run clock-report-13.
   * - P9
     - The order asked for an empty pending list with the release bars while letting a missed target stand
       in the pending list.
     - serious
     - Release 1.3's own targets are no locked goals; a miss stands under a key of the project's own with
       its figure and cause, and no row stands under a sign-off check.
     - signoff/pending, under which no sign-off check stands in runs cluster-r13-2 and yamuna-ic-r13-2;
       runs/power-recovery.rst.
   * - P10
     - Each spare group was to hold a MUX2, which the kit's 7.5-track library does not have.
     - minor
     - The mix is the kit's: inverters, NAND2, NOR2, AOI22, OAI22, AO22 and a flop, with its tie cells.
     - ``make check-spares``.

The loop rule of release 1.4 was reviewed against the requirements and the plan: cases were worked
through the changed rule, some of them in short simulations of one fetch unit, with nested loops, inner loops in each line, calls
to a helper above and below a loop, entries from above and below, and 1, 2 and 3 entries.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A call from a loop's head to a helper far above it, or a jump from the head over four lines, marks
       the long range from the head to the line left. The loop's own branch back stays inside that range
       and never marks the loop, so the head is the victim on every pass: 48 instructions in 52 cycles on
       a three-line loop.
     - serious
     - A range longer than the line buffers gives way to a later backward branch that meets the marking
       rule.
     - Bench runs ``+test=loop2`` and ``+test=loop3``, each with a call and a jump before a loop of 60
       passes.
   * - L2
     - A loop over the last line of the address space and the first two: the branch back goes to a higher
       address, so no range is marked, and prefetch stops at the last line. 56 cycles for 48 instructions.
     - minor
     - None in the RTL. Such a loop needs two regions that meet at the end of the space. The interface
       specification states the exception.
     - None.
   * - L3
     - A core that requests one word past the branch back, in the next line, leaves the loop's head out of
       the two lines recorded, so the loop is marked one pass late, or never if it happens on every pass.
     - minor
     - None in the RTL. The interface specification states that the loop rate assumes no request past the
       branch back in the line after the loop's last.
     - None.

