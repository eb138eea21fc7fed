# TOOLS
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
VIEWER := openroad
EXTRACTOR := openroad
SIGNOFF := signoff

# Every run takes the same thread count, so that its results repeat exactly.
THREADS := 4

# COMMANDS
SYNTHESIS_RUN = nice $(SYNTHESIS) tools/synth.tcl
LAYOUT_RUN = nice $(LAYOUT) -exit
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit
# Extraction of a routed DEF in the open tool, on one thread, as sign-off runs it.
EXTRACTION_RUN = $(EXTRACTOR) -no_splash -no_init -threads 1 -exit

# Four-state run of a netlist bench without timing: $(1) file list, $(2) bench top, $(3) seed. The build of
# the two netlists takes 15 threads unless it is capped as well.
netlist_simulation = nice $(SIMULATOR) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) -f $(1) \
    --top $(2) --seed $(3)

# The RTL elaborated into one flat module, as the power-off simulation reads its registers from it: $(1) output,
# $(2) top, $(3) Liberty files, $(4) modules left as boxes, $(5) sources
rtl_elaboration = $(SYNTHESIS) elab --top $(2) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) -o $(1) $(5)

# EQUIVALENCE
# Proves a netlist equal to the RTL: $(1) build folder, $(2) top, $(3) Liberty files, $(4) RTL files,
# $(5) netlist, $(6) stages of its synthesis, $(7) clocks, $(8) inputs held constant (name: value, ...),
# $(9) outputs that only the layout drives (scan), taken off both sides. The checker refuses paths through links and
# inputs in its working folder, so it runs in the real folder with its inputs one folder below. A top may set
# EQUIVALENCE_GOLDEN_X_top and EQUIVALENCE_CONTROL_RULE_top to change those two keys of its job.
define equivalence_check
	@rm -rf $(1)/equivalence && mkdir -p $(1)/equivalence/out
	@$(SYNTHESIS) ref --top $(2) $(addprefix --lib ,$(3)) -o $(1)/equivalence/out/ref.v \
	    $(addprefix --remove-port ,$(9)) --findings $(1)/equivalence/out/findings.txt $(4) > $(1)/equivalence/ref.log 2>&1
	@$(if $(9),python3 scripts/strip_ports.py $(5) $(1)/equivalence/out/net.v $(9),cp $(5) $(1)/equivalence/out/net.v)
	@cp -r $(6) $(1)/equivalence/out/stages
	@{ echo "input_paths:"; \
	  echo "  - ['out/ref.v', 'out/ref.v.boxes']"; \
	  echo "  - ['out/net.v', 'out/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach file,$(3),'$(abspath $(file))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(or $(EQUIVALENCE_GOLDEN_X_$(2)),free)"; \
	  $(if $(EQUIVALENCE_CONTROL_RULE_$(2)),echo "control_rule: $(EQUIVALENCE_CONTROL_RULE_$(2))";) \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(7),'$(clock)'))]"; \
	  echo "clock_gates: as_enables"; \
	  $(if $(8),echo "constants: {$(8)}";) \
	  echo "hints: ['out/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; } > $(1)/equivalence/job.yaml
	@cd $$(realpath $(1)/equivalence) && nice $(EQUIVALENCE) --config job.yaml > check.log 2>&1; \
	    status=$$?; tail -1 check.log; exit $$status
endef
comma := ,

# The top's golden clocks registers from the core clock, from the divided clock behind its kit-cell
# multiplexer and, at the partition pins, from six kit clock gates. The control rule refuses a golden with
# several clocks, so the top's job goes without it, and glitches and crossings are left to sign-off.
EQUIVALENCE_CONTROL_RULE_yamuna_ic := off

# The refill engine reads its 24-entry tables with 5-bit indexes, one of them the ID from the DMA response
# port, and the reference writes those reads as x. A netlist may give any value there.
EQUIVALENCE_GOLDEN_X_yamuna_ic := dont_care
