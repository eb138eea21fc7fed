FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD := build/yamuna_ic
TOP_FILE_LIST ?= rtl/yamuna_ic.f
TOP_SDC := constraints/yamuna_ic_func.sdc
TOP_SHIFT_SDC := constraints/yamuna_ic_scan_shift.sdc
TOP_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The partitions are read as hardened blocks, by the partition's abstract and its timing views. The flow
# reads the slow and fast views, and the top's typical view is written from the partition's typical one.
TOP_CLUSTER_LEF ?= build/cluster/cluster.lef
TOP_CLUSTER_LIB ?= build/cluster/cluster_slow.lib
TOP_CLUSTER_TYPICAL_LIB ?= build/cluster/cluster_typical.lib
TOP_CLUSTER_FAST_LIB ?= build/cluster/cluster_fast.lib

# The top's RTL less the partition's, which stays a library cell.
TOP_RTL = $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' -e '^\s*[+-]' $(TOP_FILE_LIST) 2>/dev/null)
TOP_OWN_RTL = $(filter-out rtl/cluster/% rtl/lib/data_ram.sv rtl/lib/tag_ram.sv,$(TOP_RTL))

# Runs a stage of the top, logs it and records its wall time.
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	@echo "yamuna_ic $(1)"
	@start=$$(date +%s); \
	if $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1; then \
	    echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/logs/times.txt; \
	else \
	    tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; \
	fi
endef

TOP_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_COMMON=flow/common BUILD_DIR=$(TOP_BUILD) THREADS=$(THREADS) \
    SDC_FILE=$(TOP_SDC) CLUSTER_LEF=$(TOP_CLUSTER_LEF) CLUSTER_LIB=$(TOP_CLUSTER_LIB) \
    CLUSTER_TYPICAL_LIB=$(TOP_CLUSTER_TYPICAL_LIB) CLUSTER_FAST_LIB=$(TOP_CLUSTER_FAST_LIB) \
    EXTRACTION_RUN="$(EXTRACTION_RUN)"

# LIBRARIES
# Run-time copies of the slow-corner Liberty, unpacked, with the partition's view as cluster.lib.
TOP_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(TOP_KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_*.lib*)))

$(TOP_BUILD)/lib/copied: $(TOP_LIBS) $(TOP_CLUSTER_LIB)
	@mkdir -p $(@D)
	@for file in $(TOP_LIBS); do \
	    name=$$(basename $$file .gz); \
	    if [[ $$file == *.gz ]]; then gunzip -c $$file > $(@D)/$$name; else cp $$file $(@D)/$$name; fi; \
	done
	@cp $(TOP_CLUSTER_LIB) $(@D)/cluster.lib
	@touch $@

# SYNTHESIS
$(TOP_BUILD)/yamuna_ic_own.f: $(TOP_FILE_LIST)
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_OWN_RTL) > $@

$(TOP_BUILD)/1_synth.md5: $(TOP_CLUSTER_LIB) FORCE
	$(call stamp,$(TOP_FILE_LIST) $(TOP_OWN_RTL) tools/synth.tcl $(TOP_SDC) $(TOP_CLUSTER_LIB),$(SYNTHESIS_RUN) $(THREADS))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.md5 $(TOP_BUILD)/lib/copied $(TOP_BUILD)/yamuna_ic_own.f
	$(call top_stage,1_synth,$(SYNTHESIS_RUN) $(TOP_BUILD) $(TOP_BUILD)/yamuna_ic_own.f yamuna_ic $(TOP_SDC))

# FLOORPLAN
$(TOP_BUILD)/2_floorplan.md5: $(TOP_BUILD)/1_synth.v FORCE
	$(call stamp,$(TOP_BUILD)/1_synth.v $(TOP_CLUSTER_LEF) $(TOP_CLUSTER_LIB) flow/yamuna_ic/floorplan.tcl flow/common/kit.tcl $(TOP_SDC),)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.md5 $(TOP_BUILD)/lib/copied
	$(call top_stage,2_floorplan,env $(TOP_ENV) $(LAYOUT_RUN) flow/yamuna_ic/floorplan.tcl)

# POWER GRID
# The grid stage reads the UPF, which names the switched domain's instances and its supply.
TOP_UPF := upf/yamuna_ic.upf

$(TOP_BUILD)/3_pdn.md5: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(TOP_BUILD)/2_floorplan.odb $(TOP_UPF) flow/yamuna_ic/pdn.tcl flow/common/power_intent.tcl flow/common/kit.tcl,)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.md5
	$(call top_stage,3_pdn,env $(TOP_ENV) UPF_FILE=$(TOP_UPF) $(LAYOUT_RUN) flow/yamuna_ic/pdn.tcl)

# Copies of the UPF with one fault each must stop the grid stage: an element misspelt, a partition's VDD
# pin put on the always-on net, and the switched supply renamed. Each runs in a folder of its own beside the
# floorplan, and the first two must fail on the UPF check's own message.
TOP_UPF_FAULT_DIR := $(TOP_BUILD)/upf_fault
TOP_UPF_FAULTS := element rail supply
TOP_UPF_FAULT_element := s/u_fetch_in_buffer_2/u_fetch_in_bufer_2/
TOP_UPF_FAULT_rail := s|u_cluster_4/VDD u_cluster_5/VDD|u_cluster_4/VDD|; s|^connect_supply_net VDD -ports VDD$$|connect_supply_net VDD -ports {VDD u_cluster_5/VDD}|
TOP_UPF_FAULT_supply := s/VDD_HPU/VDD_SWITCHED/g
TOP_UPF_FAULT_MESSAGE_element := element u_fetch_in_bufer_2 of PD_HPU matches no instance
TOP_UPF_FAULT_MESSAGE_rail := u_cluster_5/VDD is connected to VDD, but PD_HPU

.PHONY: yamuna_ic-upf-fault
yamuna_ic-upf-fault: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/lib/copied
	@status=0; \
	$(foreach fault,$(TOP_UPF_FAULTS),\
	folder=$(TOP_UPF_FAULT_DIR)/$(fault); rm -rf $$folder; mkdir -p $$folder; \
	ln -s $(abspath $(TOP_BUILD)/lib) $$folder/lib; ln -s $(abspath $(TOP_BUILD)/2_floorplan.odb) $$folder/2_floorplan.odb; \
	sed '$(TOP_UPF_FAULT_$(fault))' $(TOP_UPF) > $$folder/yamuna_ic.upf; \
	if cmp -s $(TOP_UPF) $$folder/yamuna_ic.upf; then \
	    echo "FAULT FAIL $(fault): the edit did not change the UPF"; status=1; \
	elif env $(TOP_ENV) BUILD_DIR=$$folder UPF_FILE=$$folder/yamuna_ic.upf $(LAYOUT_RUN) flow/yamuna_ic/pdn.tcl > $$folder/pdn.log 2>&1; then \
	    echo "FAULT FAIL $(fault): the grid stage passed"; status=1; \
	elif [ -n "$(TOP_UPF_FAULT_MESSAGE_$(fault))" ] && ! grep -q '$(TOP_UPF_FAULT_MESSAGE_$(fault))' $$folder/pdn.log; then \
	    echo "FAULT FAIL $(fault): the grid stage failed, but not on the UPF check"; tail -3 $$folder/pdn.log; status=1; \
	else \
	    echo "FAULT PASS $(fault): the grid stage failed"; grep -m1 -i error $$folder/pdn.log; \
	fi;) \
	exit $$status

# BUMP FEED POINTS
# The committed sign-off sources must equal those of the grid just built: yamuna_ic-check compares them, and
# yamuna_ic-sources writes them anew after a change of the floorplan or the grid.
TOP_SOURCES_ENV = $(TOP_ENV) GRID_DB=$(TOP_BUILD)/3_pdn.odb SOURCES_DIR=$(TOP_BUILD)/bumps

$(TOP_BUILD)/bumps/sources.toml: $(TOP_BUILD)/3_pdn.odb flow/yamuna_ic/bumps.tcl
	$(call top_stage,3_bumps,env $(TOP_SOURCES_ENV) SOURCES_TOML=$@ $(LAYOUT_RUN) flow/yamuna_ic/bumps.tcl)

# SCAN FLOPS
$(TOP_BUILD)/3_scan.md5: $(TOP_BUILD)/3_pdn.odb FORCE
	$(call stamp,$(TOP_BUILD)/3_pdn.odb $(TOP_CLUSTER_LIB) flow/yamuna_ic/scan.tcl flow/common/scan.tcl flow/common/kit.tcl,)

$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/3_scan.md5
	$(call top_stage,3_scan,env $(TOP_ENV) $(LAYOUT_RUN) flow/yamuna_ic/scan.tcl)

$(TOP_BUILD)/3_scan.def: $(TOP_BUILD)/3_scan.odb

# PLACEMENT
$(TOP_BUILD)/4_place.md5: $(TOP_BUILD)/3_scan.odb FORCE
	$(call stamp,$(TOP_BUILD)/3_scan.odb $(TOP_CLUSTER_LIB) flow/yamuna_ic/place.tcl flow/yamuna_ic/strip.tcl flow/common/kit.tcl $(TOP_SDC),)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.md5
	$(call top_stage,4_place,env $(TOP_ENV) $(LAYOUT_RUN) flow/yamuna_ic/place.tcl)

$(TOP_BUILD)/4_place.def: $(TOP_BUILD)/4_place.odb

# SCAN CHAINS
# SCAN_AVOID_LAST names the first stages of synchronizers, which must not end a chain.
TOP_STITCH_SETTINGS = SCAN_AVOID_LAST='*sync*.stage_1*'

$(TOP_BUILD)/4_stitch.md5: $(TOP_BUILD)/4_place.odb FORCE
	$(call stamp,$(TOP_BUILD)/4_place.odb $(TOP_CLUSTER_LIB) flow/yamuna_ic/stitch.tcl flow/common/scan.tcl flow/common/kit.tcl,$(TOP_STITCH_SETTINGS))

$(TOP_BUILD)/4_stitch.odb: $(TOP_BUILD)/4_stitch.md5
	$(call top_stage,4_stitch,env $(TOP_ENV) $(TOP_STITCH_SETTINGS) $(LAYOUT_RUN) flow/yamuna_ic/stitch.tcl)

$(TOP_BUILD)/4_stitch.def $(TOP_BUILD)/scan_chains.tsv: $(TOP_BUILD)/4_stitch.odb

# PLACEMENT REPAIR
# SPARE_PITCH is the grid of spare groups in um: one line of 22 groups along each strip, so 440 spare cells,
# and no logic cell farther than 50 um from one.
TOP_REPAIR_SETTINGS = SPARE_PITCH=45

$(TOP_BUILD)/4_repair.md5: $(TOP_BUILD)/4_stitch.odb FORCE
	$(call stamp,$(TOP_BUILD)/4_stitch.odb $(TOP_CLUSTER_LIB) flow/yamuna_ic/repair.tcl flow/yamuna_ic/strip.tcl flow/yamuna_ic/corners.tcl flow/common/spares.tcl flow/common/kit.tcl $(TOP_SDC),$(TOP_REPAIR_SETTINGS))

$(TOP_BUILD)/4_repair.odb: $(TOP_BUILD)/4_repair.md5
	$(call top_stage,4_repair,env $(TOP_ENV) $(TOP_REPAIR_SETTINGS) $(LAYOUT_RUN) flow/yamuna_ic/repair.tcl)

$(TOP_BUILD)/4_repair.def: $(TOP_BUILD)/4_repair.odb

# CLOCK TREE
# The register tree takes the partition's buffers and slew aim; the trunk to the partitions takes LVT
# buffers of the strongest fast-edge size.
TOP_CTS_SETTINGS = CTS_MAX_SKEW=30 CTS_MAX_SLEW=60 CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_L \
    CTS_BUFFERS='BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L' TRUNK_BUFFER=BUFx16f_ASAP7_75t_L \
    PARTITION_GATE=ICGx4_ASAP7_75t_L REGISTER_DELAY_BUFFER=BUFx4_ASAP7_75t_L

$(TOP_BUILD)/5_cts.md5: $(TOP_BUILD)/4_repair.odb FORCE
	$(call stamp,$(TOP_BUILD)/4_repair.odb $(TOP_CLUSTER_LIB) flow/yamuna_ic/cts.tcl flow/yamuna_ic/balance.tcl flow/yamuna_ic/strip.tcl flow/yamuna_ic/corners.tcl flow/common/kit.tcl $(TOP_SDC),$(TOP_CTS_SETTINGS))

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/5_cts.md5
	$(call top_stage,5_cts,env $(TOP_ENV) $(TOP_CTS_SETTINGS) $(LAYOUT_RUN) flow/yamuna_ic/cts.tcl)

# HOLD IN SHIFT MODE AND AT THE FAST CORNER
# One session for each other case of mode and corner, each starting from the one before.
# The fast corner's stages read the partition's fast view.
$(TOP_BUILD)/5_hold_fast.md5 $(TOP_BUILD)/5_hold_shift_fast.md5 $(TOP_BUILD)/6_eco_fast.md5 $(TOP_BUILD)/6_final.md5: \
    $(TOP_CLUSTER_FAST_LIB)

$(TOP_BUILD)/5_hold_shift.md5: $(TOP_BUILD)/5_cts.odb FORCE
	$(call stamp,$(TOP_BUILD)/5_cts.odb $(TOP_CLUSTER_LIB) flow/yamuna_ic/hold.tcl flow/yamuna_ic/strip.tcl flow/yamuna_ic/corners.tcl $(TOP_SHIFT_SDC),)

$(TOP_BUILD)/5_hold_shift.odb: $(TOP_BUILD)/5_hold_shift.md5
	$(call top_stage,5_hold_shift,env $(TOP_ENV) HOLD_STAGE=5_hold_shift HOLD_FROM=5_cts HOLD_CORNER=slow \
	    HOLD_SDC=$(TOP_SHIFT_SDC) $(LAYOUT_RUN) flow/yamuna_ic/hold.tcl)

$(TOP_BUILD)/5_hold_fast.md5: $(TOP_BUILD)/5_hold_shift.odb FORCE
	$(call stamp,$(TOP_BUILD)/5_hold_shift.odb flow/yamuna_ic/hold.tcl flow/yamuna_ic/strip.tcl flow/yamuna_ic/corners.tcl $(TOP_SDC) $(TOP_CLUSTER_FAST_LIB),)

$(TOP_BUILD)/5_hold_fast.odb: $(TOP_BUILD)/5_hold_fast.md5
	$(call top_stage,5_hold_fast,env $(TOP_ENV) HOLD_STAGE=5_hold_fast HOLD_FROM=5_hold_shift HOLD_CORNER=fast \
	    HOLD_SDC=$(TOP_SDC) $(LAYOUT_RUN) flow/yamuna_ic/hold.tcl)

$(TOP_BUILD)/5_hold_shift_fast.md5: $(TOP_BUILD)/5_hold_fast.odb FORCE
	$(call stamp,$(TOP_BUILD)/5_hold_fast.odb flow/yamuna_ic/hold.tcl flow/yamuna_ic/strip.tcl flow/yamuna_ic/corners.tcl $(TOP_SHIFT_SDC) $(TOP_CLUSTER_FAST_LIB),)

$(TOP_BUILD)/5_hold_shift_fast.odb: $(TOP_BUILD)/5_hold_shift_fast.md5
	$(call top_stage,5_hold_shift_fast,env $(TOP_ENV) HOLD_STAGE=5_hold_shift_fast HOLD_FROM=5_hold_fast HOLD_CORNER=fast \
	    HOLD_SDC=$(TOP_SHIFT_SDC) $(LAYOUT_RUN) flow/yamuna_ic/hold.tcl)

# ROUTING
$(TOP_BUILD)/6_route.md5: $(TOP_BUILD)/5_hold_shift_fast.odb FORCE
	$(call stamp,$(TOP_BUILD)/5_hold_shift_fast.odb $(TOP_CLUSTER_LIB) flow/yamuna_ic/route.tcl flow/yamuna_ic/balance.tcl flow/yamuna_ic/extract_def.tcl flow/yamuna_ic/strip.tcl flow/yamuna_ic/corners.tcl flow/common/kit.tcl $(TOP_SDC),)

$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/6_route.md5
	$(call top_stage,6_route,env $(TOP_ENV) $(LAYOUT_RUN) flow/yamuna_ic/route.tcl)

# ECO ON THE ROUTED TOP
# Hold at the slow corner in the functional mode, then at the fast corner, each in a session of its own on
# extracted wires.
$(TOP_BUILD)/6_eco_slow.md5: $(TOP_BUILD)/6_route.odb FORCE
	$(call stamp,$(TOP_BUILD)/6_route.odb $(TOP_CLUSTER_LIB) flow/yamuna_ic/eco.tcl flow/yamuna_ic/extract_def.tcl flow/yamuna_ic/strip.tcl flow/yamuna_ic/corners.tcl flow/common/kit.tcl $(TOP_SDC),)

$(TOP_BUILD)/6_eco_slow.odb: $(TOP_BUILD)/6_eco_slow.md5
	$(call top_stage,6_eco_slow,env $(TOP_ENV) ECO_STAGE=6_eco_slow ECO_FROM=6_route ECO_CORNER=slow ECO_SDC=$(TOP_SDC) \
	    $(LAYOUT_RUN) flow/yamuna_ic/eco.tcl)

# The fast session also puts delay cells on the AXI4-Lite outputs, for their hold against the top's timing
# view: the view's +10 ps, with 4 ps kept for the difference between the session's estimate of the new nets
# and their extracted wires.
TOP_AXI_HOLD_SETTINGS = AXI_HOLD_TARGET=14 AXI_DELAY_CELL=HB4xp67_ASAP7_75t_R

$(TOP_BUILD)/6_eco_fast.md5: $(TOP_BUILD)/6_eco_slow.odb FORCE
	$(call stamp,$(TOP_BUILD)/6_eco_slow.odb $(TOP_CLUSTER_FAST_LIB) flow/yamuna_ic/eco.tcl flow/yamuna_ic/axi_hold.tcl flow/yamuna_ic/extract_def.tcl flow/yamuna_ic/strip.tcl flow/yamuna_ic/corners.tcl flow/common/kit.tcl $(TOP_SDC),$(TOP_AXI_HOLD_SETTINGS))

$(TOP_BUILD)/6_eco_fast.odb: $(TOP_BUILD)/6_eco_fast.md5
	$(call top_stage,6_eco_fast,env $(TOP_ENV) ECO_STAGE=6_eco_fast ECO_FROM=6_eco_slow ECO_CORNER=fast ECO_SDC=$(TOP_SDC) \
	    $(TOP_AXI_HOLD_SETTINGS) $(LAYOUT_RUN) flow/yamuna_ic/eco.tcl)

$(TOP_BUILD)/6_eco_fast.spef: $(TOP_BUILD)/6_eco_fast.odb

# VT RECOVERY
# Cells with setup slack to spare move to a higher threshold in every mode, one corner a session as in the
# ECO stages. The slow session finds the moves against the setup floor, and the fast session takes them
# again, puts back those that make hold worse below the ECO's hold margin, and writes the final database.
TOP_VT_SETTINGS = VT_SETUP_FLOOR=12 VT_HOLD_FLOOR=5 VT_BATCH=500
TOP_VT_INPUTS = $(TOP_BUILD)/6_eco_fast.odb $(TOP_BUILD)/6_eco_fast.spef flow/common/vt_recovery.tcl flow/common/kit.tcl \
    flow/yamuna_ic/corners.tcl $(TOP_SDC) constraints/yamuna_ic_func_hpu_off.sdc $(TOP_SHIFT_SDC) $(TOP_CLUSTER_LEF)
TOP_VT_ENV = VT_FROM=6_eco_fast VT_SPEF=$(TOP_BUILD)/6_eco_fast.spef VT_LEVEL_PROCS=flow/yamuna_ic/corners.tcl \
    VT_MODES='func=$(TOP_SDC) func_hpu_off=constraints/yamuna_ic_func_hpu_off.sdc scan_shift=$(TOP_SHIFT_SDC)' \
    VT_MACRO_LEFS=$(TOP_CLUSTER_LEF) VT_MACRO_LIBS_SLOW=$(TOP_CLUSTER_LIB) VT_MACRO_LIBS_FAST=$(TOP_CLUSTER_FAST_LIB) \
    VT_MACRO_LIBS_TYPICAL=$(TOP_CLUSTER_TYPICAL_LIB)

$(TOP_BUILD)/6_vt_slow.md5: $(TOP_BUILD)/6_eco_fast.odb FORCE
	$(call stamp,$(TOP_VT_INPUTS) $(TOP_CLUSTER_LIB),$(TOP_VT_SETTINGS))

$(TOP_BUILD)/reports/vt_moves_slow.txt: $(TOP_BUILD)/6_vt_slow.md5
	$(call top_stage,6_vt_slow,env $(TOP_ENV) $(TOP_VT_SETTINGS) $(TOP_VT_ENV) VT_CORNERS=slow VT_POWER_CORNERS=slow \
	    VT_MOVES_OUT=$@ VT_REPORT=$(TOP_BUILD)/reports/vt_recovery_slow.txt $(LAYOUT_RUN) flow/common/vt_recovery.tcl)

$(TOP_BUILD)/6_final.md5: $(TOP_BUILD)/reports/vt_moves_slow.txt FORCE
	$(call stamp,$(TOP_VT_INPUTS) $(TOP_BUILD)/reports/vt_moves_slow.txt $(TOP_CLUSTER_FAST_LIB) $(TOP_CLUSTER_TYPICAL_LIB) $(TOP_CLUSTER_LIB),$(TOP_VT_SETTINGS))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.md5
	$(call top_stage,6_vt,env $(TOP_ENV) $(TOP_VT_SETTINGS) $(TOP_VT_ENV) VT_CORNERS=fast VT_POWER_CORNERS='typical slow' \
	    VT_MOVES_IN=$(TOP_BUILD)/reports/vt_moves_slow.txt VT_MOVES_OUT=$(TOP_BUILD)/reports/vt_moves.txt \
	    VT_EARLIER_REPORT=$(TOP_BUILD)/reports/vt_recovery_slow.txt VT_REPORT=$(TOP_BUILD)/reports/vt_recovery.txt \
	    VT_TIMING_REPORT=$(TOP_BUILD)/reports/6_final_timing.txt VT_FINAL=1 $(LAYOUT_RUN) flow/common/vt_recovery.tcl)

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/reports/vt_recovery.txt: $(TOP_BUILD)/6_final.odb

$(TOP_BUILD)/6_final.png: $(TOP_BUILD)/6_final.def flow/yamuna_ic/picture.tcl
	$(call top_stage,6_picture,env $(TOP_ENV) DEF=$(TOP_BUILD)/6_final.def IMAGE=$@ $(VIEWER_RUN) flow/yamuna_ic/picture.tcl)

# GDS
# The partitions come in as their own merged GDS, whose SRAMs stay empty cells.
TOP_LEFS := $(CLUSTER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,R L SL,$(CLUSTER_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(TOP_CLUSTER_LEF)
TOP_CLUSTER_GDS ?= build/cluster/6_final.gds

$(TOP_BUILD)/yamuna_ic.lyt: $(CLUSTER_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(abspath $(TOP_LEFS)),<lef-files>$(lef)</lef-files>)|' $< > $@

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TOP_BUILD)/yamuna_ic.lyt $(TOP_CLUSTER_GDS) flow/common/gds_dates.py
	$(call top_stage,6_gds,env GDS_ALLOW_EMPTY='fakeram_.*' $(KLAYOUT) -zz -rd design_name=yamuna_ic \
	    -rd in_def=$(TOP_BUILD)/6_final.def -rd in_files='$(CLUSTER_CELL_GDS) $(TOP_CLUSTER_GDS)' -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/yamuna_ic.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	$(call top_stage,6_gds_dates,$(KLAYOUT) -zz -rd gds=$@ -r flow/common/gds_dates.py)

# PARASITICS
# The final DEF on the partition's abstract is extracted as the route and ECO stages extract it. The kit has
# a single set of extraction rules, so the files of both corners hold the same parasitics.
# The extraction writes the date into the header, which is left empty, as the partition's is, so that the
# hand-off files are equal from one build to the next.
spef_without_date = @sed -i '1,10s/^\*DATE ".*"$$/*DATE ""/' $(1)

$(TOP_BUILD)/6_final_%.spef: $(TOP_BUILD)/6_final.def flow/yamuna_ic/extract_def.tcl flow/common/kit.tcl $(TOP_CLUSTER_LEF)
	$(call top_stage,7_extract_$*,env $(TOP_ENV) EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(EXTRACTION_RUN) flow/yamuna_ic/extract_def.tcl)
	$(call spef_without_date,$@)

# VIEWS
# Each corner's Liberty is written in a session of its own, from the functional constraints without the
# driving cell. The abstract comes with the slow corner. Each mode's constraints are written with their
# port references resolved on the final layout.
$(TOP_BUILD)/yamuna_ic_views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@

TOP_VIEW_INPUTS = $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/yamuna_ic_views.sdc flow/yamuna_ic/views.tcl \
    flow/yamuna_ic/corners.tcl flow/common/kit.tcl $(TOP_CLUSTER_LIB) $(TOP_CLUSTER_FAST_LIB)

$(TOP_BUILD)/yamuna_ic_slow.lib $(TOP_BUILD)/yamuna_ic.lef &: $(TOP_VIEW_INPUTS) $(TOP_BUILD)/6_final_slow.spef
	$(call top_stage,7_views_slow,env $(TOP_ENV) CORNER=slow VIEW_SDC=$(TOP_BUILD)/yamuna_ic_views.sdc $(LAYOUT_RUN) flow/yamuna_ic/views.tcl)

$(TOP_BUILD)/yamuna_ic_typical.lib: $(TOP_VIEW_INPUTS) $(TOP_BUILD)/6_final_typical.spef $(TOP_CLUSTER_TYPICAL_LIB)
	$(call top_stage,7_views_typical,env $(TOP_ENV) CORNER=typical VIEW_SDC=$(TOP_BUILD)/yamuna_ic_views.sdc $(LAYOUT_RUN) flow/yamuna_ic/views.tcl)

$(TOP_BUILD)/yamuna_ic_fast.lib: $(TOP_VIEW_INPUTS) $(TOP_BUILD)/6_final_fast.spef
	$(call top_stage,7_views_fast,env $(TOP_ENV) CORNER=fast VIEW_SDC=$(TOP_BUILD)/yamuna_ic_views.sdc $(LAYOUT_RUN) flow/yamuna_ic/views.tcl)

$(TOP_BUILD)/yamuna_ic_%.sdc: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final_slow.spef constraints/yamuna_ic_%.sdc \
    $(TOP_SDC) flow/yamuna_ic/constraints.tcl flow/yamuna_ic/corners.tcl flow/common/kit.tcl $(TOP_CLUSTER_LIB)
	$(call top_stage,7_sdc_$*,env $(TOP_ENV) MODE=$* MODE_SDC=constraints/yamuna_ic_$*.sdc $(LAYOUT_RUN) flow/yamuna_ic/constraints.tcl)

TOP_VIEWS := $(foreach corner,slow typical fast,$(TOP_BUILD)/yamuna_ic_$(corner).lib $(TOP_BUILD)/6_final_$(corner).spef) \
    $(TOP_BUILD)/yamuna_ic.lef \
    $(foreach mode,func func_hpu_off scan_shift,$(TOP_BUILD)/yamuna_ic_$(mode).sdc)

# DROP ESTIMATE
# Static drop of the placed top with estimated currents, before the grid is frozen.
$(TOP_BUILD)/reports/ir_estimate.csv: $(TOP_BUILD)/4_stitch.odb $(TOP_BUILD)/bumps/sources.toml scripts/ir_estimate.tcl
	$(call top_stage,4_ir_estimate,env $(TOP_ENV) PLACED_DB=$(TOP_BUILD)/4_stitch.odb SOURCES_DIR=$(TOP_BUILD)/bumps \
	    REPORT=$@ $(LAYOUT_RUN) scripts/ir_estimate.tcl)

# PICTURE
$(TOP_BUILD)/4_place.png: $(TOP_BUILD)/4_place.def flow/yamuna_ic/picture.tcl
	$(call top_stage,4_picture,env $(TOP_ENV) DEF=$(TOP_BUILD)/4_place.def IMAGE=$@ $(VIEWER_RUN) flow/yamuna_ic/picture.tcl)

# AXI4-LITE OUTPUTS
# Hold with and without the shared clock path's credit, and setup, at each output, at both corners. Hold
# without credit must be at least the timing view's target of +10 ps.
TOP_AXI_HOLD_MIN := 10
AXI_REPORT_CORNERS := slow fast

$(TOP_BUILD)/reports/axi_outputs_%.txt: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final_%.spef scripts/axi_output_timing.tcl
	$(call top_stage,8_axi_outputs_$*,env $(TOP_ENV) FLOW_TOP=flow/yamuna_ic CORNER=$* REPORT=$@ HOLD_MIN=$(TOP_AXI_HOLD_MIN) \
	    $(LAYOUT_RUN) scripts/axi_output_timing.tcl)

.PHONY: yamuna_ic-axi-report
yamuna_ic-axi-report: $(foreach corner,$(AXI_REPORT_CORNERS),$(TOP_BUILD)/reports/axi_outputs_$(corner).txt)
	@grep -h '^worst' $^

# CHECKS
.PHONY: yamuna_ic yamuna_ic-synth yamuna_ic-floorplan yamuna_ic-pdn yamuna_ic-place yamuna_ic-cts yamuna_ic-route yamuna_ic-gds \
    yamuna_ic-scan yamuna_ic-stitch yamuna_ic-repair yamuna_ic-eco yamuna_ic-views yamuna_ic-ir yamuna_ic-picture yamuna_ic-sources yamuna_ic-check yamuna_ic-early yamuna_ic-design clean-yamuna_ic

yamuna_ic: yamuna_ic-route yamuna_ic-eco yamuna_ic-gds yamuna_ic-views yamuna_ic-picture yamuna_ic-ir yamuna_ic-check \
    yamuna_ic-axi-report
yamuna_ic-synth: $(TOP_BUILD)/1_synth.v
yamuna_ic-floorplan: $(TOP_BUILD)/2_floorplan.odb
yamuna_ic-pdn: $(TOP_BUILD)/3_pdn.odb
yamuna_ic-scan: $(TOP_BUILD)/3_scan.odb
yamuna_ic-place: $(TOP_BUILD)/4_place.odb
yamuna_ic-stitch: $(TOP_BUILD)/4_stitch.odb
yamuna_ic-repair: $(TOP_BUILD)/4_repair.odb
yamuna_ic-cts: $(TOP_BUILD)/5_cts.odb
yamuna_ic-route: $(TOP_BUILD)/6_route.odb
yamuna_ic-eco: $(TOP_BUILD)/6_final.odb
yamuna_ic-views: $(TOP_VIEWS)
yamuna_ic-gds: $(TOP_BUILD)/6_final.gds
yamuna_ic-ir: $(TOP_BUILD)/reports/ir_estimate.csv
yamuna_ic-picture: $(TOP_BUILD)/4_place.png $(TOP_BUILD)/6_final.png

yamuna_ic-sources: $(TOP_BUILD)/bumps/sources.toml
	cp $< signoff/yamuna_ic.sources.toml

yamuna_ic-check: $(TOP_BUILD)/6_final.def $(TOP_BUILD)/bumps/sources.toml
	env $(TOP_ENV) DEF=$(TOP_BUILD)/6_final.def $(VIEWER_RUN) scripts/check_top_floorplan.tcl
	cmp $(TOP_BUILD)/bumps/sources.toml signoff/yamuna_ic.sources.toml

yamuna_ic-early: $(TOP_BUILD)/4_repair.def
	$(SIGNOFF) run signoff/yamuna_ic.toml --early $(TOP_BUILD)/4_repair.def

yamuna_ic-design:
	$(SIGNOFF) run signoff/yamuna_ic.toml --only lock,design

clean-yamuna_ic:
	rm -rf $(TOP_BUILD)

# SPARE CELLS
# Every logic cell of the top within 50 um of a full spare group, and no spare flop in a chain.
SPARES_TOP_DEF ?= $(TOP_BUILD)/6_final.def

.PHONY: check-spares-yamuna_ic
check-spares: check-spares-yamuna_ic

check-spares-yamuna_ic:
	$(call require,$(SPARES_TOP_DEF) $(TOP_BUILD)/scan_chains.tsv)
	@mkdir -p $(SPARES_BUILD)
	set -o pipefail; $(call spares_check,$(SPARES_TOP_DEF),50,$(TOP_BUILD)/scan_chains.tsv) | tee $(SPARES_BUILD)/yamuna_ic.log
