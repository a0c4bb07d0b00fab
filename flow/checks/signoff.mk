# =============================================================================
# signoff.mk
# Own sign-off checks, their reports and planted faults
# =============================================================================

OWN     := $(BUILD)/checks/own
OWN_BAD := $(OWN)/bad

# The checks read the final layouts. An earlier routed stage can stand in
# while the final one is built (OWN_TOP_STAGE=9_route), and a layout kept
# elsewhere can be named by its folder (OWN_TOP_DIR).
OWN_LANE_STAGE ?= final
OWN_TOP_STAGE  ?= final
OWN_LANE_DIR   ?= $(LANE)
OWN_TOP_DIR    ?= $(TOP)
OWN_CORNERS    := SS TT FF
OWN_GRADES     := $(GRADE_PERIODS)

LANE_LAYOUT := $(OWN_LANE_DIR)/$(OWN_LANE_STAGE).odb
TOP_LAYOUT  := $(OWN_TOP_DIR)/$(OWN_TOP_STAGE).odb

# Before the final stage the netlist is written with the parasitics
flat_netlist = $(if $(filter final,$(2)),$(1)/final.v,$(OWN)/$(3)_$(2).v)
LANE_FLAT_NETLIST := $(call flat_netlist,$(OWN_LANE_DIR),$(OWN_LANE_STAGE),sie_lane)
TOP_FLAT_NETLIST  := $(call flat_netlist,$(OWN_TOP_DIR),$(OWN_TOP_STAGE),sie_top)

FLAT_SCRIPTS := flow/checks/flat_timing.tcl flow/checks/clock_schedule.tcl flow/sie_top.tcl $(FLOW_COMMON)

# The flat run links the lane from its netlist, so no lane view is read
FLAT_ENV = $(TOP_ENV) SDC_FLAT=constraints/sie_top.flat.sdc RESULTS=$(OWN) BLOCK_LEFS= BLOCK_LIBS_SS= BLOCK_LIBS_TT= BLOCK_LIBS_FF= \
           LANE_NETLIST=$(LANE_FLAT_NETLIST) TOP_NETLIST=$(TOP_FLAT_NETLIST) \
           LANE_SPEF=$(OWN)/sie_lane.spef TOP_SPEF=$(OWN)/sie_top.spef

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# $(call own_check,ENV,SCRIPT,LOG)
define own_check
	@echo "== $(3)"
	@$(1) $(PNR_RUN) $(2) > $(3) 2>&1 || { grep -E "^FAIL|Error" $(3) || tail -20 $(3); echo "failed, see $(3)"; exit 1; }
	@! grep "^FAIL" $(3)
	@echo "$$(grep -c "^pass" $(3)) checks passed"
endef

# A run on a planted fault must fail, and name each fault
# $(call own_bad,COMMAND,LOG,FAULTS)
define own_bad
	@echo "== $(strip $(2))"
	@if $(1) > $(2) 2>&1; then echo "the check passed a planted fault, see $(strip $(2))"; exit 1; fi
	@for fault in $(3); do \
		grep -qE "$$fault" $(2) || { echo "the check missed in $(strip $(2)): $$fault"; exit 1; }; \
	done
	@grep "^FAIL" $(2) | cut -c 1-160
endef

# -----------------------------------------------------------------------------
# Parasitics of each level
# -----------------------------------------------------------------------------
$(OWN)/sie_lane.spef: $(LANE_LAYOUT) flow/checks/flat_timing.tcl $(FLOW_COMMON)
	@mkdir -p $(OWN)
	$(call run,$(LANE_ENV) RESULTS=$(OWN) EXTRACT_DB=$(LANE_LAYOUT) SPEF=$@ \
		NETLIST=$(filter $(OWN)/%,$(LANE_FLAT_NETLIST)),$(PNR_RUN) flow/checks/flat_timing.tcl,$(OWN)/sie_lane_extract.log)

$(OWN)/sie_top.spef: $(TOP_LAYOUT) flow/checks/flat_timing.tcl $(FLOW_COMMON)
	@mkdir -p $(OWN)
	$(call run,$(TOP_ENV) RESULTS=$(OWN) EXTRACT_DB=$(TOP_LAYOUT) SPEF=$@ \
		NETLIST=$(filter $(OWN)/%,$(TOP_FLAT_NETLIST)),$(PNR_RUN) flow/checks/flat_timing.tcl,$(OWN)/sie_top_extract.log)

# -----------------------------------------------------------------------------
# Flat timing and clock arrivals, one grade and corner a session
# -----------------------------------------------------------------------------
# Each run sets the grade's period for its own session only. The Makefile's
# setting must stay that of the build, since the layout stages depend on it.
# $(call flat_run,PERIOD,CORNER)
define flat_run
$(OWN)/flat_$(1)_$(2).pass: $(OWN)/sie_lane.spef $(OWN)/sie_top.spef $(FLAT_SCRIPTS) $(TOP_SDC) constraints/sie_top.flat.sdc
	@rm -f $(OWN)/schedule_$(1)_$(2).txt
	$$(call own_check,$$(FLAT_ENV) CORE_PERIOD_PS=$(1) CORNER=$(2) SCHEDULE_FIGURES=$(OWN)/schedule_$(1)_$(2).txt,\
		flow/checks/flat_timing.tcl,$(OWN)/flat_$(1)_$(2).log)
	@touch $$@
endef
$(foreach period,$(OWN_GRADES),$(foreach corner,$(OWN_CORNERS),$(eval $(call flat_run,$(period),$(corner)))))

# -----------------------------------------------------------------------------
# Layout figures of each level
# -----------------------------------------------------------------------------
# The hold-buffer lists are read where the layout was built
$(OWN)/figures_sie_lane.pass: $(LANE_LAYOUT) flow/checks/figures.tcl flow/sie_lane.tcl $(FLOW_COMMON)
	@mkdir -p $(OWN)
	@rm -f $(OWN)/hold_sie_lane.txt
	$(call own_check,$(LANE_ENV) RESULTS=$(OWN_LANE_DIR) LAYOUT=$(LANE_LAYOUT) HOLD_FIGURES=$(OWN)/hold_sie_lane.txt,\
		flow/checks/figures.tcl,$(OWN)/figures_sie_lane.log)
	@touch $@

$(OWN)/figures_sie_top.pass: $(TOP_LAYOUT) flow/checks/figures.tcl flow/sie_top.tcl $(FLOW_COMMON)
	@mkdir -p $(OWN)
	@rm -f $(OWN)/hold_sie_top.txt
	$(call own_check,$(TOP_ENV) RESULTS=$(OWN_TOP_DIR) LAYOUT=$(TOP_LAYOUT) HOLD_FIGURES=$(OWN)/hold_sie_top.txt,\
		flow/checks/figures.tcl,$(OWN)/figures_sie_top.log)
	@touch $@

# -----------------------------------------------------------------------------
# Skew schedule and hold-buffer reports
# -----------------------------------------------------------------------------
# Each report judges the figures of every corner or level together, and a
# figure that its run left out fails. The skew schedule is reported for each
# grade from that grade's own arrivals. Hold does not depend on the period,
# so one hold-buffer report serves both grades.
schedule_figures = $(foreach corner,$(OWN_CORNERS),$(corner)=$(OWN)/schedule_$(1)_$(corner).txt)
schedule_report  = $(OWN)/skew_schedule_$(1).rpt
HOLD_FIGURES     = sie_lane=$(OWN)/hold_sie_lane.txt sie_top=$(OWN)/hold_sie_top.txt
OWN_LAYOUTS      = $(LANE_LAYOUT) and $(TOP_LAYOUT)
HOLD_REPORT     := $(OWN)/hold_buffers.rpt

# $(call own_report,SCRIPT,FIGURES,REPORT)
own_report = python3 $(1) --figures $(2) --layouts "$(OWN_LAYOUTS)" --out $(3)

# $(call skew_report,PERIOD,FIGURES,REPORT)
skew_report = $(call own_report,flow/checks/skew_schedule.py --period $(1),$(2),$(3))

SCHEDULE_TARGETS := $(addprefix skew-schedule-,$(OWN_GRADES))

.PHONY: skew-schedule $(SCHEDULE_TARGETS) hold-buffers
skew-schedule: $(SCHEDULE_TARGETS)

$(SCHEDULE_TARGETS): skew-schedule-%:
	@echo "== $(call schedule_report,$*)"
	@rm -f $(call schedule_report,$*)
	@$(call skew_report,$*,$(call schedule_figures,$*),$(call schedule_report,$*))

hold-buffers:
	@echo "== $(HOLD_REPORT)"
	@rm -f $(HOLD_REPORT)
	@$(call own_report,flow/checks/hold_buffers.py,$(HOLD_FIGURES),$(HOLD_REPORT))

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
# Each check runs even when an earlier one failed, and the reports come last
OWN_FLAT  := $(foreach period,$(OWN_GRADES),$(foreach corner,$(OWN_CORNERS),$(OWN)/flat_$(period)_$(corner).pass))
OWN_STEPS := $(OWN)/figures_sie_lane.pass $(OWN)/figures_sie_top.pass $(OWN_FLAT) $(SCHEDULE_TARGETS) hold-buffers

.PHONY: signoff-own signoff-own-bad
signoff-own:
	@mkdir -p $(OWN)
	@rm -f $(OWN)/steps.txt
	@for check in $(OWN_STEPS); do \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then verdict=pass; else verdict=FAIL; fi; \
		printf "%-24s %s\n" $$(basename $$check .pass) $$verdict >> $(OWN)/steps.txt; \
	done
	@cat $(OWN)/steps.txt
	@echo "$$(grep -c " FAIL$$" $(OWN)/steps.txt || true) of $(words $(OWN_STEPS)) own checks failed"
	@! grep -q " FAIL$$" $(OWN)/steps.txt

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# The faults are timed at one grade, 833 ps by default, the period that the
# layouts are built at. They upset hold and clock arrivals, which do not
# depend on the period, so the other grade's runs find them alike
# (OWN_BAD_GRADE=888).
OWN_BAD_GRADE ?= 833
OTHER_GRADE   := $(firstword $(filter-out $(OWN_BAD_GRADE),$(OWN_GRADES)))
BAD           := $(OWN_BAD_GRADE)

# A clock wire is given 100 times its resistance and capacitance in the top's
# parasitics, so that its sinks are clocked late: lane 3's clock pin, where
# flat hold into the lane and the core_clk skew must fail at SS, and bank
# macro 5's clock pin, whose offset must fail the plan at SS.
# $(call late_clock,INSTANCE,PIN)
late_clock = net=$$(sed -n '/^ *[a-z0-9_]* $(1) /,/);/ s/.*\.$(2)(\([^)]*\)).*/\1/p' $(TOP_FLAT_NETLIST)); \
	test -n "$$net" || { echo "no clock net at $(1)"; exit 1; }; \
	echo "clock net $$net scaled by 100"; \
	awk -v net="$$net" -v factor=100 ' \
		$$2 == net && $$1 ~ /^\*[0-9]+$$/ { key = $$1 } \
		$$1 == "*D_NET" { inside = ($$2 == key || $$2 == net); if (inside) $$3 *= factor } \
		$$1 == "*END" { inside = 0 } \
		inside && $$1 ~ /^[0-9]+$$/ { $$NF *= factor } \
		{ print }' $(OWN)/sie_top.spef > $@

$(OWN_BAD)/top_lane3_clock.spef: $(OWN)/sie_top.spef flow/checks/signoff.mk
	@mkdir -p $(@D)
	@$(call late_clock,.g_lane.3..u_lane,core_clk)

$(OWN_BAD)/top_bank5_clock.spef: $(OWN)/sie_top.spef flow/checks/signoff.mk
	@mkdir -p $(@D)
	@$(call late_clock,.g_lane.5..u_bank.u_bank.u_macro,clk)

# Every tenth net of the lane's parasitics left out. The flat run must stop
# before timing, and so write no clock arrivals.
$(OWN_BAD)/lane_gaps.spef: $(OWN)/sie_lane.spef flow/checks/signoff.mk
	@mkdir -p $(@D)
	@awk '$$1 == "*D_NET" { count++; skip = (count % 10 == 0) } !skip { print } $$1 == "*END" { skip = 0 }' $< > $@

# The lane with every gate in SLVT and listed as a hold buffer, and with rows
# 10% longer than its outline
$(OWN_BAD)/sie_lane/layout.def: $(LANE_LAYOUT) flow/checks/signoff.mk
	@mkdir -p $(@D)
	@awk -v hold=$(@D)/hold_buffers_8_cts.txt ' \
		$$1 == "ROW" { $$8 = int($$8 * 1.1) } \
		$$1 == "-" && $$3 ~ /_ASAP7_75t_L$$/ && $$3 !~ /^(SDF|DFF|ICG|TAPCELL|DECAP|FILLER)/ { \
			sub(/_L$$/, "_SL", $$3); print $$2 > hold } \
		{ print }' $(basename $(LANE_LAYOUT)).def > $@

# The top with the bank of lane 2 moved 10.368 um east, which widens the
# plain channel to the bank of lane 1 beside it
$(OWN_BAD)/sie_top/layout.def: $(TOP_LAYOUT) flow/checks/signoff.mk
	@mkdir -p $(@D)
	@cp $(OWN_TOP_DIR)/hold_buffers_*.txt $(@D)
	@awk '$$1 == "-" && index($$2, "g_lane\\[2\\].u_bank.u_bank.u_macro") && $$3 == "fakeram7_256x256" { $$7 += 10368 } { print }' \
		$(basename $(TOP_LAYOUT)).def > $@

# Figures with gaps for the reports: store macro 2 left out of the FF
# arrivals, bank macro 0's read paths given 1 ps of slack at SS, the top's
# class of other hold buffers left out, and 7 buffers too many in the top's
# scan class
OWN_BAD_FIGURES := $(OWN_BAD)/schedule_$(BAD)_FF.txt $(OWN_BAD)/reads_figures_$(BAD)_SS.txt \
                   $(OWN_BAD)/hold_top_gap.txt $(OWN_BAD)/hold_top_count.txt

$(OWN_BAD_FIGURES): $(OWN)/schedule_$(BAD)_FF.txt $(OWN)/schedule_$(BAD)_SS.txt $(OWN)/hold_sie_top.txt flow/checks/signoff.mk
	@mkdir -p $(OWN_BAD)
	@grep -v 'u_store.g_store.2..u_store.u_macro/clk' $(OWN)/schedule_$(BAD)_FF.txt > $(OWN_BAD)/schedule_$(BAD)_FF.txt
	@awk '$$1 == "reads" && index($$3, "g_lane[0].u_bank.u_bank.u_macro") { $$4 = "1.00" } { print }' \
		$(OWN)/schedule_$(BAD)_SS.txt > $(OWN_BAD)/reads_figures_$(BAD)_SS.txt
	@grep -v '^class other ' $(OWN)/hold_sie_top.txt > $(OWN_BAD)/hold_top_gap.txt
	@awk '$$1 == "class" && $$2 == "scan" { $$3 += 7 } { print }' $(OWN)/hold_sie_top.txt > $(OWN_BAD)/hold_top_count.txt

# Beside the planted faults, the skew report is given the other grade's TT
# arrivals in place of this grade's, and must refuse them
signoff-own-bad: $(OWN_BAD)/top_lane3_clock.spef $(OWN_BAD)/top_bank5_clock.spef $(OWN_BAD)/lane_gaps.spef \
                 $(OWN_BAD)/sie_lane/layout.def $(OWN_BAD)/sie_top/layout.def $(OWN_BAD_FIGURES) $(TOP_SDC)
	@rm -f $(OWN_BAD)/schedule_*_SS.txt $(OWN_BAD)/hold_sie_*.txt
	$(call own_bad,$(FLAT_ENV) CORE_PERIOD_PS=$(BAD) CORNER=SS TOP_SPEF=$(OWN_BAD)/top_lane3_clock.spef \
		SCHEDULE_FIGURES=$(OWN_BAD)/schedule_lane3_$(BAD)_SS.txt $(PNR_RUN) flow/checks/flat_timing.tcl,\
		$(OWN_BAD)/flat_lane3_clock_$(BAD).log,"FAIL  flat func_SS hold .* at g_lane.3..u_lane/")
	$(call own_bad,$(call skew_report,$(BAD),SS=$(OWN_BAD)/schedule_lane3_$(BAD)_SS.txt \
		TT=$(OWN)/schedule_$(BAD)_TT.txt FF=$(OWN)/schedule_$(BAD)_FF.txt,$(OWN_BAD)/skew_schedule_lane3_$(BAD).rpt),\
		$(OWN_BAD)/skew_schedule_lane3_$(BAD).log,"FAIL  core_clk skew [0-9.]+ ps in func at SS")
	$(call own_bad,$(FLAT_ENV) CORE_PERIOD_PS=$(BAD) CORNER=SS TOP_SPEF=$(OWN_BAD)/top_bank5_clock.spef \
		SCHEDULE_FIGURES=$(OWN_BAD)/schedule_bank5_$(BAD)_SS.txt $(PNR_RUN) flow/checks/flat_timing.tcl,\
		$(OWN_BAD)/flat_bank5_clock_$(BAD).log,"FAIL  flat func_SS hold .* at g_lane.5..u_bank.u_bank.u_macro/")
	$(call own_bad,$(call skew_report,$(BAD),SS=$(OWN_BAD)/schedule_bank5_$(BAD)_SS.txt \
		TT=$(OWN)/schedule_$(BAD)_TT.txt FF=$(OWN)/schedule_$(BAD)_FF.txt,$(OWN_BAD)/skew_schedule_bank5_$(BAD).rpt),\
		$(OWN_BAD)/skew_schedule_bank5_$(BAD).log,"FAIL  g_lane.5..u_bank.u_bank.u_macro/clk offset [-0-9.]+ ps at SS")
	$(call own_bad,$(FLAT_ENV) CORE_PERIOD_PS=$(BAD) CORNER=SS LANE_SPEF=$(OWN_BAD)/lane_gaps.spef \
		SCHEDULE_FIGURES=$(OWN_BAD)/schedule_gaps_$(BAD)_SS.txt $(PNR_RUN) flow/checks/flat_timing.tcl,\
		$(OWN_BAD)/flat_lane_gaps_$(BAD).log,"FAIL  func: [0-9]+ driven nets without parasitics")
	$(call own_bad,$(call skew_report,$(BAD),SS=$(OWN_BAD)/schedule_gaps_$(BAD)_SS.txt \
		TT=$(OWN)/schedule_$(BAD)_TT.txt FF=$(OWN_BAD)/schedule_$(BAD)_FF.txt,$(OWN_BAD)/skew_schedule_gaps_$(BAD).rpt),\
		$(OWN_BAD)/skew_schedule_gaps_$(BAD).log,"FAIL  no clock arrivals at SS" "FAIL  u_store.g_store.2..u_store.u_macro/clk at FF: no arrival")
	$(call own_bad,$(call skew_report,$(BAD),SS=$(OWN_BAD)/reads_figures_$(BAD)_SS.txt \
		TT=$(OWN)/schedule_$(BAD)_TT.txt FF=$(OWN)/schedule_$(BAD)_FF.txt,$(OWN_BAD)/skew_schedule_reads_$(BAD).rpt),\
		$(OWN_BAD)/skew_schedule_reads_$(BAD).log,"FAIL  g_lane.0..u_bank.u_bank.u_macro/clk read paths -[0-9.]+ ps at SS")
	$(call own_bad,$(call skew_report,$(BAD),SS=$(OWN)/schedule_$(BAD)_SS.txt \
		TT=$(OWN)/schedule_$(OTHER_GRADE)_TT.txt FF=$(OWN)/schedule_$(BAD)_FF.txt,$(OWN_BAD)/skew_schedule_grade_$(BAD).rpt),\
		$(OWN_BAD)/skew_schedule_grade_$(BAD).log,"FAIL  clock arrivals at TT timed at $(OTHER_GRADE) ps. not $(BAD) ps")
	$(call own_bad,$(LANE_ENV) RESULTS=$(OWN_BAD)/sie_lane LAYOUT=$(OWN_BAD)/sie_lane/layout.def \
		HOLD_FIGURES=$(OWN_BAD)/hold_sie_lane.txt $(PNR_RUN) flow/checks/figures.tcl,$(OWN_BAD)/figures_sie_lane.log,\
		"FAIL  hold buffers" "FAIL  SLVT" "FAIL  utilization")
	$(call own_bad,$(TOP_ENV) RESULTS=$(OWN_BAD)/sie_top LAYOUT=$(OWN_BAD)/sie_top/layout.def \
		HOLD_FIGURES=$(OWN_BAD)/hold_sie_top.txt $(PNR_RUN) flow/checks/figures.tcl,$(OWN_BAD)/figures_sie_top.log,\
		"FAIL  plain channel [0-9.]+ um between g_lane.1..u_bank.u_bank.u_macro and g_lane.2..u_bank.u_bank.u_macro")
	$(call own_bad,$(call own_report,flow/checks/hold_buffers.py,\
		sie_lane=$(OWN_BAD)/hold_sie_lane.txt sie_top=$(OWN_BAD)/hold_top_gap.txt,$(OWN_BAD)/hold_buffers_gap.rpt),\
		$(OWN_BAD)/hold_buffers_gap.log,"FAIL  sie_lane hold buffers [0-9.]+% of the cell area" "FAIL  sie_lane SLVT" \
		"FAIL  no complete hold-buffer figures for sie_top")
	$(call own_bad,$(call own_report,flow/checks/hold_buffers.py,\
		sie_lane=$(OWN)/hold_sie_lane.txt sie_top=$(OWN_BAD)/hold_top_count.txt,$(OWN_BAD)/hold_buffers_count.rpt),\
		$(OWN_BAD)/hold_buffers_count.log,"FAIL  sie_top: the classes hold [0-9]+ hold cells")
	@echo "the own checks failed on each planted fault at $(BAD) ps"
