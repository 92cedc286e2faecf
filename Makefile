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
export MACRO_LEFS MACRO_LIBS DONT_USE_CELLS SYNTH_DONT_USE_CELLS SRAM_PIN_SLEW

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

.PHONY: FORCE synth floorplan pdn scan place picture cts global_route route balance eco finish views copy-views
.PHONY: final-picture readme-picture congestion-picture clean-flow
FORCE:

# SRAM VIEWS
# Run-time copies of the kit's SRAM views: the Liberty with the 0.04 ns slew limit on address and
# mask pins, which no cell meets, raised to SRAM_PIN_SLEW, and the LEF with an antenna gate area on
# every input pin. The pins' setup and hold tables stop at 0.04 ns, so the layout keeps their edges
# well inside the 1.5 ns that the constraints allow every other pin.
SRAM_PIN_SLEW := 0.75

$(BUILD)/kit/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed 's/max_transition *: *0\.04 *;/max_transition : $(SRAM_PIN_SLEW) ;/' $< > $@.new && mv -f $@.new $@

# The kit's LEFs give no gate area, and the antenna checks then pass any wire on an SRAM input.
# Every input pin drives two gates, 0.600 um2 at the data, address, mask and select pins and 0.222 um2
# at clk0 and clk1 (make sram-gate-area on the kit's layouts). A smaller area gives a larger antenna
# ratio, so 0.06 um2 bounds every pin, with room for the SRAM's own metal on the same net.
SRAM_GATE_AREA := 0.06

$(BUILD)/kit/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA $(SRAM_GATE_AREA) ;" }' $< > $@.new && mv -f $@.new $@

.PHONY: sram-gate-area
sram-gate-area:
	$(PYTHON_EXE) scripts/sram_gate_area.py $(TECH_LEF) $(SRAM_GATE_AREA) \
	  $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds $(SRAM_DIR)/lef/$(sram).lef)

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
$(eval $(call stage,eco,$(BUILD)/balance/$(DESIGN).odb,$(SCENE_FILES)))
$(eval $(call stage,finish,$(BUILD)/eco/$(DESIGN).odb,$(SCENE_FILES)))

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
final-picture: $(BUILD)/picture/$(DESIGN)_units.png

$(BUILD)/picture/$(DESIGN)_place.png: $(BUILD)/place/$(DESIGN).odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/place/$(DESIGN).def PICTURE_PNG=$@ $(call run_image,flow/picture.tcl,$(@D)/picture.log) || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@

# The finished layout at README size, with the cells of each unit in a colour of their own, the SRAMs
# named and the pins marked. readme-picture puts it where the README takes it from.
README_PICTURE := runs/img/layout_units.png

$(BUILD)/picture/$(DESIGN)_units.png: $(BUILD)/finish/$(DESIGN).odb flow/unit_picture.py $(MACRO_LEFS)
	@mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/finish/$(DESIGN).def PICTURE_LEFS="$(CELL_LEF) $(MACRO_LEFS)" PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
	  $(PYTHON_EXE) flow/unit_picture.py > $(@D)/units.log 2>&1 || { tail -20 $(@D)/units.log; exit 1; }
	@tail -1 $(@D)/units.log

readme-picture: final-picture
	cp $(BUILD)/picture/$(DESIGN)_units.png $(README_PICTURE)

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
# Every view comes from the finished database. Each corner's timing model and clock latencies come
# from a session of its own, with only that corner's library and parasitics loaded. The abstract,
# netlists, constraints and pin order come from one session after them, because the constraints hold
# the latencies of every corner.
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
TYPICAL_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
TYPICAL_RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
FINAL_DB := $(BUILD)/finish/$(DESIGN).odb
VIEW_TEXT := $(DESIGN).lef $(VIEW_CORNERS:%=$(DESIGN)_%.lib) $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN).pins
VIEW_SESSION := $(DESIGN).lef $(DESIGN).v $(DESIGN)_power.v $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN).pins
VIEW_FILES := $(VIEW_TEXT:%=$(VIEWS)/%) $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v \
  $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef)

# The stage digests hold the thread count, so a THREADS given for the views alone would rerun every
# stage. The views take theirs from VIEW_THREADS instead.
VIEW_THREADS ?= 4
$(VIEW_FILES) $(VIEW_CORNERS:%=$(VIEWS)/latency_%.txt): private THREADS = $(VIEW_THREADS)

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_ss_100C_1v60.spef: $(BUILD)/finish/$(DESIGN)_slow.spef
$(VIEWS)/$(DESIGN)_ff_n40C_1v95.spef: $(BUILD)/finish/$(DESIGN)_fast.spef
$(VIEWS)/$(DESIGN)_ss_100C_1v60.spef $(VIEWS)/$(DESIGN)_ff_n40C_1v95.spef:
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_tt_025C_1v80.spef: $(FINAL_DB) flow/typical_rc.tcl flow/settings.tcl $(MACRO_LEFS) $(TYPICAL_RC_RULES)
	@mkdir -p $(@D)
	rm -f $@
	STAGE=views STAGE_INPUT=$(FINAL_DB) STAGE_DIR=$(@D) VIEW_SPEF=$@ \
	  $(call run_pnr,flow/typical_rc.tcl,$(@D)/typical_rc.log) || { tail -30 $(@D)/typical_rc.log; exit 1; }
	@test -s $@

define view_corner
$(VIEWS)/$(DESIGN)_$(1).lib $(VIEWS)/latency_$(1).txt &: $(FINAL_DB) $(VIEWS)/$(DESIGN)_$(1).spef flow/timing_model.tcl \
  $(FLOW_COMMON) $(2)
	@mkdir -p $$(@D)
	rm -f $(VIEWS)/$(DESIGN)_$(1).lib $(VIEWS)/latency_$(1).txt
	STAGE=views STAGE_INPUT=$(FINAL_DB) STAGE_DIR=$$(@D) VIEW_CORNER=$(1) VIEW_LIB=$(2) VIEW_SPEF=$(VIEWS)/$(DESIGN)_$(1).spef \
	  $$(call run_pnr,flow/timing_model.tcl,$$(@D)/timing_model_$(1).log) || { tail -30 $$(@D)/timing_model_$(1).log; exit 1; }
	@test -s $(VIEWS)/$(DESIGN)_$(1).lib && test -s $(VIEWS)/latency_$(1).txt
endef
$(eval $(call view_corner,ss_100C_1v60,$(SLOW_LIB)))
$(eval $(call view_corner,tt_025C_1v80,$(TYPICAL_LIB)))
$(eval $(call view_corner,ff_n40C_1v95,$(FAST_LIB)))

$(VIEW_SESSION:%=$(VIEWS)/%) &: $(FINAL_DB) flow/abstract.tcl $(SCENE_FILES) $(FLOW_COMMON) \
  $(VIEW_CORNERS:%=$(VIEWS)/latency_%.txt)
	@mkdir -p $(@D)
	rm -f $(VIEW_SESSION:%=$(VIEWS)/%)
	STAGE=views STAGE_INPUT=$(FINAL_DB) STAGE_DIR=$(@D) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  $(call run_pnr,flow/abstract.tcl,$(@D)/abstract.log) || { tail -30 $(@D)/abstract.log; exit 1; }
	@for view in $(VIEW_SESSION:%=$(VIEWS)/%); do test -s $$view || { echo "views: no $$view"; exit 1; }; done

$(BUILD)/finish/$(DESIGN)_slow.spef $(BUILD)/finish/$(DESIGN)_fast.spef: $(FINAL_DB)

# COMMITTED VIEWS
# The text views that the chip team reads are kept in views/, and the sign-off proves them equal to
# a rebuild. After a new layout, make views copy-views brings them up to date for a commit.
copy-views: $(VIEW_TEXT:%=$(VIEWS)/%)
	@mkdir -p views
	cp $^ views/

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place $(BUILD)/picture $(STAMPS) $(BUILD)/kit
	rm -rf $(BUILD)/cts $(BUILD)/global_route $(BUILD)/route $(BUILD)/balance $(BUILD)/eco $(BUILD)/finish $(VIEWS)

-include checks.mk
