FLOW_HOME ?= /opt/orfs/flow
CLUSTER_BUILD := build/cluster
CLUSTER_FILE_LIST ?= rtl/cluster.f
CLUSTER_RTL = $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' -e '^\s*[+-]' $(CLUSTER_FILE_LIST) 2>/dev/null)
CLUSTER_SDC := constraints/cluster_func.sdc
CLUSTER_SHIFT_SDC := constraints/cluster_scan_shift.sdc
CLUSTER_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# A stage runs again only when the content of its inputs changes. Each stage's stamp holds the md5 of its
# input files and settings, and is rewritten only when that sum changes.
# A missing input fails the stamp, so that no stage runs on a hash that left it out.
define stamp
	@mkdir -p $(@D)
	@sums=$$(md5sum $(1)) && { echo "$$sums"; echo '$(2)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage, logs it and records its wall time.
define run_stage
	@mkdir -p $(CLUSTER_BUILD)/logs
	@echo "$(1)"
	@start=$$(date +%s); \
	if $(2) > $(CLUSTER_BUILD)/logs/$(1).log 2>&1; then \
	    echo "$(1) $$(( $$(date +%s) - start )) s" >> $(CLUSTER_BUILD)/logs/times.txt; \
	else \
	    tail -20 $(CLUSTER_BUILD)/logs/$(1).log; exit 1; \
	fi
endef

CLUSTER_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_COMMON=flow/common BUILD_DIR=$(CLUSTER_BUILD) THREADS=$(THREADS) \
    SDC_FILE=$(CLUSTER_SDC)

# LIBRARIES
# Run-time copies of the slow-corner Liberty, unpacked, with the SRAMs' views last.
CLUSTER_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(CLUSTER_KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_*.lib*))) \
    $(CLUSTER_KIT_LIB)/fakeram_256x128.lib $(CLUSTER_KIT_LIB)/fakeram_32x46.lib

$(CLUSTER_BUILD)/lib/copied: $(CLUSTER_LIBS)
	@mkdir -p $(@D)
	@for file in $^; do \
	    name=$$(basename $$file .gz); \
	    if [[ $$file == *.gz ]]; then gunzip -c $$file > $(@D)/$$name; else cp $$file $(@D)/$$name; fi; \
	done
	@touch $@

# Sign-off's copies of the SRAM views carry no internal power, since the specification gives the SRAMs'
# power as fixed figures that sign-off adds itself.
$(CLUSTER_BUILD)/lib/%_signoff.lib: $(CLUSTER_KIT_LIB)/%.lib
	@mkdir -p $(@D)
	@awk '/cell_leakage_power/ { next } /internal_power *\( *\) *\{/ { skip = 1; depth = 0 } \
	    skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' $< > $@

CLUSTER_SIGNOFF_LIBS := $(CLUSTER_BUILD)/lib/fakeram_256x128_signoff.lib $(CLUSTER_BUILD)/lib/fakeram_32x46_signoff.lib

# SYNTHESIS
$(CLUSTER_BUILD)/1_synth.md5: FORCE
	$(call stamp,$(CLUSTER_FILE_LIST) $(CLUSTER_RTL) tools/synth.tcl $(CLUSTER_SDC),$(SYNTHESIS_RUN) $(THREADS))

$(CLUSTER_BUILD)/1_synth.v: $(CLUSTER_BUILD)/1_synth.md5 $(CLUSTER_BUILD)/lib/copied
	$(call run_stage,1_synth,$(SYNTHESIS_RUN) $(CLUSTER_BUILD) $(CLUSTER_FILE_LIST) cluster $(CLUSTER_SDC))

# FLOORPLAN
# ROUTED_GROWTH is the routed partition's cell area over its scan netlist's (cluster-full-6: 7,902 and
# 6,808 um2). CORE_WIDTH holds four data SRAMs and three columns wide enough for the south pins. CORE_ROWS
# is the outline of release 1.3, 22,569.4 um2 of die against the goal of 22,600.
CLUSTER_FLOORPLAN_SETTINGS = UTILIZATION=0.63 ROUTED_GROWTH=1.16 CORE_WIDTH=153.792 CORE_ROWS=528 CORE_MARGIN=1.08 \
    MACRO_HALO=1.08 TAG_CHANNEL=3 TAG_GAP=8 PIN_STRIP=3

$(CLUSTER_BUILD)/2_floorplan.md5: $(CLUSTER_BUILD)/1_synth.v FORCE
	$(call stamp,$(CLUSTER_BUILD)/1_synth.v flow/cluster/floorplan.tcl flow/common/kit.tcl $(CLUSTER_SDC),$(CLUSTER_FLOORPLAN_SETTINGS))

$(CLUSTER_BUILD)/2_floorplan.odb: $(CLUSTER_BUILD)/2_floorplan.md5
	$(call run_stage,2_floorplan,env $(CLUSTER_ENV) $(CLUSTER_FLOORPLAN_SETTINGS) $(LAYOUT_RUN) flow/cluster/floorplan.tcl)

# POWER GRID
# M5 straps every 1.62 um: at 5.4 um the M1 rail stubs beside the SRAM halos, fed from one side, dropped
# 0.585% under a clock buffer, and at 2.7 um 0.357%, against the partition's 0.3%.
CLUSTER_PDN_SETTINGS = MACRO_HALO=1.08 M5_PITCH=1.62 M6_PITCH=5.4

$(CLUSTER_BUILD)/3_pdn.md5: $(CLUSTER_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(CLUSTER_BUILD)/2_floorplan.odb flow/cluster/pdn.tcl flow/common/kit.tcl,$(CLUSTER_PDN_SETTINGS))

$(CLUSTER_BUILD)/3_pdn.odb: $(CLUSTER_BUILD)/3_pdn.md5
	$(call run_stage,3_pdn,env $(CLUSTER_ENV) $(CLUSTER_PDN_SETTINGS) $(LAYOUT_RUN) flow/cluster/pdn.tcl)

# SCAN FLOPS
$(CLUSTER_BUILD)/3_scan.md5: $(CLUSTER_BUILD)/3_pdn.odb FORCE
	$(call stamp,$(CLUSTER_BUILD)/3_pdn.odb flow/cluster/scan.tcl flow/common/scan.tcl flow/common/kit.tcl,)

$(CLUSTER_BUILD)/3_scan.odb: $(CLUSTER_BUILD)/3_scan.md5
	$(call run_stage,3_scan,env $(CLUSTER_ENV) $(LAYOUT_RUN) flow/cluster/scan.tcl)

# PLACEMENT
# SCAN_AVOID_LAST names the first stages of synchronizers, which must not end a chain. SPARE_PITCH is the
# grid of spare groups in um: 48 groups, so 480 spare cells, and no logic cell farther than 25 um from one.
CLUSTER_PLACE_SETTINGS = PLACE_DENSITY=0.65 ALLOW_SLVT=1 SCAN_COLUMN=4 SCAN_AVOID_LAST='*sync*.stage_1*' SPARE_PITCH=20

$(CLUSTER_BUILD)/4_place.md5: $(CLUSTER_BUILD)/3_scan.odb FORCE
	$(call stamp,$(CLUSTER_BUILD)/3_scan.odb flow/cluster/place.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/kit.tcl $(CLUSTER_SDC),$(CLUSTER_PLACE_SETTINGS))

$(CLUSTER_BUILD)/4_place.odb: $(CLUSTER_BUILD)/4_place.md5
	$(call run_stage,4_place,env $(CLUSTER_ENV) $(CLUSTER_PLACE_SETTINGS) $(LAYOUT_RUN) flow/cluster/place.tcl)

$(CLUSTER_BUILD)/4_place.def $(CLUSTER_BUILD)/scan_chains.tsv: $(CLUSTER_BUILD)/4_place.odb

# PICTURE
$(CLUSTER_BUILD)/4_place.png: $(CLUSTER_BUILD)/4_place.def flow/cluster/picture.tcl
	$(call run_stage,4_picture,env $(CLUSTER_ENV) $(VIEWER_RUN) flow/cluster/picture.tcl)

# CLOCK TREE
# Hold is repaired with a margin at the fast corner, which also covers the few picoseconds that hold inside
# the partition loses in flat timing at the top.
CLUSTER_STAGE_FILES = flow/cluster/report.tcl flow/common/kit.tcl flow/common/corners.tcl
CLUSTER_CTS_SETTINGS = ALLOW_SLVT=1 CTS_MAX_SKEW=35 CTS_MAX_SLEW=65 CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_L \
    CTS_BUFFERS='BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L' HOLD_MARGIN=15 SRAM_CLOCK_BUFFER=BUFx8_ASAP7_75t_L

$(CLUSTER_BUILD)/5_cts.md5: $(CLUSTER_BUILD)/4_place.odb FORCE
	$(call stamp,$(CLUSTER_BUILD)/4_place.odb flow/cluster/cts.tcl $(CLUSTER_STAGE_FILES) $(CLUSTER_SDC),$(CLUSTER_CTS_SETTINGS))

$(CLUSTER_BUILD)/5_cts.odb: $(CLUSTER_BUILD)/5_cts.md5
	$(call run_stage,5_cts,env $(CLUSTER_ENV) $(CLUSTER_CTS_SETTINGS) $(LAYOUT_RUN) flow/cluster/cts.tcl)

# ROUTING
CLUSTER_ROUTE_SETTINGS = ALLOW_SLVT=1 HOLD_MARGIN=15

$(CLUSTER_BUILD)/6_route.md5: $(CLUSTER_BUILD)/5_cts.odb FORCE
	$(call stamp,$(CLUSTER_BUILD)/5_cts.odb flow/cluster/route.tcl $(CLUSTER_STAGE_FILES) $(CLUSTER_SDC),$(CLUSTER_ROUTE_SETTINGS))

$(CLUSTER_BUILD)/6_route.odb: $(CLUSTER_BUILD)/6_route.md5
	$(call run_stage,6_route,env $(CLUSTER_ENV) $(CLUSTER_ROUTE_SETTINGS) $(LAYOUT_RUN) flow/cluster/route.tcl)

$(CLUSTER_BUILD)/6_route.spef: $(CLUSTER_BUILD)/6_route.odb

# VT RECOVERY
# Cells with setup slack to spare move to a higher threshold in both modes, checked at both corners on the
# routed wires. The floor of 12 ps leaves sign-off, which reads a few ps worse, more than 5 ps, and hold
# may not get worse below the flow's hold margin. The scan enable is timed free, as routing repairs it.
# Cells on the paths of the data ports stay, since the top's timing into the partition counts on slack
# beyond the port budgets (a top built on a partition whose fetch paths had moved missed by 23 ps there).
CLUSTER_VT_SETTINGS = VT_CORNERS='slow fast' VT_POWER_CORNERS='typical slow' VT_SETUP_FLOOR=12 VT_HOLD_FLOOR=15 VT_BATCH=500 \
    VT_FREE_PORTS=scan_en VT_KEEP_PORTS='fetch_* refill_* inval_* miss_* status_idle rst_n'
CLUSTER_VT_INPUTS = $(CLUSTER_BUILD)/6_route.odb $(CLUSTER_BUILD)/6_route.spef flow/common/vt_recovery.tcl flow/common/kit.tcl \
    $(CLUSTER_SDC) $(CLUSTER_SHIFT_SDC)
CLUSTER_VT_ENV = VT_FROM=6_route VT_SPEF=$(CLUSTER_BUILD)/6_route.spef \
    VT_MODES='func=$(CLUSTER_SDC) scan_shift=$(CLUSTER_SHIFT_SDC)' \
    VT_MACRO_LEFS='$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram_32x46.lef)' \
    VT_MACRO_LIBS_SLOW='$(CLUSTER_SRAM_LIBS)' VT_MACRO_LIBS_FAST='$(CLUSTER_SRAM_LIBS)' VT_MACRO_LIBS_TYPICAL='$(CLUSTER_SRAM_LIBS)' \
    VT_MOVES_OUT=$(CLUSTER_BUILD)/reports/vt_moves.txt VT_REPORT=$(CLUSTER_BUILD)/reports/vt_recovery.txt VT_FINAL=1
CLUSTER_SRAM_LIBS = $(CLUSTER_BUILD)/lib/fakeram_256x128.lib $(CLUSTER_BUILD)/lib/fakeram_32x46.lib

$(CLUSTER_BUILD)/6_vt.md5: $(CLUSTER_BUILD)/6_route.odb FORCE
	$(call stamp,$(CLUSTER_VT_INPUTS),$(CLUSTER_VT_SETTINGS))

$(CLUSTER_BUILD)/6_final.odb: $(CLUSTER_BUILD)/6_vt.md5
	$(call run_stage,6_vt,env $(CLUSTER_ENV) $(CLUSTER_VT_SETTINGS) $(CLUSTER_VT_ENV) $(LAYOUT_RUN) flow/common/vt_recovery.tcl)

$(CLUSTER_BUILD)/6_final.def $(CLUSTER_BUILD)/6_final.v $(CLUSTER_BUILD)/reports/vt_recovery.txt: $(CLUSTER_BUILD)/6_final.odb

# SHIFT MODE
# Each stage times shift mode in a session of its own: setup at the slow corner, hold at the fast one.

$(CLUSTER_BUILD)/reports/%_scan_shift.txt: $(CLUSTER_BUILD)/%.odb flow/cluster/timing.tcl $(CLUSTER_STAGE_FILES) $(CLUSTER_SHIFT_SDC)
	$(call run_stage,$*_scan_shift,env $(CLUSTER_ENV) STAGE=$* MODE=scan_shift MODE_SDC=$(CLUSTER_SHIFT_SDC) $(LAYOUT_RUN) flow/cluster/timing.tcl)

# The final layout's functional report comes from a session of its own as well.
$(CLUSTER_BUILD)/reports/6_final_func.txt: $(CLUSTER_BUILD)/6_final.odb flow/cluster/timing.tcl $(CLUSTER_STAGE_FILES) $(CLUSTER_SDC)
	$(call run_stage,6_final_func,env $(CLUSTER_ENV) STAGE=6_final MODE=func MODE_SDC=$(CLUSTER_SDC) $(LAYOUT_RUN) flow/cluster/timing.tcl)

# GDS
# The SRAMs have no layout and stay empty cells. The technology file's LEF paths are made absolute in a
# run-time copy, since they would otherwise count from the DEF's folder.
CLUSTER_PLATFORM := $(FLOW_HOME)/platforms/asap7
CLUSTER_LEFS := $(CLUSTER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,R L SL,$(CLUSTER_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(CLUSTER_PLATFORM)/lef/fakeram_256x128.lef $(CLUSTER_PLATFORM)/lef/fakeram_32x46.lef
CLUSTER_CELL_GDS := $(foreach flavour,R L SL,$(CLUSTER_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KLAYOUT ?= klayout

$(CLUSTER_BUILD)/cluster.lyt: $(CLUSTER_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(CLUSTER_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

$(CLUSTER_BUILD)/6_final.gds: $(CLUSTER_BUILD)/6_final.def $(CLUSTER_BUILD)/cluster.lyt flow/common/gds_dates.py
	$(call run_stage,6_gds,env GDS_ALLOW_EMPTY='fakeram_.*' $(KLAYOUT) -zz -rd design_name=cluster \
	    -rd in_def=$(CLUSTER_BUILD)/6_final.def -rd in_files='$(CLUSTER_CELL_GDS)' -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(CLUSTER_BUILD)/cluster.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	$(call run_stage,6_gds_dates,$(KLAYOUT) -zz -rd gds=$@ -r flow/common/gds_dates.py)

# VIEWS
# Each corner's Liberty and SPEF are written in a session of their own, from constraints without the driving
# cell. The abstract comes with the slow corner.
$(CLUSTER_BUILD)/cluster_views.sdc: $(CLUSTER_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@

CLUSTER_VIEW_INPUTS = $(CLUSTER_BUILD)/6_final.odb $(CLUSTER_BUILD)/cluster_views.sdc flow/cluster/views.tcl \
    flow/common/kit.tcl flow/common/corners.tcl

$(CLUSTER_BUILD)/cluster_slow.lib $(CLUSTER_BUILD)/cluster.lef $(CLUSTER_BUILD)/6_final_slow.spef &: $(CLUSTER_VIEW_INPUTS)
	$(call run_stage,7_views_slow,env $(CLUSTER_ENV) CORNER=slow VIEW_SDC=$(CLUSTER_BUILD)/cluster_views.sdc $(LAYOUT_RUN) flow/cluster/views.tcl)

$(CLUSTER_BUILD)/cluster_%.lib $(CLUSTER_BUILD)/6_final_%.spef &: $(CLUSTER_VIEW_INPUTS)
	$(call run_stage,7_views_$*,env $(CLUSTER_ENV) CORNER=$* VIEW_SDC=$(CLUSTER_BUILD)/cluster_views.sdc $(LAYOUT_RUN) flow/cluster/views.tcl)

# Each mode's constraints are written with their port references resolved on the final layout.
$(CLUSTER_BUILD)/cluster_%.sdc: $(CLUSTER_BUILD)/6_final.odb $(CLUSTER_BUILD)/6_final_slow.spef constraints/cluster_%.sdc \
    flow/cluster/constraints.tcl flow/common/kit.tcl flow/common/corners.tcl
	$(call run_stage,7_sdc_$*,env $(CLUSTER_ENV) MODE=$* MODE_SDC=constraints/cluster_$*.sdc $(LAYOUT_RUN) flow/cluster/constraints.tcl)

CLUSTER_VIEWS := $(foreach corner,slow typical fast,$(CLUSTER_BUILD)/cluster_$(corner).lib $(CLUSTER_BUILD)/6_final_$(corner).spef) \
    $(CLUSTER_BUILD)/cluster.lef $(foreach mode,func scan_shift,$(CLUSTER_BUILD)/cluster_$(mode).sdc)

# PICTURES
$(CLUSTER_BUILD)/6_final.png: $(CLUSTER_BUILD)/6_final.def flow/cluster/picture.tcl
	$(call run_stage,6_picture,env $(CLUSTER_ENV) STAGE=6_final $(VIEWER_RUN) flow/cluster/picture.tcl)

# CHECKS
.PHONY: cluster cluster-synth cluster-floorplan cluster-pdn cluster-scan cluster-place cluster-picture \
    cluster-cts cluster-route cluster-views cluster-check cluster-check-routed cluster-early cluster-design clean-cluster

cluster: cluster-place cluster-picture cluster-check $(CLUSTER_SIGNOFF_LIBS) cluster-route cluster-views
cluster-synth: $(CLUSTER_BUILD)/1_synth.v
cluster-floorplan: $(CLUSTER_BUILD)/2_floorplan.odb
cluster-pdn: $(CLUSTER_BUILD)/3_pdn.odb
cluster-scan: $(CLUSTER_BUILD)/3_scan.odb
cluster-place: $(CLUSTER_BUILD)/4_place.odb
cluster-picture: $(CLUSTER_BUILD)/4_place.png
cluster-cts: $(CLUSTER_BUILD)/5_cts.odb $(CLUSTER_BUILD)/reports/5_cts_scan_shift.txt
cluster-route: cluster-cts $(CLUSTER_BUILD)/6_final.odb $(CLUSTER_BUILD)/reports/6_final_func.txt \
    $(CLUSTER_BUILD)/reports/6_final_scan_shift.txt \
    $(CLUSTER_BUILD)/6_final.gds $(CLUSTER_BUILD)/6_final.png
cluster-views: $(CLUSTER_VIEWS)

cluster-check: $(CLUSTER_BUILD)/4_place.def
	env $(CLUSTER_ENV) $(CLUSTER_FLOORPLAN_SETTINGS) $(CLUSTER_PLACE_SETTINGS) $(VIEWER_RUN) scripts/check_floorplan.tcl

# The routed partition is held to the utilization target as well.
CHECK_ROUTED_DEF ?= $(CLUSTER_BUILD)/6_final.def

cluster-check-routed: $(CLUSTER_BUILD)/6_final.def
	env $(CLUSTER_ENV) $(CLUSTER_FLOORPLAN_SETTINGS) $(CLUSTER_PLACE_SETTINGS) CHECK_STAGE=routed CHECK_DEF=$(CHECK_ROUTED_DEF) \
	    $(VIEWER_RUN) scripts/check_floorplan.tcl

cluster-early: $(CLUSTER_BUILD)/4_place.def $(CLUSTER_SIGNOFF_LIBS)
	$(SIGNOFF) run -j $(THREADS) signoff/cluster.toml --early $(CLUSTER_BUILD)/4_place.def --out build/signoff/cluster.early

cluster-design:
	$(SIGNOFF) run -j $(THREADS) signoff/cluster.toml --only lock,design

clean-cluster:
	rm -rf $(CLUSTER_BUILD)

# EQUIVALENCE
CLUSTER_SYNTH_LIBS = $(foreach vt,LVT RVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(CLUSTER_BUILD)/lib/asap7sc7p5t_$(group)_$(vt)_SS_*.lib))) \
    $(CLUSTER_BUILD)/lib/fakeram_256x128.lib $(CLUSTER_BUILD)/lib/fakeram_32x46.lib

.PHONY: cluster-equivalence
cluster-equivalence: $(CLUSTER_BUILD)/1_synth.v
	$(call equivalence_check,$(CLUSTER_BUILD),cluster,$(CLUSTER_SYNTH_LIBS),$(CLUSTER_RTL),$(CLUSTER_BUILD)/1_synth.v,$(CLUSTER_BUILD)/1_synth_stages,clk)

# SPARE CELLS
# Every logic cell of the partition within 25 um of a full spare group, and no spare flop in a chain.
SPARES_LEFS := $(foreach flavour,R L SL,$(CLUSTER_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SPARES_CLUSTER_DEF ?= $(CLUSTER_BUILD)/6_final.def
SPARES_BUILD := build/checks/spares

# Checks a DEF's spares: $(1) DEF, $(2) distance limit in um, $(3) scan chains
spares_check = python3 scripts/check_spares.py $(1) $(addprefix --lef ,$(SPARES_LEFS)) --limit $(2) --chains $(3)

.PHONY: check-spares check-spares-cluster check-spares-fault
check-spares: check-spares-cluster
checks: check-spares
checks-faults: check-spares-fault

check-spares-cluster:
	$(call require,$(SPARES_CLUSTER_DEF) $(CLUSTER_BUILD)/scan_chains.tsv)
	@mkdir -p $(SPARES_BUILD)
	set -o pipefail; $(call spares_check,$(SPARES_CLUSTER_DEF),25,$(CLUSTER_BUILD)/scan_chains.tsv) | tee $(SPARES_BUILD)/cluster.log

# Copies of the partition's DEF with one fault each must fail, each on its own line: a group without its
# NAND2, a spare input left floating, the same input on a logic net, groups moved to the middle, no spares
# at all, and a file cut short.
check-spares-fault:
	$(call require,$(SPARES_CLUSTER_DEF) $(CLUSTER_BUILD)/scan_chains.tsv)
	@rm -rf $(SPARES_BUILD)/fault && mkdir -p $(SPARES_BUILD)/fault
	python3 scripts/spares_fault.py $(SPARES_CLUSTER_DEF) $(SPARES_BUILD)/fault $(addprefix --lef ,$(SPARES_LEFS)) --limit 25 \
	    > $(SPARES_BUILD)/fault/faults.tsv
	@status=0; \
	while IFS=$$'\t' read -r fault says; do \
	    if $(call spares_check,$(SPARES_BUILD)/fault/$$fault.def,25,$(CLUSTER_BUILD)/scan_chains.tsv) \
	        > $(SPARES_BUILD)/fault/$$fault.log 2>&1; then \
	        echo "FAULT FAIL $$fault: the spares check passed"; status=1; \
	    elif ! tail -1 $(SPARES_BUILD)/fault/$$fault.log | grep -q '^SPARES CHECK FAIL$$'; then \
	        echo "FAULT FAIL $$fault: the spares check ended without its verdict"; tail -3 $(SPARES_BUILD)/fault/$$fault.log; status=1; \
	    elif ! grep -q "^FAIL .*$$says" $(SPARES_BUILD)/fault/$$fault.log; then \
	        echo "FAULT FAIL $$fault: the spares check failed, but not on '$$says'"; grep '^FAIL' $(SPARES_BUILD)/fault/$$fault.log; status=1; \
	    else \
	        echo "FAULT PASS $$fault: $$(grep -m1 "^FAIL .*$$says" $(SPARES_BUILD)/fault/$$fault.log)"; \
	    fi; \
	done < $(SPARES_BUILD)/fault/faults.tsv; \
	test $$(wc -l < $(SPARES_BUILD)/fault/faults.tsv) -eq 6 || { echo "FAULT FAIL six faulty copies expected"; status=1; }; \
	exit $$status
