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

# The RTL under check
CHECK_FILE_LIST ?= rtl/yamuna_ic.f
RTL_SOURCES = $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' $(CHECK_FILE_LIST))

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

# RESETS FROM A RANDOM START STATE
# Two-state runs of the reset bench on the RTL, whose registers start at random values: each top reset alone
# and both together, with the partition's own reset alone in every run.
RESET_RANDOM_SEEDS ?= 1 2 3
RESET_SELECTIONS := both core axi
RESET_RANDOM_PARTS := --two-state-module yamuna_ic --two-state-module cluster

# Runs each seed's selections side by side and prints every verdict: $(1) folder, $(2) simulator command.
# A run passes only on its own PASS line and a simulator exit of 0.
define reset_random_runs
	@status=0; \
	for seed in $(RESET_RANDOM_SEEDS); do \
	    started=$$(date +%s); \
	    for resets in $(RESET_SELECTIONS); do \
	        log=$(1)/sim_$${resets}_$$seed.log; \
	        { $(2) --two-state=random:$$seed $(RESET_RANDOM_PARTS) +resets=$$resets -f $(1)/files.f > $$log 2>&1; \
	          echo $$? > $$log.exit; } & \
	    done; \
	    wait; \
	    for resets in $(RESET_SELECTIONS); do \
	        log=$(1)/sim_$${resets}_$$seed.log; \
	        grep -q '^0$$' $$log.exit || status=1; \
	        grep -q "^RESET PASS resets $$resets$$" $$log || status=1; \
	        grep -h -e '^RESET PASS' -e '^RESET FAIL' -e '^RESET ERROR' $$log | sed "s/^/seed $$seed: /"; \
	        grep -q -e '^RESET PASS' -e '^RESET FAIL' $$log || { echo "seed $$seed: no verdict in $$log"; tail -3 $$log; }; \
	    done; \
	    echo "seed $$seed: $$(( $$(date +%s) - started )) s"; \
	done; \
	exit $$status
endef

reset-sim-random:
	@mkdir -p $(CHECKS_BUILD)/reset_random
	printf '%s\n' $(RTL_SOURCES) $(SRAM_MODELS) $(KIT_RVT_MODELS) $(RESET_BENCH) > $(CHECKS_BUILD)/reset_random/files.f
	$(call reset_random_runs,$(CHECKS_BUILD)/reset_random,$(RESET_SIM))

# The same runs on the routed top with its six routed partitions. The two-state part takes in every instance
# below the named modules, so the kit's flops and clock-gate latches and both SRAM models start at random values
# as well. A run takes three to four minutes on one thread, so the selections of each seed run side by side.
RESET_ROUTED_TOP_NETLIST ?= build/yamuna_ic/6_final.v
RESET_ROUTED_CLUSTER_NETLIST ?= build/cluster/6_final.v
RESET_RANDOM_NETLIST_SIM = nice $(SIMULATOR) sim --threads 1 -nospecify --top reset_x_tb

reset-sim-random-netlist: $(CHECKS_BUILD)/cells/copied
	$(call require,$(RESET_ROUTED_TOP_NETLIST) $(RESET_ROUTED_CLUSTER_NETLIST))
	@mkdir -p $(CHECKS_BUILD)/reset_random_netlist
	printf '%s\n' $(RESET_ROUTED_TOP_NETLIST) $(RESET_ROUTED_CLUSTER_NETLIST) $(SRAM_MODELS) $(KIT_RVT_MODELS) \
	    $(wildcard $(CHECKS_BUILD)/cells/*.v) $(RESET_BENCH) > $(CHECKS_BUILD)/reset_random_netlist/files.f
	$(call reset_random_runs,$(CHECKS_BUILD)/reset_random_netlist,$(RESET_RANDOM_NETLIST_SIM))

# A faulty run must fail on hpu_power_req left high after rst_n: $(1) log of the runs, $(2) which runs
define reset_random_fault_verdict
	@grep '^seed' $(1)
	@if grep -q 'hpu_power_req is 1, must be low' $(1); then \
	    echo "FAULT PASS $(2) reported hpu_power_req high after rst_n"; \
	else \
	    echo "FAULT FAIL $(2) failed but did not report hpu_power_req"; exit 1; \
	fi
endef

# A copy of the configuration registers without the reset of HPU_ENABLE must make a random start fail where
# HPU_ENABLE starts at 1, which is seed 1 or 3.
RESET_RANDOM_FAULT_FILE := rtl/top/config_regs.sv

reset-sim-random-fault:
	@mkdir -p $(CHECKS_BUILD)/reset_random_fault
	sed '/^      hpu_enable <= 1.b0;$$/d' $(RESET_RANDOM_FAULT_FILE) \
	    > $(CHECKS_BUILD)/reset_random_fault/$(notdir $(RESET_RANDOM_FAULT_FILE))
	@if cmp -s $(RESET_RANDOM_FAULT_FILE) $(CHECKS_BUILD)/reset_random_fault/$(notdir $(RESET_RANDOM_FAULT_FILE)); then \
	    echo "FAULT FAIL the reset of hpu_enable was not found in $(RESET_RANDOM_FAULT_FILE)"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory reset-sim-random CHECKS_BUILD=$(CHECKS_BUILD)/reset_random_fault \
	    RTL_SOURCES="$(subst $(RESET_RANDOM_FAULT_FILE),$(CHECKS_BUILD)/reset_random_fault/$(notdir $(RESET_RANDOM_FAULT_FILE)),$(RTL_SOURCES))" \
	    > $(CHECKS_BUILD)/reset_random_fault/runs.log 2>&1; then \
	    echo "FAULT FAIL the random-start runs passed without the reset of hpu_enable"; exit 1; \
	fi
	$(call reset_random_fault_verdict,$(CHECKS_BUILD)/reset_random_fault/runs.log,the random-start runs)

# A copy of the routed top whose HPU_ENABLE register is fed its own value must make a random start fail where
# that register starts at 1. Only rst_n alone is applied, since it is the reset that must clear the register.
RESET_RANDOM_NETLIST_FAULT := $(CHECKS_BUILD)/reset_random_netlist_fault

reset-sim-random-netlist-fault:
	$(call require,$(RESET_ROUTED_TOP_NETLIST) $(RESET_ROUTED_CLUSTER_NETLIST))
	scripts/hold_register.sh $(RESET_ROUTED_TOP_NETLIST) 'u_config_regs.hpu_enable$$' $(RESET_RANDOM_NETLIST_FAULT)/yamuna_ic.v
	@if $(MAKE) --no-print-directory reset-sim-random-netlist CHECKS_BUILD=$(RESET_RANDOM_NETLIST_FAULT) RESET_SELECTIONS=core \
	    RESET_ROUTED_TOP_NETLIST=$(RESET_RANDOM_NETLIST_FAULT)/yamuna_ic.v > $(RESET_RANDOM_NETLIST_FAULT)/runs.log 2>&1; then \
	    echo "FAULT FAIL the random-start runs passed the routed top with HPU_ENABLE held"; exit 1; \
	fi
	$(call reset_random_fault_verdict,$(RESET_RANDOM_NETLIST_FAULT)/runs.log,the random-start runs on the routed netlists)

# RESETS DURING A TRANSFER BETWEEN THE CLOCKS
# Each reset alone and both together, at their minimum lengths, starting in each core clock cycle of twelve
# AXI4-Lite transfers into the core domain, and three transfers first presented during each reset. The netlist
# run takes the routed top with its routed partitions.
CROSSING_BENCH := tests/reset/reset_crossing_tb.sv
CROSSING_SIM = nice $(SIMULATOR) sim --threads $(CHECK_THREADS) -nospecify --top reset_crossing_tb

# Runs the bench, which must end in CROSSING PASS: $(1) folder
define crossing_run
	set -o pipefail; $(CROSSING_SIM) -f $(1)/files.f 2>&1 | tee $(1)/sim.log | grep -v '^CROSSING CASE'
	@grep -q '^CROSSING PASS' $(1)/sim.log
endef

reset-crossing-sim: reset-crossing-sim-rtl reset-crossing-sim-netlist

reset-crossing-sim-rtl:
	@mkdir -p $(CHECKS_BUILD)/crossing_rtl
	printf '%s\n' $(RTL_SOURCES) $(SRAM_MODELS) $(KIT_RVT_MODELS) $(CROSSING_BENCH) > $(CHECKS_BUILD)/crossing_rtl/files.f
	$(call crossing_run,$(CHECKS_BUILD)/crossing_rtl)

reset-crossing-sim-netlist: $(CHECKS_BUILD)/cells/copied
	$(call require,$(RESET_ROUTED_TOP_NETLIST) $(RESET_ROUTED_CLUSTER_NETLIST))
	@mkdir -p $(CHECKS_BUILD)/crossing_netlist
	printf '%s\n' $(RESET_ROUTED_TOP_NETLIST) $(RESET_ROUTED_CLUSTER_NETLIST) $(SRAM_MODELS) $(KIT_RVT_MODELS) \
	    $(wildcard $(CHECKS_BUILD)/cells/*.v) $(CROSSING_BENCH) > $(CHECKS_BUILD)/crossing_netlist/files.f
	$(call crossing_run,$(CHECKS_BUILD)/crossing_netlist)

# A copy of the AXI4-Lite interface whose request to the core domain survives the core domain's reset must make
# a write that rst_n interrupts take effect after the reset.
CROSSING_FAULT_FILE := rtl/top/axil_slave.sv
CROSSING_FAULT := $(CHECKS_BUILD)/crossing_fault

reset-crossing-sim-fault:
	@mkdir -p $(CROSSING_FAULT)
	sed '/^      if (core_reset) begin$$/,/end else if/{/^        request_valid <= 1.b0;$$/d}' $(CROSSING_FAULT_FILE) \
	    > $(CROSSING_FAULT)/$(notdir $(CROSSING_FAULT_FILE))
	@if cmp -s $(CROSSING_FAULT_FILE) $(CROSSING_FAULT)/$(notdir $(CROSSING_FAULT_FILE)); then \
	    echo "FAULT FAIL the core reset of request_valid was not found in $(CROSSING_FAULT_FILE)"; exit 1; \
	fi
	printf '%s\n' $(subst $(CROSSING_FAULT_FILE),$(CROSSING_FAULT)/$(notdir $(CROSSING_FAULT_FILE)),$(RTL_SOURCES)) \
	    $(SRAM_MODELS) $(KIT_RVT_MODELS) $(CROSSING_BENCH) > $(CROSSING_FAULT)/files.f
	@if $(CROSSING_SIM) -f $(CROSSING_FAULT)/files.f > $(CROSSING_FAULT)/sim.log 2>&1; then \
	    echo "FAULT FAIL the crossing run passed with request_valid kept through rst_n"; exit 1; \
	fi
	@grep -m 3 '^CROSSING ERROR' $(CROSSING_FAULT)/sim.log
	@if grep -q '^CROSSING ERROR .* write REGION_BASE, rst_n in cycle [0-9]*: REGION_BASE\[5\] reads [0-9a-f]* with 00 after the reset, expected 00000000' \
	    $(CROSSING_FAULT)/sim.log; then \
	    echo "FAULT PASS the crossing run reported a write interrupted by rst_n taking effect after it"; \
	else \
	    echo "FAULT FAIL the crossing run failed but did not report the interrupted write"; exit 1; \
	fi

# FOUR-STATE POWER-OFF SIMULATION
# The bench drops VDD_HPU three times during handler runs. Its bound modules, written from the design under
# test, make every register, SRAM word and output of the switched domain unknown while the supply is off and
# test every always-on register and every clamp.
POWER_OFF_TOP_NETLIST ?= build/yamuna_ic/6_final.v
POWER_OFF_CLUSTER_NETLIST ?= build/cluster/6_final.v
POWER_OFF_CLUSTER_CHAINS ?= build/cluster/scan_chains.tsv
POWER_OFF_BUILD := $(CHECKS_BUILD)/power_off
POWER_OFF_BENCH := tb/yamuna_tb_pkg.sv tb/axil_master.sv tb/power_off_tb.sv
POWER_OFF_SIM = nice $(SIMULATOR) sim --threads $(CHECK_THREADS) -nospecify --top power_off_tb
POWER_OFF_LIB_DIR := build/cluster/lib
POWER_OFF_LIBS = $(wildcard $(POWER_OFF_LIB_DIR)/asap7sc7p5t_*_RVT_SS_*.lib) \
    $(POWER_OFF_LIB_DIR)/fakeram_256x128.lib $(POWER_OFF_LIB_DIR)/fakeram_32x46.lib
KIT_REGISTER_MODELS = $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v)

# Writes the bound modules from the RTL: $(1) folder, $(2) RTL sources
define power_off_rtl_hooks
	@mkdir -p $(1)
	@$(call rtl_elaboration,$(1)/yamuna_ic.sv,yamuna_ic,$(POWER_OFF_LIBS),cluster,$(2)) > $(1)/elaboration.log 2>&1 \
	    || { tail -5 $(1)/elaboration.log; exit 1; }
	@$(call rtl_elaboration,$(1)/cluster.sv,cluster,$(POWER_OFF_LIBS),,$(2)) >> $(1)/elaboration.log 2>&1 \
	    || { tail -5 $(1)/elaboration.log; exit 1; }
	python3 scripts/power_off_hooks.py --form rtl --top $(1)/yamuna_ic.sv --partition $(1)/cluster.sv --upf $(CHECK_UPF) \
	    --cells $(KIT_REGISTER_MODELS) --sources $(2) -o $(1)/hooks.sv
	@printf '%s\n' $(2) $(SRAM_MODELS) $(KIT_RVT_MODELS) $(1)/hooks.sv $(POWER_OFF_BENCH) > $(1)/files.f
endef

# Writes the bound modules from the netlists: $(1) folder, $(2) top netlist, $(3) partition netlist
define power_off_netlist_hooks
	@mkdir -p $(1)
	python3 scripts/power_off_hooks.py --form netlist --top $(2) --partition $(3) --chains $(POWER_OFF_CLUSTER_CHAINS) --upf $(CHECK_UPF) \
	    --cells $(KIT_REGISTER_MODELS) -o $(1)/hooks.sv
	@printf '%s\n' $(2) $(3) $(SRAM_MODELS) $(KIT_RVT_MODELS) $(wildcard $(CHECKS_BUILD)/cells/*.v) $(1)/hooks.sv \
	    $(POWER_OFF_BENCH) > $(1)/files.f
endef

# Runs the bench, which must end in BENCH PASS: $(1) folder
define power_off_run
	set -o pipefail; $(POWER_OFF_SIM) -f $(1)/files.f 2>&1 | tee $(1)/sim.log
	@grep -q '^BENCH PASS' $(1)/sim.log
endef

# Runs a faulty copy, which must fail with the given error: $(1) folder, $(2) the fault, $(3) pattern of the
# error, $(4) what the error reports
define power_off_fault
	@if $(POWER_OFF_SIM) -f $(1)/files.f > $(1)/sim.log 2>&1; then \
	    echo "FAULT FAIL the power-off run passed $(2)"; exit 1; \
	fi
	@grep -m 3 '^ERROR' $(1)/sim.log
	@if grep -q '$(3)' $(1)/sim.log; then \
	    echo "FAULT PASS the power-off run reported $(4)"; \
	else \
	    echo "FAULT FAIL the power-off run failed $(2) but did not report $(4)"; exit 1; \
	fi
endef

power-off-sim: power-off-sim-rtl power-off-sim-netlist

power-off-sim-rtl: $(POWER_OFF_LIB_DIR)/copied
	$(call power_off_rtl_hooks,$(POWER_OFF_BUILD)/rtl,$(RTL_SOURCES))
	$(call power_off_run,$(POWER_OFF_BUILD)/rtl)

power-off-sim-netlist: $(CHECKS_BUILD)/cells/copied
	$(call require,$(POWER_OFF_TOP_NETLIST) $(POWER_OFF_CLUSTER_NETLIST) $(POWER_OFF_CLUSTER_CHAINS))
	$(call power_off_netlist_hooks,$(POWER_OFF_BUILD)/netlist,$(POWER_OFF_TOP_NETLIST),$(POWER_OFF_CLUSTER_NETLIST))
	$(call power_off_run,$(POWER_OFF_BUILD)/netlist)

# Two faulty copies must each fail: the RTL with the clamps of u_cluster_2 opened a cycle before the end of
# the partition's reset run, and the routed top without the clamp of u_cluster_2's miss_valid.
POWER_OFF_FAULT_FILE := rtl/top/power_sequencer.sv
POWER_OFF_FAULT_CLAMP := u_clamp_2.g_bit[0].u_and
POWER_OFF_EARLY := $(POWER_OFF_BUILD)/early_fault
POWER_OFF_UNCLAMPED := $(POWER_OFF_BUILD)/clamp_fault

power-off-sim-fault: $(POWER_OFF_LIB_DIR)/copied $(CHECKS_BUILD)/cells/copied
	$(call require,$(POWER_OFF_TOP_NETLIST) $(POWER_OFF_CLUSTER_NETLIST) $(POWER_OFF_CLUSTER_CHAINS))
	@mkdir -p $(POWER_OFF_EARLY)
	sed 's/^\(      clamp_open <= {6{state_next == CLAMP_OPEN || state_next == ON}};\)$$/\1\n      clamp_open[2] <= state_next == CLAMP_OPEN || state_next == ON || (state_next == RESET_RUN \&\& count_next == RESET_CYCLES - 1);/' \
	    $(POWER_OFF_FAULT_FILE) > $(POWER_OFF_EARLY)/$(notdir $(POWER_OFF_FAULT_FILE))
	@if cmp -s $(POWER_OFF_FAULT_FILE) $(POWER_OFF_EARLY)/$(notdir $(POWER_OFF_FAULT_FILE)); then \
	    echo "FAULT FAIL the clamp enable was not found in $(POWER_OFF_FAULT_FILE)"; exit 1; \
	fi
	$(call power_off_rtl_hooks,$(POWER_OFF_EARLY),$(subst $(POWER_OFF_FAULT_FILE),$(POWER_OFF_EARLY)/$(notdir $(POWER_OFF_FAULT_FILE)),$(RTL_SOURCES)))
	$(call power_off_fault,$(POWER_OFF_EARLY),with a clamp enable released early,ERROR cycle [0-9]*: clamp u_clamp_2\..* opened after 15 clock edges of partition reset,the clamps of u_cluster_2 opened early)
	scripts/remove_clamp.sh $(POWER_OFF_TOP_NETLIST) '$(POWER_OFF_FAULT_CLAMP)' $(POWER_OFF_UNCLAMPED)/yamuna_ic.v
	$(call power_off_netlist_hooks,$(POWER_OFF_UNCLAMPED),$(POWER_OFF_UNCLAMPED)/yamuna_ic.v,$(POWER_OFF_CLUSTER_NETLIST))
	$(call power_off_fault,$(POWER_OFF_UNCLAMPED),without $(POWER_OFF_FAULT_CLAMP),ERROR cycle [0-9]*: .*unknown,an unknown value without $(POWER_OFF_FAULT_CLAMP))

# ALL
checks: check-clamps check-vt reset-sim reset-sim-random reset-sim-random-netlist reset-crossing-sim power-off-sim
checks-faults: check-clamps-fault check-clamps-upf-fault check-vt-fault reset-sim-fault reset-sim-random-fault \
    reset-sim-random-netlist-fault reset-crossing-sim-fault power-off-sim-fault

.PHONY: check-clamps check-clamps-placed check-clamps-fault check-clamps-upf-fault check-vt check-vt-fault reset-sim reset-sim-rtl \
    reset-sim-netlist reset-sim-fault reset-sim-random reset-sim-random-netlist reset-sim-random-fault reset-sim-random-netlist-fault \
    reset-crossing-sim reset-crossing-sim-rtl reset-crossing-sim-netlist reset-crossing-sim-fault power-off-sim power-off-sim-rtl \
    power-off-sim-netlist power-off-sim-fault checks checks-faults
