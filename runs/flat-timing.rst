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
