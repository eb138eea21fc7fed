FLOW_HOME ?= /opt/orfs/flow
CHECKS_BUILD := build/checks
CHECK_THREADS := 2

# The netlists under check. The placed top can be given instead of the synthesized one.
CHECK_TOP_NETLIST ?= build/yamuna_ic/1_synth.v
CHECK_UPF ?= upf/yamuna_ic.upf
CHECK_CLUSTER_NETLIST ?= build/cluster/1_synth.v
CHECK_VT_DESIGNS ?= $(CHECK_TOP_NETLIST) $(CHECK_CLUSTER_NETLIST)

# Inputs are required, not built: a check whose input is missing fails.
define require
	@for file in $(1); do \
	    test -f $$file || { echo "FAIL missing input $$file"; exit 1; }; \
	done
endef

# CLAMPS
check-clamps:
	$(call require,$(CHECK_TOP_NETLIST))
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; python3 scripts/check_clamps.py --upf $(CHECK_UPF) $(CHECK_TOP_NETLIST) | tee $(CHECKS_BUILD)/clamps.log

# The placed top is checked on a netlist written from its DEF, so that buffers added by placement count.
CHECK_TOP_PLACED_DEF ?= build/yamuna_ic/4_place.def
CHECK_CLUSTER_LEF ?= $(or $(TOP_CLUSTER_LEF),build/cluster/cluster.lef)
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

check-clamps-placed:
	$(call require,$(CHECK_TOP_PLACED_DEF) $(CHECK_CLUSTER_LEF))
	@mkdir -p $(CHECKS_BUILD)/placed
	@{ echo 'read_lef $(KIT_LEF)/asap7_tech_1x_201209.lef'; \
	   for flavour in R L SL; do echo "read_lef $(KIT_LEF)/asap7sc7p5t_28_$${flavour}_1x_220121a.lef"; done; \
	   echo 'read_lef $(CHECK_CLUSTER_LEF)'; \
	   echo 'read_def $(CHECK_TOP_PLACED_DEF)'; \
	   echo 'write_verilog $(CHECKS_BUILD)/placed/yamuna_ic.v'; } > $(CHECKS_BUILD)/placed/write_netlist.tcl
	$(VIEWER_RUN) $(CHECKS_BUILD)/placed/write_netlist.tcl > $(CHECKS_BUILD)/placed/write_netlist.log 2>&1 \
	    || { tail -5 $(CHECKS_BUILD)/placed/write_netlist.log; exit 1; }
	set -o pipefail; python3 scripts/check_clamps.py --upf $(CHECK_UPF) $(CHECKS_BUILD)/placed/yamuna_ic.v | tee $(CHECKS_BUILD)/placed/clamps.log

check-clamps-fault:
	$(call require,$(CHECK_TOP_NETLIST))
	set -o pipefail; scripts/clamp_fault.sh $(CHECK_TOP_NETLIST) $(CHECKS_BUILD)/clamp_fault \
	    | tee $(CHECKS_BUILD)/clamp_fault.log

# A copy of the UPF with one element of the switched domain misspelt must fail, on that element.
check-clamps-upf-fault:
	$(call require,$(CHECK_TOP_NETLIST) $(CHECK_UPF))
	@mkdir -p $(CHECKS_BUILD)/clamp_upf_fault
	sed 's/u_fetch_in_buffer_2/u_fetch_in_bufer_2/' $(CHECK_UPF) > $(CHECKS_BUILD)/clamp_upf_fault/yamuna_ic.upf
	@if python3 scripts/check_clamps.py --upf $(CHECKS_BUILD)/clamp_upf_fault/yamuna_ic.upf $(CHECK_TOP_NETLIST) \
	    > $(CHECKS_BUILD)/clamp_upf_fault/clamps.log; then \
	    echo "FAULT FAIL the clamp check passed a UPF with a misspelt element"; exit 1; \
	fi
	@grep -m1 'element u_fetch_in_bufer_2' $(CHECKS_BUILD)/clamp_upf_fault/clamps.log \
	    || { echo "FAULT FAIL the clamp check failed, but not on the misspelt element"; exit 1; }
	@tail -1 $(CHECKS_BUILD)/clamp_upf_fault/clamps.log
	@echo "FAULT PASS the clamp check failed on the misspelt element"

# THRESHOLD VOLTAGE MIX
check-vt:
	$(call require,$(CHECK_VT_DESIGNS))
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for design in $(CHECK_VT_DESIGNS); do \
	    python3 scripts/check_vt.py $$design || status=1; \
	done > $(CHECKS_BUILD)/vt.log; \
	cat $(CHECKS_BUILD)/vt.log; exit $$status

# Three logic cells in ten of the partition turned SLVT, and a netlist cut short, must both fail.
check-vt-fault:
	$(call require,$(CHECK_CLUSTER_NETLIST))
	@mkdir -p $(CHECKS_BUILD)/vt_fault
	awk '/_ASAP7_75t_(R|L) / && n++ % 10 < 3 { sub(/_ASAP7_75t_(R|L) /, "_ASAP7_75t_SL ") } { print }' \
	    $(CHECK_CLUSTER_NETLIST) > $(CHECKS_BUILD)/vt_fault/slvt_30.v
	head -c 200000 $(CHECK_CLUSTER_NETLIST) > $(CHECKS_BUILD)/vt_fault/truncated.v
	@for design in slvt_30 truncated; do \
	    if python3 scripts/check_vt.py $(CHECKS_BUILD)/vt_fault/$$design.v; then \
	        echo "FAULT FAIL the Vt check passed $$design.v"; exit 1; \
	    fi; \
	done
	@echo "FAULT PASS the Vt check failed on both faulty inputs"

# FOUR-STATE RESET SIMULATION
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_RVT_MODELS = $(foreach group,SEQ SIMPLE INVBUF AO OA,$(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_$(group)_RVT_*.v))
SRAM_MODELS := tb/macros/fakeram_256x128.v tb/macros/fakeram_32x46.v
RESET_BENCH := tests/reset/reset_x_tb.sv
RESET_SIM = nice $(SIMULATOR) sim --threads $(CHECK_THREADS) -nospecify --top reset_x_tb
RTL_SOURCES = $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' rtl/yamuna_ic.f)

# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells have the same function, so
# run-time copies with the module names renamed serve for them.
$(CHECKS_BUILD)/cells/copied: $(KIT_RVT_MODELS)
	@mkdir -p $(@D)
	@for file in $^; do \
	    for flavour in L SL; do \
	        name=$$(basename $$file | sed "s/_RVT_/_$${flavour}VT_/"); \
	        sed -E "s/^(module [A-Za-z0-9_]+)_ASAP7_75t_R\b/\1_ASAP7_75t_$$flavour/" $$file > $(@D)/$$name; \
	    done; \
	done
	@touch $@

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl:
	@mkdir -p $(CHECKS_BUILD)/reset_rtl
	printf '%s\n' $(RTL_SOURCES) $(SRAM_MODELS) $(KIT_RVT_MODELS) $(RESET_BENCH) > $(CHECKS_BUILD)/reset_rtl/files.f
	set -o pipefail; $(RESET_SIM) -f $(CHECKS_BUILD)/reset_rtl/files.f 2>&1 | tee $(CHECKS_BUILD)/reset_rtl/sim.log

reset-sim-netlist: $(CHECKS_BUILD)/cells/copied
	$(call require,$(CHECK_TOP_NETLIST) $(CHECK_CLUSTER_NETLIST))
	@mkdir -p $(CHECKS_BUILD)/reset_netlist
	printf '%s\n' $(CHECK_TOP_NETLIST) $(CHECK_CLUSTER_NETLIST) $(SRAM_MODELS) $(KIT_RVT_MODELS) \
	    $(wildcard $(CHECKS_BUILD)/cells/*.v) $(RESET_BENCH) > $(CHECKS_BUILD)/reset_netlist/files.f
	set -o pipefail; $(RESET_SIM) -f $(CHECKS_BUILD)/reset_netlist/files.f 2>&1 | tee $(CHECKS_BUILD)/reset_netlist/sim.log

# A copy of the AXI4-Lite interface without the reset of axi_bvalid must make the run report it.
RESET_FAULT_FILE := rtl/top/axil_slave.sv

reset-sim-fault:
	@mkdir -p $(CHECKS_BUILD)/reset_fault
	sed '/^      axi_bvalid <= 1.b0;$$/d' $(RESET_FAULT_FILE) > $(CHECKS_BUILD)/reset_fault/$(notdir $(RESET_FAULT_FILE))
	@if cmp -s $(RESET_FAULT_FILE) $(CHECKS_BUILD)/reset_fault/$(notdir $(RESET_FAULT_FILE)); then \
	    echo "FAULT FAIL the reset of axi_bvalid was not found in $(RESET_FAULT_FILE)"; exit 1; \
	fi
	printf '%s\n' $(subst $(RESET_FAULT_FILE),$(CHECKS_BUILD)/reset_fault/$(notdir $(RESET_FAULT_FILE)),$(RTL_SOURCES)) \
	    $(SRAM_MODELS) $(KIT_RVT_MODELS) $(RESET_BENCH) > $(CHECKS_BUILD)/reset_fault/files.f
	@if $(RESET_SIM) -f $(CHECKS_BUILD)/reset_fault/files.f > $(CHECKS_BUILD)/reset_fault/sim.log 2>&1; then \
	    echo "FAULT FAIL the reset run passed without the reset of axi_bvalid"; exit 1; \
	fi
	@grep 'RESET ERROR' $(CHECKS_BUILD)/reset_fault/sim.log
	@if grep -q 'axi_bvalid unknown' $(CHECKS_BUILD)/reset_fault/sim.log; then \
	    echo "FAULT PASS the reset run reported axi_bvalid unknown"; \
	else \
	    echo "FAULT FAIL the reset run failed but did not report axi_bvalid"; exit 1; \
	fi

# ALL
checks: check-clamps check-vt reset-sim
checks-faults: check-clamps-fault check-clamps-upf-fault check-vt-fault reset-sim-fault

.PHONY: check-clamps check-clamps-placed check-clamps-fault check-clamps-upf-fault check-vt check-vt-fault reset-sim reset-sim-rtl reset-sim-netlist \
    reset-sim-fault checks checks-faults
