# STANDBY POWER
# The top as handed over, with VDD_HPU off, every port idle and the core clock running, is simulated in four
# states with its routed partitions, and its own nets are dumped over a window of core cycles. Its power is
# then reported at the typical corner in the func_hpu_off mode from that dump.
STANDBY_BUILD := build/checks/standby
STANDBY_TOP_BUILD ?= $(TOP_BUILD)
STANDBY_TOP_NETLIST ?= $(STANDBY_TOP_BUILD)/6_final.v
STANDBY_CLUSTER_NETLIST ?= $(CLUSTER_BUILD)/6_final.v
STANDBY_BENCH := tb/yamuna_tb_pkg.sv tb/axil_master.sv tests/power/standby_tb.sv
STANDBY_SCOPE := standby_tb/dut
STANDBY_SDC := constraints/yamuna_ic_func_hpu_off.sdc
STANDBY_SEED ?= 1
STANDBY_SIMULATION_THREADS := 2

# The sign-off command's own bar for the activity of its workload
STANDBY_MIN_ANNOTATED_PCT := 95
STANDBY_LISTED := 20

# The simulation runs on at most two threads, and the layout session on the flow's own count.
STANDBY_LAYOUT_THREADS := $(THREADS)
STANDBY_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_COMMON=flow/common THREADS=$(STANDBY_LAYOUT_THREADS) BUILD_DIR=$(STANDBY_TOP_BUILD) \
    CLUSTER_LEF=$(TOP_CLUSTER_LEF) CLUSTER_TYPICAL_LIB=$(TOP_CLUSTER_TYPICAL_LIB) MODE_SDC=$(STANDBY_SDC) \
    SCOPE=$(STANDBY_SCOPE) UPF_FILE=$(TOP_UPF) MIN_ANNOTATED_PCT=$(STANDBY_MIN_ANNOTATED_PCT) LISTED=$(STANDBY_LISTED)
STANDBY_LAYOUT_INPUTS = $(STANDBY_TOP_BUILD)/6_final.odb $(STANDBY_TOP_BUILD)/6_final_typical.spef \
    $(STANDBY_TOP_BUILD)/lib/copied $(TOP_CLUSTER_LEF) $(TOP_CLUSTER_TYPICAL_LIB) $(STANDBY_SDC) $(TOP_UPF)

# Runs the bench, which must end in STANDBY PASS: $(1) dump, $(2) plusargs. The run takes a few seconds, so
# every target runs it again rather than track the netlists that it reads.
define standby_simulation
	$(call require,$(STANDBY_TOP_NETLIST) $(STANDBY_CLUSTER_NETLIST))
	@mkdir -p $(STANDBY_BUILD)
	@printf '%s\n' $(STANDBY_TOP_NETLIST) $(STANDBY_CLUSTER_NETLIST) $(SRAM_MODELS) $(KIT_RVT_MODELS) \
	    $(wildcard $(CHECKS_BUILD)/cells/*.v) $(STANDBY_BENCH) > $(STANDBY_BUILD)/files.f
	@rm -f $(1)
	set -o pipefail; $(call netlist_simulation,$(STANDBY_BUILD)/files.f,standby_tb,$(STANDBY_SEED)) \
	    +vcd=$(1) $(2) 2>&1 | tee $(1:.vcd=.log) | grep '^STANDBY'
	@grep -q '^STANDBY PASS' $(1:.vcd=.log)
endef

.PHONY: standby-power standby-power-fault
standby-power standby-power-fault: THREADS = $(STANDBY_SIMULATION_THREADS)

# REPORT
standby-power: $(CHECKS_BUILD)/cells/copied
	$(call require,$(STANDBY_LAYOUT_INPUTS))
	$(call standby_simulation,$(STANDBY_BUILD)/standby.vcd,)
	@env $(STANDBY_ENV) VCD=$(STANDBY_BUILD)/standby.vcd REPORT=$(STANDBY_BUILD)/standby_power.txt \
	    $(LAYOUT_RUN) scripts/standby_power.tcl > $(STANDBY_BUILD)/standby_power.log 2>&1 || \
	    { grep '^FAIL' $(STANDBY_BUILD)/standby_power.log || tail -3 $(STANDBY_BUILD)/standby_power.log; exit 1; }
	@tail -1 $(STANDBY_BUILD)/standby_power.log

# FAULTS
# Runs one faulty dump, which must fail with the given message: $(1) name, $(2) dump, $(3) message
define standby_fault
	@if env $(STANDBY_ENV) VCD=$(2) REPORT=$(STANDBY_BUILD)/fault_$(1).txt $(LAYOUT_RUN) scripts/standby_power.tcl \
	    > $(STANDBY_BUILD)/fault_$(1).log 2>&1; then \
	    echo "FAULT FAIL the standby power passed $(1)"; exit 1; \
	fi
	@if grep -q '^FAIL $(3)' $(STANDBY_BUILD)/fault_$(1).log; then \
	    echo "FAULT PASS the standby power failed on $(1): $$(grep -m1 '^FAIL' $(STANDBY_BUILD)/fault_$(1).log)"; \
	else \
	    tail -n 3 $(STANDBY_BUILD)/fault_$(1).log; echo "FAULT FAIL the standby power failed on $(1) for another reason"; exit 1; \
	fi
endef

# The report must refuse a dump of a run in which HPU_ENABLE was set and the regulator granted VDD_HPU, the
# standby dump cut to one signal in ten, and the standby dump with its times stretched by a fifth, in which
# the core clock runs at 1000 ps.
standby-power-fault: $(CHECKS_BUILD)/cells/copied
	$(call require,$(STANDBY_LAYOUT_INPUTS))
	$(call standby_simulation,$(STANDBY_BUILD)/standby.vcd,)
	$(call standby_simulation,$(STANDBY_BUILD)/hpu_on.vcd,+hpu_enable)
	scripts/cut_vcd.sh $(STANDBY_BUILD)/standby.vcd $(STANDBY_BUILD)/tenth.vcd 10
	awk '/^#/ { printf "#%d\n", substr($$0, 2) * 6 / 5; next } { print }' $(STANDBY_BUILD)/standby.vcd \
	    > $(STANDBY_BUILD)/stretched.vcd
	$(call standby_fault,switched_domain_on,$(STANDBY_BUILD)/hpu_on.vcd,switched domain on .*hpu_power_req is 1 .* [1-9][0-9]* of [0-9]* clamp enable nets are 1)
	$(call standby_fault,tenth_of_the_signals,$(STANDBY_BUILD)/tenth.vcd,the dump annotates [0-9]* of [0-9]* pins)
	$(call standby_fault,stretched_clock,$(STANDBY_BUILD)/stretched.vcd,clock core_clk runs at [0-9.]* ps in the dump)
