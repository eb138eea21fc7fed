Four-state reset and power-off simulations
==========================================

The reset simulation (``make reset-sim``) holds every input idle, applies the resets at their minimum
lengths and fails on any control output of either level that is unknown after reset. Its first run on the
RTL (commit 3366ec1) failed:

::

    RESET ERROR 20850 top in reset: fetch_rsp_error unknown (xxxxxxxxxxxxxxxxxxxxxxxx)

``fetch_rsp_error`` was not gated by the partition reset, unlike ``fetch_req_ready`` and
``fetch_rsp_valid``, and the partition clocks stop after ``rst_n``, so the partition's synchronous reset
never reached it. Commit f21e9fb gates it.

After the partition reset was registered inside the partition (see the partition placement record), the
simulation failed again with ``fetch_req_ready`` and ``fetch_rsp_error`` unknown: the flush clock that
should carry the reset into the partitions followed its own unknown state before the first reset. Since
commit d169163 the partition clocks run in the first three cycles of every core reset, and the run reads:

::

    RESET NOTE 220693 top powered up, STATUS 00003f01
    RESET PASS

The simulation also showed that the clock divider, which has no reset, stays unknown if ``rst_n`` is low
from time zero. The interface specification now states that a four-state simulation must see ``rst_n``
high at one clock edge before its first assertion.

The power-off bench drops VDD_HPU mid-workload by forcing the partition outputs unknown, installs a
region, powers up and runs handlers again; it passed on the RTL of commit f2c25af with 3,705 responses
checked and no unknown at a south-edge output or an always-on register. Both benches were seen to fail on
a bad input: a copy of the AXI4-Lite slave without the reset of ``axi_bvalid``, and a bypassed clamp.

Not run: either simulation on the routed netlists. Both have since run there, the power-off bench with
the domain's state lost while it is off (run power-off-simulation).
