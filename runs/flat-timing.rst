Flat timing
===========

The flat timing script times the routed top with the partition's routed netlist and extracted wires in
each of its six instances, in every mode at the slow and fast corners. On top-route-8 it failed with
setup -27.1 ps (slow, ``func``, fetch inputs into ``u_cluster_5``) and hold -19.9 ps (fast, ``func``, at
``scan_out[1]``), while sign-off of the same layout passed with +8.6 and +0.8 ps.

Cause
-----

Two differences between the flat session and sign-off's, both in the port budgets and not in the paths:

- The port delays count from the register nearest the mean clock arrival. Sign-off times the top with
  the partitions as macros and leaves them out of that mean, so its reference is one of the top's own
  registers (``u_region_table.host_high[14][9]`` on top-route-8). In the flat session the partitions'
  registers are registers of the netlist, 66,588 of them against the top's 8,651, and the reference moved
  to a partition register about 70 ps later (724.5 ps against the top's mean of 650.1 ps at the slow
  corner). Every input budget lost that much, and every output hold check gained it.
- The script runs in the layout tool, which times a maximum output delay against its reference
  register's early arrival, where sign-off takes the late one (tools/README.rst). The fetch outputs read
  up to 12.9 ps short once the first difference was removed.

Change
------

The script now sets each port delay that counts from a register against the register that sign-off's
rule picks among the top's own: the one nearest their mean arrival at the corner of the session. It
writes that register into each report and prints both means. Each maximum output delay is then set
again less its reference register's spread between late and early arrival, as the top's flow does.

The port budgets themselves are unchanged. The integration notes state which registers they count from.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - flat timing, worst case of every mode
     - setup, slow
     - hold, fast
     - layout
   * - mean over every register as the port reference
     - -27.1 ps
     - -19.9 ps
     - top-route-8
   * - the top's own registers as the reference
     - -12.9 ps (fetch outputs)
     - +6.6 ps
     - top-route-8
   * - and output delays corrected for the layout tool
     - +5.9 ps
     - +6.6 ps
     - top-route-8
   * - mean over every register as the port reference
     - -21.3 ps (fetch inputs into ``u_cluster_0``)
     - -25.1 ps (``scan_out[0]``)
     - top-route-9
   * - the top's own registers, output delays corrected
     - +4.2 ps
     - +11.1 ps
     - top-route-9

On top-route-9 the mean clock arrival at the partitions' registers is 669.3 ps at the slow corner and
364.8 ps at the fast one, against 643.1 ps and 335.6 ps at the top's own. Scan shift reads +771.2 ps of
setup and +17.8 ps of hold at the slow corner and +11.1 ps of hold at the fast one. The sign-off run of
the same layout, yamuna-ic-full-7, gave setup +2.4 ps and hold +9.3 ps.

Open
----

The fetch ports' budgets hold against the top's own registers. Should the chip's clock tree be balanced to
the mean over every register of the block instead, the fetch inputs and the scan outputs would miss by
the figures of the first row for top-route-9. The integration notes say which register the budgets count
from.

Fetch budgets from the mean over every register
-----------------------------------------------

On the released layouts (yamuna-ic-outline-2, 063a716) the fetch budgets were measured again against the
mean over every register of the block, the top's 8,651 and the partitions' 66,588 (run
flat-timing-block). ``FETCH_REFERENCE=block`` keeps, for a delay on fetch ports alone, the register that
the reference rule picks over all of them. Every other port still counts from the top's reference, and the
output delays are corrected as before. The functional modes were timed both ways at commit 44fbd53, in
sessions of two threads, two at a time, about 30 s each. ``make flat-timing-block`` gave the same figures
again with four threads in 73 s, and failed on the negative setup. ``func_hpu_off`` gives the same figures as
``func``. ``scan_shift`` was not timed again, since its delays hold the fetch ports together with other
ports and the setting leaves them unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - flat timing, ``func``
     - top's own registers (sign-off)
     - every register of the block
     - change
   * - reference, mean of early and late arrival, slow
     - 653.2 ps (mean of the top's registers)
     - 682.7 ps, a fetch unit register of ``u_cluster_0``
     - 29.5 ps later
   * - the same, fast
     - 342.7 ps
     - 374.9 ps, in ``u_cluster_4``
     - 32.2 ps later
   * - setup, slow
     - +10.6 ps, fetch inputs of ``u_cluster_4``
     - -24.4 ps, the same (TNS -4,304.8 ps)
     - -35.0 ps
   * - hold, fast
     - +9.4 ps, an AXI4-Lite register
     - +9.4 ps, the same
     - none
   * - fetch ports alone, hold, fast
     - +14.5 ps, inputs of ``u_cluster_0``
     - +24.5 ps, outputs of ``u_cluster_2``
     - +10.0 ps

Worst setup of each partition's fetch inputs at the slow corner, from the table that each report now
holds:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - reference
     - ``u_cluster_0``
     - ``u_cluster_1``
     - ``u_cluster_2``
     - ``u_cluster_3``
     - ``u_cluster_4``
     - ``u_cluster_5``
   * - top's own registers
     - +21.6
     - +40.7
     - +27.1
     - +39.4
     - +10.6
     - +11.2
   * - every register of the block
     - -13.5
     - +5.6
     - -8.0
     - +4.3
     - -24.4
     - -23.9

Against the mean over every register, the fetch inputs of four partitions miss setup, worst at
``fetch_rsp_ready[19]`` into ``u_cluster_4``, where the input delay counts from the reference's late
arrival of 733.6 ps and the capturing register's early arrival is 617.2 ps. The setup of the fetch
outputs rises by 43 to 59 ps, and by 95.8 ps in ``u_cluster_0``, because the block's reference register stands in ``u_cluster_0`` and the timer returns
60.7 ps of pessimism on the clock path that it shares with the launching registers there. The figure
against the top's registers is the one that sign-off counts, and it holds. The other figure applies only
if the chip balances its clock to the mean over every register, and the integration notes give the
arrival at each partition's fetch-port registers for a reference of each partition instead.

The scan outputs and other ports were left on the top's reference in this run, so the -25.1 ps of hold
at ``scan_out[0]`` that top-route-9 read with every port on the block's mean was not measured again.
