DESIGN := oqpsk_analyzer
THREADS := 8
BUILD := build

.DEFAULT_GOAL := place

# SOURCES
RTL ?= rtl/oqpsk_pkg.sv $(filter-out rtl/oqpsk_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC ?= constraints/func.sdc
SIGNOFF_DIR := /opt/signoff

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
MACRO_LEFS := $(SRAMS:%=$(BUILD)/kit/%.lef)
MACRO_LIBS := $(SRAMS:%=$(BUILD)/kit/%.lib)

DONT_USE_CELLS := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__clkdlybuf4s*
# Scan flops come from the scan stage only, and enable flops have no scan twin as fast as a plain flop and a gate.
SYNTH_DONT_USE_CELLS := sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*

export DESIGN THREADS RTL FUNC_SDC SIGNOFF_DIR PLATFORM_DIR TECH_LEF CELL_LEF SLOW_LIB FAST_LIB
export MACRO_LEFS MACRO_LIBS DONT_USE_CELLS SYNTH_DONT_USE_CELLS

include tools/tools.mk

# CONTENT DIGESTS
# A stage reruns when the digest of its inputs changes. The digest file is rewritten only when its
# text differs, so make sees a new date only after a change of content.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

STAMPS := $(BUILD)/stamps
SDC_FILES := $(sort $(FUNC_SDC) $(wildcard $(dir $(FUNC_SDC))*.sdc))
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(SLOW_LIB)
FLOW_COMMON := flow/settings.tcl $(MACRO_LEFS) $(MACRO_LIBS) $(SDC_FILES)

.PHONY: FORCE synth floorplan pdn scan place picture cts route finish views clean-flow
FORCE:

# SRAM VIEWS
# Run-time copies of the kit's SRAM views: the Liberty without the 0.04 ns slew limit on address and
# mask pins, which no cell meets, and the LEF with an antenna gate area on every input pin.
$(BUILD)/kit/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.new && mv -f $@.new $@

$(BUILD)/kit/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@.new && mv -f $@.new $@

# SYNTHESIS
synth: $(BUILD)/synth/$(DESIGN).v

$(STAMPS)/synth.sum: FORCE $(MACRO_LIBS) $(MACRO_LEFS)
	$(call digest,$(RTL) $(SDC_FILES) tools/synth.tcl $(MACRO_LIBS) $(MACRO_LEFS),$(SYNTH_VERSION) $(call run_synth,,log) $(KIT_FILES) $(DONT_USE_CELLS) $(SYNTH_DONT_USE_CELLS))

$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth.sum
	@mkdir -p $(@D)
	rm -rf $@ $(@D)/synth.log.record $(@D)/stages
	SYNTH_DIR=$(@D) $(call run_synth,,$(@D)/synth.log) || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -i -E "^ *(cells|registers|area)" $(@D)/synth.log || true

# PLACE AND ROUTE STAGES
# Each stage reads the database of the one before and writes its own.
define stage
$(1): $(BUILD)/$(1)/$(DESIGN).odb

$(STAMPS)/$(1).sum: FORCE $(2) $(FLOW_COMMON)
	$$(call digest,$(2) flow/$(1).tcl $(3) $(FLOW_COMMON),$$(PNR_VERSION) $$(call run_pnr,script,log) $(KIT_FILES) $(DONT_USE_CELLS))

$(BUILD)/$(1)/$(DESIGN).odb: $(STAMPS)/$(1).sum
	@mkdir -p $$(@D)
	rm -f $$@
	STAGE=$(1) STAGE_INPUT=$(2) STAGE_DIR=$$(@D) $$(call run_pnr,flow/$(1).tcl,$$(@D)/$(1).log) || { tail -30 $$(@D)/$(1).log; exit 1; }
	@test -s $$@
endef

$(eval $(call stage,floorplan,$(BUILD)/synth/$(DESIGN).v))
$(eval $(call stage,pdn,$(BUILD)/floorplan/$(DESIGN).odb))
$(eval $(call stage,scan,$(BUILD)/pdn/$(DESIGN).odb))
$(eval $(call stage,place,$(BUILD)/scan/$(DESIGN).odb,flow/stitch.tcl))

# PICTURES
picture: $(BUILD)/picture/$(DESIGN)_place.png

$(BUILD)/picture/$(DESIGN)_place.png: $(BUILD)/place/$(DESIGN).odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/place/$(DESIGN).def PICTURE_PNG=$@ $(call run_image,flow/picture.tcl,$(@D)/picture.log) || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@

# LATER STAGES
cts route finish views:
	@echo "$@: this stage has no script yet" >&2
	@exit 1

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place $(BUILD)/picture $(STAMPS) $(BUILD)/kit

-include checks.mk
