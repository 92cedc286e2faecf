DESIGN := oqpsk_analyzer
THREADS := 8
BUILD := build

.DEFAULT_GOAL := place

# SOURCES
RTL ?= rtl/oqpsk_pkg.sv $(filter-out rtl/oqpsk_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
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

# and2_0 abutting o21ai, buf_1, clkbuf_1 or decap_12 breaks the npc.2 spacing rule (12 places in the first GDS).
DONT_USE_CELLS := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__and2_0
# Scan flops come from the scan stage only, and enable flops have no scan twin as fast as a plain flop and a gate.
SYNTH_DONT_USE_CELLS := sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*

export DESIGN THREADS RTL FUNC_SDC SHIFT_SDC SIGNOFF_DIR PLATFORM_DIR TECH_LEF CELL_LEF SLOW_LIB FAST_LIB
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

.PHONY: FORCE synth floorplan pdn scan place picture cts global_route route finish views final-picture
.PHONY: congestion-picture clean-flow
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

# From the clock tree on, every stage times both corners and both modes.
SCENE_FILES := flow/scenes.tcl $(FAST_LIB)
$(eval $(call stage,cts,$(BUILD)/place/$(DESIGN).odb,$(SCENE_FILES)))
$(eval $(call stage,global_route,$(BUILD)/cts/$(DESIGN).odb,$(SCENE_FILES)))
$(eval $(call stage,route,$(BUILD)/global_route/$(DESIGN).odb,$(SCENE_FILES)))
$(eval $(call stage,balance,$(BUILD)/route/$(DESIGN).odb))
$(eval $(call stage,finish,$(BUILD)/balance/$(DESIGN).odb,$(SCENE_FILES)))

# GDS
# The finished DEF with the kit's cell and SRAM layouts. The technology file is the flow's own.
CELL_GDS := $(CELL_DIR)/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
GDS_TECH := $(PLATFORM_DIR)/sky130hd.lyt
FINAL_GDS := $(BUILD)/finish/$(DESIGN).gds

finish: $(FINAL_GDS)

$(FINAL_GDS): $(BUILD)/finish/$(DESIGN).odb flow/gds.py $(MACRO_LEFS)
	rm -f $@
	GDS_DEF=$(BUILD)/finish/$(DESIGN).def GDS_OUT=$@ GDS_TECH=$(GDS_TECH) GDS_CELLS="$(CELL_GDS)" \
	  GDS_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" $(call run_gds,flow/gds.py,$(@D)/gds.log) || { tail -20 $(@D)/gds.log; exit 1; }
	@test -s $@

# PICTURES
picture: $(BUILD)/picture/$(DESIGN)_place.png
final-picture: $(BUILD)/picture/$(DESIGN)_final.png

$(BUILD)/picture/$(DESIGN)_place.png: $(BUILD)/place/$(DESIGN).odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/place/$(DESIGN).def PICTURE_PNG=$@ $(call run_image,flow/picture.tcl,$(@D)/picture.log) || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@

# The routed layout at README size.
$(BUILD)/picture/$(DESIGN)_final.png: $(BUILD)/finish/$(DESIGN).odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/finish/$(DESIGN).def PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
	  $(call run_image,flow/picture.tcl,$(@D)/final.log) || { tail -20 $(@D)/final.log; exit 1; }
	@test -s $@

# Routing congestion of the last global route, also of one that stopped on overflow.
GLOBAL_ROUTE_DEF := $(BUILD)/global_route/$(DESIGN).def
congestion-picture: $(BUILD)/picture/$(DESIGN)_congestion.png

$(BUILD)/picture/$(DESIGN)_congestion.png: $(wildcard $(GLOBAL_ROUTE_DEF)) flow/congestion.tcl flow/settings.tcl
	@test -s $(GLOBAL_ROUTE_DEF) || { echo "congestion-picture: no global route DEF at $(GLOBAL_ROUTE_DEF)"; exit 1; }
	@mkdir -p $(@D)
	PICTURE_DEF=$(GLOBAL_ROUTE_DEF) PICTURE_PNG=$@ \
	  $(call run_image,flow/congestion.tcl,$(@D)/congestion.log) || { tail -20 $(@D)/congestion.log; exit 1; }
	@test -s $@

# HAND-OFF VIEWS
# The abstract, netlist, constraints and pin order come from one session, and the timing model of each
# corner from a session of its own, with that corner's parasitics.
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) \
  $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef)
FINAL_DB := $(BUILD)/finish/$(DESIGN).odb

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).lef: $(FINAL_DB) flow/abstract.tcl flow/scenes.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	rm -f $@
	STAGE=views STAGE_INPUT=$(FINAL_DB) STAGE_DIR=$(@D) $(call run_pnr,flow/abstract.tcl,$(@D)/abstract.log) || { tail -30 $(@D)/abstract.log; exit 1; }
	@test -s $@

define view_corner
$(VIEWS)/$(DESIGN)_$(1).spef: $(BUILD)/finish/$(DESIGN)_$(2).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(DESIGN)_$(1).lib: $(FINAL_DB) $(VIEWS)/$(DESIGN)_$(1).spef flow/timing_model.tcl $(FLOW_COMMON) $(3)
	@mkdir -p $$(@D)
	rm -f $$@
	STAGE=views STAGE_INPUT=$(FINAL_DB) STAGE_DIR=$$(@D) VIEW_CORNER=$(1) VIEW_LIB=$(3) VIEW_SPEF=$(VIEWS)/$(DESIGN)_$(1).spef \
	  $$(call run_pnr,flow/timing_model.tcl,$$(@D)/timing_model_$(1).log) || { tail -30 $$(@D)/timing_model_$(1).log; exit 1; }
	@test -s $$@
endef
$(eval $(call view_corner,ss_100C_1v60,slow,$(SLOW_LIB)))
$(eval $(call view_corner,ff_n40C_1v95,fast,$(FAST_LIB)))

$(BUILD)/finish/$(DESIGN)_slow.spef $(BUILD)/finish/$(DESIGN)_fast.spef: $(FINAL_DB)

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place $(BUILD)/picture $(STAMPS) $(BUILD)/kit
	rm -rf $(BUILD)/cts $(BUILD)/global_route $(BUILD)/route $(BUILD)/balance $(BUILD)/finish $(VIEWS)

-include checks.mk
