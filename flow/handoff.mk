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

# Copies of the top's UPF that leave one fetch buffer group, or one spare flop of the north strip, out of the
# switched domain must fail on that group's or that cell's supply pins.
POWER_INTENT_FAULTS := buffer spare
POWER_INTENT_FAULT_buffer := u_fetch_out_buffer_3
POWER_INTENT_FAULT_spare := spare_g30_flop

.PHONY: power-intent-check power-intent-fault
power-intent-check: $(foreach level,$(HANDOFF_LEVELS),$(LEVEL_BUILD_$(level))/reports/power_intent.txt)

power-intent-fault: $(TOP_BUILD)/6_final.def
	@mkdir -p $(TOP_BUILD)/upf_fault
	@status=0; \
	$(foreach fault,$(POWER_INTENT_FAULTS),\
	name=$(POWER_INTENT_FAULT_$(fault)); copy=$(TOP_BUILD)/upf_fault/without_$(fault).upf; \
	sed "s/ $$name\( \|$$\)/\1/" $(TOP_UPF) > $$copy; \
	if cmp -s $(TOP_UPF) $$copy; then \
	    echo "FAULT FAIL $$name is not in $(TOP_UPF)"; status=1; \
	elif $(call power_intent_check,yamuna_ic,$$copy,$(TOP_BUILD)/upf_fault/without_$(fault).log); then \
	    echo "FAULT FAIL the power intent check passed a UPF without $$name"; status=1; \
	elif grep -q "^MISMATCH $$name[./]" $(TOP_BUILD)/upf_fault/without_$(fault).log; then \
	    grep -E '^(MISMATCH|POWER INTENT|PD_)' $(TOP_BUILD)/upf_fault/without_$(fault).log; \
	    echo "FAULT PASS the power intent check failed on the cells of $$name"; \
	else \
	    tail -3 $(TOP_BUILD)/upf_fault/without_$(fault).log; \
	    echo "FAULT FAIL the power intent check failed, but not on $$name"; status=1; \
	fi;) \
	exit $$status

# HAND-OFF
# One folder a level with every view that integration takes, and a manifest of them. A level is assembled
# only once its UPF check and its timing view check pass. Each entry is
# NAME:SOURCE:VIEW:CORNER_OR_MODE:STAGE, where STAGE names the log of the run that wrote the source.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast

HANDOFF_cluster := cluster.gds:$(CLUSTER_BUILD)/6_final.gds:GDS:-:6_gds_dates \
    cluster.lef:$(CLUSTER_BUILD)/cluster.lef:LEF:-:7_views_slow \
    $(foreach corner,$(HANDOFF_CORNERS),cluster_$(corner).lib:$(CLUSTER_BUILD)/cluster_$(corner).lib:Liberty:$(corner):7_views_$(corner)) \
    cluster.v:$(CLUSTER_BUILD)/6_final.v:netlist:-:6_vt \
    $(foreach corner,$(HANDOFF_CORNERS),cluster_$(corner).spef:$(CLUSTER_BUILD)/6_final_$(corner).spef:SPEF:$(corner):7_views_$(corner)) \
    $(foreach mode,func scan_shift,cluster_$(mode).sdc:$(CLUSTER_BUILD)/cluster_$(mode).sdc:SDC:$(mode):7_sdc_$(mode)) \
    cluster.upf:upf/cluster.upf:UPF:-:source

HANDOFF_yamuna_ic := yamuna_ic.gds:$(TOP_BUILD)/6_final.gds:GDS:-:6_gds_dates \
    yamuna_ic.lef:$(TOP_BUILD)/yamuna_ic.lef:LEF:-:7_views_slow \
    $(foreach corner,$(HANDOFF_CORNERS),yamuna_ic_$(corner).lib:$(TOP_BUILD)/yamuna_ic_$(corner).lib:Liberty:$(corner):7_views_$(corner)) \
    yamuna_ic.v:$(TOP_BUILD)/6_final.v:netlist:-:6_vt \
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
    $(LEVEL_BUILD_$(1))/reports/power_intent.txt $(LEVEL_BUILD_$(1))/reports/abstract_check.txt scripts/handoff_manifest.py FORCE
	@python3 scripts/handoff_manifest.py --level $(1) --folder $(HANDOFF)/$(1) --logs $(LEVEL_BUILD_$(1))/logs $(HANDOFF_$(1))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/MANIFEST.tsv)

# TIMING VIEWS AGAINST THE ROUTED NETLISTS
# Each level's Liberty is timed in a wrapper that drives its pins straight, and its routed netlist with
# extracted wires, with the same port budgets counted from the clock edge at the clock port. The worst
# setup and hold slack of every port group at the slow and fast corners must agree within the margin.
ABSTRACT_MARGIN := 2.0
ABSTRACT_THREADS := 3
ABSTRACT_CORNERS := slow fast

ABSTRACT_ENV_cluster = FLOW_HOME=$(FLOW_HOME) FLOW_COMMON=flow/common BUILD_DIR=$(CLUSTER_BUILD)
ABSTRACT_ENV_yamuna_ic = $(TOP_ENV)
ABSTRACT_INPUTS_cluster = $(CLUSTER_BUILD)/lib/copied flow/common/corners.tcl
ABSTRACT_INPUTS_yamuna_ic = $(TOP_BUILD)/lib/copied $(TOP_CLUSTER_LIB) $(TOP_CLUSTER_FAST_LIB) flow/yamuna_ic/corners.tcl

# The partition's views read its own constraints. The top's view has no generated clocks, so its wrapper
# reads a context of its own, which gives the AXI4-Lite budgets against clk.
ABSTRACT_NETLIST_SDC_cluster := $(CLUSTER_BUILD)/cluster_views.sdc
ABSTRACT_VIEW_SDC_cluster := $(CLUSTER_BUILD)/cluster_views.sdc
ABSTRACT_NETLIST_SDC_yamuna_ic := $(TOP_BUILD)/yamuna_ic_views.sdc
ABSTRACT_VIEW_SDC_yamuna_ic := constraints/yamuna_ic_abstract.sdc

# Times one view of a level at one corner: $(1) level, $(2) corner, $(3) netlist or abstract, $(4) report,
# $(5) Liberty of the abstract
define abstract_timing
	@mkdir -p $(dir $(4))
	@rm -f $(4)
	@env $(ABSTRACT_ENV_$(1)) THREADS=$(ABSTRACT_THREADS) LEVEL=$(1) CORNER=$(2) VIEW=$(3) REPORT=$(4) \
	    NETLIST=$(LEVEL_BUILD_$(1))/6_final.v SPEF=$(LEVEL_BUILD_$(1))/6_final_$(2).spef \
	    LIBERTY=$(5) ABSTRACT_LEF=$(LEVEL_BUILD_$(1))/$(1).lef WRAPPER=$(LEVEL_BUILD_$(1))/abstract/$(1)_wrapper.v \
	    CONTEXT_SDC=$(if $(filter netlist,$(3)),$(ABSTRACT_NETLIST_SDC_$(1)),$(ABSTRACT_VIEW_SDC_$(1))) \
	    FORWARDED_LATENCY="$$(grep '^# forwarded clock latency' $(LEVEL_BUILD_$(1))/abstract/netlist_$(2).tsv 2>/dev/null | cut -f2,3 | tr '\t' ' ')" \
	    $(LAYOUT_RUN) scripts/abstract_timing.tcl > $(4:.tsv=.log) 2>&1 || { tail -5 $(4:.tsv=.log); rm -f $(4); exit 1; }
	@echo "$(1) $(2) $(3): $(4)"
endef

define abstract_level
$(LEVEL_BUILD_$(1))/abstract/$(1)_wrapper.v: $(LEVEL_BUILD_$(1))/6_final.v scripts/abstract_wrapper.py
	@mkdir -p $$(@D)
	@python3 scripts/abstract_wrapper.py $$< $(1) $$@

$(LEVEL_BUILD_$(1))/abstract/netlist_%.tsv: $(LEVEL_BUILD_$(1))/6_final.v $(LEVEL_BUILD_$(1))/6_final_%.spef \
    $(ABSTRACT_NETLIST_SDC_$(1)) $(ABSTRACT_INPUTS_$(1)) scripts/abstract_timing.tcl
	$$(call abstract_timing,$(1),$$*,netlist,$$@)

$(LEVEL_BUILD_$(1))/abstract/abstract_%.tsv: $(LEVEL_BUILD_$(1))/$(1)_%.lib $(LEVEL_BUILD_$(1))/$(1).lef \
    $(LEVEL_BUILD_$(1))/abstract/$(1)_wrapper.v $(LEVEL_BUILD_$(1))/abstract/netlist_%.tsv \
    $(ABSTRACT_VIEW_SDC_$(1)) $(ABSTRACT_INPUTS_$(1)) scripts/abstract_timing.tcl
	$$(call abstract_timing,$(1),$$*,abstract,$$@,$$<)

$(LEVEL_BUILD_$(1))/reports/abstract_check.txt: scripts/compare_abstract.py \
    $(foreach corner,$(ABSTRACT_CORNERS),$(LEVEL_BUILD_$(1))/abstract/netlist_$(corner).tsv $(LEVEL_BUILD_$(1))/abstract/abstract_$(corner).tsv)
	@mkdir -p $$(@D)
	@rm -f $$@
	python3 scripts/compare_abstract.py --level $(1) --margin $(ABSTRACT_MARGIN) --report $$@.new \
	    $(foreach group,$(ABSTRACT_UNCHECKED_$(1)),--unchecked '$(subst _, ,$(group))=$(ABSTRACT_REASON_$(group))') \
	    $(foreach corner,$(ABSTRACT_CORNERS),$(corner):$(LEVEL_BUILD_$(1))/abstract/netlist_$(corner).tsv:$(LEVEL_BUILD_$(1))/abstract/abstract_$(corner).tsv)
	@mv $$@.new $$@
endef

# The top's asynchronous inputs are bounded to their first synchronizer stage without the clock latency,
# which the view's arcs hold, so the wrapper declares them asynchronous and their bound is met inside the
# block alone.
ABSTRACT_UNCHECKED_yamuna_ic := input_rst input_hpu
ABSTRACT_REASON_input_rst := asynchronous, bounded inside the block
ABSTRACT_REASON_input_hpu := asynchronous, bounded inside the block

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call abstract_level,$(level))))

# A failing level keeps no report, so that it runs again next time.
.PHONY: abstract-check abstract-check-fault
abstract-check:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k \
	    $(foreach level,$(HANDOFF_LEVELS),$(LEVEL_BUILD_$(level))/reports/abstract_check.txt)

# FORWARDED CLOCK IN THE TOP'S VIEW
# A copy of each corner's hand-off view takes the arcs from clk to axi_clk_out of a model written without generated
# clocks, and is timed in the wrapper with the forwarded clock generated on the view's pin. This only
# reports, and checks nothing: the hand-off views stay as they are.
FORWARDED_BUILD := $(LEVEL_BUILD_yamuna_ic)/forwarded
FORWARDED_ENV = $(TOP_ENV) THREADS=$(ABSTRACT_THREADS) OUT_DIR=$(FORWARDED_BUILD)

.PHONY: forwarded-clock-view
forwarded-clock-view:
	$(call require,$(LEVEL_BUILD_yamuna_ic)/6_final.odb $(LEVEL_BUILD_yamuna_ic)/yamuna_ic_views.sdc $(LEVEL_BUILD_yamuna_ic)/yamuna_ic.lef \
	    $(LEVEL_BUILD_yamuna_ic)/abstract/yamuna_ic_wrapper.v $(foreach corner,$(ABSTRACT_CORNERS),$(LEVEL_BUILD_yamuna_ic)/yamuna_ic_$(corner).lib \
	    $(LEVEL_BUILD_yamuna_ic)/6_final_$(corner).spef))
	@mkdir -p $(FORWARDED_BUILD)
	@for corner in $(ABSTRACT_CORNERS); do \
	    env $(FORWARDED_ENV) CORNER=$$corner STEP=model VIEW_SDC=$(LEVEL_BUILD_yamuna_ic)/yamuna_ic_views.sdc \
	        $(LAYOUT_RUN) scripts/forwarded_clock.tcl > $(FORWARDED_BUILD)/model_$$corner.log 2>&1 || \
	        { tail -3 $(FORWARDED_BUILD)/model_$$corner.log; exit 1; }; \
	    python3 scripts/forwarded_clock_arc.py $(LEVEL_BUILD_yamuna_ic)/yamuna_ic_$$corner.lib \
	        $(FORWARDED_BUILD)/no_generated_clocks_$$corner.lib $(FORWARDED_BUILD)/yamuna_ic_$$corner.lib || exit 1; \
	    env $(FORWARDED_ENV) CORNER=$$corner STEP=timing LIBERTY=$(FORWARDED_BUILD)/yamuna_ic_$$corner.lib \
	        ABSTRACT_LEF=$(LEVEL_BUILD_yamuna_ic)/yamuna_ic.lef WRAPPER=$(LEVEL_BUILD_yamuna_ic)/abstract/yamuna_ic_wrapper.v \
	        CONTEXT_SDC=constraints/yamuna_ic_abstract_forwarded.sdc $(LAYOUT_RUN) scripts/forwarded_clock.tcl \
	        > $(FORWARDED_BUILD)/timing_$$corner.log 2>&1 || { tail -3 $(FORWARDED_BUILD)/timing_$$corner.log; exit 1; }; \
	    head -3 $(FORWARDED_BUILD)/timing_$$corner.txt; \
	done

# A copy of the partition's slow view with the clock-to-output arc of status_idle 10% slower must fail, on that
# group alone.
ABSTRACT_FAULT_DIR := $(CLUSTER_BUILD)/abstract/fault

abstract-check-fault: $(CLUSTER_BUILD)/abstract/netlist_slow.tsv $(CLUSTER_BUILD)/abstract/cluster_wrapper.v
	@mkdir -p $(ABSTRACT_FAULT_DIR)
	python3 scripts/scale_liberty_arc.py $(CLUSTER_BUILD)/cluster_slow.lib status_idle 1.10 $(ABSTRACT_FAULT_DIR)/cluster_slow.lib
	$(call abstract_timing,cluster,slow,abstract,$(ABSTRACT_FAULT_DIR)/abstract_slow.tsv,$(ABSTRACT_FAULT_DIR)/cluster_slow.lib)
	@if python3 scripts/compare_abstract.py --level cluster --margin $(ABSTRACT_MARGIN) --report $(ABSTRACT_FAULT_DIR)/check.txt \
	    slow:$(CLUSTER_BUILD)/abstract/netlist_slow.tsv:$(ABSTRACT_FAULT_DIR)/abstract_slow.tsv > /dev/null; then \
	    echo "FAULT FAIL the abstract check passed a view with a slower arc"; exit 1; \
	fi
	@grep 'OVER\|ABSTRACT' $(ABSTRACT_FAULT_DIR)/check.txt
	@if [ "$$(grep -c OVER $(ABSTRACT_FAULT_DIR)/check.txt)" = "$$(grep -c 'output status .*OVER' $(ABSTRACT_FAULT_DIR)/check.txt)" ]; then \
	    echo "FAULT PASS the abstract check failed on status_idle alone"; \
	else \
	    echo "FAULT FAIL the abstract check failed on other groups too"; exit 1; \
	fi
