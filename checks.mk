# PROJECT CHECKS
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := $(BUILD)/signoff
CHECK_DIR := $(BUILD)/checks
PLACED_DEF ?= $(BUILD)/place/$(DESIGN).def
PLACED_NETLIST ?= $(BUILD)/place/$(DESIGN).v
FLOORPLAN_LOG ?= $(CHECK_DIR)/floorplan.log
SIGNOFF_CORES := 4
# The map of used spares and left cells of a metal-only ECO, empty on a layout of the flow
SPARE_MAP ?=

# Checks that need only the sources.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

include tools/checks-tools.mk

.PHONY: ci check-tools signoff-function signoff-early signoff check-floorplan check-floorplan-fault equivalence-place
.PHONY: equivalence-release equivalence-release-fault
.PHONY: own-checks check-scan check-scan-fault check-fourstate check-fourstate-fault check-clocks check-clocks-fault reset-paths reset-paths-fault
.PHONY: check-gray check-gray-fault check-deskew check-deskew-fault check-carrier check-carrier-fault own-check-faults cell-classes compare-views
.PHONY: carrier-acquisition
.PHONY: power-groups power-groups-fault repair-causes repair-causes-fault check-spares check-spares-fault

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

# The project's own checks run on the final layout after the command, whatever its verdict.
signoff: finish views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory own-checks SCAN_NETLIST=$(FINAL_NETLIST) TIMING_DB=$(final_timing_db) || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

# FLOORPLAN
check-floorplan: $(MACRO_LEFS)
	@mkdir -p $(dir $(FLOORPLAN_LOG))
	@rm -f $(FLOORPLAN_LOG)
	@FLOORPLAN_DEF=$(PLACED_DEF) FLOORPLAN_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" FLOORPLAN_SETTINGS=flow/settings.tcl \
	  FLOORPLAN_SPARE_MAP=$(SPARE_MAP) \
	  $(call run_floorplan_check,scripts/check_floorplan.tcl,$(FLOORPLAN_LOG)); status=$$?; \
	  grep -E '^(PASS|FAIL) |^floorplan: ' $(FLOORPLAN_LOG) 2>/dev/null || echo "check-floorplan: no verdict in $(FLOORPLAN_LOG)"; \
	  exit $$status

# The check must fail on a layout with one SRAM turned from MX, on a layout that it cannot read, on a
# spare flop on the core clock, and on a tied-off flop whose name is not a spare's.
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
	@for fault in clocked renamed; do \
	  tclsh tests/faults/spare_flop.tcl $$fault $(PLACED_DEF) $(CHECK_DIR)/faults/spare_$$fault.def || exit 1; \
	  if $(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(CHECK_DIR)/faults/spare_$$fault.def \
	      FLOORPLAN_LOG=$(CHECK_DIR)/faults/spare_$$fault.log > $(CHECK_DIR)/faults/spare_$$fault.out 2>&1; then \
	    echo "FAIL floorplan fault: the check passed a $$fault spare flop"; exit 1; \
	  fi; \
	  grep -q -E '^FAIL full scan: .*1 scan flops on no chain \((spare|unchained)_c00_flop_0\)' $(CHECK_DIR)/faults/spare_$$fault.out || \
	    { echo "FAIL floorplan fault: no unchained flop failure in $(CHECK_DIR)/faults/spare_$$fault.out"; exit 1; }; \
	  echo "PASS floorplan fault: a $$fault spare flop fails the check"; \
	done

# EQUIVALENCE
# The placed netlist against the RTL, in functional mode (scan_en low) and without the scan outputs,
# which the RTL ties low.
equivalence-place: $(MACRO_LIBS)
	@test -s $(PLACED_NETLIST) || { echo "equivalence-place: no placed netlist at $(PLACED_NETLIST)"; exit 1; }
	$(call run_equivalence,$(PLACED_NETLIST),place)

# RELEASE EQUIVALENCE
# The synthesized netlist against release 1.0, with each clock gate added since then read as the
# enable that it replaces. The release's RTL comes from the repository's history, so a shallow clone
# cannot run the check. Registers pair one to one with those of the release's netlist, made by the
# same synthesis and proven equal to the release's RTL in the same run. They cannot pair with the RTL
# itself, which holds registers that synthesis drops as unread, and values that it leaves open.
RELEASE_1_0 := bfb37e4
RELEASE_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
RELEASE_DIR = $(BUILD)/release/$(RELEASE_1_0)

# $(1): the folder of the netlist, $(2): the list of sources
define synth_sources
	rm -rf $(1)
	mkdir -p $(1)
	SYNTH_DIR=$(1) RTL="$$(cat $(2))" $(call run_synth,,$(1)/synth.log) || { tail -30 $(1)/synth.log; exit 1; }
	@test -s $(1)/$(DESIGN).v
endef

$(BUILD)/release/%/sources.txt:
	@git cat-file -e '$*^{commit}' 2> /dev/null || { echo "FAIL release sources: commit $* is not in this clone"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $* rtl | tar -x -C $(@D)
	cd $(@D) && { ls rtl/oqpsk_pkg.sv; LC_ALL=C ls rtl/*.sv | grep -v -x rtl/oqpsk_pkg.sv; } | sed 's|^|$(@D)/|' > $(@F).new
	mv $@.new $@

# The digest of the block's synthesis holds the tool, script, constraints and options, so a change of any
# of them builds the release's netlist again.
$(BUILD)/release/%/synth/$(DESIGN).v: $(BUILD)/release/%/sources.txt $(STAMPS)/synth.sum
	$(call synth_sources,$(@D),$<)

equivalence-release: $(RELEASE_NETLIST) $(RELEASE_DIR)/synth/$(DESIGN).v $(MACRO_LIBS)
	$(call run_release_equivalence,$(RELEASE_NETLIST),$(RELEASE_DIR)/synth/$(DESIGN).v,$$(cat $(RELEASE_DIR)/sources.txt),1.0)

# The release's ring output register behind a clock gate that misses the load of the first byte of a
# passed frame, and a release missing from the clone.
RELEASE_FAULT_PATCH ?= tests/faults/ring_output_gate.patch
RELEASE_FAULT_DIR ?= $(CHECK_DIR)/faults/release_gate
RELEASE_FAULT_NETLIST := $(RELEASE_FAULT_DIR)/synth/$(DESIGN).v

$(RELEASE_FAULT_NETLIST): $(RELEASE_FAULT_PATCH) $(RELEASE_DIR)/sources.txt $(STAMPS)/synth.sum
	rm -rf $(RELEASE_FAULT_DIR)
	mkdir -p $(RELEASE_FAULT_DIR)
	cp -r $(RELEASE_DIR)/rtl $(RELEASE_FAULT_DIR)/rtl
	patch -s -p1 -d $(RELEASE_FAULT_DIR) --batch --forward --no-backup-if-mismatch < $(RELEASE_FAULT_PATCH)
	sed 's|^$(RELEASE_DIR)/|$(RELEASE_FAULT_DIR)/|' $(RELEASE_DIR)/sources.txt > $(RELEASE_FAULT_DIR)/sources.txt
	$(call synth_sources,$(@D),$(RELEASE_FAULT_DIR)/sources.txt)

equivalence-release-fault: $(RELEASE_FAULT_NETLIST)
	$(call expect_failure,equivalence-release RELEASE_NETLIST=$(RELEASE_FAULT_NETLIST),$(RELEASE_FAULT_DIR)/check.out,^FAIL equivalence: $(RELEASE_FAULT_NETLIST) against .* exit 1 .0 equal,release fault with the ring output gated without the first byte)
	$(call expect_failure,equivalence-release RELEASE_1_0=0000000,$(CHECK_DIR)/faults/release_missing.out,^FAIL release sources: commit 0000000 is not in this clone,release fault with the release missing from the clone)

# OWN CHECKS
# Each check prints its figures and one PASS or FAIL line. It passes only on exit status 0 with a
# PASS line and no FAIL line in its log. $(1): log, $(2): the check's name, $(3): its figure lines
define verdict
status=$$?; \
grep -E '^(PASS|FAIL) |$(3)' $(1) 2>/dev/null; \
if ! grep -q -E '^(PASS|FAIL) ' $(1) 2>/dev/null; then echo "FAIL $(2): no verdict in $(1)"; exit 1; fi; \
if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(1); then echo "FAIL $(2): exit status $$status"; exit 1; fi; \
test $$status -eq 0 && ! grep -q '^FAIL ' $(1)
endef

# A fault run must make the check fail with the given line. $(1): make words, $(2): output,
# $(3): the line expected, $(4): the fault
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(MAKE) --no-print-directory $(1) > $(2) 2>&1; then \
	  echo "FAIL $(4): the check passed"; exit 1; \
	fi; \
	grep -q -E '$(3)' $(2) || { echo "FAIL $(4): no '$(3)' in $(2)"; exit 1; }; \
	echo "PASS $(4): the check fails"
endef

OWN_CHECKS := check-scan check-fourstate check-clocks check-gray check-deskew check-carrier check-spares reset-paths

own-checks:
	@failed=""; passed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed="$$failed $$check"; fi; \
	done; \
	count=$$(echo $$failed | wc -w); \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; fi; \
	echo "own checks: $$passed passed, $$count failed"; \
	test -z "$$failed"

# Each check is seen to fail on a bad input.
own-check-faults: check-scan-fault check-fourstate-fault check-clocks-fault check-gray-fault check-deskew-fault \
  check-carrier-fault check-spares-fault reset-paths-fault

# SCAN SHIFT
# Every chain shifts two patterns in shift mode, with the lane and ring reset pins held low. Chain
# lengths come from the stitch lines of the placement log, and each new flop of an ECO's map adds one
# to the chain that it is traced to. The lines of the length script open the log.
FINAL_NETLIST := $(BUILD)/finish/$(DESIGN).v
SCAN_NETLIST ?= $(PLACED_NETLIST)
STITCH_LOG ?= $(BUILD)/place/place.log
SCAN_LOG ?= $(CHECK_DIR)/scan/scan.log

check-scan:
	@mkdir -p $(dir $(SCAN_LOG))
	@rm -f $(SCAN_LOG) $(SCAN_LOG).lengths
	@lengths=$$(tclsh scripts/scan_lengths.tcl $(STITCH_LOG) $(SCAN_NETLIST) $(SPARE_MAP) 2> $(SCAN_LOG).lengths) || \
	  { cat $(SCAN_LOG).lengths; mv $(SCAN_LOG).lengths $(SCAN_LOG); exit 1; }; \
	  $(call run_check_sim,$(SCAN_NETLIST) tests/scan/scan_shift_tb.sv,scan_shift_tb,$$lengths,$(SCAN_LOG).sim); \
	  status=$$?; cat $(SCAN_LOG).lengths $(SCAN_LOG).sim > $(SCAN_LOG); rm -f $(SCAN_LOG).lengths $(SCAN_LOG).sim; \
	  (exit $$status); $(call verdict,$(SCAN_LOG),scan shift,^(scan|chain [0-9]+):)

# Chain 7 cut at its input, chain 6 one flop short, no netlist at all, a spare flop on the core
# clock, and a tied-off flop off the chains under a name that is not a spare's.
check-scan-fault:
	tclsh tests/scan/cut_chain.tcl cut 7 $(SCAN_NETLIST) $(CHECK_DIR)/faults/cut_chain.v
	$(call expect_failure,check-scan SCAN_NETLIST=$(CHECK_DIR)/faults/cut_chain.v SCAN_LOG=$(CHECK_DIR)/faults/cut_chain.log,$(CHECK_DIR)/faults/cut_chain.out,^chain 7: .* wrong,scan fault with chain 7 cut)
	tclsh tests/scan/cut_chain.tcl short 6 $(SCAN_NETLIST) $(CHECK_DIR)/faults/short_chain.v
	$(call expect_failure,check-scan SCAN_NETLIST=$(CHECK_DIR)/faults/short_chain.v SCAN_LOG=$(CHECK_DIR)/faults/short_chain.log,$(CHECK_DIR)/faults/short_chain.out,^chain 6: .* the pattern leaves after [0-9]+ cycles,scan fault with chain 6 one flop short)
	$(call expect_failure,check-scan SCAN_NETLIST=$(CHECK_DIR)/faults/missing.v SCAN_LOG=$(CHECK_DIR)/faults/missing_netlist.log,$(CHECK_DIR)/faults/missing_netlist.out,^FAIL scan shift: no netlist,scan fault without a netlist)
	tclsh tests/scan/spare_flop.tcl clocked $(SCAN_NETLIST) $(CHECK_DIR)/faults/clocked_spare.v
	$(call expect_failure,check-scan SCAN_NETLIST=$(CHECK_DIR)/faults/clocked_spare.v SCAN_LOG=$(CHECK_DIR)/faults/clocked_spare.log,$(CHECK_DIR)/faults/clocked_spare.out,^FAIL scan shift: spare flop spare_c[0-9]+_flop_[0-9]+ has CLK on core_clk,scan fault with a spare flop on the core clock)
	tclsh tests/scan/spare_flop.tcl renamed $(SCAN_NETLIST) $(CHECK_DIR)/faults/unchained_flop.v
	$(call expect_failure,check-scan SCAN_NETLIST=$(CHECK_DIR)/faults/unchained_flop.v SCAN_LOG=$(CHECK_DIR)/faults/unchained_flop.log,$(CHECK_DIR)/faults/unchained_flop.out,^FAIL scan shift: [0-9]+ scan flops in .* besides [0-9]+ tied spare flops,scan fault with a tied flop that is not a spare off the chains)

# FOUR-STATE RESET
FOURSTATE_RTL ?= $(RTL)
FOURSTATE_LOG ?= $(CHECK_DIR)/fourstate/fourstate.log

check-fourstate:
	@mkdir -p $(dir $(FOURSTATE_LOG))
	@rm -f $(FOURSTATE_LOG)
	@$(call run_check_sim,$(FOURSTATE_RTL) tests/fourstate/fourstate_tb.sv,fourstate_tb,,$(FOURSTATE_LOG)); \
	  $(call verdict,$(FOURSTATE_LOG),four-state reset,^fourstate: [0-9])

# The readout's valid register loses its reset in a copy of its RTL.
check-fourstate-fault:
	@mkdir -p $(CHECK_DIR)/faults
	sed "/^      out_valid <= 1'b0;$$/d" rtl/readout.sv > $(CHECK_DIR)/faults/readout.sv
	@! cmp -s rtl/readout.sv $(CHECK_DIR)/faults/readout.sv || { echo "FAIL four-state fault: the reset of out_valid was not found"; exit 1; }
	$(call expect_failure,check-fourstate FOURSTATE_RTL="$(filter-out rtl/readout.sv,$(RTL)) $(CHECK_DIR)/faults/readout.sv" FOURSTATE_LOG=$(CHECK_DIR)/faults/readout.log,$(CHECK_DIR)/faults/readout.out,^FAIL four-state reset: [0-9]+ unknown,four-state fault with result_valid unreset)

# CLOCK AND GRAY REPORTS
# The finished database with the parasitics that the finish stage wrote beside it: NAME_slow.spef from
# the kit's maximum RC rules for ss_100C_1v60 and NAME_fast.spef from the minimum rules for
# ff_n40C_1v95. Skew and insertion are judged at the slow corner in both modes, the Gray buses at
# both corners in the functional mode.
FINAL_DB := $(BUILD)/finish/$(DESIGN).odb
FINAL_DEF := $(BUILD)/finish/$(DESIGN).def
final_timing_db = $(firstword $(wildcard $(FINAL_DB) $(FINAL_DEF)) $(FINAL_DB))
TIMING_DB ?= $(final_timing_db)
TIMING_PARASITICS ?= $(basename $(TIMING_DB))
CLOCK_DIR ?= $(CHECK_DIR)/clocks
GRAY_DIR ?= $(CHECK_DIR)/gray
# name:skew:insertion in ns, from the specification's targets
CLOCK_TARGETS := core_clk:0.6:3.5 lane*_clk:0.5:3.0
GRAY_MAX_NS := 8.0
GRAY_SPREAD_NS := 1.0
timing_environment = TIMING_DB=$(TIMING_DB) CLOCK_TARGETS="$(CLOCK_TARGETS)" GRAY_MAX_NS=$(GRAY_MAX_NS) \
  GRAY_SPREAD_NS=$(GRAY_SPREAD_NS)
# $(1): corner, slow or fast
corner_environment = TIMING_CORNER=$(1) TIMING_LIB=$$([ $(1) = slow ] && echo $(SLOW_LIB) || echo $(FAST_LIB)) \
  TIMING_SPEF=$(TIMING_PARASITICS)_$(1).spef

check-clocks: $(MACRO_LEFS) $(MACRO_LIBS)
	@mkdir -p $(CLOCK_DIR)
	@failed=0; \
	for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	  rm -f $(CLOCK_DIR)/$$mode.log; \
	  ( $(timing_environment) $(call corner_environment,slow) TIMING_MODE=$$mode TIMING_SDC=$$sdc \
	      $(call run_check_pnr,scripts/check_clocks.tcl,$(CLOCK_DIR)/$$mode.log); \
	    $(call verdict,$(CLOCK_DIR)/$$mode.log,clocks $$mode,^(timing|clocks):) ) || failed=1; \
	done; \
	exit $$failed

# Worst reset, test mode and scan enable paths and the recovery and removal checks in each mode, at
# the slow corner, against the reset tree's aim of 2.0 ns, which the record judges.
RESET_DIR ?= $(CHECK_DIR)/resets
RESET_AIM_NS := 2.0
reset-paths: $(MACRO_LEFS) $(MACRO_LIBS)
	@mkdir -p $(RESET_DIR)
	@failed=0; \
	for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	  rm -f $(RESET_DIR)/$$mode.log; \
	  ( $(timing_environment) $(call corner_environment,slow) TIMING_MODE=$$mode TIMING_SDC=$$sdc RESET_AIM_NS=$(RESET_AIM_NS) \
	      $(call run_check_pnr,scripts/reset_paths.tcl,$(RESET_DIR)/$$mode.log); \
	    $(call verdict,$(RESET_DIR)/$$mode.log,resets $$mode,^(timing|resets):) ) || failed=1; \
	done; \
	exit $$failed

# The core_rst_n trunk made of buf_1 repeaters, on the finished layout's own parasitics.
WEAK_RESET_DB := $(CHECK_DIR)/faults/weak_reset.odb
reset-paths-fault: $(MACRO_LEFS) $(MACRO_LIBS)
	@mkdir -p $(CHECK_DIR)/faults
	@test -s $(TIMING_DB) || { echo "FAIL fault database: no database at $(TIMING_DB)"; exit 1; }
	rm -f $(WEAK_RESET_DB) $(basename $(WEAK_RESET_DB))_slow.spef
	FAULT_DB_IN=$(TIMING_DB) FAULT_DB_OUT=$(WEAK_RESET_DB) \
	  $(call run_check_pnr,scripts/fault_weak_reset.tcl,$(CHECK_DIR)/faults/weak_reset.log) || { tail -5 $(CHECK_DIR)/faults/weak_reset.log; exit 1; }
	@grep '^fault:' $(CHECK_DIR)/faults/weak_reset.log
	cp $(TIMING_PARASITICS)_slow.spef $(basename $(WEAK_RESET_DB))_slow.spef
	$(call expect_failure,reset-paths TIMING_DB=$(WEAK_RESET_DB) RESET_DIR=$(CHECK_DIR)/faults/resets,$(CHECK_DIR)/faults/resets.out,^FAIL resets func: worst reset path,reset fault with a trunk of buf_1)

check-gray: $(MACRO_LEFS) $(MACRO_LIBS)
	@mkdir -p $(GRAY_DIR)
	@failed=0; \
	for corner in slow fast; do \
	  rm -f $(GRAY_DIR)/$$corner.log; \
	  ( $(timing_environment) $(call corner_environment,$$corner) TIMING_MODE=func TIMING_SDC=$(FUNC_SDC) SPARE_MAP=$(SPARE_MAP) \
	      $(call run_check_pnr,scripts/check_gray.tcl,$(GRAY_DIR)/$$corner.log); \
	    $(call verdict,$(GRAY_DIR)/$$corner.log,gray $$corner,^(timing|gray):) ) || failed=1; \
	done; \
	exit $$failed

# A bit of lane 0's Gray write pointer moved to the far end of the core and its nets routed again:
# its lane clock leaf and its wire to the synchronizer then run the length of the block. The fault
# database gets its own parasitics, extracted with the finish stage's rules.
MOVED_FLOP := u_lane0.write_gray[2]$$_DFFE_PP0P_
FAULT_DB := $(CHECK_DIR)/faults/moved_flop.odb
RC_RULES_SLOW := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_FAST := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# The database is read as it stands: naming it as a prerequisite would rerun its stage.
$(FAULT_DB): scripts/fault_moved_flop.tcl FORCE
	@mkdir -p $(@D)
	@test -s $(TIMING_DB) || { echo "FAIL fault database: no database at $(TIMING_DB)"; exit 1; }
	rm -f $@ $(basename $@)_slow.spef $(basename $@)_fast.spef
	FAULT_DB_IN=$(TIMING_DB) FAULT_DB_OUT=$@ FAULT_INSTANCE='$(MOVED_FLOP)' \
	  FAULT_RULES_SLOW=$(RC_RULES_SLOW) FAULT_RULES_FAST=$(RC_RULES_FAST) \
	  $(call run_check_pnr,scripts/fault_moved_flop.tcl,$(CHECK_DIR)/faults/moved_flop.log) || { tail -5 $(CHECK_DIR)/faults/moved_flop.log; exit 1; }
	@grep '^fault:' $(CHECK_DIR)/faults/moved_flop.log

# The moved flop, no database, no parasitics beside the database, the moved flop with the parasitics
# of the finished layout, fast parasitics missing beside slow ones, and no fast Liberty.
check-clocks-fault: $(FAULT_DB)
	$(call expect_failure,check-clocks TIMING_DB=$(FAULT_DB) CLOCK_DIR=$(CHECK_DIR)/faults/clocks,$(CHECK_DIR)/faults/clocks.out,^clocks: lane0_clk func.*FAIL,clock fault with a lane 0 flop at the far end)
	$(call expect_failure,check-clocks TIMING_DB=$(CHECK_DIR)/faults/missing.odb CLOCK_DIR=$(CHECK_DIR)/faults/clocks_missing,$(CHECK_DIR)/faults/clocks_missing.out,^FAIL clocks: no database,clock fault without a database)
	$(call expect_failure,check-clocks TIMING_PARASITICS=$(CHECK_DIR)/faults/missing CLOCK_DIR=$(CHECK_DIR)/faults/clocks_unextracted,$(CHECK_DIR)/faults/clocks_unextracted.out,^FAIL clocks: no slow parasitics,clock fault without parasitics)
	$(call expect_failure,check-clocks TIMING_DB=$(FAULT_DB) TIMING_PARASITICS=$(TIMING_PARASITICS) CLOCK_DIR=$(CHECK_DIR)/faults/clocks_stale,$(CHECK_DIR)/faults/clocks_stale.out,^FAIL clocks: the slow parasitics .* are older than,clock fault with the parasitics of the unmoved layout)

check-gray-fault: $(FAULT_DB)
	$(call expect_failure,check-gray TIMING_DB=$(FAULT_DB) GRAY_DIR=$(CHECK_DIR)/faults/gray,$(CHECK_DIR)/faults/gray.out,^gray: u_lane0.write_gray .*FAIL,Gray fault with a pointer flop at the far end)
	$(call expect_failure,check-gray TIMING_DB=$(CHECK_DIR)/faults/missing.odb GRAY_DIR=$(CHECK_DIR)/faults/gray_missing,$(CHECK_DIR)/faults/gray_missing.out,^FAIL gray: no database,Gray fault without a database)
	@ln -sf $(abspath $(TIMING_PARASITICS))_slow.spef $(CHECK_DIR)/faults/slow_only_slow.spef
	$(call expect_failure,check-gray TIMING_PARASITICS=$(CHECK_DIR)/faults/slow_only GRAY_DIR=$(CHECK_DIR)/faults/gray_slow_only,$(CHECK_DIR)/faults/gray_slow_only.out,^FAIL gray: no fast parasitics,Gray fault without fast parasitics)
	$(call expect_failure,check-gray FAST_LIB=$(CHECK_DIR)/faults/missing.lib GRAY_DIR=$(CHECK_DIR)/faults/gray_no_liberty,$(CHECK_DIR)/faults/gray_no_liberty.out,^FAIL gray: no fast Liberty,Gray fault without the fast Liberty)

# SPARE CELLS
# The spare clusters of a stage's database against their plan, with the specification's limits: every
# register within SPARE_REACH um of a cluster with a flop and SPARE_MIN_GATES gates, and each tie net
# within SPARE_TIE_SPAN um (half the perimeter of its pins' box).
SPARES_DB ?= $(FINAL_DB)
SPARES_LOG ?= $(CHECK_DIR)/spares/spares.log
SPARE_REACH := 250
SPARE_MIN_GATES := 8
SPARE_TIE_SPAN := 50

check-spares:
	@mkdir -p $(dir $(SPARES_LOG))
	@rm -f $(SPARES_LOG)
	@SPARES_DB=$(SPARES_DB) SPARE_PLAN=$(SPARE_PLAN) SPARE_REACH=$(SPARE_REACH) SPARE_TIE_SPAN=$(SPARE_TIE_SPAN) \
	  SPARE_MIN_GATES=$(SPARE_MIN_GATES) SPARE_MAP=$(SPARE_MAP) $(call run_check_pnr,scripts/check_spares.tcl,$(SPARES_LOG)); \
	  $(call verdict,$(SPARES_LOG),spares,^spares:)

# A plan with one spare a site to the east of its place, a spare flop on the core clock, a reach of
# 50 um, a tie span of 5 um, and no database.
SPARE_FAULT_DIR := $(CHECK_DIR)/faults/spares
SPARE_FAULT_DB := $(SPARE_FAULT_DIR)/clocked_spare.odb

check-spares-fault:
	@mkdir -p $(SPARE_FAULT_DIR)
	rm -f $(SPARE_FAULT_DB)
	FAULT_DB_IN=$(SPARES_DB) FAULT_DB_OUT=$(SPARE_FAULT_DB) FAULT_INSTANCE=spare_c00_flop_0 \
	  $(call run_check_pnr,scripts/fault_spare_clock.tcl,$(SPARE_FAULT_DIR)/clocked_spare_db.log) || { tail -5 $(SPARE_FAULT_DIR)/clocked_spare_db.log; exit 1; }
	$(call expect_failure,check-spares SPARES_DB=$(SPARE_FAULT_DB) SPARES_LOG=$(SPARE_FAULT_DIR)/clocked.log,$(SPARE_FAULT_DIR)/clocked.out,^FAIL spares: .*spare_c00_flop_0/CLK is on core_clk,spares fault with a spare flop on the core clock)
	awk '$$1 == "spare_c07_nand2_0" { $$3 = sprintf("%.3f", $$3 + 0.46); $$0 = "  " $$0 } { print }' $(SPARE_PLAN) > $(SPARE_FAULT_DIR)/moved.txt
	@! cmp -s $(SPARE_PLAN) $(SPARE_FAULT_DIR)/moved.txt || { echo "FAIL spares fault: spare_c07_nand2_0 is not in the plan"; exit 1; }
	$(call expect_failure,check-spares SPARE_PLAN=$(SPARE_FAULT_DIR)/moved.txt SPARES_LOG=$(SPARE_FAULT_DIR)/moved.log,$(SPARE_FAULT_DIR)/moved.out,^FAIL spares: 1 faults.*spare_c07_nand2_0 at,spares fault with a spare off its planned place)
	$(call expect_failure,check-spares SPARE_REACH=50 SPARES_LOG=$(SPARE_FAULT_DIR)/reach.log,$(SPARE_FAULT_DIR)/reach.out,^FAIL spares: .*registers lie more than 50 um,spares fault with a reach of 50 um)
	$(call expect_failure,check-spares SPARE_TIE_SPAN=5 SPARES_LOG=$(SPARE_FAULT_DIR)/span.log,$(SPARE_FAULT_DIR)/span.out,^FAIL spares: .*spans [0-9.]+ um. limit 5.0 um,spares fault with a tie span of 5 um)
	$(call expect_failure,check-spares SPARES_DB=$(SPARE_FAULT_DIR)/missing.odb SPARES_LOG=$(SPARE_FAULT_DIR)/missing.log,$(SPARE_FAULT_DIR)/missing.out,^FAIL spares: no database,spares fault without a database)

# CELL CLASSES
# The cells of a stage's database by the step of the flow that made them, for the stages in
# CLASS_STAGES.
CLASS_STAGES ?= finish
CLASS_DIR ?= $(CHECK_DIR)/cells

cell-classes:
	@mkdir -p $(CLASS_DIR)
	@failed=0; \
	for stage in $(CLASS_STAGES); do \
	  rm -f $(CLASS_DIR)/$$stage.log; \
	  ( CLASS_DB=$(BUILD)/$$stage/$(DESIGN).odb $(call run_check_pnr,scripts/cell_classes.tcl,$(CLASS_DIR)/$$stage.log); \
	    $(call verdict,$(CLASS_DIR)/$$stage.log,cell classes $$stage,^cells:) ) || failed=1; \
	done; \
	exit $$failed

# POWER GROUPS
# The sign-off's power table by group, unit and clock cell class, set against the sign-off's own
# figures. Its report and workload run are read beside the power folder.
POWER_DIR ?= $(SIGNOFF_OUT)/full/power
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_LOG ?= $(CHECK_DIR)/power/groups.log

power-groups:
	@mkdir -p $(dir $(POWER_LOG))
	@rm -f $(POWER_LOG)
	@python3 scripts/power_groups.py --power $(POWER_DIR) --netlist $(POWER_NETLIST) \
	  --limits signoff/$(DESIGN).limits.toml --picture flow/unit_picture.py > $(POWER_LOG) 2>&1; \
	  $(call verdict,$(POWER_LOG),power groups,.)

# A table cut inside a line, a table cut after a whole line, and no netlist. The cut tables get the
# report and workload run of the real folder beside them.
POWER_FAULT_DIR := $(CHECK_DIR)/faults/power

power-groups-fault:
	@rm -rf $(POWER_FAULT_DIR)
	@for fault in cut short; do \
	  mkdir -p $(POWER_FAULT_DIR)/$$fault/power; \
	  ln -s $(abspath $(POWER_DIR)/..)/report.json $(POWER_FAULT_DIR)/$$fault/report.json; \
	  ln -s $(abspath $(POWER_DIR)/..)/activity $(POWER_FAULT_DIR)/$$fault/activity; \
	  ln -s $(abspath $(POWER_DIR))/mode.sdc $(POWER_FAULT_DIR)/$$fault/power/mode.sdc; \
	done
	head -c 20000000 $(POWER_DIR)/instances.tsv > $(POWER_FAULT_DIR)/cut/power/instances.tsv
	head -n 300000 $(POWER_DIR)/instances.tsv > $(POWER_FAULT_DIR)/short/power/instances.tsv
	$(call expect_failure,power-groups POWER_DIR=$(POWER_FAULT_DIR)/cut/power POWER_LOG=$(POWER_FAULT_DIR)/cut.log,$(POWER_FAULT_DIR)/cut.out,^FAIL power groups: .*instances.tsv (ends without a newline|line [0-9]+),power fault with the table cut inside a line)
	$(call expect_failure,power-groups POWER_DIR=$(POWER_FAULT_DIR)/short/power POWER_LOG=$(POWER_FAULT_DIR)/short.log,$(POWER_FAULT_DIR)/short.out,^FAIL power groups: [0-9]+ netlist instances are not in,power fault with the table cut after a line)
	$(call expect_failure,power-groups POWER_NETLIST=$(POWER_FAULT_DIR)/missing.v POWER_LOG=$(POWER_FAULT_DIR)/missing.log,$(POWER_FAULT_DIR)/missing.out,^FAIL power groups: no input at,power fault without a netlist)

# REPAIR CAUSES
# The repair cells of a stage's database by the limit in their names and the net that they serve.
# On a finished database the pin slews at the slow corner come too, and the power of each repair
# cell where the sign-off's power table is found.
REPAIR_DB ?= $(FINAL_DB)
REPAIR_STAGE = $(notdir $(patsubst %/,%,$(dir $(REPAIR_DB))))
REPAIR_SLEWS ?= $(if $(filter finish,$(REPAIR_STAGE)),1,0)
REPAIR_POWER ?= $(if $(filter finish,$(REPAIR_STAGE)),$(wildcard $(POWER_DIR)/instances.tsv))
REPAIR_LOG ?= $(CHECK_DIR)/repair/$(REPAIR_STAGE).log

repair-causes: $(MACRO_LEFS) $(MACRO_LIBS)
	@mkdir -p $(dir $(REPAIR_LOG))
	@rm -f $(REPAIR_LOG)
	@REPAIR_DB=$(REPAIR_DB) REPAIR_SLEWS=$(REPAIR_SLEWS) REPAIR_POWER=$(REPAIR_POWER) TIMING_MODE=func \
	  TIMING_SDC=$(FUNC_SDC) TIMING_CORNER=slow TIMING_LIB=$(SLOW_LIB) TIMING_SPEF=$(basename $(REPAIR_DB))_slow.spef \
	  $(call run_check_pnr,scripts/repair_causes.tcl,$(REPAIR_LOG)); \
	  $(call verdict,$(REPAIR_LOG),repair causes,^(repair|slew|timing):)

# No database, and a finished database without its slow parasitics.
repair-causes-fault:
	$(call expect_failure,repair-causes REPAIR_DB=$(CHECK_DIR)/faults/missing/$(DESIGN).odb REPAIR_SLEWS=0 REPAIR_LOG=$(CHECK_DIR)/faults/repair_missing.log,$(CHECK_DIR)/faults/repair_missing.out,^FAIL repair causes: no database,repair fault without a database)
	@mkdir -p $(CHECK_DIR)/faults/unextracted
	@ln -sf $(abspath $(REPAIR_DB)) $(CHECK_DIR)/faults/unextracted/$(DESIGN).odb
	$(call expect_failure,repair-causes REPAIR_DB=$(CHECK_DIR)/faults/unextracted/$(DESIGN).odb REPAIR_SLEWS=1 REPAIR_LOG=$(CHECK_DIR)/faults/repair_unextracted.log,$(CHECK_DIR)/faults/repair_unextracted.out,^FAIL repair causes: no slow parasitics,repair fault without parasitics)

# DESKEW MARGINS
# The testbench's deskew run on the RTL, or the log named by DESKEW_LOG on the command line. Each
# buffer of 16 entries must keep 2 spare at each end.
BENCH_FILES ?= tb/oqpsk_model.sv tb/oqpsk_pins.sv tb/oqpsk_host.sv tb/oqpsk_analyzer_tb.sv
DESKEW_LOG ?= $(CHECK_DIR)/deskew/deskew.log
DESKEW_SPARE := 2
DESKEW_DEPTH := 16

check-deskew:
ifneq ($(origin DESKEW_LOG),command line)
	@mkdir -p $(dir $(DESKEW_LOG))
	@rm -f $(DESKEW_LOG)
	@$(call run_check_sim,$(RTL) $(BENCH_FILES),oqpsk_analyzer_tb,+test=deskew,$(DESKEW_LOG)) || true
endif
	@tclsh scripts/check_deskew.tcl $(DESKEW_LOG) $(DESKEW_SPARE) $(DESKEW_DEPTH)

# A log with lane 3 one entry over, and a log of a run that printed no occupancy.
check-deskew-fault:
	@mkdir -p $(CHECK_DIR)/faults
	@printf '%s\n' '[0.000 us] test deskew, seed 1, core period 12.500 ns' \
	  '[80.000 us] since the start: lane 0 occupancy 6 to 11' '[80.000 us] since the start: lane 1 occupancy 5 to 12' \
	  '[80.000 us] since the start: lane 2 occupancy 7 to 10' '[80.000 us] since the start: lane 3 occupancy 6 to 15' \
	  'BENCH FAIL: 1 checks failed in test deskew' > $(CHECK_DIR)/faults/deskew_over.log
	$(call expect_failure,check-deskew DESKEW_LOG=$(CHECK_DIR)/faults/deskew_over.log,$(CHECK_DIR)/faults/deskew_over.out,^FAIL deskew: lane 3 at 6 to 15,deskew fault with lane 3 at 15 of 16)
	@printf '%s\n' '[0.000 us] test deskew, seed 1, core period 12.500 ns' 'BENCH PASS' > $(CHECK_DIR)/faults/deskew_silent.log
	$(call expect_failure,check-deskew DESKEW_LOG=$(CHECK_DIR)/faults/deskew_silent.log,$(CHECK_DIR)/faults/deskew_silent.out,^FAIL deskew: no occupancy lines,deskew fault with no occupancy lines)

# CARRIER LOOP LATENCY
# The testbench's zigbee run on the RTL with a probe bound into the carrier loop. Its samples come
# at least 20 cycles apart, so each step of the loop has one delay that fits every change.
CARRIER_RTL ?= $(RTL)
CARRIER_LOG ?= $(CHECK_DIR)/carrier/carrier.log
CARRIER_MAX_CYCLES := 9

check-carrier:
	@mkdir -p $(dir $(CARRIER_LOG))
	@rm -f $(CARRIER_LOG)
	@$(call run_check_sim,$(CARRIER_RTL) $(BENCH_FILES) tests/carrier/loop_latency_probe.sv,oqpsk_analyzer_tb,+test=zigbee,$(CARRIER_LOG)); \
	  status=$$?; \
	  grep '^carrier latency:' $(CARRIER_LOG); \
	  cycles=$$(sed -n 's/^carrier latency: derotator input to the phase that the derotator uses, \([0-9]*\) cycles$$/\1/p' $(CARRIER_LOG)); \
	  if [ -z "$$cycles" ]; then echo "FAIL carrier latency: no settled figure in $(CARRIER_LOG)"; exit 1; fi; \
	  if [ $$cycles -gt $(CARRIER_MAX_CYCLES) ]; then echo "FAIL carrier latency: $$cycles cycles, limit $(CARRIER_MAX_CYCLES)"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "FAIL carrier latency: the run ended with status $$status"; exit 1; fi; \
	  echo "PASS carrier latency: $$cycles cycles, limit $(CARRIER_MAX_CYCLES)"

# A register between the phase and the lookup, in a copy of the carrier loop.
check-carrier-fault:
	@mkdir -p $(CHECK_DIR)/faults
	sed 's/^  assign phase_used = /  always_ff @(posedge clk) phase_used <= /' rtl/carrier_loop.sv > $(CHECK_DIR)/faults/carrier_loop.sv
	@! cmp -s rtl/carrier_loop.sv $(CHECK_DIR)/faults/carrier_loop.sv || { echo "FAIL carrier fault: the phase used assignment was not found"; exit 1; }
	$(call expect_failure,check-carrier CARRIER_RTL="$(filter-out rtl/carrier_loop.sv,$(RTL)) $(CHECK_DIR)/faults/carrier_loop.sv" CARRIER_LOG=$(CHECK_DIR)/faults/carrier.log,$(CHECK_DIR)/faults/carrier.out,^FAIL carrier latency: 10 cycles,carrier fault with a register before the lookup)

# CARRIER ACQUISITION
# The testbench's acquisition run on the RTL, one simulation per case of offset (kHz), rms noise
# (LSB) and seed, with CARRIER 4, 2 and then 9, 12 for a stored block and its sums. A case that
# finds no lock within ACQUISITION_US is cleared and started once more. ACQUISITION_PLUSARGS go to
# every case, for example other gains. The table reports what the cases gave, and the target fails
# only for a run that ended without its result or with a failed check.
ACQUISITION_DIR := $(CHECK_DIR)/acquisition
ACQUISITION_OFFSETS := 200 250 300 350 400 -250 -400
ACQUISITION_NOISE := 0 30
ACQUISITION_SEEDS := 1 2
ACQUISITION_US := 3000
ACQUISITION_JOBS := 4
ACQUISITION_PLUSARGS :=
ACQUISITION_CASES := $(foreach offset,$(ACQUISITION_OFFSETS),$(foreach noise,$(ACQUISITION_NOISE),\
  $(foreach seed,$(ACQUISITION_SEEDS),$(offset)_$(noise)_$(seed))))
ACQUISITION_LOGS := $(ACQUISITION_CASES:%=$(ACQUISITION_DIR)/case_%.log)
acquisition_case = +offset_khz=$(word 1,$(subst _, ,$(1))) +noise=$(word 2,$(subst _, ,$(1))) +seed=$(word 3,$(subst _, ,$(1)))

carrier-acquisition:
	@rm -rf $(ACQUISITION_DIR)
	@mkdir -p $(ACQUISITION_DIR)
	@$(MAKE) --no-print-directory -j $(ACQUISITION_JOBS) $(ACQUISITION_LOGS)
	@python3 scripts/acquisition_table.py $(ACQUISITION_US) $(ACQUISITION_LOGS) > $(ACQUISITION_DIR)/table.txt; \
	  status=$$?; cat $(ACQUISITION_DIR)/table.txt; exit $$status

# The log is kept whatever the simulator returns, and the table judges it.
$(ACQUISITION_DIR)/case_%.log:
	@$(call run_check_sim,$(RTL) $(BENCH_FILES),oqpsk_analyzer_tb,+test=acquisition $(call acquisition_case,$*) \
	  +lock_us=$(ACQUISITION_US) +limit_us=$$((2 * $(ACQUISITION_US) + 1500)) $(ACQUISITION_PLUSARGS),$@.part); \
	  mv $@.part $@

# TIMING MODEL AGAINST THE BLOCK
# Port slack and clock latency of the timing model, with the hand-off constraints, beside those of
# the finished database with its own constraints, at each corner. The table is a record for the run
# notes: it passes or fails nothing on the figures.
COMPARE_DIR := $(CHECK_DIR)/views

compare-views: $(VIEW_FILES)
	@mkdir -p $(COMPARE_DIR)
	@for corner in $(VIEW_CORNERS); do \
	  lib=$$(case $$corner in ss_*) echo $(SLOW_LIB);; tt_*) echo $(TYPICAL_LIB);; *) echo $(FAST_LIB);; esac); \
	  COMPARE_SIDE=block COMPARE_CORNER=$$corner COMPARE_LIB=$$lib COMPARE_DB=$(FINAL_DB) \
	    COMPARE_SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef COMPARE_OUT=$(COMPARE_DIR)/block_$$corner.txt \
	    $(call run_check_pnr,scripts/compare_model.tcl,$(COMPARE_DIR)/block_$$corner.log) || { tail -5 $(COMPARE_DIR)/block_$$corner.log; exit 1; }; \
	  COMPARE_SIDE=model COMPARE_CORNER=$$corner COMPARE_LIB=$$lib COMPARE_MODEL=$(VIEWS)/$(DESIGN)_$$corner.lib \
	    COMPARE_LEF=$(VIEWS)/$(DESIGN).lef COMPARE_NETLIST=$(VIEWS)/$(DESIGN).v COMPARE_SDC=$(VIEWS)/$(DESIGN)_func.sdc \
	    COMPARE_OUT=$(COMPARE_DIR)/model_$$corner.txt \
	    $(call run_check_pnr,scripts/compare_model.tcl,$(COMPARE_DIR)/model_$$corner.log) || { tail -5 $(COMPARE_DIR)/model_$$corner.log; exit 1; }; \
	done
	tclsh scripts/compare_table.tcl $(COMPARE_DIR) $(VIEW_CORNERS) | tee $(COMPARE_DIR)/table.txt

# METAL-ONLY ECO CHECKS
# The own checks that read a layout, run on the finished layout of an ECO build with the map of used
# spares and left cells that make metal-eco wrote. The chains are the base's, so their lengths come
# from the placement log of the base's build, with one more flop on a chain for each new flop that
# the scan check traces onto it. The clock and reset checks take every register by its clock or reset
# pin and need no map. The four-state, deskew and carrier checks read the RTL alone and are not run
# here.
ECO_MAP ?= $(ECO_STAGE_DIR)/spares_used.txt
ECO_STITCH_LOG ?= $(dir $(ECO_BASE))../place/place.log
ECO_CHECK_DIR ?= $(ECO_BUILD)/checks
ECO_OWN_CHECKS := check-scan check-clocks check-gray check-spares reset-paths check-floorplan
eco_check_words = CHECK_DIR=$(ECO_CHECK_DIR) SPARE_MAP=$(ECO_MAP) STITCH_LOG=$(ECO_STITCH_LOG) \
  SCAN_NETLIST=$(ECO_BUILD)/finish/$(DESIGN).v TIMING_DB=$(ECO_BUILD)/finish/$(DESIGN).odb \
  SPARES_DB=$(ECO_BUILD)/finish/$(DESIGN).odb PLACED_DEF=$(ECO_BUILD)/finish/$(DESIGN).def

.PHONY: metal-eco-checks metal-eco-check-faults

metal-eco-checks:
	@test -s $(ECO_MAP) || { echo "FAIL metal-eco checks: no spare map at $(ECO_MAP)"; exit 1; }
	@test -s $(ECO_STITCH_LOG) || { echo "FAIL metal-eco checks: no placement log of the base at $(ECO_STITCH_LOG)"; exit 1; }
	@failed=""; passed=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check $(eco_check_words); then passed=$$((passed + 1)); else failed="$$failed $$check"; fi; \
	done; \
	count=$$(echo $$failed | wc -w); \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; fi; \
	echo "metal-eco checks: $$passed passed, $$count failed"; \
	test -z "$$failed"

# Faulty maps and layouts made from an ECO build. Which cases run depends on what its map holds:
#
#   every map: a free spare listed as used, an unread line and no map (spare check), and a tied spare
#     flop listed as used (scan and floorplan checks)
#   a used gate, one that replaced a gate where the map has one: that gate left out (spare check)
#   a left gate that no spare took (eco/spare_trial.tcl): that gate left out (spare check)
#   a spare flop that replaced a flop (eco/spare_trial.tcl): the left flop left out, and the used
#     spare flop moved off its chain (scan and floorplan checks)
#   new flops (eco/carrier_lock_lost.tcl): the flop after them put back on the net before them, so
#     they hang off the chain (scan and floorplan checks), and stitch logs of the base that put the
#     chain over 1,000 flops or make it one flop longer than the log (scan check)
#
# A case that the map gives nothing to work on prints a NOT RUN line with its reason, and a map with
# neither kind of flop fails. The Gray check must fail when the map leaves out the move of a pointer
# bit, on the ECO build in ECO_GRAY_BUILD (tests/eco/gray_bit.tcl), and fails without it.
ECO_GRAY_BUILD ?= $(BUILD)/eco_gray
ECO_NEW_FLOPS ?= $(dir $(ECO_MAP))new_flops.txt
ECO_FAULT_DIR := $(ECO_CHECK_DIR)/faults
eco_fault_words = $(eco_check_words) CHECK_DIR=$(ECO_FAULT_DIR)

# Read from the map when the recipe is expanded, before its first line runs
eco_map_pick = $(if $(wildcard $(ECO_MAP)),$(shell awk $(1) $(ECO_MAP) $(ECO_MAP)))
ECO_REPLACED_FLOP = $(call eco_map_pick,'NR == FNR && $$1 == "used" && $$3 ~ /__sdf/ && $$4 != "new" { print $$2; exit }')
ECO_NEW_FLOP = $(call eco_map_pick,'NR == FNR && $$1 == "used" && $$3 ~ /__sdf/ && $$4 == "new" { print $$2; exit }')
ECO_USED_GATE = $(firstword $(call eco_map_pick,'NR == FNR && $$1 == "used" && $$3 !~ /__sdf/ && $$4 != "new" { print $$2; exit }') \
  $(call eco_map_pick,'NR == FNR && $$1 == "used" && $$3 !~ /__sdf/ { print $$2; exit }'))
ECO_LEFT_ALONE = $(call eco_map_pick,'NR == FNR { if ($$1 == "used") taken[$$4] = 1; next } $$1 == "left" && !($$2 in taken) { print $$2; exit }')

# $(1): the case, $(2): the reason
define not_run
	@echo "NOT RUN $(1): $(2)"
endef

define eco_used_gate_case
	awk -v gate=$(ECO_USED_GATE) '!($$1 == "used" && $$2 == gate)' $(ECO_MAP) > $(ECO_FAULT_DIR)/used_unlisted.txt
	$(call expect_failure,check-spares $(eco_fault_words) SPARE_MAP=$(ECO_FAULT_DIR)/used_unlisted.txt SPARES_LOG=$(ECO_FAULT_DIR)/used_unlisted.log,$(ECO_FAULT_DIR)/used_unlisted.out,^FAIL spares: .*spare_c[0-9]+_[a-z0-9]+_[0-9]+/[A-Z0-9_]+ (drives .*not left open|is on .*not a tie net),spares fault with a used spare left out of the map)
endef

define eco_left_gate_case
	awk 'NR == FNR { if ($$1 == "used") taken[$$4] = 1; next } !($$1 == "left" && !($$2 in taken) && !done++)' $(ECO_MAP) $(ECO_MAP) > $(ECO_FAULT_DIR)/left_unlisted.txt
	$(call expect_failure,check-spares $(eco_fault_words) SPARE_MAP=$(ECO_FAULT_DIR)/left_unlisted.txt SPARES_LOG=$(ECO_FAULT_DIR)/left_unlisted.log,$(ECO_FAULT_DIR)/left_unlisted.out,^FAIL spares: .*drives no load and is not a left cell of the map,spares fault with a left gate left out of the map)
endef

define eco_replaced_flop_cases
	awk -v flop=$(ECO_REPLACED_FLOP) '$$1 == "used" && $$2 == flop { $$4 = "new" } $$1 != "left" || $$3 !~ /__sdf/' $(ECO_MAP) > $(ECO_FAULT_DIR)/flop_unlisted.txt
	$(call expect_failure,check-scan $(eco_fault_words) SPARE_MAP=$(ECO_FAULT_DIR)/flop_unlisted.txt SCAN_LOG=$(ECO_FAULT_DIR)/flop_unlisted_scan.log,$(ECO_FAULT_DIR)/flop_unlisted_scan.out,^FAIL scan shift: scan flop .* has Q open and is not a left cell,scan fault with a left flop left out of the map)
	$(call expect_failure,check-floorplan $(eco_fault_words) SPARE_MAP=$(ECO_FAULT_DIR)/flop_unlisted.txt FLOORPLAN_LOG=$(ECO_FAULT_DIR)/flop_unlisted_floorplan.log,$(ECO_FAULT_DIR)/flop_unlisted_floorplan.out,^FAIL scan chains: chain [0-9]+: 2 scan sinks after,floorplan fault with a left flop left out of the map)
	tclsh tests/eco/move_pin.tcl $(ECO_BUILD)/finish/$(DESIGN).def $(ECO_FAULT_DIR)/off_chain.def $(ECO_REPLACED_FLOP) SCD $(firstword $(subst _flop_, ,$(ECO_REPLACED_FLOP)))_lo
	tclsh tests/eco/move_pin.tcl $(ECO_BUILD)/finish/$(DESIGN).v $(ECO_FAULT_DIR)/off_chain.v $(ECO_REPLACED_FLOP) SCD =D
	$(call expect_failure,check-floorplan $(eco_fault_words) PLACED_DEF=$(ECO_FAULT_DIR)/off_chain.def FLOORPLAN_LOG=$(ECO_FAULT_DIR)/off_chain_floorplan.log,$(ECO_FAULT_DIR)/off_chain_floorplan.out,^FAIL full scan: .*scan flops on no chain .spare_c[0-9]+_flop_[0-9]+,floorplan fault with a used spare flop off the chain)
	$(call expect_failure,check-scan $(eco_fault_words) SCAN_NETLIST=$(ECO_FAULT_DIR)/off_chain.v SCAN_LOG=$(ECO_FAULT_DIR)/off_chain_scan.log,$(ECO_FAULT_DIR)/off_chain_scan.out,^chain [0-9]+: .* wrong,scan fault with a used spare flop off the chain)
endef

define eco_new_flop_cases
	@test -s $(ECO_NEW_FLOPS) || { echo "FAIL metal-eco faults: $(ECO_MAP) lists new flops, but there is no new flop list at $(ECO_NEW_FLOPS)"; exit 1; }
	tclsh tests/eco/bypass_flop.tcl $(ECO_NEW_FLOPS) $(ECO_BUILD)/finish/$(DESIGN).v $(ECO_FAULT_DIR)/bypass.v
	tclsh tests/eco/bypass_flop.tcl $(ECO_NEW_FLOPS) $(ECO_BUILD)/finish/$(DESIGN).def $(ECO_FAULT_DIR)/bypass.def
	$(call expect_failure,check-scan $(eco_fault_words) SCAN_NETLIST=$(ECO_FAULT_DIR)/bypass.v SCAN_LOG=$(ECO_FAULT_DIR)/bypass_scan.log,$(ECO_FAULT_DIR)/bypass_scan.out,^FAIL scan shift: new flop spare_c[0-9]+_flop_[0-9]+ is on no chain,scan fault with the new flops bypassed)
	$(call expect_failure,check-floorplan $(eco_fault_words) PLACED_DEF=$(ECO_FAULT_DIR)/bypass.def FLOORPLAN_LOG=$(ECO_FAULT_DIR)/bypass_floorplan.log,$(ECO_FAULT_DIR)/bypass_floorplan.out,^FAIL spare map: .*new flop spare_c[0-9]+_flop_[0-9]+ is on no chain,floorplan fault with the new flops bypassed)
	awk '$$1 == "stitch:" && $$2 == "chain" && $$4 == "of" { $$5 = 1000 } { print }' $(ECO_STITCH_LOG) > $(ECO_FAULT_DIR)/stitch_full.log
	$(call expect_failure,check-scan $(eco_fault_words) STITCH_LOG=$(ECO_FAULT_DIR)/stitch_full.log SCAN_LOG=$(ECO_FAULT_DIR)/stitch_full_scan.log,$(ECO_FAULT_DIR)/stitch_full_scan.out,^FAIL scan shift: chain [0-9]+ would hold 10[0-9][0-9] flops. over the limit of 1000,scan fault with a chain over 1000 flops with its new flops)
	awk '$$1 == "stitch:" && $$2 == "chain" && $$4 == "of" { $$5 -= 1 } { print }' $(ECO_STITCH_LOG) > $(ECO_FAULT_DIR)/stitch_short.log
	$(call expect_failure,check-scan $(eco_fault_words) STITCH_LOG=$(ECO_FAULT_DIR)/stitch_short.log SCAN_LOG=$(ECO_FAULT_DIR)/stitch_short_scan.log,$(ECO_FAULT_DIR)/stitch_short_scan.out,^FAIL scan shift: chain [0-9]+: [0-9]+ flops traced from scan_in.* but the stitch log.s [0-9]+ and [0-9]+ new flops make,scan fault with a chain one flop longer than its stitch log and new flops)
endef

metal-eco-check-faults:
	@mkdir -p $(ECO_FAULT_DIR)
	@test -s $(ECO_MAP) || { echo "FAIL metal-eco faults: no spare map at $(ECO_MAP)"; exit 1; }
	@test -n "$(ECO_REPLACED_FLOP)$(ECO_NEW_FLOP)" || \
	  { echo "FAIL metal-eco faults: $(ECO_MAP) holds neither a spare flop that replaced a flop nor a new flop"; exit 1; }
	{ cat $(ECO_MAP); echo "used spare_c00_nand2_0 sky130_fd_sc_hd__nand2_1 new"; } > $(ECO_FAULT_DIR)/free_listed.txt
	$(call expect_failure,check-spares $(eco_fault_words) SPARE_MAP=$(ECO_FAULT_DIR)/free_listed.txt SPARES_LOG=$(ECO_FAULT_DIR)/free_listed.log,$(ECO_FAULT_DIR)/free_listed.out,^FAIL spares: .*spare_c00_nand2_0 is used in the map. but none of its outputs drives a load,spares fault with a free spare listed as used)
	$(if $(ECO_USED_GATE),$(eco_used_gate_case),$(call not_run,spares fault with a used spare left out of the map,$(ECO_MAP) lists no used gate))
	$(if $(ECO_LEFT_ALONE),$(eco_left_gate_case),$(call not_run,spares fault with a left gate left out of the map,$(ECO_MAP) lists no left cell that a spare did not take))
	{ cat $(ECO_MAP); echo "unused spare_c00_flop_0"; } > $(ECO_FAULT_DIR)/unread.txt
	$(call expect_failure,check-spares $(eco_fault_words) SPARE_MAP=$(ECO_FAULT_DIR)/unread.txt SPARES_LOG=$(ECO_FAULT_DIR)/unread.log,$(ECO_FAULT_DIR)/unread.out,^FAIL spares: unread line,spares fault with an unread map line)
	$(call expect_failure,check-spares $(eco_fault_words) SPARE_MAP=$(ECO_FAULT_DIR)/missing.txt SPARES_LOG=$(ECO_FAULT_DIR)/missing.log,$(ECO_FAULT_DIR)/missing.out,^FAIL spares: no spare map,spares fault without the map)
	{ cat $(ECO_MAP); echo "used spare_c00_flop_0 sky130_fd_sc_hd__sdfrtp_1 new"; } > $(ECO_FAULT_DIR)/flop_listed.txt
	$(call expect_failure,check-scan $(eco_fault_words) SPARE_MAP=$(ECO_FAULT_DIR)/flop_listed.txt SCAN_LOG=$(ECO_FAULT_DIR)/flop_listed_scan.log,$(ECO_FAULT_DIR)/flop_listed_scan.out,^FAIL scan shift: used spare flop spare_c00_flop_0 has [A-Z]+ on spare_c00_lo,scan fault with a tied spare flop listed as used)
	$(call expect_failure,check-floorplan $(eco_fault_words) SPARE_MAP=$(ECO_FAULT_DIR)/flop_listed.txt FLOORPLAN_LOG=$(ECO_FAULT_DIR)/flop_listed_floorplan.log,$(ECO_FAULT_DIR)/flop_listed_floorplan.out,^FAIL spare map: used spare flop spare_c00_flop_0 is tied off,floorplan fault with a tied spare flop listed as used)
	$(if $(ECO_REPLACED_FLOP),$(eco_replaced_flop_cases),$(call not_run,scan and floorplan faults with a left flop left out of the map and a used spare flop off its chain,$(ECO_MAP) lists no spare flop that replaced a flop))
	$(if $(ECO_NEW_FLOP),$(eco_new_flop_cases),$(call not_run,scan and floorplan faults with the new flops bypassed and stitch logs over the limit or one short,$(ECO_MAP) lists no new flop))
	@test -s $(ECO_GRAY_BUILD)/metal_eco/spares_used.txt || { echo "FAIL metal-eco faults: no Gray bit ECO at $(ECO_GRAY_BUILD)"; exit 1; }
	sed -E 's/^(used [^ ]+ [^ ]+) .*/\1 new/' $(ECO_GRAY_BUILD)/metal_eco/spares_used.txt | grep -v '^left ' > $(ECO_FAULT_DIR)/gray_unmoved.txt
	$(call expect_failure,check-gray $(eco_fault_words) TIMING_DB=$(ECO_GRAY_BUILD)/finish/$(DESIGN).odb SPARE_MAP=$(ECO_FAULT_DIR)/gray_unmoved.txt GRAY_DIR=$(ECO_FAULT_DIR)/gray_unmoved,$(ECO_FAULT_DIR)/gray_unmoved.out,^gray: u_lane0.write_gray .* is launched from spare_c[0-9]+_flop_[0-9]+,Gray fault with a moved pointer bit left out of the map)

# MUTANT PROOFS
# Survivors of the sign-off's mutant draw that no port sequence can show, proved on copies of their
# modules (tests/mutants). The same proofs must find the difference of two changes that do show.
MUTANT_PROOF_DIR := $(CHECK_DIR)/mutant_proofs

.PHONY: mutant-proofs
mutant-proofs:
	$(PYTHON_EXE) tests/mutants/equivalence.py --out $(MUTANT_PROOF_DIR)
