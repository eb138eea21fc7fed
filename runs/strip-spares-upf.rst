Spare cells of the fetch-buffer strip in the top's UPF
======================================================

The top's layout places 22 of its 44 spare groups (``spare_g22`` to ``spare_g43``) in the fetch-buffer
strip. They join the strip's fence and take its VDD_HPU rails, so 220 spare cells and 44 tie cells are
on the switched supply. The UPF named only the partitions and the fetch-port buffers in PD_HPU, which put
these 264 cells in PD_TOP on VDD. The project's UPF check of the final layout still passed, because it
gave a spare cell in a fence the domain of the fence's named cells, a rule that the UPF does not carry.
A UPF-driven check at chip level would have reported 264 always-on cells on the switched rail.

Fix
---

- upf/yamuna_ic.upf names the 264 cells in PD_HPU, group by group.
- The UPF check (flow/common/power_intent.tcl) takes every cell's domain from the UPF alone. The grid
  stage reads the same UPF before placement adds the spares, so there an element named ``spare_*`` may
  match nothing yet. The final check has no such allowance.
- ``make power-intent-fault`` has a second copy of the UPF, without ``spare_g30_flop``, which must fail on
  that cell.
- The power-off simulation takes the top's switched cells from the UPF. The strip's 22 spare flops lose
  their state with the supply, as the fetch-port buffers' outputs do, and the south strip's 22 spare
  flops count as always-on registers. The partitions' 48 spare flops stay out of the partition's count,
  since no scan chain reaches them to flush them with the supply off.

The strip's fill step moves every cell of the strip onto VDD_HPU. On the routed top it moved 10,212 cells:
the fetch-port buffers, the 22 spare groups, taps, decaps and fill. The UPF check compares every logic
cell of the final DEF with its domain, so any other logic cell on the switched rail would show as a
mismatch. None did.

Runs
----

``make power-intent-check power-intent-fault`` on the routed top of release 1.4 (checks-14)::

    PD_TOP: 37680 cells on VDD and VSS, 0 supply pins elsewhere
    PD_HPU: 1878 cells on VDD_HPU and VSS, 0 supply pins elsewhere
    POWER INTENT PASS every logic cell of build/yamuna_ic/6_final.def is on its domain's supply in upf/yamuna_ic.upf
    MISMATCH u_fetch_out_buffer_3.g_bit\[0\].u_buffer/VDD on VDD_HPU, PD_TOP has VDD
    FAULT PASS the power intent check failed on the cells of u_fetch_out_buffer_3
    MISMATCH spare_g30_flop/VDD on VDD_HPU, PD_TOP has VDD
    FAULT PASS the power intent check failed on the cells of spare_g30_flop

PD_HPU holds the six partitions, 1,608 fetch-port buffers and the 264 spare and tie cells.

The power-off simulation on the routed netlists (checks-14)::

    HOOKS netlist: partition 12955 registers (12955 bits), 8 SRAMs, 10 outputs; top 9438 always-on
      registers (9438 bits), 1608 fetch-port buffers, 22 switched spare flops, 282 clamps; 48 partition
      spare flops left out
    CHECKS 14274 fetch responses checked, 3 domain drops, 8673 always-on registers, 46293390 register checks
    BENCH PASS

The 8,673 always-on registers include the south strip's 22 spare flops, and 1,630 outputs of the top
(1,608 fetch-port buffers and the strip's 22 spare flops) are forced unknown while VDD_HPU is off.

Not checked
-----------

The UPF check reads the flow's own UPF reader and compares supply pins. No power-aware LVS or
simulation from the UPF was run, since the machine has none.
