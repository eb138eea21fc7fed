# MUTANT PROOFS
# A survivor of the sign-off command's mutants check is applied by hand to a copy of the RTL (NAME.patch under
# tests/cases/mutants) and proved equal to the RTL at the ports of the unit that holds it, the partition or the
# top's refill engine. Equal ports there make the level's ports equal too. Both designs start from zeros and
# take any inputs, as in the sign-off command's own proofs. The SRAMs are cut out: their input pins are
# compared, and their read data are free inputs that both designs share, which only widens what is proved.
# A survivor whose change needs a condition is proved instead by showing that the RTL never reaches that
# condition (NAME.sv, a module that raises bad on it from inner signals of the unit).
MUTANT_BUILD := build/mutants
MUTANT_NAMES := $(basename $(notdir $(wildcard tests/cases/mutants/*.patch)))
MUTANT_WATCHES := $(basename $(notdir $(wildcard tests/cases/mutants/*.sv)))
MUTANT_BOXES := tb/macros/fakeram_256x128.v tb/macros/fakeram_32x46.v

# A case is named after its unit: cluster_NAME or refill_engine_NAME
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

$(MUTANT_BUILD)/%/rtl/copied: tests/cases/mutants/%.patch $(CLUSTER_RTL)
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

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_NAMES) $(MUTANT_WATCHES))

.PRECIOUS: $(MUTANT_BUILD)/%/rtl/copied $(MUTANT_BUILD)/%/miter.aig $(MUTANT_BUILD)/%/watch.aig
.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_NAMES) $(MUTANT_WATCHES))
