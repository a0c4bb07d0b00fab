# =============================================================================
# Makefile
# Build of both levels from RTL through placement
# =============================================================================

SHELL         := bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

THREADS ?= 8
RTL_DIR ?= rtl
BUILD   ?= build

include tools/tools.mk
include flow/kit.mk

export THREADS
export SDC_HELPER_DIR := /opt/signoff

# Speed grade that the flow builds and repairs at: the core clock period in
# ps. One layout serves both grades (888 and 833 ps), so it is built at the
# faster one. The constraints read the setting (constraints/sie_grade.sdc).
CORE_PERIOD_PS ?= 833
export CORE_PERIOD_PS

# Both grades, each by its core clock period (ps) and the suffix of its
# sign-off configurations and hand-off constraints
GRADE_PERIODS    := 888 833
GRADE_SUFFIX_888 :=
GRADE_SUFFIX_833 := _1200

LANE := $(BUILD)/sie_lane
TOP  := $(BUILD)/sie_top

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
COMMON_SOURCES := $(RTL_DIR)/sie_pkg.sv $(sort $(wildcard $(RTL_DIR)/common/*.sv))
LANE_SOURCES   := $(COMMON_SOURCES) $(sort $(wildcard $(RTL_DIR)/lane/*.sv))
TOP_SOURCES    := $(LANE_SOURCES) $(sort $(wildcard $(RTL_DIR)/top/*.sv))

GRADE       := $(BUILD)/grade.txt
FLOW_COMMON := flow/common.tcl flow/kit.mk tools/tools.mk $(GRADE)
GRADE_SDC   := constraints/sie_common.sdc constraints/sie_grade.sdc
LANE_SDC    := $(GRADE_SDC) constraints/sie_lane.func.sdc constraints/sie_lane.shift.sdc
TOP_SDC     := $(GRADE_SDC) constraints/sie_top.func.sdc constraints/sie_top.shift.sdc

LANE_ENV := LEVEL=sie_lane RESULTS=$(LANE) SDC_FUNC=constraints/sie_lane.func.sdc SDC_SHIFT=constraints/sie_lane.shift.sdc \
            BLOCK_LEFS= BLOCK_LIBS_SS= BLOCK_LIBS_TT= BLOCK_LIBS_FF=
TOP_ENV  := LEVEL=sie_top RESULTS=$(TOP) SDC_FUNC=constraints/sie_top.func.sdc SDC_SHIFT=constraints/sie_top.shift.sdc \
            BLOCK_LEFS=$(LANE)/views/sie_lane.lef BLOCK_LIBS_SS=$(LANE)/views/sie_lane_SS.lib \
            BLOCK_LIBS_TT=$(LANE)/views/sie_lane_TT.lib BLOCK_LIBS_FF=$(LANE)/views/sie_lane_FF.lib

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage depends on the stamp of its inputs, which is rewritten only when
# their content changes, so a stage is redone only after a real change.
.PHONY: FORCE
FORCE:

%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The grade's setting, a stage input like any file
$(GRADE): FORCE
	@mkdir -p $(@D)
	@echo "CORE_PERIOD_PS=$(CORE_PERIOD_PS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call run,ENV,COMMAND,LOG)
define run
	@echo "== $(3)"
	@$(1) $(2) > $(3) 2>&1 || { tail -40 $(3); echo "failed, see $(3)"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(LANE)/1_synth.v: $(LANE)/.1_synth.inputs
	@rm -rf $(LANE)/stages
	$(call run,$(LANE_ENV) SYNTH_TOP=sie_lane SYNTH_SOURCES="$(LANE_SOURCES)" SYNTH_BLACKBOXES= \
		SYNTH_NETLIST=$@ SYNTH_STAGES=$(LANE)/stages,$(SYNTH_RUN),$(LANE)/1_synth.log)
$(LANE)/.1_synth.inputs: $(LANE_SOURCES) $(LANE_SDC) tools/synth.tcl flow/kit.mk $(GRADE)

$(TOP)/1_synth.v: $(TOP)/.1_synth.inputs
	@rm -rf $(TOP)/stages
	$(call run,$(TOP_ENV) SYNTH_TOP=sie_top SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_BLACKBOXES=sie_lane \
		SYNTH_NETLIST=$@ SYNTH_STAGES=$(TOP)/stages,$(SYNTH_RUN),$(TOP)/1_synth.log)
$(TOP)/.1_synth.inputs: $(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl flow/kit.mk $(GRADE)

# -----------------------------------------------------------------------------
# Outlines
# -----------------------------------------------------------------------------
$(LANE)/outline.tcl: $(LANE)/.outline.inputs
	$(call run,,python3 flow/outline.py --level sie_lane --netlist $(LANE)/1_synth.v \
		--lef $(TECH_LEF) $(CELL_LEFS) --tcl $@ --json $(LANE)/outline.json,$(LANE)/outline.log)
$(LANE)/.outline.inputs: flow/outline.py flow/settings.py flow/sie_lane.tcl $(LANE)/1_synth.v

$(TOP)/outline.tcl: $(TOP)/.outline.inputs
	$(call run,,python3 flow/outline.py --level sie_top \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE)/views/sie_lane.lef \
		--tcl $@ --json $(TOP)/outline.json,$(TOP)/outline.log)
$(TOP)/.outline.inputs: flow/outline.py flow/settings.py flow/sie_top.tcl $(LANE)/views/sie_lane.lef

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# $(call stage,DIR,ENV,NAME,SCRIPT,INPUTS)
define stage
$(1)/$(3).odb: $(1)/.$(3).inputs
	$$(call run,$(2),$$(PNR_RUN) $(4),$(1)/$(3).log)
$(1)/.$(3).inputs: $(4) $(5) $$(FLOW_COMMON) flow/$(notdir $(1)).tcl $$(GRADE_SDC) constraints/$(notdir $(1)).func.sdc \
                   constraints/$(notdir $(1)).shift.sdc
endef

LANE_STAGE_ENV := $(LANE_ENV) NETLIST=$(LANE)/1_synth.v OUTLINE=$(LANE)/outline.tcl
TOP_STAGE_ENV  := $(TOP_ENV) NETLIST=$(TOP)/1_synth.v OUTLINE=$(TOP)/outline.tcl

$(eval $(call stage,$(LANE),$(LANE_STAGE_ENV),2_floorplan,flow/floorplan.tcl,flow/sie_lane.tcl $(LANE_SDC) $(LANE)/1_synth.v $(LANE)/outline.tcl))
$(eval $(call stage,$(LANE),$(LANE_STAGE_ENV),3_scan,flow/scan_swap.tcl,$(LANE)/2_floorplan.odb))
$(eval $(call stage,$(LANE),$(LANE_STAGE_ENV),4_pdn,flow/power_grid.tcl,flow/sie_lane.grid.tcl $(LANE)/3_scan.odb))
$(eval $(call stage,$(LANE),$(LANE_STAGE_ENV),5_global_place,flow/global_place.tcl,$(LANE)/4_pdn.odb))
$(eval $(call stage,$(LANE),$(LANE_STAGE_ENV),6_scan_stitch,flow/scan_stitch.tcl,$(LANE)/5_global_place.odb))
$(eval $(call stage,$(LANE),$(LANE_STAGE_ENV),7_place,flow/place.tcl,$(LANE)/6_scan_stitch.odb))
$(eval $(call stage,$(LANE),$(LANE_STAGE_ENV),8_cts,flow/clock_tree.tcl,flow/scan_reorder.tcl $(LANE)/7_place.odb))
$(eval $(call stage,$(LANE),$(LANE_STAGE_ENV),9_route,flow/route.tcl,$(LANE)/8_cts.odb))
$(eval $(call stage,$(LANE),$(LANE_STAGE_ENV),10_eco,flow/eco.tcl,$(LANE)/9_route.odb))
$(eval $(call stage,$(LANE),$(LANE_STAGE_ENV),final,flow/final.tcl,$(LANE)/10_eco.odb))

# The final layout streamed with the cells' own layout
$(LANE)/final.gds: $(LANE)/.final_gds.inputs
	$(call run,DEF=$(LANE)/final.def LEFS="$(TECH_LEF) $(CELL_LEFS)" CELL_GDS="$(CELL_GDS)" \
		LAYER_MAP=$(KLAYOUT_TECH) GDS=$@,klayout -zz -r flow/stream.py,$(LANE)/final_gds.log)
$(LANE)/.final_gds.inputs: flow/stream.py flow/kit.mk $(LANE)/final.odb

TOP_VIEWS := $(LANE)/views/sie_lane.lef $(foreach corner,SS TT FF,$(LANE)/views/sie_lane_$(corner).lib)

# The top takes the lane's own GDS, and the memories stay empty
$(TOP)/final.gds: $(TOP)/.final_gds.inputs
	$(call run,DEF=$(TOP)/final.def LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE)/views/sie_lane.lef" \
		CELL_GDS="$(CELL_GDS) $(LANE)/final.gds" EMPTY_CELLS="fakeram7_256x256" \
		LAYER_MAP=$(KLAYOUT_TECH) GDS=$@,klayout -zz -r flow/stream.py,$(TOP)/final_gds.log)
$(TOP)/.final_gds.inputs: flow/stream.py flow/kit.mk $(TOP)/final.odb $(LANE)/final.gds

$(eval $(call stage,$(TOP),$(TOP_STAGE_ENV),2_floorplan,flow/floorplan.tcl,flow/sie_top.tcl $(TOP_SDC) $(TOP)/1_synth.v $(TOP)/outline.tcl $(TOP_VIEWS)))
$(eval $(call stage,$(TOP),$(TOP_STAGE_ENV),3_scan,flow/scan_swap.tcl,$(TOP)/2_floorplan.odb $(TOP_VIEWS)))
$(eval $(call stage,$(TOP),$(TOP_STAGE_ENV),4_pdn,flow/power_grid.tcl,flow/sie_top.grid.tcl $(TOP)/3_scan.odb $(TOP_VIEWS)))
$(eval $(call stage,$(TOP),$(TOP_STAGE_ENV),5_global_place,flow/global_place.tcl,$(TOP)/4_pdn.odb $(TOP_VIEWS)))
$(eval $(call stage,$(TOP),$(TOP_STAGE_ENV),6_scan_stitch,flow/scan_stitch.tcl,$(TOP)/5_global_place.odb $(TOP_VIEWS)))
$(eval $(call stage,$(TOP),$(TOP_STAGE_ENV),7_place,flow/place.tcl,$(TOP)/6_scan_stitch.odb $(TOP_VIEWS)))
$(eval $(call stage,$(TOP),$(TOP_STAGE_ENV),8_cts,flow/clock_tree.tcl,flow/scan_reorder.tcl $(TOP)/7_place.odb $(TOP_VIEWS)))
$(eval $(call stage,$(TOP),$(TOP_STAGE_ENV),9_route,flow/route.tcl,$(TOP)/8_cts.odb $(TOP_VIEWS)))
$(eval $(call stage,$(TOP),$(TOP_STAGE_ENV),10_eco,flow/eco.tcl,$(TOP)/9_route.odb $(TOP_VIEWS)))
$(eval $(call stage,$(TOP),$(TOP_STAGE_ENV),final,flow/final.tcl,$(TOP)/10_eco.odb $(TOP_VIEWS)))

# -----------------------------------------------------------------------------
# Lane views for the top
# -----------------------------------------------------------------------------
# The views come from the final lane. LANE_VIEW_STAGE=7_place gives views of
# the placed lane, with which the top can start before the lane is routed.
# Each corner is written in a session of its own, and every top stage reads them.
LANE_VIEW_STAGE ?= final

define views
$(LANE)/views/sie_lane_$(1).lib: $(LANE)/.views_$(1).inputs
	$$(call run,$$(LANE_ENV) CORNER=$(1) FREE_PORTS=1 ABSTRACT_STAGE=$$(LANE_VIEW_STAGE),$$(PNR_RUN) flow/abstract.tcl,$(LANE)/views_$(1).log)
$(LANE)/.views_$(1).inputs: flow/abstract.tcl flow/sie_lane.tcl $(LANE)/$$(LANE_VIEW_STAGE).odb $$(LANE_SDC) $$(FLOW_COMMON)
endef
$(foreach corner,SS TT FF,$(eval $(call views,$(corner))))

$(LANE)/views/sie_lane.lef: $(LANE)/views/sie_lane_SS.lib

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC of each mode
# and grade.
# The top's views are written as the lane's are, one corner a session.
define top_views
$(TOP)/views/sie_top_$(1).lib: $(TOP)/.views_$(1).inputs
	$$(call run,$$(TOP_ENV) CORNER=$(1) FREE_PORTS=1 ABSTRACT_STAGE=final,$$(PNR_RUN) flow/abstract.tcl,$(TOP)/views_$(1).log)
$(TOP)/.views_$(1).inputs: flow/abstract.tcl flow/sie_top.tcl $(TOP)/final.odb $$(TOP_SDC) $$(FLOW_COMMON) $$(TOP_VIEWS)
endef
$(foreach corner,SS TT FF,$(eval $(call top_views,$(corner))))
$(TOP)/views/sie_top.lef: $(TOP)/views/sie_top_SS.lib

# $(call handoff,DIR,ENV,LEVEL,MODE,PERIOD)
# Each grade's constraints are resolved in a session of their own at the
# grade's period, and named after its sign-off configuration.
define handoff
$(1)/handoff/$(3)$(GRADE_SUFFIX_$(5)).$(4).sdc: $(1)/.handoff_$(5)_$(4).inputs
	$$(call run,$(2) MODE=$(4) CORE_PERIOD_PS=$(5) HANDOFF_NAME=$(3)$(GRADE_SUFFIX_$(5)),$$(PNR_RUN) flow/handoff.tcl,$(1)/handoff_$(5)_$(4).log)
$(1)/.handoff_$(5)_$(4).inputs: flow/handoff.tcl flow/$(3).tcl $(1)/final.odb $$(GRADE_SDC) constraints/$(3).$(4).sdc $$(FLOW_COMMON)
endef
$(foreach period,$(GRADE_PERIODS),$(foreach mode,func shift,$(eval $(call handoff,$(LANE),$(LANE_ENV),sie_lane,$(mode),$(period)))))
$(foreach period,$(GRADE_PERIODS),$(foreach mode,func shift,$(eval $(call handoff,$(TOP),$(TOP_ENV),sie_top,$(mode),$(period)))))

# $(call handoff_sdc,DIR,LEVEL)
handoff_sdc = $(foreach period,$(GRADE_PERIODS),$(foreach mode,func shift,$(1)/handoff/$(2)$(GRADE_SUFFIX_$(period)).$(mode).sdc))

LANE_HANDOFF := $(LANE)/final.gds $(LANE)/final.v $(LANE)/views/sie_lane.lef \
                $(foreach corner,SS TT FF,$(LANE)/views/sie_lane_$(corner).lib) \
                $(call handoff_sdc,$(LANE),sie_lane)
TOP_HANDOFF  := $(TOP)/final.gds $(TOP)/final.v $(TOP)/views/sie_top.lef \
                $(foreach corner,SS TT FF,$(TOP)/views/sie_top_$(corner).lib) \
                $(call handoff_sdc,$(TOP),sie_top)

# $(call collect_handoff,DIR,LEVEL)
define collect_handoff
	@mkdir -p $(1)/handoff
	@cp $(1)/final.gds $(1)/final.v $(1)/views/$(2).lef $(1)/views/$(2)_*.lib $(1)/handoff/
	@ls -l $(1)/handoff
endef

# The hand-off of release 1.2's top, the start of the ECO. make handoff
# hands off the ECO layout in its place (below).
.PHONY: handoff-start
handoff-start: $(LANE_HANDOFF) $(TOP_HANDOFF)
	$(call collect_handoff,$(LANE),sie_lane)
	$(call collect_handoff,$(TOP),sie_top)

# The committed bump feed points follow from the final top grid
$(TOP)/sie_top.bumps.toml: $(TOP)/final.def flow/bumps.py
	python3 flow/bumps.py --def $(TOP)/final.def --pitch 50 --pad 16 --out $@

.PHONY: bumps-current
bumps-current: $(TOP)/sie_top.bumps.toml
	@diff -q $< signoff/sie_top.bumps.toml && echo "bump feed points match the final grid"

# -----------------------------------------------------------------------------
# Functional ECO of release 1.3
# -----------------------------------------------------------------------------
# The RTL and testbench of the signed-off top stay as they are, so that the
# stages above rebuild its layout exactly. The changes (the OVERWRITE count,
# the slot strobe at a core reset and a testbench step) are patches that are
# applied in turn to a copy of the sources, and the ECO stage edits the
# routed top from its final DEF.
ECO       := $(BUILD)/sie_top_eco
ECO_SRC   := $(BUILD)/eco/src
ECO_PATCH := eco/overwrite_count.patch eco/reset_strobe.patch eco/waiting_window.patch
ECO_TREE  := rtl tb tests

# The stamps stay beside the copy, which each patching run replaces whole
ECO_PATCHED := $(BUILD)/eco/.patched

ECO_TOP_SOURCES := $(addprefix $(ECO_SRC)/,$(TOP_SOURCES))

$(ECO_PATCHED): $(ECO_PATCHED).inputs
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_TREE) $(ECO_SRC)/
	@for patch in $(ECO_PATCH); do \
		patch --quiet --forward --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	@echo "patched copy of $(ECO_TREE) in $(ECO_SRC)"
	@touch $@
$(ECO_PATCHED).inputs: $(ECO_PATCH) $(shell find $(ECO_TREE) -type f | sort)

$(ECO_TOP_SOURCES): $(ECO_PATCHED)

$(ECO)/1_synth.v: $(ECO)/.1_synth.inputs
	@rm -rf $(ECO)/stages
	$(call run,$(TOP_ENV) RESULTS=$(ECO) SYNTH_TOP=sie_top SYNTH_SOURCES="$(ECO_TOP_SOURCES)" SYNTH_BLACKBOXES=sie_lane \
		SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO)/stages,$(SYNTH_RUN),$(ECO)/1_synth.log)
$(ECO)/.1_synth.inputs: $(ECO)/.patched.stamp $(TOP_SDC) tools/synth.tcl flow/kit.mk $(GRADE)

# The synthesis input stamp follows the patched sources' content
$(ECO)/.patched.stamp: $(ECO_PATCHED)
	@mkdir -p $(@D)
	@sha256sum $(ECO_TOP_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Registers whose next state the patches change: the solver's stream limits
# and counts, its overwrite flags and the slot strobe's history. Registers that only the patched netlist holds are found by
# name. The equivalence check of the ECO layout against the patched
# synthesis shows that no other register changed.
ECO_REGISTERS := u_solver.limit* u_solver.received* u_solver.overwritten* u_code_gen.strobe_seen*

$(ECO)/eco_cells.tcl: $(ECO)/.eco_cells.inputs
	$(call run,,python3 flow/eco_cones.py --start $(TOP)/1_synth.v --changed $(ECO)/1_synth.v \
		--layout $(TOP)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE)/views/sie_lane.lef \
		--registers $(ECO_REGISTERS) --prefix eco_ --tcl $@ --report $(ECO)/eco_cones.rpt,$(ECO)/eco_cones.log)
$(ECO)/.eco_cells.inputs: flow/eco_cones.py $(TOP)/1_synth.v $(ECO)/1_synth.v $(TOP)/final.odb $(LANE)/views/sie_lane.lef

# The layout stages of the ECO count the hold buffers of the start's stages
ECO_STAGE_ENV := $(TOP_ENV) RESULTS=$(ECO) ECO_START_DEF=$(TOP)/final.def ECO_CELLS=$(ECO)/eco_cells.tcl

$(ECO)/10_eco.odb: $(ECO)/.10_eco.inputs
	@cp $(TOP)/hold_buffers_*.txt $(ECO)/
	$(call run,$(ECO_STAGE_ENV),$(PNR_RUN) flow/functional_eco.tcl,$(ECO)/10_eco.log)
$(ECO)/.10_eco.inputs: flow/functional_eco.tcl $(ECO)/eco_cells.tcl $(TOP)/final.odb $(FLOW_COMMON) flow/sie_top.tcl \
                       $(TOP_SDC) $(TOP_VIEWS)

$(ECO)/final.odb: $(ECO)/.final.inputs
	$(call run,$(ECO_STAGE_ENV),$(PNR_RUN) flow/final.tcl,$(ECO)/final.log)
$(ECO)/.final.inputs: flow/final.tcl $(ECO)/10_eco.odb $(FLOW_COMMON) flow/sie_top.tcl $(TOP_SDC) $(TOP_VIEWS)

$(ECO)/final.gds: $(ECO)/.final_gds.inputs
	$(call run,DEF=$(ECO)/final.def LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE)/views/sie_lane.lef" \
		CELL_GDS="$(CELL_GDS) $(LANE)/final.gds" EMPTY_CELLS="fakeram7_256x256" \
		LAYER_MAP=$(KLAYOUT_TECH) GDS=$@,klayout -zz -r flow/stream.py,$(ECO)/final_gds.log)
$(ECO)/.final_gds.inputs: flow/stream.py flow/kit.mk $(ECO)/final.odb $(LANE)/final.gds

# The sign-off's frozen exceptions follow from the ECO's change list
ECO_ADDED_REGISTERS := u_solver.ahead* u_solver.refusal_due*

$(ECO)/sie_top_eco.frozen.toml: $(ECO)/10_eco.odb flow/eco_frozen.py
	python3 flow/eco_frozen.py --changes $(ECO)/eco_changes.txt --added $(foreach pattern,$(ECO_ADDED_REGISTERS),"$(pattern)") --out $@

.PHONY: eco-frozen-current
eco-frozen-current: $(ECO)/sie_top_eco.frozen.toml
	@diff -q $< signoff/sie_top_eco.frozen.toml && echo "the frozen exceptions match the ECO's change list"

# The start of the ECO is the layout of release 1.2, and each level's final
# DEF and GDS must equal that release's by SHA-256
.PHONY: start-layouts
start-layouts: $(LANE)/final.gds $(TOP)/final.gds
	@sha256sum --check eco/release_1_2.sha256

.PHONY: eco-source eco-synth eco-cells eco-route eco-final eco-views
eco-source: $(ECO_PATCHED)
eco-synth:  $(ECO)/1_synth.v
eco-cells:  $(ECO)/eco_cells.tcl
eco-route:  $(ECO)/10_eco.odb
eco-final:  $(ECO)/final.odb $(ECO)/final.gds

# -----------------------------------------------------------------------------
# Floorplan and scan checks
# -----------------------------------------------------------------------------
CHECK = python3 flow/checks/check_layout.py --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# $(call check,DIR,LEVEL,STAGE,EXTRA_LEFS)
define check
$(1)/check_$(3).pass: $(1)/.check_$(3).inputs
	$$(call run,,$$(CHECK) $(4) --level $(2) --def $(1)/$(3).def --outline $(1)/outline.json,$(1)/check_$(3).log)
	@touch $$@
$(1)/.check_$(3).inputs: flow/checks/check_layout.py flow/settings.py flow/$(2).tcl $(1)/$(3).odb
endef
$(eval $(call check,$(LANE),sie_lane,6_scan_stitch,))
$(eval $(call check,$(LANE),sie_lane,7_place,))
$(eval $(call check,$(TOP),sie_top,7_place,$(LANE)/views/sie_lane.lef))

# The check must fail on layouts that break the floorplan and scan targets,
# and name each fault planted in them
BAD_LANE_FAULTS := "FAIL  utilization planned" "rx_data.0. is on the north" "FAIL  core_clk" \
                   "FAIL  supply pins" "ends on u_reset.u_rx_to_core.stage1" "FAIL  chain 1:"
BAD_TOP_FAULTS  := "is N (wants FN)" "FAIL  g_lane.1..u_bank.* steps" "10.38 um channel" \
                   "rebuffer1 in the halo"

# $(call bad_case,LEVEL,CASE,EXTRA_LEFS,FAULTS)
define bad_case
	@mkdir -p $(BUILD)
	@if $(CHECK) $(3) --level $(1) --def tests/cases/$(2).def --outline tests/cases/$(2).outline.json \
		> $(BUILD)/check_$(2).log 2>&1; then \
		echo "the check passed $(2)"; exit 1; \
	fi
	@for fault in $(4); do \
		grep -q "$$fault" $(BUILD)/check_$(2).log || { echo "the check missed in $(2): $$fault"; exit 1; }; \
	done
	@echo "the check failed $(2) on each planted fault"
endef

.PHONY: check-bad-layout
check-bad-layout:
	$(call bad_case,sie_lane,bad_lane,,$(BAD_LANE_FAULTS))
	$(call bad_case,sie_top,bad_top,tests/cases/bad_top_lane.lef,$(BAD_TOP_FAULTS))

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
PICTURE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(LANE)/%.png: $(LANE)/%.odb flow/picture.py
	$(call run,DEF=$(LANE)/$*.def LEFS="$(PICTURE_LEFS)" PNG=$@ WIDTH=300,klayout -zz -r flow/picture.py,$(LANE)/picture_$*.log)

$(TOP)/%.png: $(TOP)/%.odb flow/picture.py
	$(call run,DEF=$(TOP)/$*.def LEFS="$(PICTURE_LEFS) $(LANE)/views/sie_lane.lef" PNG=$@ WIDTH=900,klayout -zz -r flow/picture.py,$(TOP)/picture_$*.log)

# The routed levels, drawn from their final DEF
$(LANE)/final_layout.png: $(LANE)/final.odb flow/layout_picture.py
	$(call run,DEF=$(LANE)/final.def LEFS="$(TECH_LEF) $(CELL_LEFS)" LAYER_MAP=$(KLAYOUT_TECH) PNG=$@ WIDTH=400,klayout -zz -r flow/layout_picture.py,$(LANE)/picture_final.log)

$(TOP)/final_layout.png: $(TOP)/final.odb flow/layout_picture.py
	$(call run,DEF=$(TOP)/final.def LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE)/views/sie_lane.lef" LAYER_MAP=$(KLAYOUT_TECH) PNG=$@ WIDTH=900,klayout -zz -r flow/layout_picture.py,$(TOP)/picture_final.log)

# The ECO layout with the cells that the change added in red, whole and around
# the change
$(ECO)/eco_layout.png: $(ECO)/final.odb flow/eco_picture.py
	$(call run,DEF=$(ECO)/final.def LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE)/views/sie_lane.lef" LAYER_MAP=$(KLAYOUT_TECH) \
		CHANGES=$(ECO)/eco_changes.txt PNG=$@ ZOOM_PNG=$(ECO)/eco_zoom.png WIDTH=900,klayout -zz -r flow/eco_picture.py,$(ECO)/picture_eco.log)

.PHONY: pictures
pictures: $(LANE)/7_place.png $(LANE)/final_layout.png $(TOP)/7_place.png $(TOP)/final_layout.png $(ECO)/eco_layout.png

# -----------------------------------------------------------------------------
# Equivalence of the stitched lane with the RTL
# -----------------------------------------------------------------------------
$(LANE)/equiv.pass: $(LANE)/.equiv.inputs
	$(call run,EQUIV_CLOCKS="core_clk rx_clk",$(EQUIV_RUN) sie_lane $(LANE)/6_scan_stitch.v $(LANE)/equiv $(LANE)/stages $(LANE_SOURCES),$(LANE)/equiv.log)
	@touch $@
$(LANE)/.equiv.inputs: tools/equiv.sh $(LANE)/6_scan_stitch.odb $(LANE_SOURCES)

# -----------------------------------------------------------------------------
# Early sign-off of constraints and taps
# -----------------------------------------------------------------------------
# Both grades' constraints are judged on the one placed layout of each level.
# $(call early_run,CONFIGURATION,DEF)
early_run = signoff run signoff/$(1).toml -j $(THREADS) --early $(2) --out $(BUILD)/signoff/$(1).early

.PHONY: early early-lane early-top early-lane-1200 early-top-1200 early-lane-grades early-top-grades
early: early-lane-grades early-top-grades
early-lane: $(LANE)/7_place.odb
	$(call early_run,sie_lane,$(LANE)/7_place.def)
early-lane-1200: $(LANE)/7_place.odb
	$(call early_run,sie_lane_1200,$(LANE)/7_place.def)
early-top: $(TOP)/7_place.odb $(LANE)/views/sie_lane_TT.lib $(LANE)/views/sie_lane_FF.lib
	$(call early_run,sie_top,$(TOP)/7_place.def)
early-top-1200: $(TOP)/7_place.odb $(LANE)/views/sie_lane_TT.lib $(LANE)/views/sie_lane_FF.lib
	$(call early_run,sie_top_1200,$(TOP)/7_place.def)

# An early run times one mode after the other in a single session, so the
# two grades of a level go side by side once the layout stands. Each run's
# output is printed whole when it ends.
EARLY_SIDE_BY_SIDE = $(MAKE) --no-print-directory -k -j 2 --output-sync=target

early-lane-grades: $(LANE)/7_place.odb
	@$(EARLY_SIDE_BY_SIDE) early-lane early-lane-1200
early-top-grades: $(TOP)/7_place.odb $(LANE)/views/sie_lane_TT.lib $(LANE)/views/sie_lane_FF.lib
	@$(EARLY_SIDE_BY_SIDE) early-top early-top-1200

# -----------------------------------------------------------------------------
# Stage reports of the lane at the slow and fast corners
# -----------------------------------------------------------------------------
REPORT_STAGES := 8_cts 9_route 10_eco final

define report
$(LANE)/reports/$(1)_$(2).log: $(LANE)/.report_$(1)_$(2).inputs
	@mkdir -p $(LANE)/reports
	$$(call run,$$(LANE_ENV) CORNER=$(2) REPORT_STAGE=$(1),$$(PNR_RUN) flow/report.tcl,$$@)
$(LANE)/.report_$(1)_$(2).inputs: flow/report.tcl flow/sie_lane.tcl $(LANE)/$(1).odb $$(LANE_SDC) $$(FLOW_COMMON)
endef
$(foreach stage,$(REPORT_STAGES),$(foreach corner,SS FF,$(eval $(call report,$(stage),$(corner)))))

LANE_REPORTS := $(foreach stage,$(REPORT_STAGES),$(foreach corner,SS FF,$(LANE)/reports/$(stage)_$(corner).log))

# -----------------------------------------------------------------------------
# Targets by level and stage
# -----------------------------------------------------------------------------
STAGES := synth floorplan scan pdn global_place scan_stitch place
LANE_LATE_STAGES := cts route eco

.PHONY: all lane top equiv ci-flow ci lane-final lane-views lane-reports \
        $(addprefix lane-,$(STAGES) $(LANE_LATE_STAGES)) $(addprefix top-,$(STAGES) $(LANE_LATE_STAGES)) top-final
all: lane top-final handoff pictures
lane: lane-final lane-views $(LANE)/check_7_place.pass
top: $(TOP)/7_place.odb $(TOP)/check_7_place.pass
top-final: $(TOP)/final.odb $(TOP)/final.gds

lane-final:   $(LANE)/final.odb $(LANE)/final.gds
lane-views:   $(LANE)/views/sie_lane.lef $(LANE)/views/sie_lane_SS.lib \
              $(LANE)/views/sie_lane_TT.lib $(LANE)/views/sie_lane_FF.lib
lane-reports: $(LANE_REPORTS)

lane-synth:        $(LANE)/1_synth.v
lane-floorplan:    $(LANE)/2_floorplan.odb
lane-scan:         $(LANE)/3_scan.odb
lane-pdn:          $(LANE)/4_pdn.odb
lane-global_place: $(LANE)/5_global_place.odb
lane-scan_stitch:  $(LANE)/6_scan_stitch.odb
lane-place:        $(LANE)/7_place.odb
lane-cts:          $(LANE)/8_cts.odb
lane-route:        $(LANE)/9_route.odb
lane-eco:          $(LANE)/10_eco.odb
top-synth:         $(TOP)/1_synth.v
top-floorplan:     $(TOP)/2_floorplan.odb
top-scan:          $(TOP)/3_scan.odb
top-pdn:           $(TOP)/4_pdn.odb
top-global_place:  $(TOP)/5_global_place.odb
top-scan_stitch:   $(TOP)/6_scan_stitch.odb
top-place:         $(TOP)/7_place.odb
top-cts:           $(TOP)/8_cts.odb
top-route:         $(TOP)/9_route.odb
top-eco:           $(TOP)/10_eco.odb

equiv: $(LANE)/equiv.pass

# The lane through global placement and stitching, and its layout checks
ci-flow: $(LANE)/check_6_scan_stitch.pass check-bad-layout

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Sign-off of the sources of each level: lock, design description, testbench,
# mutants and, since the RTL freeze, coverage. The 1.2 GHz grade repeats the
# checks whose limits differ between the grades, and leaves out mutants and
# coverage, which the grade does not change.
CI_FUNCTION       := lock,design,bench,mutants,coverage
CI_FUNCTION_GRADE := lock,design,bench

# $(call function_run,CONFIGURATION,CHECKS)
function_run = signoff run signoff/$(1).toml -j $(THREADS) --only $(2) --out $(BUILD)/signoff/$(1).function

# The function checks run the testbench at each grade's core period, and CI
# runs it once more at a period between the grades
CI_BENCH_PERIOD_NS := 0.857

.PHONY: bench-between
bench-between:
	@$(MAKE) --no-print-directory bench BENCH_PERIOD_NS=$(CI_BENCH_PERIOD_NS)

.PHONY: function-lane function-top function-lane-1200 function-top-1200 function-eco function-eco-1200
function-lane:
	$(call function_run,sie_lane,$(CI_FUNCTION))
function-top:
	$(call function_run,sie_top,$(CI_FUNCTION))
function-lane-1200:
	$(call function_run,sie_lane_1200,$(CI_FUNCTION_GRADE))
function-top-1200:
	$(call function_run,sie_top_1200,$(CI_FUNCTION_GRADE))

# The ECO's configurations read the patched copy of the sources. Their
# mutants and coverage run in make signoff.
function-eco: $(ECO_PATCHED)
	$(call function_run,sie_top_eco,$(CI_FUNCTION_GRADE))
function-eco-1200: $(ECO_PATCHED)
	$(call function_run,sie_top_eco_1200,$(CI_FUNCTION_GRADE))

# Three streams run at the same time, and in each the targets run in turn,
# even after one has failed. The function checks of the top take longest, so
# that stream gets the most of the 15 cores. The lane stream, which ends
# first, then takes the 1.2 GHz grade's function checks of both levels
# (about 3.5 minutes on 4 threads), those of the top after the ECO at 888 ps,
# the top-level testbench at a core period between the grades and the unit
# testbenches. The flow stream ends with the ECO's function checks at 833
# ps. The flow takes the lane's views from its placed layout, so that no
# lane stage after placement runs in CI. Each verdict line gives the
# target's time.
CI_STREAMS      := top lane flow
CI_top          := function-top
CI_lane         := function-lane function-lane-1200 function-top-1200 function-eco bench-between unit
CI_flow         := ci-flow equiv early-lane-grades early-top-grades scan-shift-lane scan-shift-top xprop \
                   scan-shift-bad xprop-bad function-eco-1200
CI_THREADS_top  := 8
CI_THREADS_lane := 4
CI_THREADS_flow := 3
CI_LOGS         := $(BUILD)/ci

.PHONY: ci $(addprefix ci-stream-,$(CI_STREAMS))
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -j $(words $(CI_STREAMS)) $(addprefix ci-stream-,$(CI_STREAMS)) || true
	@for stream in $(CI_STREAMS); do echo "== stream $$stream"; cat $(CI_LOGS)/$$stream.log; done
	@echo "== summary"
	@cat $(foreach stream,$(CI_STREAMS),$(CI_LOGS)/$(stream).verdicts)
	@passed=$$(cat $(CI_LOGS)/*.verdicts | grep -c ' pass$$' || true); \
	failed=$$(cat $(CI_LOGS)/*.verdicts | grep -vc ' pass$$' || true); \
	echo "$$passed passed, $$failed failed"; \
	test $$passed -eq $(words $(foreach stream,$(CI_STREAMS),$(CI_$(stream)))) -a $$failed -eq 0

$(addprefix ci-stream-,$(CI_STREAMS)): ci-stream-%:
	@for target in $(CI_$*); do \
		echo "== $$target" >> $(CI_LOGS)/$*.log; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory THREADS=$(CI_THREADS_$*) LANE_VIEW_STAGE=7_place $$target >> $(CI_LOGS)/$*.log 2>&1; \
		then verdict=pass; else verdict=FAIL; fi; \
		printf "%-20s %5d s  %s\n" $$target $$(( $$(date +%s) - start )) $$verdict | tee -a $(CI_LOGS)/$*.verdicts; \
	done

# Own simulation checks
include tb/checks.mk

# Own sign-off checks: flat timing, clock schedule, layout figures, reports
include flow/checks/signoff.mk

# -----------------------------------------------------------------------------
# Views, hand-off and own checks of the ECO layout
# -----------------------------------------------------------------------------
define eco_views
$(ECO)/views/sie_top_$(1).lib: $(ECO)/.views_$(1).inputs
	$$(call run,$$(TOP_ENV) RESULTS=$(ECO) CORNER=$(1) FREE_PORTS=1 ABSTRACT_STAGE=final,$$(PNR_RUN) flow/abstract.tcl,$(ECO)/views_$(1).log)
$(ECO)/.views_$(1).inputs: flow/abstract.tcl flow/sie_top.tcl $(ECO)/final.odb $$(TOP_SDC) $$(FLOW_COMMON) $$(TOP_VIEWS)
endef
$(foreach corner,SS TT FF,$(eval $(call eco_views,$(corner))))
$(ECO)/views/sie_top.lef: $(ECO)/views/sie_top_SS.lib

$(foreach period,$(GRADE_PERIODS),$(foreach mode,func shift,$(eval $(call handoff,$(ECO),$(TOP_ENV) RESULTS=$(ECO),sie_top,$(mode),$(period)))))

ECO_HANDOFF := $(ECO)/final.gds $(ECO)/final.v $(ECO)/views/sie_top.lef \
               $(foreach corner,SS TT FF,$(ECO)/views/sie_top_$(corner).lib) \
               $(call handoff_sdc,$(ECO),sie_top)

eco-views: $(ECO_HANDOFF)

.PHONY: handoff
handoff: $(LANE_HANDOFF) $(ECO_HANDOFF)
	$(call collect_handoff,$(LANE),sie_lane)
	$(call collect_handoff,$(ECO),sie_top)

# The own checks of make signoff, on the ECO layout. The flat timing and
# layout figures run in a folder of their own, and the scan shift, the
# reset-state runs and the bump feed points take the ECO's netlist, RTL and
# DEF.
ECO_CHECKS := $(CHECKS)/eco
ECO_OWN    := OWN_TOP_DIR=$(ECO) OWN=$(BUILD)/checks/own_eco

.PHONY: signoff-own-eco signoff-own-bad-eco scan-shift-eco xprop-eco bumps-current-eco
signoff-own-eco:
	@$(MAKE) --no-print-directory signoff-own $(ECO_OWN)
signoff-own-bad-eco:
	@$(MAKE) --no-print-directory signoff-own-bad $(ECO_OWN)

scan-shift-eco: $(LANE)/final.odb $(ECO)/final.odb $(CELL_MODELS)
	$(call trace,$(ECO)/final.v,sie_top,$(ECO_CHECKS)/scan_top,--lane-netlist $(LANE)/final.v)
	$(call simulate,-n -i $(ECO_CHECKS)/scan_top,tb_scan_top,$(ECO_CHECKS)/scan_top/shift.log,\
		$(CELL_MODELS) $(MEMORY_MODEL) $(LANE)/final.v $(ECO)/final.v $(SCAN_BENCH) tb/scan/tb_scan_top.sv,chains PASS)

xprop-eco: $(ECO_PATCHED) $(LANE)/final.odb $(ECO)/final.odb $(CELL_MODELS)
	$(call simulate,,tb_xprop_top,$(ECO_CHECKS)/xprop/top_rtl.log,\
		$(ECO_TOP_SOURCES) $(RTL_CELLS) $(MEMORY_MODEL) $(XPROP_TOP_BENCH),xprop: PASS)
	$(call simulate,-n,tb_xprop_top,$(ECO_CHECKS)/xprop/top_final.log,\
		$(CELL_MODELS) $(MEMORY_MODEL) $(LANE)/final.v $(ECO)/final.v $(XPROP_TOP_BENCH),xprop: PASS)

bumps-current-eco: $(ECO)/final.odb flow/bumps.py
	@mkdir -p $(ECO_CHECKS)
	@python3 flow/bumps.py --def $(ECO)/final.def --pitch 50 --pad 16 --out $(ECO_CHECKS)/sie_top.bumps.toml
	@diff -q $(ECO_CHECKS)/sie_top.bumps.toml signoff/sie_top.bumps.toml && echo "bump feed points match the ECO layout's grid"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Each level is signed off at both grades from its one layout: sie_lane and
# sie_top at 888 ps, sie_lane_1200 and sie_top_1200 at 833 ps, and a top run
# reads the lane report of its own grade. The top after the ECO has its own
# two runs, sie_top_eco and sie_top_eco_1200. The two lane runs go side by side on
# 7 threads each, so that they keep within the 15 cores. The two top runs go
# one after the other on 8 threads: side by side on 7 threads each they
# outgrew the 47 GB of memory about four minutes in: the kernel stopped the
# main process of each (9.0 and 9.3 GB), with timing sessions of 1.2 to
# 2.2 GB and synthesis runs of 3.5 to 7.8 GB standing. One top run on 8
# threads passed whole at release 1.0.
# make signoff runs them with the release bars (--release): nothing may be open.
SIGNOFF_FLAGS        ?=
SIGNOFF_LANE_JOBS    ?= 2
SIGNOFF_LANE_THREADS ?= 7
SIGNOFF_TOP_JOBS     ?= 1
SIGNOFF_TOP_THREADS  ?= 8
SIGNOFF_THREADS      ?= 8
LANE_SIGNOFFS   := $(foreach period,$(GRADE_PERIODS),sie_lane$(GRADE_SUFFIX_$(period)))
TOP_SIGNOFFS    := $(foreach period,$(GRADE_PERIODS),sie_top$(GRADE_SUFFIX_$(period)))
ECO_SIGNOFFS    := $(foreach period,$(GRADE_PERIODS),sie_top_eco$(GRADE_SUFFIX_$(period)))
SIGNOFF_RUNS    := $(addprefix signoff-run-,$(LANE_SIGNOFFS) $(TOP_SIGNOFFS) $(ECO_SIGNOFFS))

.PHONY: $(SIGNOFF_RUNS)
$(SIGNOFF_RUNS): signoff-run-%:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$* 2>&1 | tee $(BUILD)/signoff/$*.log

# The full sign-off runs of each level. The -run targets judge what stands,
# without building it first. A run's output is printed when it ends, and its
# log in build/signoff follows it meanwhile.
SIGNOFF_SIDE_BY_SIDE = $(MAKE) --no-print-directory -k --output-sync=target

.PHONY: signoff-lane signoff-top signoff-eco signoff-lane-run signoff-top-run signoff-eco-run
signoff-lane: lane-final
	@$(MAKE) --no-print-directory signoff-lane-run
signoff-top: top-final
	@$(MAKE) --no-print-directory signoff-top-run
signoff-eco: eco-final
	@$(MAKE) --no-print-directory signoff-eco-run
signoff-lane-run:
	@$(SIGNOFF_SIDE_BY_SIDE) -j $(SIGNOFF_LANE_JOBS) SIGNOFF_THREADS=$(SIGNOFF_LANE_THREADS) \
		$(addprefix signoff-run-,$(LANE_SIGNOFFS))
signoff-top-run:
	@$(SIGNOFF_SIDE_BY_SIDE) -j $(SIGNOFF_TOP_JOBS) SIGNOFF_THREADS=$(SIGNOFF_TOP_THREADS) \
		$(addprefix signoff-run-,$(TOP_SIGNOFFS))
signoff-eco-run:
	@$(SIGNOFF_SIDE_BY_SIDE) -j $(SIGNOFF_TOP_JOBS) SIGNOFF_THREADS=$(SIGNOFF_TOP_THREADS) \
		$(addprefix signoff-run-,$(ECO_SIGNOFFS))

# make signoff builds both levels to GDS, the ECO on the top and the hand-off
# views, shows the layouts of both levels equal to release 1.2's, runs the
# sign-off command on both grades of the lane and then of the top after the
# ECO, each run whole with the release bars, and then the project's own
# checks at both periods on the lane and the ECO layout. The top of release
# 1.2 is not signed off again, since its layout is that release's byte for
# byte: make signoff-top-run judges it. Every step runs even when an
# earlier one failed, so that each verdict is known. The reports of the own
# checks stay in the build folder.
SIGNOFF_BUILD  := lane-final lane-views top-final start-layouts eco-final handoff eco-frozen-current
SIGNOFF_LEVELS := signoff-lane-run signoff-eco-run
SIGNOFF_OWN    := signoff-own-eco bumps-current-eco scan-shift-lane scan-shift-eco xprop xprop-eco \
                  signoff-own-bad-eco scan-shift-bad xprop-bad
SIGNOFF_STEPS  := $(SIGNOFF_BUILD) $(SIGNOFF_LEVELS) $(SIGNOFF_OWN)
SIGNOFF_OWN_STAGES := SCAN_LANE_STAGE=final SCAN_TOP_STAGE=final XPROP_STAGE=final

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/steps.txt $(foreach run,$(LANE_SIGNOFFS) $(ECO_SIGNOFFS),$(BUILD)/signoff/$(run).log)
	@for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step $(SIGNOFF_OWN_STAGES) SIGNOFF_FLAGS=--release; then verdict=pass; else verdict=FAIL; fi; \
		printf "%-18s %s\n" $$step $$verdict >> $(BUILD)/signoff/steps.txt; \
	done
	@echo "== summary"
	@cat $(BUILD)/signoff/steps.txt
	@for run in $(LANE_SIGNOFFS) $(ECO_SIGNOFFS); do \
		grep -h "^SIGNOFF " $(BUILD)/signoff/$$run.log 2>/dev/null || echo "$$run: no sign-off verdict"; \
	done
	@! grep -q " FAIL$$" $(BUILD)/signoff/steps.txt

# -----------------------------------------------------------------------------
# Setup endpoints near their limit
# -----------------------------------------------------------------------------
# Listed from what stands, without building it: each level from its final
# stage with the lanes as views, and flat from the own checks' parasitics.
# Each line holds the slack (ps), the endpoint and the start point.
ENDPOINTS        := $(BUILD)/endpoints
ENDPOINTS_CORNER ?= SS
ENDPOINTS_MARGIN ?= 20
ENDPOINTS_RUN     = CORNER=$(ENDPOINTS_CORNER) ENDPOINTS_MARGIN_PS=$(ENDPOINTS_MARGIN) ENDPOINTS_STAGE=final

.PHONY: endpoints endpoints-lane endpoints-top endpoints-flat
endpoints: endpoints-lane endpoints-top endpoints-flat
endpoints-lane endpoints-top endpoints-flat: $(GRADE)
endpoints-lane:
	@mkdir -p $(ENDPOINTS)
	$(call run,$(LANE_ENV) $(ENDPOINTS_RUN) ENDPOINTS_SOURCE=level \
		ENDPOINTS_FILE=$(ENDPOINTS)/sie_lane_$(CORE_PERIOD_PS)_$(ENDPOINTS_CORNER).tsv,\
		$(PNR_RUN) flow/checks/endpoints.tcl,$(ENDPOINTS)/sie_lane_$(CORE_PERIOD_PS)_$(ENDPOINTS_CORNER).log)
endpoints-top:
	@mkdir -p $(ENDPOINTS)
	$(call run,$(TOP_ENV) $(ENDPOINTS_RUN) ENDPOINTS_SOURCE=level \
		ENDPOINTS_FILE=$(ENDPOINTS)/sie_top_$(CORE_PERIOD_PS)_$(ENDPOINTS_CORNER).tsv,\
		$(PNR_RUN) flow/checks/endpoints.tcl,$(ENDPOINTS)/sie_top_$(CORE_PERIOD_PS)_$(ENDPOINTS_CORNER).log)
endpoints-flat:
	@mkdir -p $(ENDPOINTS)
	$(call run,$(FLAT_ENV) $(ENDPOINTS_RUN) ENDPOINTS_SOURCE=flat \
		ENDPOINTS_FILE=$(ENDPOINTS)/flat_$(CORE_PERIOD_PS)_$(ENDPOINTS_CORNER).tsv,\
		$(PNR_RUN) flow/checks/endpoints.tcl,$(ENDPOINTS)/flat_$(CORE_PERIOD_PS)_$(ENDPOINTS_CORNER).log)

# The sorting must fail on a list with an endpoint that no class takes and a
# line without its start point
.PHONY: endpoint-classes-bad
endpoint-classes-bad:
	@mkdir -p $(BUILD)
	@if python3 flow/checks/endpoint_classes.py bad=tests/cases/endpoints_bad.tsv > $(BUILD)/endpoints_bad.log 2>&1; then \
		echo "the sorting passed tests/cases/endpoints_bad.tsv"; exit 1; \
	fi
	@grep -q "not slack, endpoint and start point" $(BUILD)/endpoints_bad.log || { echo "the sorting missed the short line"; exit 1; }
	@head -n 2 tests/cases/endpoints_bad.tsv > $(BUILD)/endpoints_bad_class.tsv
	@if python3 flow/checks/endpoint_classes.py bad=$(BUILD)/endpoints_bad_class.tsv > $(BUILD)/endpoints_bad_class.log 2>&1; then \
		echo "the sorting passed an endpoint that no class takes"; exit 1; \
	fi
	@grep -q "FAIL  bad: no class takes u_mystery.flag" $(BUILD)/endpoints_bad_class.log || { echo "the sorting missed the unknown endpoint"; exit 1; }
	@echo "the sorting failed on each planted fault"
