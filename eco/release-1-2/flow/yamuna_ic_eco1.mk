ECO1_BUILD := build/yamuna_ic_eco1

# ECO 1: HOLD OF THE AXI4-LITE OUTPUTS AGAINST THE TOP'S TIMING VIEW
# A stage on the released routed top, whose flow stays as it is. Delay cells go onto the AXI4-Lite output
# paths alone, in fill sites beside the cells that drive them, and only their nets are routed again. The
# hold target is the view's +10 ps with 4 ps kept for the difference between the stage's estimate of the
# new nets and their extracted wires.
ECO1_SETTINGS = HOLD_TARGET=14 DELAY_CELL=HB4xp67_ASAP7_75t_R
ECO1_ENV = $(TOP_ENV) BUILD_DIR=$(ECO1_BUILD) FLOW_TOP=flow/yamuna_ic

define eco1_stage
	@mkdir -p $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports
	@echo "yamuna_ic_eco1 $(1)"
	@start=$$(date +%s); \
	if $(2) > $(ECO1_BUILD)/logs/$(1).log 2>&1; then \
	    echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO1_BUILD)/logs/times.txt; \
	else \
	    tail -20 $(ECO1_BUILD)/logs/$(1).log; exit 1; \
	fi
endef

$(ECO1_BUILD)/lib/copied: $(TOP_BUILD)/lib/copied
	@rm -rf $(@D)
	@mkdir -p $(ECO1_BUILD)
	@cp -r $(TOP_BUILD)/lib $(@D)

$(ECO1_BUILD)/6_final.md5: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final_fast.spef FORCE
	$(call stamp,$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final_fast.spef $(TOP_CLUSTER_FAST_LIB) \
	    flow/yamuna_ic_eco1/axi_hold.tcl flow/yamuna_ic/corners.tcl flow/yamuna_ic/strip.tcl flow/common/kit.tcl $(TOP_SDC),$(ECO1_SETTINGS))

$(ECO1_BUILD)/6_final.odb: $(ECO1_BUILD)/6_final.md5 $(ECO1_BUILD)/lib/copied
	$(call eco1_stage,6_eco1,env $(ECO1_ENV) ECO_START=$(TOP_BUILD) ECO_SDC=$(TOP_SDC) $(ECO1_SETTINGS) \
	    $(LAYOUT_RUN) flow/yamuna_ic_eco1/axi_hold.tcl)

$(ECO1_BUILD)/6_final.def $(ECO1_BUILD)/6_final.v $(ECO1_BUILD)/reports/eco1_cells.txt: $(ECO1_BUILD)/6_final.odb

# GDS, PARASITICS, VIEWS AND CONSTRAINTS
# Made as the released top's are, from the ECO's database.
$(ECO1_BUILD)/6_final.gds: $(ECO1_BUILD)/6_final.def $(TOP_BUILD)/yamuna_ic.lyt $(TOP_CLUSTER_GDS) flow/common/gds_dates.py
	$(call eco1_stage,6_gds,env GDS_ALLOW_EMPTY='fakeram_.*' $(KLAYOUT) -zz -rd design_name=yamuna_ic \
	    -rd in_def=$(ECO1_BUILD)/6_final.def -rd in_files='$(CLUSTER_CELL_GDS) $(TOP_CLUSTER_GDS)' -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/yamuna_ic.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	$(call eco1_stage,6_gds_dates,$(KLAYOUT) -zz -rd gds=$@ -r flow/common/gds_dates.py)

$(ECO1_BUILD)/6_final_%.spef: $(ECO1_BUILD)/6_final.def flow/yamuna_ic/extract_def.tcl flow/common/kit.tcl $(TOP_CLUSTER_LEF)
	$(call eco1_stage,7_extract_$*,env $(ECO1_ENV) EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(EXTRACTION_RUN) flow/yamuna_ic/extract_def.tcl)
	$(call spef_without_date,$@)

ECO1_VIEW_INPUTS = $(ECO1_BUILD)/6_final.odb $(TOP_BUILD)/yamuna_ic_views.sdc flow/yamuna_ic/views.tcl \
    flow/yamuna_ic/corners.tcl flow/common/kit.tcl $(TOP_CLUSTER_LIB) $(TOP_CLUSTER_FAST_LIB)

$(ECO1_BUILD)/yamuna_ic_slow.lib $(ECO1_BUILD)/yamuna_ic.lef &: $(ECO1_VIEW_INPUTS) $(ECO1_BUILD)/6_final_slow.spef
	$(call eco1_stage,7_views_slow,env $(ECO1_ENV) CORNER=slow VIEW_SDC=$(TOP_BUILD)/yamuna_ic_views.sdc $(LAYOUT_RUN) flow/yamuna_ic/views.tcl)

$(ECO1_BUILD)/yamuna_ic_typical.lib: $(ECO1_VIEW_INPUTS) $(ECO1_BUILD)/6_final_typical.spef $(TOP_CLUSTER_TYPICAL_LIB)
	$(call eco1_stage,7_views_typical,env $(ECO1_ENV) CORNER=typical VIEW_SDC=$(TOP_BUILD)/yamuna_ic_views.sdc $(LAYOUT_RUN) flow/yamuna_ic/views.tcl)

$(ECO1_BUILD)/yamuna_ic_fast.lib: $(ECO1_VIEW_INPUTS) $(ECO1_BUILD)/6_final_fast.spef
	$(call eco1_stage,7_views_fast,env $(ECO1_ENV) CORNER=fast VIEW_SDC=$(TOP_BUILD)/yamuna_ic_views.sdc $(LAYOUT_RUN) flow/yamuna_ic/views.tcl)

$(ECO1_BUILD)/yamuna_ic_%.sdc: $(ECO1_BUILD)/6_final.odb $(ECO1_BUILD)/6_final_slow.spef constraints/yamuna_ic_%.sdc \
    $(TOP_SDC) flow/yamuna_ic/constraints.tcl flow/yamuna_ic/corners.tcl flow/common/kit.tcl $(TOP_CLUSTER_LIB)
	$(call eco1_stage,7_sdc_$*,env $(ECO1_ENV) MODE=$* MODE_SDC=constraints/yamuna_ic_$*.sdc $(LAYOUT_RUN) flow/yamuna_ic/constraints.tcl)

ECO1_VIEWS := $(foreach corner,slow typical fast,$(ECO1_BUILD)/yamuna_ic_$(corner).lib $(ECO1_BUILD)/6_final_$(corner).spef) \
    $(ECO1_BUILD)/yamuna_ic.lef \
    $(foreach mode,func func_hpu_off scan_shift,$(ECO1_BUILD)/yamuna_ic_$(mode).sdc)

$(ECO1_BUILD)/6_final.png: $(ECO1_BUILD)/6_final.def flow/yamuna_ic/picture.tcl
	$(call eco1_stage,6_picture,env $(ECO1_ENV) DEF=$(ECO1_BUILD)/6_final.def IMAGE=$@ $(VIEWER_RUN) flow/yamuna_ic/picture.tcl)

# AXI4-LITE OUTPUTS BEFORE AND AFTER
# Hold with and without the shared clock path's credit, and setup, at each output of the released top and
# of the ECO, at both corners. The ECO's hold without credit must be at least the view's target of +10 ps.
ECO1_HOLD_MIN := 10
AXI_REPORT_CORNERS := slow fast

$(TOP_BUILD)/reports/axi_outputs_%.txt: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final_%.spef scripts/axi_output_timing.tcl
	$(call top_stage,8_axi_outputs_$*,env $(TOP_ENV) FLOW_TOP=flow/yamuna_ic CORNER=$* REPORT=$@ $(LAYOUT_RUN) scripts/axi_output_timing.tcl)

$(ECO1_BUILD)/reports/axi_outputs_%.txt: $(ECO1_BUILD)/6_final.odb $(ECO1_BUILD)/6_final_%.spef scripts/axi_output_timing.tcl
	$(call eco1_stage,8_axi_outputs_$*,env $(ECO1_ENV) CORNER=$* REPORT=$@ HOLD_MIN=$(ECO1_HOLD_MIN) \
	    $(LAYOUT_RUN) scripts/axi_output_timing.tcl)

.PHONY: yamuna_ic_eco1 yamuna_ic_eco1-views yamuna_ic_eco1-axi-report clean-yamuna_ic_eco1
yamuna_ic_eco1: $(ECO1_BUILD)/6_final.gds yamuna_ic_eco1-views $(ECO1_BUILD)/6_final.png yamuna_ic_eco1-axi-report
yamuna_ic_eco1-views: $(ECO1_VIEWS)
yamuna_ic_eco1-axi-report: $(foreach corner,$(AXI_REPORT_CORNERS),$(TOP_BUILD)/reports/axi_outputs_$(corner).txt \
    $(ECO1_BUILD)/reports/axi_outputs_$(corner).txt)
	@grep -h '^worst' $^

clean-yamuna_ic_eco1:
	rm -rf $(ECO1_BUILD)
