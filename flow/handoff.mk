# LEVELS
HANDOFF_LEVELS := cluster yamuna_ic
LEVEL_BUILD_cluster := $(CLUSTER_BUILD)
LEVEL_BUILD_yamuna_ic := $(TOP_BUILD)

# SUPPLY PINS AGAINST THE UPF
# Each level's final layout is read with its UPF, and every logic cell and block must be on the primary nets
# of the domain that holds it.
POWER_INTENT_UPF_cluster := upf/cluster.upf
POWER_INTENT_UPF_yamuna_ic := $(TOP_UPF)
POWER_INTENT_LEFS_cluster := $(CLUSTER_PLATFORM)/lef/fakeram_256x128.lef $(CLUSTER_PLATFORM)/lef/fakeram_32x46.lef
POWER_INTENT_LEFS_yamuna_ic := $(TOP_CLUSTER_LEF)

# Checks a level's final layout against a UPF: $(1) level, $(2) UPF, $(3) log
power_intent_check = env FLOW_HOME=$(FLOW_HOME) FLOW_COMMON=flow/common BLOCK_LEFS="$(POWER_INTENT_LEFS_$(1))" \
    DEF=$(LEVEL_BUILD_$(1))/6_final.def UPF_FILE=$(2) $(LAYOUT_RUN) scripts/check_power_intent.tcl > $(3) 2>&1

define power_intent_level
$(LEVEL_BUILD_$(1))/reports/power_intent.txt: $(LEVEL_BUILD_$(1))/6_final.def $(POWER_INTENT_UPF_$(1)) \
    $(POWER_INTENT_LEFS_$(1)) scripts/check_power_intent.tcl flow/common/power_intent.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@$$(call power_intent_check,$(1),$(POWER_INTENT_UPF_$(1)),$$@.log); status=$$$$?; \
	    grep -E '^(MISMATCH|POWER INTENT|PD_)' $$@.log || tail -3 $$@.log; exit $$$$status
	@mv $$@.log $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call power_intent_level,$(level))))

# A copy of the top's UPF that leaves one fetch buffer group out of the switched domain must fail.
.PHONY: power-intent-check power-intent-fault
power-intent-check: $(foreach level,$(HANDOFF_LEVELS),$(LEVEL_BUILD_$(level))/reports/power_intent.txt)

power-intent-fault: $(TOP_BUILD)/6_final.def
	@mkdir -p $(TOP_BUILD)/upf_fault
	sed 's/ u_fetch_out_buffer_3 / /' $(TOP_UPF) > $(TOP_BUILD)/upf_fault/without_buffer_3.upf
	@if $(call power_intent_check,yamuna_ic,$(TOP_BUILD)/upf_fault/without_buffer_3.upf,$(TOP_BUILD)/upf_fault/power_intent.log); then \
	    echo "FAULT FAIL the power intent check passed a UPF without u_fetch_out_buffer_3"; exit 1; \
	fi
	@grep -E '^(MISMATCH|POWER INTENT|PD_)' $(TOP_BUILD)/upf_fault/power_intent.log
	@if grep -q '^MISMATCH u_fetch_out_buffer_3' $(TOP_BUILD)/upf_fault/power_intent.log; then \
	    echo "FAULT PASS the power intent check failed on the cells of u_fetch_out_buffer_3"; \
	else \
	    echo "FAULT FAIL the power intent check failed, but not on u_fetch_out_buffer_3"; exit 1; \
	fi

# HAND-OFF
# One folder a level with every view that integration takes, and a manifest of them. Each entry is
# NAME:SOURCE:VIEW:CORNER_OR_MODE:STAGE, where STAGE names the log of the run that wrote the source.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast

HANDOFF_cluster := cluster.gds:$(CLUSTER_BUILD)/6_final.gds:GDS:-:6_gds_dates \
    cluster.lef:$(CLUSTER_BUILD)/cluster.lef:LEF:-:7_views_slow \
    $(foreach corner,$(HANDOFF_CORNERS),cluster_$(corner).lib:$(CLUSTER_BUILD)/cluster_$(corner).lib:Liberty:$(corner):7_views_$(corner)) \
    cluster.v:$(CLUSTER_BUILD)/6_final.v:netlist:-:6_route \
    $(foreach corner,$(HANDOFF_CORNERS),cluster_$(corner).spef:$(CLUSTER_BUILD)/6_final_$(corner).spef:SPEF:$(corner):7_views_$(corner)) \
    $(foreach mode,func scan_shift,cluster_$(mode).sdc:$(CLUSTER_BUILD)/cluster_$(mode).sdc:SDC:$(mode):7_sdc_$(mode)) \
    cluster.upf:upf/cluster.upf:UPF:-:source

HANDOFF_yamuna_ic := yamuna_ic.gds:$(TOP_BUILD)/6_final.gds:GDS:-:6_gds_dates \
    yamuna_ic.lef:$(TOP_BUILD)/yamuna_ic.lef:LEF:-:7_views_slow \
    $(foreach corner,$(HANDOFF_CORNERS),yamuna_ic_$(corner).lib:$(TOP_BUILD)/yamuna_ic_$(corner).lib:Liberty:$(corner):7_views_$(corner)) \
    yamuna_ic.v:$(TOP_BUILD)/6_final.v:netlist:-:6_eco_fast \
    $(foreach corner,$(HANDOFF_CORNERS),yamuna_ic_$(corner).spef:$(TOP_BUILD)/6_final_$(corner).spef:SPEF:$(corner):7_extract_$(corner)) \
    $(foreach mode,func func_hpu_off scan_shift,yamuna_ic_$(mode).sdc:$(TOP_BUILD)/yamuna_ic_$(mode).sdc:SDC:$(mode):7_sdc_$(mode)) \
    yamuna_ic.upf:$(TOP_UPF):UPF:-:source

handoff_name = $(word 1,$(subst :, ,$(1)))
handoff_source = $(word 2,$(subst :, ,$(1)))

define handoff_level
$(foreach entry,$(HANDOFF_$(1)),
$(HANDOFF)/$(1)/$(call handoff_name,$(entry)): $(call handoff_source,$(entry))
	@mkdir -p $$(@D)
	cp $$< $$@
)

$(HANDOFF)/$(1)/MANIFEST.tsv: $(foreach entry,$(HANDOFF_$(1)),$(HANDOFF)/$(1)/$(call handoff_name,$(entry))) \
    $(LEVEL_BUILD_$(1))/reports/power_intent.txt scripts/handoff_manifest.py FORCE
	@python3 scripts/handoff_manifest.py --level $(1) --folder $(HANDOFF)/$(1) --logs $(LEVEL_BUILD_$(1))/logs $(HANDOFF_$(1))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/MANIFEST.tsv)
