Interface specification
=======================

yamuna-ic fetches instructions for the 24 RV32 handler cores of the NIC and caches the handler code, which
lives in host memory. Six identical partitions (``cluster``, instances ``u_cluster_0`` to ``u_cluster_5``
from west to east) each serve the four cores of one cluster with four fetch units, four cache banks and a
miss unit. The top (``yamuna_ic``) maps handler addresses to host addresses, refills lines over a DMA
read channel, sequences region invalidations, switches the partitions' supply VDD_HPU through the
package regulator and holds the AXI4-Lite registers.

Core ``c`` of the top is unit ``c mod 4`` of partition ``c / 4`` (so ``c = 4 * cluster + unit``). Every
per-core bus packs its cores from bit 0 up, so core ``c`` uses ``fetch_req_addr[30*c +: 30]``,
``fetch_rsp_data[32*c +: 32]`` and bit ``c`` of the one-bit signals.

Clocks
------

Every clock comes from the port ``clk``, so the block has no asynchronous clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 50

   * - clock
     - source
     - period
     - use
   * - ``core_clk``
     - port ``clk``
     - 833 ps
     - every register of the partitions and the top except the AXI4-Lite interface
   * - ``axi_clk``
     - ``clk`` divided by 2 in the top
     - 1666 ps
     - the AXI4-Lite interface
   * - ``axi_clk_out``
     - ``axi_clk`` forwarded on the port ``axi_clk_out``
     - 1666 ps
     - clocks the AXI4-Lite master, which samples and drives the AXI4-Lite ports on its rising edge
   * - ``scan_clk``
     - port ``clk``
     - 10 ns
     - scan shift only

The rising edge of ``axi_clk_out`` follows a rising edge of ``clk``, and its duty cycle is 50%. The
divider keeps running through every reset. The first cycle of the synchronized ``rst_n`` sets its phase,
which can lengthen one low phase of ``axi_clk_out`` by one ``clk`` period and never shortens a high or
low phase. In scan shift (``test_mode`` = 1) the divider is bypassed.

Top ports
---------

Clock, reset and power:

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 14 52

   * - port
     - dir
     - width
     - timed on
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock (and scan clock in scan shift)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core domain and DMA channel reset, active low
   * - ``rst_axi_n``
     - in
     - 1
     - asynchronous
     - AXI4-Lite interface reset, active low
   * - ``axi_clk_out``
     - out
     - 1
     -
     - forwarded ``axi_clk``
   * - ``hpu_power_req``
     - out
     - 1
     - ``core_clk``
     - asks the regulator for VDD_HPU
   * - ``hpu_power_ok``
     - in
     - 1
     - asynchronous
     - the regulator reports VDD_HPU good

Fetch, one port per core, on the north edge above each partition:

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 14 52

   * - port
     - dir
     - width
     - timed on
     - function
   * - ``fetch_req_valid``
     - in
     - 24
     - ``core_clk``
     - request valid
   * - ``fetch_req_ready``
     - out
     - 24
     - ``core_clk``
     - request accepted when high with valid
   * - ``fetch_req_addr``
     - in
     - 720
     - ``core_clk``
     - word address, byte address [31:2], 30 bits a core
   * - ``fetch_rsp_valid``
     - out
     - 24
     - ``core_clk``
     - response valid
   * - ``fetch_rsp_ready``
     - in
     - 24
     - ``core_clk``
     - response taken when high with valid
   * - ``fetch_rsp_data``
     - out
     - 768
     - ``core_clk``
     - instruction, 32 bits a core
   * - ``fetch_rsp_error``
     - out
     - 24
     - ``core_clk``
     - response reports a fetch error (data reads 0)

DMA read channel, at the centre of the south edge:

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 14 52

   * - port
     - dir
     - width
     - timed on
     - function
   * - ``dma_req_valid``
     - out
     - 1
     - ``core_clk``
     - read request valid
   * - ``dma_req_ready``
     - in
     - 1
     - ``core_clk``
     - request taken when high with valid
   * - ``dma_req_addr``
     - out
     - 58 ([63:6])
     - ``core_clk``
     - host line address
   * - ``dma_req_id``
     - out
     - 5
     - ``core_clk``
     - {cluster[2:0], slot[1:0]}
   * - ``dma_rsp_valid``
     - in
     - 1
     - ``core_clk``
     - response beat valid
   * - ``dma_rsp_ready``
     - out
     - 1
     - ``core_clk``
     - beat taken when high with valid
   * - ``dma_rsp_data``
     - in
     - 256
     - ``core_clk``
     - half a line, beat 0 holds bytes 0 to 31
   * - ``dma_rsp_id``
     - in
     - 5
     - ``core_clk``
     - ID of the request that this beat answers
   * - ``dma_rsp_last``
     - in
     - 1
     - ``core_clk``
     - high on beat 1
   * - ``dma_rsp_error``
     - in
     - 1
     - ``core_clk``
     - this beat is in error

AXI4-Lite slave, at the centre of the south edge, without PROT signals:

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 14 52

   * - port
     - dir
     - width
     - timed on
     - function
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
     - ``axi_clk_out``
     - write address handshake
   * - ``axi_awaddr``
     - in
     - 12
     - ``axi_clk_out``
     - write byte address
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
     - ``axi_clk_out``
     - write data handshake
   * - ``axi_wdata``
     - in
     - 32
     - ``axi_clk_out``
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``axi_clk_out``
     - byte lane strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
     - ``axi_clk_out``
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - ``axi_clk_out``
     - OKAY (00) or SLVERR (10)
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
     - ``axi_clk_out``
     - read address handshake
   * - ``axi_araddr``
     - in
     - 12
     - ``axi_clk_out``
     - read byte address
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
     - ``axi_clk_out``
     - read data handshake
   * - ``axi_rdata``
     - out
     - 32
     - ``axi_clk_out``
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - ``axi_clk_out``
     - OKAY (00) or SLVERR (10)

Test, at the centre of the south edge:

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 14 52

   * - port
     - dir
     - width
     - timed on
     - function
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - chain outputs (low in the RTL, where the chains are not yet stitched)

Partition ports
---------------

The partition ``cluster`` has one parameter, ``LINE_BUFFER_ENTRIES`` (3, range 1 to 3), and the following
ports. Its fetch ports face its cluster on the north edge, the others are on the south edge. Every port is
timed on ``core_clk`` except the scan ports in scan shift.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, scan clock in scan shift
   * - ``rst_n``
     - in
     - 1
     - partition reset, active low, synchronous to ``clk`` (a registered output of the top). The
       partition registers it again, so its outputs follow it one cycle later.
   * - ``fetch_req_valid``, ``fetch_req_ready``
     - in, out
     - 4
     - request handshake, one bit a unit
   * - ``fetch_req_addr``
     - in
     - 120
     - word addresses, unit ``u`` at ``[30*u +: 30]``
   * - ``fetch_rsp_valid``, ``fetch_rsp_ready``
     - out, in
     - 4
     - response handshake
   * - ``fetch_rsp_data``
     - out
     - 128
     - instructions, unit ``u`` at ``[32*u +: 32]``
   * - ``fetch_rsp_error``
     - out
     - 4
     - fetch error
   * - ``miss_valid``
     - out
     - 1
     - a new line miss, at most one a cycle, always accepted by the top
   * - ``miss_slot``
     - out
     - 2
     - miss slot 0 to 3
   * - ``miss_addr``
     - out
     - 26 ([31:6])
     - handler line address
   * - ``refill_valid``
     - in
     - 1
     - one refill transfer this cycle
   * - ``refill_slot``
     - in
     - 2
     - slot that the transfer answers
   * - ``refill_row``
     - in
     - 2
     - row of the line, 16 bytes each
   * - ``refill_data``
     - in
     - 128
     - row data
   * - ``refill_region``
     - in
     - 4
     - region of the line, valid on every transfer of a good line
   * - ``refill_last``
     - in
     - 1
     - last transfer of the line
   * - ``refill_error``
     - in
     - 1
     - the line is in error, this transfer ends it
   * - ``refill_drop``
     - in
     - 1
     - the line is dropped, this transfer ends it
   * - ``inval_valid``
     - in
     - 1
     - one-cycle invalidation command
   * - ``inval_region``
     - in
     - 4
     - region to invalidate
   * - ``inval_done``
     - out
     - 1
     - one-cycle pulse when the command's pass is complete
   * - ``status_idle``
     - out
     - 1
     - no miss slot busy, no line transfer in flight, no fetch request pending
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - chain segments (``scan_out`` is low in the RTL)

Every output that reaches top logic (``miss_*``, ``inval_done``, ``status_idle``, ``scan_out``) passes a
clamp in the top that forces it low while the partition's domain is off or powering up. The fetch ports
are not clamped.

Fetch ports
-----------

The fetch protocol is the same at the top and at the partition, and the top adds no cycle to it.

Handshake and order
~~~~~~~~~~~~~~~~~~~

* A request is accepted in a cycle in which ``fetch_req_valid`` and ``fetch_req_ready`` are both high.
  ``fetch_req_addr`` is sampled only in that cycle, so a core can change or withdraw a request that has
  not been accepted.
* ``fetch_req_ready`` depends only on registered state, never on ``fetch_req_valid`` or
  ``fetch_rsp_ready`` of the same cycle. It can be low in any cycle, above all while a request waits for
  its line.
* Every accepted request gets exactly one response, and each unit answers its requests in the order in
  which it accepted them. A response is taken in a cycle in which ``fetch_rsp_valid`` and
  ``fetch_rsp_ready`` are both high. ``fetch_rsp_valid``, ``fetch_rsp_data`` and ``fetch_rsp_error``
  stay stable until the response is taken.
* A response carries either the instruction (``fetch_rsp_error`` = 0) or an error
  (``fetch_rsp_error`` = 1, ``fetch_rsp_data`` = 0).
* While the partition is in reset or its domain is off, ``fetch_req_ready`` and ``fetch_rsp_valid`` are
  low. A request accepted before a partition reset gets no response.

Data format
~~~~~~~~~~~

A handler address is a 32-bit byte address, and a line is 64 bytes (16 instructions). Of the word address
``A`` on ``fetch_req_addr``, ``A[29:4]`` is the handler line address ``L`` (byte address [31:6]) and
``A[3:0]`` the word in the line. Words are little-endian, so the byte at byte address ``4*A`` is
``fetch_rsp_data[7:0]``. Word ``w`` of a line is bytes ``4w`` to ``4w+3`` of the line in host memory.

Latency
~~~~~~~

Latency counts the cycle in which the request is accepted as cycle 1 and ends with the cycle in which
``fetch_rsp_valid`` is high. The figures hold without contention, which means that no other unit uses the
bank or its crossbar path, no refill writes that bank and ``fetch_rsp_ready`` is high.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - case
     - latency
     - where the instruction comes from
   * - line-buffer hit
     - 3 cycles
     - one of the unit's line buffers holds the line
   * - bank hit
     - 7 cycles
     - the line is in one of the partition's banks (first instruction of the line transfer)
   * - miss
     - not fixed
     - the line is refilled over the DMA channel, and the unit answers from it once its row 3 has arrived
       good

The testbench prints these two figures as ``lb_hit_cycles`` and ``bank_hit_cycles``.

Line buffers, prefetch and loops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fetch unit holds ``LINE_BUFFER_ENTRIES`` line buffers of one line each. A request whose line is held
in one of them is a line-buffer hit. The other requests go to the bank of the line, where a tag miss
starts a refill. The following rules set the throughput.

* With ``fetch_rsp_ready`` held high, a unit accepts a request and returns a response in every cycle as
  long as its requests hit the line buffers.
* A request whose address is the previous request's address plus one is sequential, any other is a
  branch. Outside a marked loop, the unit keeps the lines that follow the current line in its other
  line buffers (with three entries, the next two) and fetches those it lacks without waiting for a
  demand.
* A backward branch (target below the current address) whose target line is the current line or one of
  the last two distinct lines that the stream left marks the range from the target line to the current
  line as a loop. The two lines recorded are the last two distinct lines other than the current one.
* While the stream stays in the marked range, the unit prefetches nothing beyond it. It keeps and
  fetches the lines that follow the current line in the range, in order, with the range's first line
  following its last. A range of up to ``LINE_BUFFER_ENTRIES`` lines is thus held whole, and the lines
  that it lacks are fetched once. A prefetch that began before the range was marked may still replace one
  of its lines, which is then fetched again. A backward branch inside such a range keeps the range.
* A longer range does not fit the line buffers. Inside it, a backward branch that meets the first rule
  marks its own range in place of the long one, so a short loop entered from a line above it is held.
* The range is dropped, and prefetch resumes, only when the stream leaves it.
* A demand request (one that misses the line buffers) aborts the unit's own prefetch in flight, unless
  the prefetch is for the demanded line, which the demand then takes over.
* Prefetch stops at the last line of the 32-bit address space and does not wrap.

With three entries, a core therefore sustains one instruction per cycle on straight-line code that is
resident in the partition's banks, and on loops of up to three lines from the third pass on, except that
a loop of four or fewer instructions across a line boundary can lose one bank access (4 cycles) in its
third pass. This rate is the testbench figure ``sustained_ipc`` (at least 1.0 for every core). The loop
rate assumes that the core requests no word past the branch back in the line after the loop's last, and
it does not hold for a loop that crosses the end of the address space, where prefetch stops and the
branch back is not backward. With one or two entries the rate is one instruction per cycle only within a
line. The cycles that follow a branch that misses the line buffers are not specified beyond the first
instruction's latency.

Fetch errors
~~~~~~~~~~~~

A refill in error (see the section Error cases) is never cached. The line buffers that wait for it take an
error flag, and the outcome depends on what allocated the entry.

* If the unit's entry was allocated by a demand fetch of the line, the demand gets
  ``fetch_rsp_error`` = 1, and the error entry is discarded once that response has been given. A
  later request to the same line starts a new refill. Every demand fetch of a line in error, the next
  word of the same line included, therefore answers with ``fetch_rsp_error`` and raises a new miss.
* If the entry was allocated by a prefetch, no error is reported. A later demand fetch that finds the
  error entry, or that was waiting on the prefetch's entry when the error came, discards the entry and
  fetches the line again as a demand. Only an entry that a demand fetch allocated reports an error.
* Every invalidation, of any region, clears every error entry.

Address map
-----------

The region table has 16 entries. Entry ``r`` maps the handler lines ``BASE[r]`` to ``LIMIT[r]``
(inclusive, line addresses of 26 bits) onto host memory starting at the host line address
``HOST[r] = {REGION_HOST_HI[r][31:0], REGION_HOST_LO[r][31:6]}`` (58 bits). A handler line ``L`` matches
entry ``r`` when ``REGION_VALID[r]`` is set and ``BASE[r] <= L <= LIMIT[r]``. If several entries match,
the lowest index wins. An entry with ``LIMIT[r] < BASE[r]`` matches nothing. The host line address of
``L`` is

.. code-block:: text

   dma_req_addr[63:6] = (HOST[r] + (L - BASE[r])) mod 2**58

so the host byte address of handler byte address ``B`` is ``{HOST[r] + (B[31:6] - BASE[r]), B[5:0]}``.
A miss in no valid region makes no DMA request and returns an error refill. The region index of the match
travels with the line. The line is cached as a line of region ``r``, and only an invalidation of region
``r`` removes it, whatever the table holds later.

DMA read channel
----------------

* The top issues one read for each line it refills. ``dma_req_valid``, ``dma_req_addr`` and
  ``dma_req_id`` stay stable from the cycle in which ``dma_req_valid`` rises until the cycle in which
  ``dma_req_ready`` is high with it. A request is never withdrawn, even when its refill is dropped.
* ``dma_req_id`` is {cluster[2:0], slot[1:0]} of the partition's miss slot, so only IDs 0 to 23 are used.
  At most one request is outstanding for each ID, and at most 24 in all. The top does not merge misses
  of different partitions to one line, so every partition that misses a line makes its own request.
* Every request gets exactly two response beats, beat 0 (bytes 0 to 31 of the line) and then beat 1
  (bytes 32 to 63, with ``dma_rsp_last`` high). Byte ``b`` of a beat is ``dma_rsp_data[8*b +: 8]``. The
  two beats of one ID are consecutive. No beat of another ID comes between them, though ``dma_rsp_valid``
  may be low between them. Responses to different IDs may come in any order.
* ``dma_rsp_valid`` and its payload stay stable until ``dma_rsp_ready`` is high with it. The top lowers
  ``dma_rsp_ready`` only while its beat buffer is full, and takes and discards the beats of dropped
  refills like any others.
* A line is in error if either of its beats has ``dma_rsp_error``. Both beats are still sent and taken.
* A response with an ID that has no outstanding request, or with beats out of order, is a protocol
  violation of the fabric, and the block's behaviour is then undefined.
* ``rst_n`` resets the channel on both sides. The DMA fabric must be reset with ``rst_n`` and must not
  return a response to a request issued before that reset.

Partition miss, refill, invalidate and status ports
---------------------------------------------------

Miss and refill
~~~~~~~~~~~~~~~

* A tag miss in a bank allocates one of the partition's four miss slots and raises ``miss_valid`` for
  one cycle with ``miss_slot`` and ``miss_addr``. There is no ready, because the top always accepts.
  Without contention and with a free slot, ``miss_valid`` is high three cycles after the cycle in which
  the bank's tag lookup misses.
  Misses from other units to a line whose slot is still busy are merged as the section Requests that
  meet describes, so one line has at most one busy slot in a partition.
* The top answers every miss with one line on the refill port. A line ends with exactly one transfer that
  has ``refill_last``. A good line is rows 0, 1, 2 and 3 in that order, row 3 with ``refill_last``, and
  ``refill_region`` valid on every row. Row ``k`` holds bytes ``16k`` to ``16k+15`` of the line, word
  ``4k+j`` at ``refill_data[32*j +: 32]``.
* An error or drop transfer has ``refill_error`` or ``refill_drop`` together with ``refill_last``. It
  may follow 0, 1, 2 or 3 good rows of the same line, whose data are then discarded. The line's valid
  bit is never set. ``refill_error`` and ``refill_drop`` are never high together. On such a transfer
  ``refill_row``, ``refill_data`` and ``refill_region`` have no meaning.
* Rows are forwarded to the waiting units as they are written, but a unit answers from a refilled line
  only after its row 3 has arrived good, because the line can still end in error or drop.
* Transfers may have gaps (cycles without ``refill_valid``) inside a line, but the transfers of
  different slots never interleave. Once the first transfer of a line has been sent, only transfers of
  that slot follow on the port until its ``refill_last``.
* The top never sends a transfer for a slot without an outstanding miss, and the partition reuses a slot
  only after its ``refill_last`` transfer.
* The partition accepts a transfer in every cycle. A refill row that meets a read in the same bank takes
  the SRAM first.

Invalidate
~~~~~~~~~~

* ``inval_valid`` is high for one cycle with ``inval_region``. It comes only in a cycle without
  ``refill_valid``, at a line boundary on the refill port, never between the first and the last transfer
  of a line, and never while an earlier command is unanswered.
* On the command the partition clears the valid bit of every bank line of region ``inval_region``,
  every line buffer of that region and every error entry, and it kills the bank-to-line-buffer
  transfers of that region in flight. Units whose entries were cleared fetch again.
* The command also kills every transfer that has not yet delivered a row, whatever its region, since
  its region is not known before its first row. A request in the tag stage in the cycle in which the
  command arrives can hit on a valid bit that clears at the end of that cycle. Its transfer is killed,
  and the unit looks up again.
* A line buffer takes a row only for its unit's current transfer. Rows of an aborted or killed transfer
  that are still on their way are discarded.
* ``inval_done`` is a one-cycle pulse two cycles after the cycle of ``inval_valid`` at the partition's
  pins. The top sees it later, through its spine stages. No fetch request accepted in or after the cycle
  of ``inval_done`` gets data of a line of that region that was cached or in transfer when the command
  came.

Status
~~~~~~

``status_idle`` is high when no miss slot is busy, no line transfer is in flight and no accepted fetch
request waits for its response or for that response to be taken. It is a registered output and is low while the partition is in reset.
It can fall without a new fetch request, because a unit may start a prefetch after it has gone idle.

AXI4-Lite interface
-------------------

Protocol
~~~~~~~~

* The interface follows AXI4-Lite with 12-bit byte addresses and 32-bit data. Address bits [1:0] are
  ignored. Every transfer is sampled on a rising edge of ``axi_clk_out``.
* The write address and write data channels are accepted independently, in either order. The interface
  holds one write and one read. After accepting a write's address and data it accepts no further write
  until ``axi_bvalid`` and ``axi_bready`` have been high together, and after accepting a read address it
  accepts no further read until its read data have been taken.
* The interface passes one access at a time into the core domain. When a read and a write both wait, it
  serves them alternately. A read whose address is accepted after a write's response has been taken sees
  that write's effect.
* Without another access waiting, the response follows the access's last handshake within 8
  ``axi_clk_out`` cycles.
* ``axi_bresp`` and ``axi_rresp`` are OKAY (``2'b00``) or SLVERR (``2'b10``). A read with SLVERR returns
  data 0.
* While the core domain is in reset, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low. The
  section Resets says what happens to an access that a reset interrupts.

Register map
~~~~~~~~~~~~

Offsets are byte addresses. Every register field resets to 0 on ``rst_n`` only, and bits not listed read
0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - offset
     - register
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - [31:0] reads ``32'h5943_0100``
   * - 0x004
     - CTRL
     - RW
     - [0] HPU_ENABLE, asks for the partitions to be powered
   * - 0x008
     - STATUS
     - RO
     - [0] HPU_ON, [1] POWER_BUSY, [2] INVAL_BUSY, [13:8] CLUSTER_IDLE (bit ``8+k`` for ``u_cluster_k``)
   * - 0x00C
     - INVALIDATE
     - WO
     - [3:0] region (a write starts an invalidation of that region, and reads return 0)
   * - 0x100 + 0x20 r
     - REGION_BASE[r]
     - RW
     - [31:6] first handler line of region ``r``
   * - 0x104 + 0x20 r
     - REGION_LIMIT[r]
     - RW
     - [31:6] last handler line of region ``r``, inclusive
   * - 0x108 + 0x20 r
     - REGION_HOST_LO[r]
     - RW
     - [31:6] host byte address bits [31:6]
   * - 0x10C + 0x20 r
     - REGION_HOST_HI[r]
     - RW
     - [31:0] host byte address bits [63:32]
   * - 0x110 + 0x20 r
     - REGION_VALID[r]
     - RW
     - [0] the entry is valid

``r`` runs from 0 to 15, so the region blocks fill 0x100 to 0x2FF.

The STATUS fields read as follows.

* HPU_ON is 1 when the partitions are powered, their clamps open and their resets released.
* POWER_BUSY is 1 while the power sequencer is in neither its off state nor its on state, including
  while it waits for a stale ``hpu_power_ok`` to fall.
* INVAL_BUSY is 1 from the cycle in which the core domain takes an INVALIDATE write, before its response,
  until the invalidation is complete.
* CLUSTER_IDLE bit ``8+k`` is ``status_idle`` of ``u_cluster_k``, up to 3 ``clk`` cycles late, and reads 0
  from at most 3 cycles after that partition is clamped.

Write rules and error responses:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - access
     - outcome
   * - read of any register in the table
     - its value, OKAY (INVALIDATE reads 0)
   * - write of an RW register
     - lanes with ``axi_wstrb`` = 1 are written, the others keep their value, OKAY
   * - write of CTRL or INVALIDATE with ``axi_wstrb[0]`` = 0
     - no change, OKAY (this is checked first)
   * - write of INVALIDATE with ``axi_wstrb[0]`` = 1 while INVAL_BUSY is 0
     - starts an invalidation of region ``axi_wdata[3:0]``, OKAY once INVAL_BUSY is set
   * - write of INVALIDATE with ``axi_wstrb[0]`` = 1 while INVAL_BUSY is 1
     - ignored, SLVERR
   * - write of ID or STATUS
     - ignored, SLVERR
   * - read of an offset outside the table (including 0x114 to 0x11C of every region block, 0x010 to
       0x0FC and 0x300 to 0xFFC)
     - data 0, SLVERR
   * - write of an offset outside the table
     - ignored, SLVERR

Writes to the region table
~~~~~~~~~~~~~~~~~~~~~~~~~~

A table write changes only later region lookups, and the lines already cached stay until the driver
invalidates their region. A lookup made between the write's last handshake and its response may use the
old or the new value. Because each register is written on its own, a lookup between two writes of one entry can see a
mix of old and new fields. To install or move a region, the driver therefore clears REGION_VALID[r],
writes the entry's other registers, sets REGION_VALID[r], writes INVALIDATE with ``r`` and waits for
INVAL_BUSY to read 0. Without the INVALIDATE, a demand fetch that joins a refill whose lookup was made
before the table write takes that refill's outcome, which can be an error.

Invalidation
------------

An invalidation of region ``r`` runs in four steps.

1. The INVALIDATE write sets INVAL_BUSY and then marks every refill of region ``r`` that is outstanding
   as dropped. A refill is outstanding from the start of its region lookup until its last row has
   entered the path to its partition. The data of a dropped line are discarded when they leave the top's
   beat buffer, and the partition gets a drop transfer, so its waiting units fetch again. The same step,
   whatever its region, also drops every outstanding error refill that found no valid region, and every
   lookup that ends without a region while the step runs. These end with a drop transfer instead of
   an error transfer, and their units look up again, since the driver may have installed the region in
   the meantime. A refill in error from the DMA channel is dropped only as a refill of its own region.
2. The command then goes to every partition that is powered and out of reset, behind the rows already
   sent to it.
3. Each of those partitions clears region ``r`` and answers with ``inval_done`` as the section Invalidate
   describes.
4. INVAL_BUSY clears when every partition has answered. A partition that is clamped or in reset counts as
   answered and gets no command. An invalidation while the domain is off completes after step 1.

Without refill traffic ahead of it, an invalidation completes within 64 ``clk`` cycles of its write's
response. DMA responses to dropped refills can still arrive after INVAL_BUSY has cleared, and they are
taken and discarded. Once INVAL_BUSY reads 0, no fetch request accepted afterwards returns data of a line
of region ``r`` that was cached, in transfer or outstanding when the INVALIDATE write was accepted, nor an
error from a region lookup made before that write. A fetch accepted before that point may return either
the old or the new code.

Power sequencing
----------------

VDD_HPU supplies the six partitions and the fetch-port buffers of the top. Everything else is on VDD and
stays on.

Power-up
~~~~~~~~

After ``rst_n`` the domain is off, with HPU_ENABLE = 0, ``hpu_power_req`` = 0, clamps closed, partition
resets asserted and partition clocks stopped. Writing HPU_ENABLE = 1 starts the power-up.

1. ``hpu_power_req`` rises, but only once the synchronized ``hpu_power_ok`` has been seen low since the
   last power-down or since ``rst_n``. A stale high ``hpu_power_ok`` is never taken as a new grant.
   ``hpu_power_req`` rises within 8 ``clk`` cycles of the later of the CTRL write's last handshake and
   that low.
2. The sequencer waits for the synchronized ``hpu_power_ok`` to be high.
3. The partition clocks run with the partition resets asserted for 16 ``clk`` cycles.
4. The clamps open while the resets still hold every partition output at its reset value.
5. The partition resets are released once no refill of a powered-down partition is outstanding and no
   invalidation is in progress. HPU_ON then reads 1.

With nothing outstanding, HPU_ON reads 1 at most 64 ``clk`` cycles after ``hpu_power_ok`` rises. The
response to the CTRL write does not wait for the sequence, so the driver reads STATUS to follow it.

Power-down
~~~~~~~~~~

Writing HPU_ENABLE = 0, or ``hpu_power_ok`` falling while the domain is on or powering up, starts a
power-down. The sequencer closes the clamps, asserts the partition resets, stops the partition clocks and
lowers ``hpu_power_req``, within 16 ``clk`` cycles of the CTRL write's last handshake or of the
synchronized fall. After a fall of ``hpu_power_ok`` the clamps are closed within 4 ``clk`` cycles of the
port's fall. Every outstanding refill of the partitions is dropped, and its DMA response is still taken
and discarded. Fetch requests accepted before the power-down may be answered until the partition resets
take effect, and get no response after.

If HPU_ENABLE is still 1 after a power-down caused by ``hpu_power_ok``, the sequencer powers up again
once it has seen the synchronized ``hpu_power_ok`` low. Writing HPU_ENABLE = 0 during a power-up turns it
into a power-down at once.

Regulator handshake
~~~~~~~~~~~~~~~~~~~

* ``hpu_power_ok`` is asynchronous and passes a two-flop synchronizer. Each level must last at least 3
  ``clk`` cycles to be seen.
* The regulator raises ``hpu_power_ok`` only while ``hpu_power_req`` is high and VDD_HPU is good, and
  lowers it after ``hpu_power_req`` falls.
* When the regulator removes VDD_HPU on its own, it must lower ``hpu_power_ok`` at least 8 ``clk``
  cycles before VDD_HPU leaves its range, so that the clamps are closed in time.
* While the domain is off, the top's fetch outputs are unpowered and undefined in silicon (the core array
  is off with them). In the RTL the partitions are held in reset, so ``fetch_req_ready``,
  ``fetch_rsp_valid`` and ``fetch_rsp_error`` read low, and ``fetch_rsp_data`` has no meaning while
  ``fetch_rsp_valid`` is low.

Test mode
~~~~~~~~~

With ``test_mode`` = 1 the clamps are open, the partition clocks run, ``hpu_power_req`` is high and the
partition resets follow ``rst_n`` directly. Functional operation requires ``test_mode`` = 0 and
``scan_en`` = 0.

Resets
------

Both reset inputs are asserted asynchronously, pass a two-flop synchronizer and then act as synchronous
resets. The partition reset comes from the power sequencer.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - reset
     - minimum length
     - effect when applied alone
   * - ``rst_n``
     - 32 ``clk`` cycles
     - Resets the core domain (registers, region table, cache state, refill engine, invalidation and power
       sequencers) and the DMA channel. The power sequencer goes to its off state at once, so the
       partitions are clamped and reset and ``hpu_power_req`` falls. Sets the phase of ``axi_clk_out``.
       The AXI4-Lite interface is not reset.
   * - ``rst_axi_n``
     - 8 ``axi_clk_out`` cycles
     - Resets the AXI4-Lite interface and the AXI side of the transfer into the core domain. The
       configuration, the cache, the power state and an invalidation in progress are untouched.
   * - partition reset
     - 16 ``clk`` cycles
     - Resets one partition's fetch units, banks (valid bits), miss unit and outputs other than
       ``fetch_rsp_data``. Only the power
       sequencer asserts it, on every power-down and after ``rst_n``.

The minimum lengths cover the synchronizers, the register stages that carry the resets across the die,
the handshake between ``axi_clk`` and ``core_clk`` and the pipelines that must be cleared.

The clock divider has no reset of its own. It takes its phase from the first ``clk`` edge at which the
synchronized ``rst_n`` is seen low after being high, so a four-state simulation must hold ``rst_n`` high
for at least one rising ``clk`` edge before its first assertion, or ``axi_clk_out`` stays unknown. In
silicon the divider starts in either state and runs from the first clock edge.

Ports during and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No port accepts a transfer while the logic behind it is in reset. The core domain's ready and valid
  outputs are low from at most 8 ``clk`` cycles after ``rst_n`` falls, and the AXI4-Lite interface's
  from at most 4 ``axi_clk_out`` cycles after ``rst_axi_n`` falls, until the domain leaves reset.
* The core domain leaves reset at most 8 ``clk`` cycles after ``rst_n`` rises, and the AXI4-Lite
  interface at most 4 ``axi_clk_out`` cycles after ``rst_axi_n`` rises. A transfer presented in the first
  cycle after that is accepted in that cycle.
* During ``rst_n``, ``dma_req_valid``, ``dma_rsp_ready``, ``hpu_power_req`` (unless ``test_mode`` is 1),
  ``fetch_req_ready``, ``fetch_rsp_valid`` and the AXI4-Lite ready outputs are low. Fetch requests and DMA
  requests issued before the reset get no response.
* During ``rst_axi_n``, every AXI4-Lite ready and valid output is low.

AXI4-Lite accesses and the two resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access is in progress from its first handshake on any channel until its response has been taken.

* ``rst_n`` alone: every access in progress whose response has not been presented when the core domain
  enters reset is completed with SLVERR (read data 0), and it leaves no effect in the registers. A
  response already presented stays as it is until it is taken, and its effect is cleared by the reset.
  A read, or a write whose address and data have both been accepted, gets its SLVERR response without
  waiting for the reset to end. A write with only one of its channels accepted takes the other once the
  core domain has left reset and then gets SLVERR. The core domain enters reset at most 8 ``clk`` cycles
  after ``rst_n`` falls, so a response presented in that window may still be the normal one.
* ``rst_axi_n`` alone: an access in progress gets no response, and the master must be reset with it. A
  write whose address and data were both accepted before ``rst_axi_n`` fell may or may not take effect.
  If it does, it acts in full. An INVALIDATE written in this way runs to completion and sets INVAL_BUSY
  as usual, so a write of INVALIDATE in the first cycle after the reset can get SLVERR. The driver
  reads the register back, or STATUS for INVALIDATE, to learn the outcome.
* Both together: the interface gives no response, and every register returns to its reset value.

Scan
----

The block has 16 scan chains. Chain ``k`` enters at ``scan_in[k]``, runs through chain ``k`` of every
partition from ``u_cluster_0`` to ``u_cluster_5`` and then through the top's own segment ``k``, and
leaves at ``scan_out[k]``. Shift uses ``clk`` at 10 ns with ``test_mode`` = 1 and ``scan_en`` = 1. The
chains are stitched in the layout, so in the RTL ``scan_out`` is low at both levels. Chain lengths are
given in the integration notes once the layout exists. Outside scan shift ``scan_in`` is ignored and the
value of ``scan_out`` has no meaning.

Port timing
-----------

The top's ports are timed against these external delays (the part of the clock period used outside
the block). Minimum delays are 0 ps. The inputs are driven by a ``BUFx4_ASAP7_75t_R`` and each output
drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - ports
     - clock
     - input delay
     - output delay
   * - ``fetch_*``
     - ``core_clk``
     - 330 ps
     - 330 ps
   * - ``dma_*``
     - ``core_clk``
     - 420 ps
     - 420 ps
   * - ``axi_*``
     - ``axi_clk_out``
     - 750 ps
     - 750 ps

``hpu_power_ok``, ``rst_n`` and ``rst_axi_n`` are asynchronous, and ``test_mode`` is static. The
partition's port budgets are derived in the design plan, section Timing budgets.

Error cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - demand miss in no valid region
     - No DMA request is made. The partition gets an error refill, and the demand gets
       ``fetch_rsp_error``.
   * - DMA error on either beat
     - The line is not cached. The partition gets an error refill after any rows already sent, and a
       demand whose entry waits for the line gets ``fetch_rsp_error``.
   * - prefetch past a region's end
     - No DMA request is made for a line outside every region. The entry takes an error flag and nothing
       is reported. A later demand fetch of that line fetches it again and reports an error only if its
       own refill fails.
   * - DMA error on a dropped line
     - The drop wins. The partition gets a drop transfer, and its units fetch again.
   * - AXI4-Lite errors
     - The table of write rules and error responses lists them.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - two units of one partition miss the same line
     - The second joins the first's miss slot only while no transfer of that slot has reached the
       partition's refill input, counting the cycle of its slot search. One miss, one DMA request, and
       both take the line's rows as they are written.
   * - a unit asks for a line whose refill has already begun (a transfer of its slot has reached the
       partition, in this cycle or earlier)
     - It does not join. It waits until the slot's ``refill_last`` and then looks up the tag again, which
       hits (no new DMA request). If the refill ended in error or was dropped, the lookup misses and
       starts a refill of its own.
   * - units of different partitions miss the same line
     - Each partition makes its own miss and DMA request. The order of the requests and responses is
       free.
   * - a refill row and a read in one bank
     - The refill row takes the SRAM, and the read of the other way waits a cycle. A read never returns
       data of the line being filled.
   * - a miss whose victim way is still being read by a line transfer
     - The allocation waits until that transfer ends.
   * - a miss to a set whose two ways are both reserved
     - It waits until one of the two refills ends.
   * - a demand and the unit's own prefetch
     - The demand aborts the prefetch in flight, unless both are for the same line. Rows of the aborted
       prefetch still in the crossbar are discarded and never reach the demand's line buffer.
   * - INVALIDATE of region ``r`` against outstanding refills of ``r``
     - They are dropped, including lines whose beats are in the top's beat buffer. Rows that have already
       entered the path to a partition arrive before the command and are then cleared by it.
   * - INVALIDATE against refills whose region lookup comes after the drop step
     - They are not dropped, since they read host memory after the write.
   * - INVALIDATE against an error refill of a miss in no valid region
     - It is dropped, whatever region the command names, and its units look up again.
   * - ``inval_valid`` and a bank tag lookup in the same cycle
     - The transfer that the lookup starts is killed, whatever its region, and the unit looks up
       again. No line of the command's region reaches a line buffer after ``inval_done``.
   * - INVALIDATE against fetches in flight
     - A fetch accepted before INVAL_BUSY clears may return the old or the new code.
   * - a register write to a region in use
     - Cached lines stay until INVALIDATE. A lookup made between the write's last handshake and its
       response may use the old or the new value.
   * - INVALIDATE while INVAL_BUSY is 1
     - Ignored with SLVERR.
   * - INVALIDATE and a write of HPU_ENABLE close together
     - Each proceeds by its own rules. A partition powered down during the invalidation counts as
       answered. A power-up releases the partition resets only after the invalidation completes.
   * - INVALIDATE while the domain is off or powering up
     - The clamped or reset partitions count as answered and get no command. The invalidation completes
       after the drop step, and the partitions come up with every line invalid.
   * - a read and a write of the AXI4-Lite interface at once
     - They are served alternately. The read returns the old or the new value.
   * - ``rst_n`` alone during an AXI4-Lite access
     - Completed with SLVERR, as the section Resets says.
   * - a power-down with fetches and refills in flight
     - Fetches may be answered until the partition resets take effect, and get no response after.
       Refills are dropped, their DMA responses taken and discarded, and the
       next power-up waits for them.
   * - misses of several partitions in one cycle
     - All are accepted. The order of their DMA requests is free.
