# PROJECT CHECKS
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := $(BUILD)/signoff
CHECK_DIR := $(BUILD)/checks
PLACED_DEF ?= $(BUILD)/place/$(DESIGN).def
PLACED_NETLIST ?= $(BUILD)/place/$(DESIGN).v
FLOORPLAN_LOG ?= $(CHECK_DIR)/floorplan.log
SIGNOFF_CORES := 4

# Checks that need only the sources. Mutants join once the bench passes on the RTL.
FUNCTION_CHECKS := lock,design,bench

include tools/checks-tools.mk

.PHONY: ci check-tools signoff-function signoff-early signoff check-floorplan check-floorplan-fault equivalence-place

# CI
# Every step runs even after one fails, so that a landing shows all of its faults at once.
CI_STEPS := check-tools signoff-function place equivalence-place signoff-early check-floorplan check-floorplan-fault

ci:
	@failed=""; passed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	count=$$(echo $$failed | wc -w); \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; fi; \
	echo "ci: $$passed passed, $$count failed"; \
	test -z "$$failed"

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function

signoff-early:
	@test -s $(PLACED_DEF) || { echo "signoff-early: no placed layout at $(PLACED_DEF)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early

signoff: finish
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full
	$(MAKE) --no-print-directory check-floorplan

# FLOORPLAN
check-floorplan: $(MACRO_LEFS)
	@mkdir -p $(dir $(FLOORPLAN_LOG))
	@rm -f $(FLOORPLAN_LOG)
	@FLOORPLAN_DEF=$(PLACED_DEF) FLOORPLAN_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" FLOORPLAN_SETTINGS=flow/settings.tcl \
	  $(call run_floorplan_check,scripts/check_floorplan.tcl,$(FLOORPLAN_LOG)); status=$$?; \
	  grep -E '^(PASS|FAIL) |^floorplan: ' $(FLOORPLAN_LOG) 2>/dev/null || echo "check-floorplan: no verdict in $(FLOORPLAN_LOG)"; \
	  exit $$status

# The check must fail on a layout with one SRAM turned from MX, and on a layout that it cannot read.
check-floorplan-fault: $(MACRO_LEFS)
	@mkdir -p $(CHECK_DIR)/faults
	tclsh tests/faults/turned_sram.tcl $(PLACED_DEF) $(CHECK_DIR)/faults/turned_sram.def
	@if $(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(CHECK_DIR)/faults/turned_sram.def \
	    FLOORPLAN_LOG=$(CHECK_DIR)/faults/turned_sram.log > $(CHECK_DIR)/faults/turned_sram.out 2>&1; then \
	  echo "FAIL floorplan fault: the check passed a layout with a turned SRAM"; exit 1; \
	fi; \
	grep -q '^FAIL macro orientation' $(CHECK_DIR)/faults/turned_sram.out || \
	  { echo "FAIL floorplan fault: no orientation failure in $(CHECK_DIR)/faults/turned_sram.out"; exit 1; }; \
	echo "PASS floorplan fault: the turned SRAM fails the check"
	@if $(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(CHECK_DIR)/faults/missing.def \
	    FLOORPLAN_LOG=$(CHECK_DIR)/faults/missing.log > $(CHECK_DIR)/faults/missing.out 2>&1; then \
	  echo "FAIL floorplan fault: the check passed without a layout"; exit 1; \
	fi; \
	grep -q '^FAIL input' $(CHECK_DIR)/faults/missing.out || \
	  { echo "FAIL floorplan fault: no input failure in $(CHECK_DIR)/faults/missing.out"; exit 1; }; \
	echo "PASS floorplan fault: a missing layout fails the check"

# EQUIVALENCE
# The placed netlist against the RTL, in functional mode (scan_en low) and without the scan outputs,
# which the RTL ties low.
equivalence-place: $(MACRO_LIBS)
	@test -s $(PLACED_NETLIST) || { echo "equivalence-place: no placed netlist at $(PLACED_NETLIST)"; exit 1; }
	$(call run_equivalence,$(PLACED_NETLIST),place)
