# MUTANT PROOFS
# A survivor of the sign-off command's mutants check is applied by hand to a copy of the RTL (NAME.patch under
# tests/cases/mutants) and proved equal to the RTL at the ports of the unit that holds it, the partition, the
# top's refill engine or the top. Equal ports there make the level's ports equal too. Both designs start from
# zeros and take any inputs, as in the sign-off command's own proofs. The SRAMs are cut out: their input pins
# are compared, and their read data are free inputs that both designs share, which only widens what is proved.
# A survivor whose change needs a condition is proved instead by showing that the RTL never reaches that
# condition (NAME.sv, a module that raises bad on it from inner signals of the unit).
MUTANT_BUILD := build/mutants
MUTANT_PATCHES := $(basename $(notdir $(wildcard tests/cases/mutants/*.patch)))
MUTANT_NAMES := $(filter-out yamuna_ic_%,$(MUTANT_PATCHES))
MUTANT_TOP_NAMES := $(filter yamuna_ic_%,$(MUTANT_PATCHES))
MUTANT_WATCHES := $(basename $(notdir $(wildcard tests/cases/mutants/*.sv)))
MUTANT_BOXES := tb/macros/fakeram_256x128.v tb/macros/fakeram_32x46.v

# A case is named after its unit: cluster_NAME, refill_engine_NAME or yamuna_ic_NAME (see PARTITIONS CUT OUT)
MUTANT_UNITS := cluster refill_engine
MUTANT_FILES_cluster = $(CLUSTER_RTL)
MUTANT_FILES_refill_engine := rtl/top/entry_arbiter.sv rtl/top/beat_fifo.sv rtl/top/spine_sender.sv \
    rtl/top/refill_engine.sv
mutant_unit = $(firstword $(foreach unit,$(MUTANT_UNITS),$(if $(filter $(unit)_%,$(1)),$(unit))))

# Reads one design into the stash under a name: $(1) folder that holds its rtl/, $(2) name, $(3) unit
define mutant_design
read_verilog -lib $(MUTANT_BOXES)
read_slang --top $(3) $(addprefix $(1)/,$(MUTANT_FILES_$(3)))
hierarchy -top $(3)
proc
flatten
expose -evert t:fakeram_256x128 t:fakeram_32x46
memory_map
opt_clean
rename $(3) $(2)
design -stash $(2)
endef

# Maps the design to an AIGER file with every register at 0: $(1) path without its extension
define mutant_aiger
opt -fast
techmap
opt -fast
setundef -zero
setundef -init -zero
dffunmap
aigmap
opt_clean
write_aiger -map $(1).map $(1).aig
endef

# The miter of the RTL and one mutant: $(1) case
define mutant_miter
$(call mutant_design,.,original,$(call mutant_unit,$(1)))
$(call mutant_design,$(MUTANT_BUILD)/$(1),mutant,$(call mutant_unit,$(1)))
design -copy-from original -as original original
design -copy-from mutant -as mutant mutant
miter -equiv -flatten original mutant miter
hierarchy -top miter
$(call mutant_aiger,$(MUTANT_BUILD)/$(1)/miter)
endef

# The condition of a watch, as an AIGER file with its one output bad: $(1) case, $(2) unit
MUTANT_SIGNALS_refill_engine_top_3 := fifo_valid head_id line_free line_set_bad
MUTANT_SIGNALS_refill_engine_top_2 := spine_target spine_inval

define mutant_watch
read_slang --top $(2) $(MUTANT_FILES_$(2))
hierarchy -top $(2)
proc
flatten
expose $(addprefix w:,$(MUTANT_SIGNALS_$(1)))
read_verilog -sv tests/cases/mutants/$(1).sv
hierarchy -top $(1)_watch
flatten
memory_map
$(call mutant_aiger,$(MUTANT_BUILD)/$(1)/watch)
endef

$(MUTANT_BUILD)/%/rtl/copied: tests/cases/mutants/%.patch $(TOP_RTL)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl/. $(@D)
	patch -s -d $(MUTANT_BUILD)/$* -p1 < $<
	@touch $@

$(MUTANT_BUILD)/%/miter.aig: $(MUTANT_BUILD)/%/rtl/copied tests/mutants/mutants.mk
	$(file > $(MUTANT_BUILD)/$*/miter.ys,$(call mutant_miter,$*))
	yosys -q -l $(MUTANT_BUILD)/$*/miter.log $(MUTANT_BUILD)/$*/miter.ys > /dev/null 2>&1

# The whole recipe is expanded before its first line runs, so the folder is made during that expansion.
$(MUTANT_BUILD)/%/watch.aig: tests/cases/mutants/%.sv $(MUTANT_FILES_refill_engine) tests/mutants/mutants.mk
	$(shell mkdir -p $(@D))$(file > $(MUTANT_BUILD)/$*/watch.ys,$(call mutant_watch,$*,$(call mutant_unit,$*)))
	yosys -q -l $(MUTANT_BUILD)/$*/watch.log $(MUTANT_BUILD)/$*/watch.ys > /dev/null 2>&1

# Signal correspondence over two frames first, since a mutant that survives differs only in states that a
# single frame of induction cannot exclude; the proof then ends in induction.
$(addprefix mutant-proof-,$(MUTANT_NAMES)): mutant-proof-%: $(MUTANT_BUILD)/%/miter.aig
	@start=$$(date +%s); \
	yosys-abc -c 'read_aiger $<; strash; &get; &scorr -F 2; &put; print_stats; dprove' > $(MUTANT_BUILD)/$*/proof.log 2>&1; \
	echo "$* $$(( $$(date +%s) - start )) s" >> $(MUTANT_BUILD)/times.txt
	@tail -3 $(MUTANT_BUILD)/$*/proof.log
	@grep -q '^Networks are equivalent' $(MUTANT_BUILD)/$*/proof.log

$(addprefix mutant-proof-,$(MUTANT_WATCHES)): mutant-proof-%: $(MUTANT_BUILD)/%/watch.aig
	@start=$$(date +%s); \
	yosys-abc -c 'read_aiger $<; strash; &get; &lcorr; &scl; &put; print_stats; pdr' > $(MUTANT_BUILD)/$*/proof.log 2>&1; \
	echo "$* $$(( $$(date +%s) - start )) s" >> $(MUTANT_BUILD)/times.txt
	@tail -3 $(MUTANT_BUILD)/$*/proof.log
	@grep -q '^Property proved' $(MUTANT_BUILD)/$*/proof.log

# PARTITIONS CUT OUT
# A top survivor that reaches the partitions only at refill_drop while refill_valid is low is proved in two
# steps. The first shows that the partition ignores refill_drop then: the partition behind a gate that passes
# refill_drop only with refill_valid (GATE_DROP 1 in tests/cases/mutants/shells) equals the partition with the
# gate open. The second compares the top with the mutant and the top with the RTL, each with its partitions cut
# out behind the gate: every partition pin is compared as the gate drives it, and the partitions' outputs are
# free inputs that both designs share. Since the gated partition behaves as the partition itself, the two
# steps make the whole top, partitions included, equal at its ports. The AXI4-Lite slave and the two reset
# synchronizers, which hold every register on another clock than clk, and the kit's cells are cut out in the
# same way.
MUTANT_SHELL := tests/cases/mutants/shells/cluster_drop_gate.sv
MUTANT_KIT_CELLS = $(addprefix $(TOP_KIT_LIB)/,asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib)
MUTANT_GATE_BUILD := $(MUTANT_BUILD)/cluster_drop_gate
MUTANT_TOP_BOXES := --blackboxed-module cluster --blackboxed-module axil_slave --blackboxed-module reset_sync

# The partition behind the gate under a name: $(1) name, $(2) GATE_DROP
define mutant_gated_partition
read_verilog -lib $(MUTANT_BOXES)
read_slang --top cluster_drop_gate -G GATE_DROP=$(2) $(CLUSTER_RTL) $(MUTANT_SHELL)
hierarchy -top cluster_drop_gate
proc
flatten
expose -evert t:fakeram_256x128 t:fakeram_32x46
memory_map
opt_clean
rename cluster_drop_gate $(1)
design -stash $(1)
endef

define mutant_gate_miter
$(call mutant_gated_partition,open,0)
$(call mutant_gated_partition,gated,1)
design -copy-from open -as open open
design -copy-from gated -as gated gated
miter -equiv -flatten open gated miter
hierarchy -top miter
$(call mutant_aiger,$(MUTANT_GATE_BUILD)/miter)
endef

# The top with its partitions cut out behind the gate: $(1) folder that holds its rtl/, $(2) name, $(3) GATE_DROP.
# The cut-out partition's instances carry its parameter and two of its loop variables, which the gate's
# module does not take.
define mutant_top_design
read_verilog -lib $(MUTANT_BOXES)
read_liberty -lib $(MUTANT_KIT_CELLS)
read_slang --top yamuna_ic $(MUTANT_TOP_BOXES) $(addprefix $(1)/,$(TOP_RTL))
read_slang --top cluster_drop_gate -G GATE_DROP=$(3) --blackboxed-module cluster $(addprefix $(1)/,$(CLUSTER_RTL)) $(MUTANT_SHELL)
chtype -map cluster cluster_drop_gate yamuna_ic/t:cluster
setparam -unset LINE_BUFFER_ENTRIES -unset u -unset b yamuna_ic/t:cluster_drop_gate
hierarchy -top yamuna_ic
proc
flatten
expose -evert t:cluster t:axil_slave t:reset_sync t:*_ASAP7_75t_R
memory_map
opt_clean
rename yamuna_ic $(2)
design -stash $(2)
endef

# The miter of the top's RTL and one mutant: $(1) case, $(2) GATE_DROP, $(3) path without its extension
define mutant_top_miter
$(call mutant_top_design,.,original,$(2))
$(call mutant_top_design,$(MUTANT_BUILD)/$(1),mutant,$(2))
design -copy-from original -as original original
design -copy-from mutant -as mutant mutant
miter -equiv -flatten original mutant miter
hierarchy -top miter
$(call mutant_aiger,$(3))
endef

$(MUTANT_GATE_BUILD)/miter.aig: $(MUTANT_SHELL) $(CLUSTER_RTL) tests/mutants/mutants.mk
	$(shell mkdir -p $(@D))$(file > $(@D)/miter.ys,$(mutant_gate_miter))
	yosys -q -l $(@D)/miter.log $(@D)/miter.ys > /dev/null 2>&1

$(MUTANT_BUILD)/yamuna_ic_%/miter.aig: $(MUTANT_BUILD)/yamuna_ic_%/rtl/copied $(MUTANT_SHELL) tests/mutants/mutants.mk
	$(file > $(@D)/miter.ys,$(call mutant_top_miter,yamuna_ic_$*,1,$(@D)/miter))
	yosys -q -l $(@D)/miter.log $(@D)/miter.ys > /dev/null 2>&1

$(MUTANT_BUILD)/yamuna_ic_%/open/miter.aig: $(MUTANT_BUILD)/yamuna_ic_%/rtl/copied $(MUTANT_SHELL) tests/mutants/mutants.mk
	$(shell mkdir -p $(@D))$(file > $(@D)/miter.ys,$(call mutant_top_miter,yamuna_ic_$*,0,$(@D)/miter))
	yosys -q -l $(@D)/miter.log $(@D)/miter.ys > /dev/null 2>&1

# Signal correspondence with a higher conflict limit than its default of 100, under which it merged none of
# the partition's registers. Where it merges every register, the miter is left without latches, and the proof
# ends in a combinational check whose verdict is UNSATISFIABLE.
MUTANT_CORRESPONDENCE := strash; &get; &scorr -C 10000; &put; print_stats; dprove

mutant-proof-cluster_drop_gate: $(MUTANT_GATE_BUILD)/miter.aig
	@start=$$(date +%s); \
	yosys-abc -c 'read_aiger $<; $(MUTANT_CORRESPONDENCE)' > $(MUTANT_GATE_BUILD)/proof.log 2>&1; \
	echo "cluster_drop_gate $$(( $$(date +%s) - start )) s" >> $(MUTANT_BUILD)/times.txt
	@tail -3 $(MUTANT_GATE_BUILD)/proof.log
	@grep -q -E '^(Networks are equivalent|UNSATISFIABLE)' $(MUTANT_GATE_BUILD)/proof.log

$(addprefix mutant-proof-,$(MUTANT_TOP_NAMES)): mutant-proof-%: $(MUTANT_BUILD)/%/miter.aig mutant-proof-cluster_drop_gate
	@start=$$(date +%s); \
	yosys-abc -c 'read_aiger $<; $(MUTANT_CORRESPONDENCE)' > $(MUTANT_BUILD)/$*/proof.log 2>&1; \
	echo "$* $$(( $$(date +%s) - start )) s" >> $(MUTANT_BUILD)/times.txt
	@tail -3 $(MUTANT_BUILD)/$*/proof.log
	@grep -q '^Networks are equivalent' $(MUTANT_BUILD)/$*/proof.log

# With the gate open the mutant's refill_drop reaches the partition pins, so the same miter must fail.
$(addprefix mutant-proof-,$(addsuffix -fault,$(MUTANT_TOP_NAMES))): mutant-proof-%-fault: $(MUTANT_BUILD)/%/open/miter.aig
	yosys-abc -c 'read_aiger $<; strash; &get; &scorr; &put; print_stats; bmc3 -T 600' \
	    > $(MUTANT_BUILD)/$*/open/bmc.log 2>&1
	@if grep -q 'was asserted in frame' $(MUTANT_BUILD)/$*/open/bmc.log; then \
	    grep 'was asserted in frame' $(MUTANT_BUILD)/$*/open/bmc.log; \
	    echo "FAULT PASS the miter with the gate open failed"; \
	else \
	    tail -3 $(MUTANT_BUILD)/$*/open/bmc.log; echo "FAULT FAIL the miter with the gate open did not fail"; exit 1; \
	fi

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_NAMES) $(MUTANT_WATCHES) $(MUTANT_TOP_NAMES))

.PRECIOUS: $(MUTANT_BUILD)/%/rtl/copied $(MUTANT_BUILD)/%/miter.aig $(MUTANT_BUILD)/%/watch.aig \
    $(MUTANT_BUILD)/%/open/miter.aig
.PHONY: mutant-proofs mutant-proof-cluster_drop_gate \
    $(addprefix mutant-proof-,$(MUTANT_NAMES) $(MUTANT_WATCHES) $(MUTANT_TOP_NAMES)) \
    $(addprefix mutant-proof-,$(addsuffix -fault,$(MUTANT_TOP_NAMES)))
