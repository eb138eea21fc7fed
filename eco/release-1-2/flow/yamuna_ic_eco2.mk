ECO2_BUILD := build/yamuna_ic_eco2

# ECO 2: THE INVALIDATE WRITE RESPONSE
# A functional change on ECO 1's routed top. The RTL stays as released, and the change is a patch that make
# applies to a copy. That copy is synthesized as the top was, and the stage takes from its netlist only the
# logic of the registers whose next state differs.
ECO2_PATCHES := eco/eco2/config_regs.patch
ECO2_RTL := $(ECO2_BUILD)/rtl
ECO2_CHANGED_RTL := rtl/top/config_regs.sv
ECO2_FILE_LIST := $(ECO2_RTL)/yamuna_ic.f
ECO2_TOP_RTL = $(patsubst rtl/%,$(ECO2_RTL)/%,$(filter $(ECO2_CHANGED_RTL),$(TOP_RTL))) $(filter-out $(ECO2_CHANGED_RTL),$(TOP_RTL))
ECO2_OWN_RTL = $(foreach file,$(TOP_OWN_RTL),$(if $(filter $(file),$(ECO2_CHANGED_RTL)),$(ECO2_RTL)/$(file:rtl/%=%),$(file)))
ECO2_ENV = $(TOP_ENV) BUILD_DIR=$(ECO2_BUILD) FLOW_TOP=flow/yamuna_ic

define eco2_stage
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_BUILD)/reports
	@echo "yamuna_ic_eco2 $(1)"
	@start=$$(date +%s); \
	if $(2) > $(ECO2_BUILD)/logs/$(1).log 2>&1; then \
	    echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO2_BUILD)/logs/times.txt; \
	else \
	    tail -20 $(ECO2_BUILD)/logs/$(1).log; exit 1; \
	fi
endef

# CHANGED RTL
# The patched files replace their released ones in the top's file list, and nothing else changes.
$(ECO2_RTL)/%.sv: rtl/%.sv $(ECO2_PATCHES)
	@rm -rf $(ECO2_RTL)/patched && mkdir -p $(ECO2_RTL)/patched/rtl/$(dir $*)
	@cp $< $(ECO2_RTL)/patched/$<
	@cd $(ECO2_RTL)/patched && for patch in $(abspath $(ECO2_PATCHES)); do patch -s -p1 < $$patch; done
	@mkdir -p $(@D)
	@cp $(ECO2_RTL)/patched/$< $@
	@rm -rf $(ECO2_RTL)/patched

$(ECO2_FILE_LIST): $(TOP_FILE_LIST) $(ECO2_PATCHES)
	@mkdir -p $(@D)
	@sed 's|^$(ECO2_CHANGED_RTL)$$|$(ECO2_RTL)/$(ECO2_CHANGED_RTL:rtl/%=%)|' $< > $@
	@grep -q '^$(ECO2_RTL)/' $@ || { echo "FAIL $(ECO2_CHANGED_RTL) is not in $<"; exit 1; }

.PHONY: yamuna_ic_eco2-rtl
yamuna_ic_eco2-rtl: $(ECO2_FILE_LIST) $(ECO2_RTL)/$(ECO2_CHANGED_RTL:rtl/%=%)

# SYNTHESIS OF THE CHANGED RTL
$(ECO2_BUILD)/lib/copied: $(TOP_BUILD)/lib/copied
	@rm -rf $(@D)
	@mkdir -p $(ECO2_BUILD)
	@cp -r $(TOP_BUILD)/lib $(@D)

$(ECO2_BUILD)/yamuna_ic_own.f: $(ECO2_FILE_LIST)
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO2_OWN_RTL) > $@

$(ECO2_BUILD)/1_synth.md5: $(ECO2_BUILD)/yamuna_ic_own.f yamuna_ic_eco2-rtl FORCE
	$(call stamp,$(ECO2_BUILD)/yamuna_ic_own.f $(ECO2_OWN_RTL) tools/synth.tcl $(TOP_SDC) $(TOP_CLUSTER_LIB),$(SYNTHESIS_RUN) $(THREADS))

$(ECO2_BUILD)/1_synth.v: $(ECO2_BUILD)/1_synth.md5 $(ECO2_BUILD)/lib/copied
	$(call eco2_stage,1_synth,$(SYNTHESIS_RUN) $(ECO2_BUILD) $(ECO2_BUILD)/yamuna_ic_own.f yamuna_ic $(TOP_SDC))

# THE PATCH
# The change reaches the write's error flag, access_error, which sets the next state of response_error and of
# response_rdata. A write's read data is 0 with either flag, so only response_error's next state differs; the
# equivalence check of the final netlist against the changed RTL covers that claim. Its new cone is taken
# from the synthesized netlist, and every net that the routed top already computes over the same register
# outputs is reused in place of the cone's own.
ECO2_REGISTERS := u_config_regs.response_error$$_DFFE_PP_

$(ECO2_BUILD)/eco2_cone.tcl: $(ECO2_BUILD)/1_synth.v $(ECO1_BUILD)/6_final.v scripts/eco_cone.py
	$(call eco2_stage,6_cone,python3 scripts/eco_cone.py --netlist $(ECO2_BUILD)/1_synth.v \
	    --liberty '$(ECO2_BUILD)/lib/*.lib' --register '$(ECO2_REGISTERS)' --layout $(ECO1_BUILD)/6_final.v \
	    --prefix eco2 --out $@)
	@cat $(ECO2_BUILD)/logs/6_cone.log

$(ECO2_BUILD)/6_final.md5: $(ECO1_BUILD)/6_final.odb $(ECO1_BUILD)/6_final_slow.spef $(ECO2_BUILD)/eco2_cone.tcl FORCE
	$(call stamp,$(ECO1_BUILD)/6_final.odb $(ECO1_BUILD)/6_final_slow.spef $(ECO2_BUILD)/eco2_cone.tcl $(TOP_CLUSTER_LIB) \
	    flow/yamuna_ic_eco2/patch.tcl flow/yamuna_ic/corners.tcl flow/common/kit.tcl $(TOP_SDC),)

$(ECO2_BUILD)/6_final.odb: $(ECO2_BUILD)/6_final.md5 $(ECO2_BUILD)/lib/copied
	$(call eco2_stage,6_eco2,env $(ECO2_ENV) ECO_START=$(ECO1_BUILD) ECO_SDC=$(TOP_SDC) ECO_CONE=$(ECO2_BUILD)/eco2_cone.tcl \
	    $(LAYOUT_RUN) flow/yamuna_ic_eco2/patch.tcl)

$(ECO2_BUILD)/6_final.def $(ECO2_BUILD)/6_final.v $(ECO2_BUILD)/reports/eco2_cells.txt: $(ECO2_BUILD)/6_final.odb

# GDS, PARASITICS, VIEWS AND CONSTRAINTS
# Made as the released top's are, from the ECO's database.
$(ECO2_BUILD)/6_final.gds: $(ECO2_BUILD)/6_final.def $(TOP_BUILD)/yamuna_ic.lyt $(TOP_CLUSTER_GDS) flow/common/gds_dates.py
	$(call eco2_stage,6_gds,env GDS_ALLOW_EMPTY='fakeram_.*' $(KLAYOUT) -zz -rd design_name=yamuna_ic \
	    -rd in_def=$(ECO2_BUILD)/6_final.def -rd in_files='$(CLUSTER_CELL_GDS) $(TOP_CLUSTER_GDS)' -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/yamuna_ic.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	$(call eco2_stage,6_gds_dates,$(KLAYOUT) -zz -rd gds=$@ -r flow/common/gds_dates.py)

$(ECO2_BUILD)/6_final_%.spef: $(ECO2_BUILD)/6_final.def flow/yamuna_ic/extract_def.tcl flow/common/kit.tcl $(TOP_CLUSTER_LEF)
	$(call eco2_stage,7_extract_$*,env $(ECO2_ENV) EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(EXTRACTION_RUN) flow/yamuna_ic/extract_def.tcl)
	$(call spef_without_date,$@)

ECO2_VIEW_INPUTS = $(ECO2_BUILD)/6_final.odb $(TOP_BUILD)/yamuna_ic_views.sdc flow/yamuna_ic/views.tcl \
    flow/yamuna_ic/corners.tcl flow/common/kit.tcl $(TOP_CLUSTER_LIB) $(TOP_CLUSTER_FAST_LIB)

$(ECO2_BUILD)/yamuna_ic_slow.lib $(ECO2_BUILD)/yamuna_ic.lef &: $(ECO2_VIEW_INPUTS) $(ECO2_BUILD)/6_final_slow.spef
	$(call eco2_stage,7_views_slow,env $(ECO2_ENV) CORNER=slow VIEW_SDC=$(TOP_BUILD)/yamuna_ic_views.sdc $(LAYOUT_RUN) flow/yamuna_ic/views.tcl)

$(ECO2_BUILD)/yamuna_ic_typical.lib: $(ECO2_VIEW_INPUTS) $(ECO2_BUILD)/6_final_typical.spef $(TOP_CLUSTER_TYPICAL_LIB)
	$(call eco2_stage,7_views_typical,env $(ECO2_ENV) CORNER=typical VIEW_SDC=$(TOP_BUILD)/yamuna_ic_views.sdc $(LAYOUT_RUN) flow/yamuna_ic/views.tcl)

$(ECO2_BUILD)/yamuna_ic_fast.lib: $(ECO2_VIEW_INPUTS) $(ECO2_BUILD)/6_final_fast.spef
	$(call eco2_stage,7_views_fast,env $(ECO2_ENV) CORNER=fast VIEW_SDC=$(TOP_BUILD)/yamuna_ic_views.sdc $(LAYOUT_RUN) flow/yamuna_ic/views.tcl)

$(ECO2_BUILD)/yamuna_ic_%.sdc: $(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/6_final_slow.spef constraints/yamuna_ic_%.sdc \
    $(TOP_SDC) flow/yamuna_ic/constraints.tcl flow/yamuna_ic/corners.tcl flow/common/kit.tcl $(TOP_CLUSTER_LIB)
	$(call eco2_stage,7_sdc_$*,env $(ECO2_ENV) MODE=$* MODE_SDC=constraints/yamuna_ic_$*.sdc $(LAYOUT_RUN) flow/yamuna_ic/constraints.tcl)

ECO2_VIEWS := $(foreach corner,slow typical fast,$(ECO2_BUILD)/yamuna_ic_$(corner).lib $(ECO2_BUILD)/6_final_$(corner).spef) \
    $(ECO2_BUILD)/yamuna_ic.lef \
    $(foreach mode,func func_hpu_off scan_shift,$(ECO2_BUILD)/yamuna_ic_$(mode).sdc)

$(ECO2_BUILD)/6_final.png: $(ECO2_BUILD)/6_final.def flow/yamuna_ic/picture.tcl
	$(call eco2_stage,6_picture,env $(ECO2_ENV) DEF=$(ECO2_BUILD)/6_final.def IMAGE=$@ $(VIEWER_RUN) flow/yamuna_ic/picture.tcl)

# ECO 2 keeps the AXI4-Lite outputs' hold of ECO 1 against the top's timing view.
ECO2_HOLD_MIN := 10

$(ECO2_BUILD)/reports/axi_outputs_%.txt: $(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/6_final_%.spef scripts/axi_output_timing.tcl
	$(call eco2_stage,8_axi_outputs_$*,env $(ECO2_ENV) CORNER=$* REPORT=$@ HOLD_MIN=$(ECO2_HOLD_MIN) \
	    $(LAYOUT_RUN) scripts/axi_output_timing.tcl)

.PHONY: yamuna_ic_eco2 yamuna_ic_eco2-views yamuna_ic_eco2-axi-report clean-yamuna_ic_eco2
yamuna_ic_eco2: $(ECO2_BUILD)/6_final.gds yamuna_ic_eco2-views $(ECO2_BUILD)/6_final.png yamuna_ic_eco2-axi-report
yamuna_ic_eco2-views: $(ECO2_VIEWS)
yamuna_ic_eco2-axi-report: $(foreach corner,$(AXI_REPORT_CORNERS),$(ECO2_BUILD)/reports/axi_outputs_$(corner).txt)
	@grep -h '^worst' $^

clean-yamuna_ic_eco2:
	rm -rf $(ECO2_BUILD)
