SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
-include tools/checks.mk
include flow/cluster.mk
-include flow/yamuna_ic.mk
include flow/handoff.mk
include flow/standby_power.mk
-include model/model.mk
-include tests/mutants/mutants.mk

.PHONY: FORCE all
FORCE:

all: cluster yamuna_ic

# EQUIVALENCE OF THE LAST NETLISTS
# The routed netlists hold scan flops and chains that the RTL lacks: they are compared in functional mode.
CLUSTER_NETLIST_LIBS = $(wildcard $(CLUSTER_BUILD)/lib/asap7sc7p5t_*_SS_*.lib) \
    $(CLUSTER_BUILD)/lib/fakeram_256x128.lib $(CLUSTER_BUILD)/lib/fakeram_32x46.lib
TOP_NETLIST_LIBS = $(wildcard $(TOP_BUILD)/lib/asap7sc7p5t_*_SS_*.lib) $(TOP_BUILD)/lib/cluster.lib

.PHONY: cluster-final-equivalence yamuna_ic-final-equivalence
cluster-final-equivalence: $(CLUSTER_BUILD)/6_final.v
	$(call equivalence_check,$(CLUSTER_BUILD)/final,cluster,$(CLUSTER_NETLIST_LIBS),$(CLUSTER_RTL),$<,$(CLUSTER_BUILD)/1_synth_stages,clk,scan_en: 0,scan_out)

yamuna_ic-final-equivalence: $(TOP_BUILD)/6_final.v
	$(call equivalence_check,$(TOP_BUILD)/final,yamuna_ic,$(TOP_NETLIST_LIBS),$(TOP_OWN_RTL),$<,$(TOP_BUILD)/1_synth_stages,clk,scan_en: 0$(comma) test_mode: 0,scan_out)

# SCAN SHIFT SIMULATION
# Test mode and the scan enable held high, a random pattern is shifted through every chain of the routed
# partition, and of the routed top with its six partitions, and checked where it leaves each chain.
SCAN_BUILD := build/scan
SCAN_CLUSTER_NETLIST ?= $(CLUSTER_BUILD)/6_final.v
SCAN_CLUSTER_CHAINS ?= $(CLUSTER_BUILD)/scan_chains.tsv
SCAN_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
SCAN_TOP_CHAINS ?= $(TOP_BUILD)/scan_chains.tsv
SCAN_SEED ?= 1
SCAN_BENCH_FILES := tests/scan/scan_shift_checker.sv
SCAN_CLUSTER_ARGS = +chains=$(SCAN_CLUSTER_CHAINS)
SCAN_TOP_ARGS = +partition_chains=$(SCAN_CLUSTER_CHAINS) +partitions=6 +chains=$(SCAN_TOP_CHAINS)

# Writes the file list of a run: $(1) folder, $(2) bench top, $(3) netlists
define scan_files
	@mkdir -p $(1)
	@printf '%s\n' $(3) $(SRAM_MODELS) $(KIT_RVT_MODELS) $(wildcard $(CHECKS_BUILD)/cells/*.v) \
	    $(SCAN_BENCH_FILES) tests/scan/$(2).sv > $(1)/files.f
endef

.PHONY: scan-sim scan-sim-cluster scan-sim-yamuna_ic scan-sim-fault

scan-sim: scan-sim-cluster scan-sim-yamuna_ic

scan-sim-cluster: $(CHECKS_BUILD)/cells/copied
	$(call require,$(SCAN_CLUSTER_NETLIST) $(SCAN_CLUSTER_CHAINS))
	$(call scan_files,$(SCAN_BUILD)/cluster,cluster_scan_tb,$(SCAN_CLUSTER_NETLIST))
	set -o pipefail; $(call netlist_simulation,$(SCAN_BUILD)/cluster/files.f,cluster_scan_tb,$(SCAN_SEED)) \
	    $(SCAN_CLUSTER_ARGS) 2>&1 | tee $(SCAN_BUILD)/cluster/sim.log

scan-sim-yamuna_ic: $(CHECKS_BUILD)/cells/copied
	$(call require,$(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_CLUSTER_NETLIST) $(SCAN_CLUSTER_CHAINS))
	$(call scan_files,$(SCAN_BUILD)/yamuna_ic,yamuna_ic_scan_tb,$(SCAN_TOP_NETLIST) $(SCAN_CLUSTER_NETLIST))
	set -o pipefail; $(call netlist_simulation,$(SCAN_BUILD)/yamuna_ic/files.f,yamuna_ic_scan_tb,$(SCAN_SEED)) \
	    $(SCAN_TOP_ARGS) 2>&1 | tee $(SCAN_BUILD)/yamuna_ic/sim.log

# A copy of each netlist with the scan input of one flop of chain 5 cut must fail on chain 5 alone: $(1)
# folder, $(2) bench top, $(3) netlists, $(4) plusargs.
define scan_fault
	$(call scan_files,$(1),$(2),$(3))
	@if $(call netlist_simulation,$(1)/files.f,$(2),$(SCAN_SEED)) $(4) > $(1)/sim.log 2>&1; then \
	    echo "FAULT FAIL the scan run passed with a cut chain"; exit 1; \
	fi
	@grep -E '^SCAN chain|SCAN FAIL' $(1)/sim.log
	@if grep -q 'SCAN FAIL .* in chains 5$$' $(1)/sim.log; then \
	    echo "FAULT PASS the scan run failed on chain 5 alone"; \
	else \
	    echo "FAULT FAIL the scan run did not fail on chain 5 alone"; exit 1; \
	fi
endef

scan-sim-fault: $(CHECKS_BUILD)/cells/copied
	$(call require,$(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_CLUSTER_NETLIST) $(SCAN_CLUSTER_CHAINS))
	scripts/scan_fault.sh $(SCAN_CLUSTER_NETLIST) $(SCAN_CLUSTER_CHAINS) $(SCAN_BUILD)/cluster_fault/cluster.v 5
	$(call scan_fault,$(SCAN_BUILD)/cluster_fault,cluster_scan_tb,$(SCAN_BUILD)/cluster_fault/cluster.v,$(SCAN_CLUSTER_ARGS))
	scripts/scan_fault.sh $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_BUILD)/yamuna_ic_fault/yamuna_ic.v 5
	$(call scan_fault,$(SCAN_BUILD)/yamuna_ic_fault,yamuna_ic_scan_tb,$(SCAN_BUILD)/yamuna_ic_fault/yamuna_ic.v $(SCAN_CLUSTER_NETLIST),$(SCAN_TOP_ARGS))

# TESTBENCH ON THE ROUTED NETLISTS
# One run of the top-level testbench on the routed top with its routed partitions, in four states
# without timing. The bench holds the scan inputs at 0. BENCH_TEST names the run, as its +test plusarg.
BENCH_BUILD := build/bench_netlist
BENCH_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
BENCH_CLUSTER_NETLIST ?= $(CLUSTER_BUILD)/6_final.v
BENCH_FILES := tb/yamuna_tb_pkg.sv tb/axil_master.sv tb/yamuna_ic_tb.sv
BENCH_TEST ?= errors
BENCH_SEED ?= 1

.PHONY: bench-netlist

bench-netlist: $(CHECKS_BUILD)/cells/copied
	$(call require,$(BENCH_TOP_NETLIST) $(BENCH_CLUSTER_NETLIST))
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' $(BENCH_TOP_NETLIST) $(BENCH_CLUSTER_NETLIST) $(SRAM_MODELS) $(KIT_RVT_MODELS) \
	    $(wildcard $(CHECKS_BUILD)/cells/*.v) $(BENCH_FILES) > $(BENCH_BUILD)/files.f
	set -o pipefail; $(call netlist_simulation,$(BENCH_BUILD)/files.f,yamuna_ic_tb,$(BENCH_SEED)) \
	    +test=$(BENCH_TEST) +seed=$(BENCH_SEED) 2>&1 | tee $(BENCH_BUILD)/$(BENCH_TEST).log
	@grep -q '^BENCH PASS' $(BENCH_BUILD)/$(BENCH_TEST).log

# FLAT TIMING
# The routed top is timed with the partition's routed netlist and parasitics in each
# of its instances, in every mode of the top at the slow and fast corners. A failing case keeps its report
# but leaves no stamp, so that it runs again next time.
FLAT_MODES := func func_hpu_off scan_shift
FLAT_CORNERS := slow fast
FLAT_TOP_BUILD := $(TOP_BUILD)
FLAT_STAMPS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_BUILD)/reports/flat_$(mode)_$(corner).pass))

define flat_case
$(FLAT_TOP_BUILD)/reports/flat_$(1)_$(2).pass: $(FLAT_TOP_BUILD)/6_final.v $(FLAT_TOP_BUILD)/6_final_$(2).spef $(FLAT_TOP_BUILD)/lib/copied \
    $(CLUSTER_BUILD)/6_final.v $(CLUSTER_BUILD)/6_final_$(2).spef $(CLUSTER_BUILD)/lib/copied \
    constraints/yamuna_ic_func.sdc constraints/yamuna_ic_$(1).sdc scripts/flat_timing.tcl scripts/parasitics.tcl flow/yamuna_ic/corners.tcl
	@mkdir -p $$(@D)
	@rm -f $$@ $(FLAT_TOP_BUILD)/reports/flat_$(1)_$(2).txt
	$$(call top_stage,8_flat_$(1)_$(2),env FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(FLAT_TOP_BUILD) CLUSTER_BUILD=$(CLUSTER_BUILD) \
	    THREADS=$(THREADS) MODE=$(1) CORNER=$(2) MODE_SDC=constraints/yamuna_ic_$(1).sdc \
	    REPORT=$(FLAT_TOP_BUILD)/reports/flat_$(1)_$(2).txt $(LAYOUT_RUN) scripts/flat_timing.tcl)
	@touch $$@
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_case,$(mode),$(corner)))))

# Every case runs, and the target fails if any of them does.
.PHONY: flat-timing
flat-timing:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(FLAT_STAMPS)

# The functional modes again, with the fetch-port budgets counted from the register nearest the mean over
# every register of the block rather than over the top's own. Every case runs each time, its report goes
# beside the others, and the target fails where a slack is negative.
FLAT_BLOCK_MODES := func func_hpu_off

.PHONY: flat-timing-block
flat-timing-block: $(FLAT_TOP_BUILD)/6_final.v $(FLAT_TOP_BUILD)/6_final_slow.spef $(FLAT_TOP_BUILD)/6_final_fast.spef \
    $(CLUSTER_BUILD)/6_final.v $(CLUSTER_BUILD)/6_final_slow.spef $(CLUSTER_BUILD)/6_final_fast.spef
	@mkdir -p $(FLAT_TOP_BUILD)/reports
	@failed=0; for mode in $(FLAT_BLOCK_MODES); do for corner in $(FLAT_CORNERS); do \
	    report=$(FLAT_TOP_BUILD)/reports/flat_block_$${mode}_$${corner}; \
	    env FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(FLAT_TOP_BUILD) CLUSTER_BUILD=$(CLUSTER_BUILD) THREADS=$(THREADS) \
	        MODE=$$mode CORNER=$$corner MODE_SDC=constraints/yamuna_ic_$$mode.sdc FETCH_REFERENCE=block \
	        REPORT=$$report.txt $(LAYOUT_RUN) scripts/flat_timing.tcl > $$report.log 2>&1 || failed=1; \
	    grep '^FLAT TIMING' $$report.log || { tail -3 $$report.log; failed=1; }; \
	done; done; exit $$failed

# CLOCK INSERTION
# Insertion and skew at every clock sink of both levels, one corner a session on that corner's extracted
# wires: the partition and the top on their routed DEF, the top with the partition's views, and the top
# flat, with the partition's routed netlist in each instance. The top's layout sessions also read its worst
# paths.
CLOCK_BUILD := build/clock_report
CLOCK_CORNERS := slow fast
CLOCK_THREADS ?= $(THREADS)
# The worst paths of the top's sign-off, by their start and end registers
CLOCK_PATH_FROM ?= u_refill_engine.g_fifo?1?.u_beat_fifo.read_pointer?0?*
CLOCK_PATH_TO ?= u_refill_engine.g_spine?1?.u_sender.out_region?0?* u_power_sequencer.clock_run* \
    u_refill_engine.dma_rsp_ready* u_refill_engine.state* u_refill_engine.drop*
CLOCK_PLACES ?= u_refill_engine.g_fifo?0?.* u_refill_engine.g_fifo?1?.* u_refill_engine.g_spine?0?.u_sender.* \
    u_refill_engine.g_spine?1?.u_sender.* u_refill_engine.region* u_refill_engine.drop* u_refill_engine.bad* \
    u_refill_engine.state* u_refill_engine.line* u_refill_engine.beat* u_region_table.* u_inval_sequencer.* \
    u_power_sequencer.* u_west_stage_2.* u_east_stage_3.* dma_rsp_data* u_cluster_2/refill_* u_cluster_3/refill_* clk
CLOCK_INPUTS = scripts/clock_report.tcl scripts/parasitics.tcl flow/yamuna_ic/corners.tcl flow/common/corners.tcl flow/common/kit.tcl
CLOCK_SPEF_cluster = $(CLUSTER_BUILD)/6_final_$(1).spef
CLOCK_SPEF_yamuna_ic = $(TOP_BUILD)/6_final_$(1).spef

# Runs one session: $(1) level, $(2) view, $(3) corner, $(4) suffix of the report's name, $(5) build folder,
# $(6) constraints
define clock_case
$(CLOCK_BUILD)/$(1)_$(2)_$(3)$(4).txt: $(CLOCK_INPUTS) $(6) $(5)/6_final.def $(5)/lib/copied \
    $(call CLOCK_SPEF_$(1)$(4),$(3)) $(if $(filter yamuna_ic,$(1)),$(TOP_CLUSTER_LEF) $(TOP_CLUSTER_LIB) \
    $(TOP_CLUSTER_FAST_LIB) $(TOP_BUILD)/6_final.v $(CLUSTER_BUILD)/6_final.v $(call CLOCK_SPEF_cluster$(4),$(3)))
	@mkdir -p $$(@D)
	@echo "clock report $(1) $(2) $(3)$(4)"
	@env FLOW_HOME=$(FLOW_HOME) FLOW_COMMON=flow/common THREADS=$(CLOCK_THREADS) LEVEL=$(1) VIEW=$(2) CORNER=$(3) \
	    BUILD_DIR=$(5) SDC_FILE=$(6) SPEF=$(call CLOCK_SPEF_$(1)$(4),$(3)) \
	    CLUSTER_BUILD=$(CLUSTER_BUILD) CLUSTER_SPEF=$(call CLOCK_SPEF_cluster$(4),$(3)) CLUSTER_LEF=$(TOP_CLUSTER_LEF) \
	    CLUSTER_LIB=$(TOP_CLUSTER_LIB) CLUSTER_FAST_LIB=$(TOP_CLUSTER_FAST_LIB) \
	    $(if $(filter yamuna_ic,$(1)),PATH_FROM='$(CLOCK_PATH_FROM)' PATH_TO='$(CLOCK_PATH_TO)' PLACES='$(CLOCK_PLACES)') REPORT=$$@.new PATHS_REPORT=$(CLOCK_BUILD)/$(1)_$(2)_$(3)$(4)_paths.txt \
	    $(LAYOUT_RUN) scripts/clock_report.tcl > $(CLOCK_BUILD)/$(1)_$(2)_$(3)$(4).log 2>&1 || \
	    { tail -5 $(CLOCK_BUILD)/$(1)_$(2)_$(3)$(4).log; exit 1; }
	@mv $$@.new $$@
endef

CLOCK_CASES := cluster_layout yamuna_ic_layout yamuna_ic_flat
$(foreach corner,$(CLOCK_CORNERS), \
    $(eval $(call clock_case,cluster,layout,$(corner),,$(CLUSTER_BUILD),$(CLUSTER_SDC))) \
    $(eval $(call clock_case,yamuna_ic,layout,$(corner),,$(TOP_BUILD),$(TOP_SDC))) \
    $(eval $(call clock_case,yamuna_ic,flat,$(corner),,$(TOP_BUILD),$(TOP_SDC))))

CLOCK_TABLES = $(foreach case,$(CLOCK_CASES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_BUILD)/$(case)_$(corner)$(1).txt))

.PHONY: clock-report clock-report-fault fetch-clock-reference
clock-report: $(call CLOCK_TABLES,)
	@cat $^ | tee $(CLOCK_BUILD)/clock_report.txt

# The fetch-port registers of each partition, from the flat sessions alone
fetch-clock-reference: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_BUILD)/yamuna_ic_flat_$(corner).txt)
	@for report in $^; do head -1 $$report; sed -n '/fetch-port registers/,/^$$/p' $$report; done | \
	    tee $(CLOCK_BUILD)/fetch_clock_reference.txt

# The report must refuse the partition's parasitics for the top, constraints whose clock reaches no sink, and a
# top netlist whose fetch_req_ready[2] and [6] buffers take each other's partition output.
CLOCK_FAULT_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_COMMON=flow/common THREADS=$(CLOCK_THREADS) VIEW=layout CORNER=slow \
    CLUSTER_LEF=$(TOP_CLUSTER_LEF) CLUSTER_LIB=$(TOP_CLUSTER_LIB) CLUSTER_FAST_LIB=$(TOP_CLUSTER_FAST_LIB) \
    REPORT=$(CLOCK_BUILD)/fault.txt PATHS_REPORT=$(CLOCK_BUILD)/fault_paths.txt

# Runs one faulty case, which must fail with the given message: $(1) name, $(2) settings, $(3) message
define clock_fault
	@mkdir -p $(CLOCK_BUILD)
	@if env $(CLOCK_FAULT_ENV) $(2) $(LAYOUT_RUN) scripts/clock_report.tcl > $(CLOCK_BUILD)/fault_$(1).log 2>&1; then \
	    echo "FAULT FAIL the clock report passed on $(1)"; exit 1; \
	fi
	@if grep -q '$(3)' $(CLOCK_BUILD)/fault_$(1).log; then \
	    echo "FAULT PASS the clock report failed on $(1): $$(grep -o '$(3).*' $(CLOCK_BUILD)/fault_$(1).log | head -1)"; \
	else \
	    tail -n 3 $(CLOCK_BUILD)/fault_$(1).log; echo "FAULT FAIL the clock report failed on $(1) for another reason"; exit 1; \
	fi
endef

clock-report-fault: $(TOP_BUILD)/6_final.def $(CLUSTER_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(CLUSTER_BUILD)/6_final.v
	$(call clock_fault,partition_parasitics_at_top,LEVEL=yamuna_ic BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) \
	    SPEF=$(CLUSTER_BUILD)/6_final_slow.spef,drivers with loads have no parasitics)
	$(call clock_fault,clock_without_sinks,LEVEL=cluster BUILD_DIR=$(CLUSTER_BUILD) \
	    SDC_FILE=tests/cases/clock_report_no_sinks.sdc SPEF=$(CLUSTER_BUILD)/6_final_slow.spef,no clock sinks)
	@mkdir -p $(CLOCK_BUILD)/fault_fetch
	@ln -sfn $(abspath $(TOP_BUILD)/lib) $(CLOCK_BUILD)/fault_fetch/lib
	@perl -0pe 's/(u_fetch_out_buffer_0\.g_bit\[2\]\.u_buffer\s+\(\.A\()(\w+)(\).*?u_fetch_out_buffer_1\.g_bit\[2\]\.u_buffer\s+\(\.A\()(\w+)\)/$$1$$4$$3$$2)/s' \
	    $(TOP_BUILD)/6_final.v > $(CLOCK_BUILD)/fault_fetch/6_final.v
	$(call clock_fault,fetch_port_of_another_partition,LEVEL=yamuna_ic VIEW=flat BUILD_DIR=$(CLOCK_BUILD)/fault_fetch \
	    SDC_FILE=$(TOP_SDC) SPEF=$(TOP_BUILD)/6_final_slow.spef CLUSTER_BUILD=$(CLUSTER_BUILD) \
	    CLUSTER_SPEF=$(CLUSTER_BUILD)/6_final_slow.spef,fetch ports of u_cluster_0 reach register u_cluster_1)

# SIGN-OFF
# Rebuilds both levels to GDS, runs the sign-off command on the partition and on the top, one at a time, and
# the project's own checks on the routed netlists and the RTL. Run it as make -k signoff, so that every
# failure shows. Only SIGNOFF PASS at every level passes here: an open item that signoff/pending lists still
# fails this target.
.PHONY: signoff signoff-cluster signoff-yamuna_ic
signoff: CHECK_TOP_NETLIST = $(TOP_BUILD)/6_final.v
signoff: CHECK_CLUSTER_NETLIST = $(CLUSTER_BUILD)/6_final.v
signoff: CHECK_VT_DESIGNS = $(TOP_BUILD)/6_final.def $(CLUSTER_BUILD)/6_final.def
signoff: signoff-cluster signoff-yamuna_ic flat-timing flat-timing-block scan-sim checks bench-netlist \
    yamuna_ic-axi-report abstract-check power-intent-check check-spares cluster-check-routed

SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=

signoff-cluster signoff-yamuna_ic: signoff-%: %
	@mkdir -p build/signoff
	set -o pipefail; $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$* | tee build/signoff/$*.log
	tail -1 build/signoff/$*.log | grep -q 'SIGNOFF PASS'

# A release is the same run with the release bars, which compares its figures with runs/signoff.csv,
# and the hand-off folders. The figures are recorded by a run of its own (SIGNOFF_FLAGS=--record).
.PHONY: release
release:
	$(MAKE) -k signoff SIGNOFF_FLAGS=--release
	$(MAKE) handoff

# CONTINUOUS INTEGRATION
# Every check here fails on what signoff/pending does not list. Sign-off runs go one at a time. A project
# check that fails passes here only while signoff/pending lists it under its own key, which has no colon.
define listed_miss
	@$(2) || { grep -q '^$(1)[[:space:]]' signoff/pending && echo "$(1) fails, as signoff/pending lists"; }
endef

# The function checks of each level need no layout, so they run beside the layout flow, which goes
# level by level. Each of the three jobs takes THREADS cores.
.PHONY: ci ci-function ci-function-cluster ci-function-yamuna_ic ci-layout ci-cluster ci-yamuna_ic
ci:
	$(SIGNOFF) lock
	$(MAKE) -j 3 --output-sync=target ci-function-cluster ci-function-yamuna_ic ci-layout

ci-function: ci-function-cluster ci-function-yamuna_ic

ci-function-cluster ci-function-yamuna_ic: ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/$*.ci

# The layout flow runs one target at a time, since its stages' stamps are rewritten by each make that
# reads them.
ci-layout:
	$(MAKE) -j1 ci-cluster
	$(MAKE) -j1 ci-yamuna_ic

ci-cluster: cluster cluster-final-equivalence
	$(MAKE) cluster-check-routed
	python3 scripts/check_flow_results.py --level cluster \
	    --timing $(CLUSTER_BUILD)/reports/6_final_func.txt $(CLUSTER_BUILD)/reports/6_final_scan_shift.txt \
	    --drc $(CLUSTER_BUILD)/reports/6_route_check.rpt $(CLUSTER_BUILD)/reports/6_final_drc.rpt
	$(MAKE) check-spares-cluster
	$(SIGNOFF) run signoff/cluster.toml --early $(CLUSTER_BUILD)/4_place.def -j $(THREADS) --out build/signoff/cluster.early

ci-yamuna_ic: yamuna_ic
	$(MAKE) yamuna_ic-final-equivalence
	python3 scripts/check_flow_results.py --level yamuna_ic \
	    --timing $(TOP_BUILD)/reports/4_repair_timing.txt $(TOP_BUILD)/reports/6_eco_slow_timing.txt \
	    $(TOP_BUILD)/reports/6_eco_fast_timing.txt $(TOP_BUILD)/reports/6_final_timing.txt \
	    $(TOP_BUILD)/reports/axi_outputs_slow.txt $(TOP_BUILD)/reports/axi_outputs_fast.txt \
	    --drc $(TOP_BUILD)/reports/6_route_drc.rpt $(TOP_BUILD)/reports/6_eco_slow_drc.rpt \
	    $(TOP_BUILD)/reports/6_eco_fast_drc.rpt $(TOP_BUILD)/reports/6_final_drc.rpt
	$(MAKE) check-spares-yamuna_ic
	$(MAKE) check-clamps CHECK_TOP_NETLIST=$(TOP_BUILD)/6_final.v
	$(MAKE) power-intent-check abstract-check
	$(MAKE) check-vt CHECK_VT_DESIGNS="$(TOP_BUILD)/6_final.def $(CLUSTER_BUILD)/6_final.def"
	$(MAKE) scan-sim power-off-sim reset-sim-random reset-crossing-sim CHECK_TOP_NETLIST=$(TOP_BUILD)/6_final.v
	$(MAKE) bench-netlist
	$(call listed_miss,yamuna_ic_flat_timing,$(MAKE) flat-timing)
	$(SIGNOFF) run signoff/yamuna_ic.toml --early $(TOP_BUILD)/4_repair.def -j $(THREADS) --out build/signoff/yamuna_ic.early

# PICTURES FOR THE RUN RECORDS
runs/yamuna_ic_route.png: $(TOP_BUILD)/6_final.png
	convert $< -resize 1600x $@

runs/cluster_route.png: $(CLUSTER_BUILD)/6_final.png
	convert $< -resize 640x $@

.PHONY: runs-pictures
runs-pictures: runs/yamuna_ic_route.png runs/cluster_route.png
