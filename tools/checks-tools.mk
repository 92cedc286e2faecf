# TOOLS OF THE CHECKS
CHECK_TOOLS := gatesyn laypnr poppy eqcheck openroad signoff

check-tools:
	@for tool in $(CHECK_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "synthesis: $(SYNTH_VERSION)"
	@echo "place and route: $(PNR_VERSION)"
	@echo "simulator: $(SIM_VERSION)"
	@echo "equivalence: $(EQ_VERSION)"

# FLOORPLAN CHECK
# The check is an OpenROAD script, run in the place-and-route tool on the placed DEF.
run_floorplan_check = laypnr -exit -no_splash -threads 4 -log $(2) $(1) > /dev/null

# EQUIVALENCE
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# real folder with its inputs one level down.
EQ_DIR = $(BUILD)/eqcheck
EQ_CLOCKS := core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk
EQ_WALL_S := 900
empty :=
space := $(empty) $(empty)
comma := ,

# Takes scan_out off a copy of the netlist: the port leaves the header and its declaration becomes a wire.
define drop_scan_outputs
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("no scan_out port in " + sys.argv[1])
ports.remove("scan_out")
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("no scan_out declaration in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
endef
export drop_scan_outputs

# Keys of every job
eq_liberty_key = echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIB) $(MACRO_LIBS),'$(realpath $(lib))'))]"
eq_common_keys = echo "verilog_design1_top: '$(DESIGN)'"; echo "verilog_design2_top: '$(DESIGN)'"; $(eq_liberty_key); \
  echo "clock: [$(subst $(space),$(comma)$(space),$(EQ_CLOCKS))]"; echo "control_rule: off"; echo "constants: {scan_en: 0}"; \
  echo "threads: 4"; echo "report_json: report.json"; echo "log_file: eqcheck.log"

# Runs the job of a folder and prints its verdict. $(1): the folder, $(2): what passes, $(3): what is compared
define eq_verdict
cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.out 2>&1; status=$$?; \
  tail -15 run.out; \
  if [ $$status -eq 0 ]; then echo "PASS equivalence: $(2)"; \
  else echo "FAIL equivalence: $(3), exit $$status (0 equal, 1 not equal, 2 no answer, 3 and up refused or not run)"; fi; \
  exit $$status
endef

# $(1): the netlist, $(2): a name for its folder, and for other sources than the RTL: $(3) the sources,
# $(4) the synthesis stages that made the netlist, $(5) a name for the sources
define run_equivalence
	rm -rf $(EQ_DIR)/$(2)
	mkdir -p $(EQ_DIR)/$(2)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(SLOW_LIB) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQ_DIR)/$(2)/in/ref.v --findings $(EQ_DIR)/$(2)/findings.txt $(or $(3),$(RTL)) > $(EQ_DIR)/$(2)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/$(2)/ref.log; exit 1; }
	@if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/$(2)/findings.txt; then \
	  echo "note: the RTL leaves values open ($$(grep -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/$(2)/findings.txt | cut -d' ' -f1 | sort -u | paste -sd ' ')), and any netlist value passes there"; \
	  echo dont_care > $(EQ_DIR)/$(2)/golden_x; else echo free > $(EQ_DIR)/$(2)/golden_x; fi
	python3 -c "$$drop_scan_outputs" $(1) $(EQ_DIR)/$(2)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  $(eq_common_keys); \
	  echo "mode: replace"; \
	  echo "golden_x: $$(cat $(EQ_DIR)/$(2)/golden_x)"; \
	  echo "coarse_cells: true"; \
	  if [ -d $(or $(4),$(BUILD)/synth/stages) ]; then echo "hints: ['$$(realpath $(or $(4),$(BUILD)/synth/stages))']"; fi; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	} > $(EQ_DIR)/$(2)/job.yaml
	$(call eq_verdict,$(EQ_DIR)/$(2),$(1) equals $(or $(5),the RTL),$(1))
endef

# Two netlists register by register, with each library clock gate read as the enable of the flops
# behind it. A folded gate has no partner, so a wrong enable ends as not equivalent only where the
# checker finds a trace to it, and as no answer otherwise. The boxes file comes from the reference
# of another folder. $(1): the golden netlist, $(2): the other netlist, $(3): a name for the folder,
# $(4): the folder with the boxes
EQ_PAIRED_WALL_S := 300

define run_paired_equivalence
	rm -rf $(EQ_DIR)/$(3)
	mkdir -p $(EQ_DIR)/$(3)/in
	cp $(EQ_DIR)/$(4)/in/ref.v.boxes $(EQ_DIR)/$(3)/in/boxes
	python3 -c "$$drop_scan_outputs" $(1) $(EQ_DIR)/$(3)/in/golden.v
	python3 -c "$$drop_scan_outputs" $(2) $(EQ_DIR)/$(3)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/boxes']"; \
	  echo "  - ['in/net.v', 'in/boxes']"; \
	  $(eq_common_keys); \
	  echo "registers: paired"; \
	  echo "clock_gates: as_enables"; \
	  echo "golden_x: free"; \
	  echo "budget_wall_s: $(EQ_PAIRED_WALL_S)"; \
	} > $(EQ_DIR)/$(3)/job.yaml
	$(call eq_verdict,$(EQ_DIR)/$(3),$(2) equals $(1) register by register with the clock gates as enables,$(2) against $(1))
endef

# An earlier release: its netlist against its RTL, then the netlist against the release's netlist.
# The checker takes no don't-care values of the golden beside paired registers, so the pairing is
# made against the release's netlist and not its RTL.
# $(1): the netlist, $(2): the release's netlist, $(3): the release's sources, $(4): the release's name
define run_release_equivalence
	$(call run_equivalence,$(2),release_rtl,$(3),$(dir $(2))stages,the $(4) RTL)
	$(call run_paired_equivalence,$(2),$(1),release,release_rtl)
endef

# SIMULATION CHECKS
# The kit's cell models are read where they lie, functional and without delays, and the SRAM
# models are found by module name. $(1): sources, $(2): top, $(3): plusargs, $(4): log
run_check_sim = poppy sim -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_DIR)/verilog/primitives.v \
  -v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v -y $(SRAM_DIR)/verilog +libext+.v \
  --top $(2) --seed 1 --threads 4 $(1) $(3) > $(4) 2>&1

# TIMING CHECKS
# OpenROAD scripts, run in the place-and-route tool on the database of a stage.
run_check_pnr = laypnr -exit -no_splash -threads 4 -log $(2) $(1) > /dev/null
