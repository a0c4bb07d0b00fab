# =============================================================================
# signoff.mk
# Flat timing, clock schedule and layout figures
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
# $(call own_bad,ENV,SCRIPT,LOG,FAULTS)
define own_bad
	@echo "== $(3)"
	@if $(1) $(PNR_RUN) $(2) > $(3) 2>&1; then echo "the check passed a planted fault, see $(3)"; exit 1; fi
	@for fault in $(4); do \
		grep -qE "$$fault" $(3) || { echo "the check missed in $(3): $$fault"; exit 1; }; \
	done
	@grep "^FAIL" $(3)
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
# Flat timing and clock schedule, one corner a session
# -----------------------------------------------------------------------------
define flat_corner
$(OWN)/flat_$(1).pass: $(OWN)/sie_lane.spef $(OWN)/sie_top.spef $(FLAT_SCRIPTS) $(TOP_SDC) constraints/sie_top.flat.sdc
	$$(call own_check,$$(FLAT_ENV) CORNER=$(1) SCHEDULE_REPORT=$(OWN)/skew_schedule_$(1).rpt,flow/checks/flat_timing.tcl,$(OWN)/flat_$(1).log)
	@touch $$@
endef
$(foreach corner,$(OWN_CORNERS),$(eval $(call flat_corner,$(corner))))

# -----------------------------------------------------------------------------
# Layout figures of each level
# -----------------------------------------------------------------------------
# The hold-buffer lists are read where the layout was built
$(OWN)/figures_sie_lane.pass: $(LANE_LAYOUT) flow/checks/figures.tcl flow/sie_lane.tcl $(FLOW_COMMON)
	@mkdir -p $(OWN)
	$(call own_check,$(LANE_ENV) RESULTS=$(OWN_LANE_DIR) LAYOUT=$(LANE_LAYOUT),flow/checks/figures.tcl,$(OWN)/figures_sie_lane.log)
	@touch $@

$(OWN)/figures_sie_top.pass: $(TOP_LAYOUT) flow/checks/figures.tcl flow/sie_top.tcl $(FLOW_COMMON)
	@mkdir -p $(OWN)
	$(call own_check,$(TOP_ENV) RESULTS=$(OWN_TOP_DIR) LAYOUT=$(TOP_LAYOUT),flow/checks/figures.tcl,$(OWN)/figures_sie_top.log)
	@touch $@

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
# Each check runs even when an earlier one failed. The skew schedule report
# gathers the table of every corner.
OWN_PASSES := $(OWN)/figures_sie_lane.pass $(OWN)/figures_sie_top.pass \
              $(foreach corner,$(OWN_CORNERS),$(OWN)/flat_$(corner).pass)

.PHONY: signoff-own signoff-own-bad
signoff-own:
	@failed=0; \
	for check in $(OWN_PASSES); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	cat $(foreach corner,$(OWN_CORNERS),$(OWN)/skew_schedule_$(corner).rpt) > $(OWN)/skew_schedule.rpt || failed=$$((failed + 1)); \
	echo "skew schedule report: $(OWN)/skew_schedule.rpt"; \
	echo "$$failed of $(words $(OWN_PASSES)) own checks failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# Lane 3's clock pin wire is given 100 times its resistance and capacitance in
# the top's parasitics, so that lane's registers are clocked late. Flat hold
# into lane 3 and the core_clk skew must fail at SS.
$(OWN_BAD)/top_lane3_clock.spef: $(OWN)/sie_top.spef flow/checks/signoff.mk
	@mkdir -p $(@D)
	@net=$$(sed -n '/^ *sie_lane .g_lane.3..u_lane /,/);/ s/.*\.core_clk(\([^)]*\)).*/\1/p' $(TOP_FLAT_NETLIST)); \
	test -n "$$net" || { echo "no clock net at lane 3"; exit 1; }; \
	echo "lane 3 clock net $$net scaled by 100"; \
	awk -v net="$$net" -v factor=100 ' \
		$$2 == net && $$1 ~ /^\*[0-9]+$$/ { key = $$1 } \
		$$1 == "*D_NET" { inside = ($$2 == key || $$2 == net); if (inside) $$3 *= factor } \
		$$1 == "*END" { inside = 0 } \
		inside && $$1 ~ /^[0-9]+$$/ { $$NF *= factor } \
		{ print }' $< > $@

# Every tenth net of the lane's parasitics left out. The flat run must stop
# before timing.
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

# The top with store macro 1 moved 10.368 um west, which widens the plain
# channel to store macro 2
$(OWN_BAD)/sie_top/layout.def: $(TOP_LAYOUT) flow/checks/signoff.mk
	@mkdir -p $(@D)
	@cp $(OWN_TOP_DIR)/hold_buffers_*.txt $(@D)
	@awk '$$1 == "-" && index($$2, "u_store.g_store\\[1\\]") && $$3 == "fakeram7_256x256" { $$7 -= 10368 } { print }' \
		$(basename $(TOP_LAYOUT)).def > $@

signoff-own-bad: $(OWN_BAD)/top_lane3_clock.spef $(OWN_BAD)/lane_gaps.spef $(OWN_BAD)/sie_lane/layout.def \
                 $(OWN_BAD)/sie_top/layout.def $(TOP_SDC)
	$(call own_bad,$(FLAT_ENV) CORNER=SS TOP_SPEF=$(OWN_BAD)/top_lane3_clock.spef \
		SCHEDULE_REPORT=$(OWN_BAD)/skew_schedule_SS.rpt,flow/checks/flat_timing.tcl,$(OWN_BAD)/flat_lane3_clock.log,\
		"FAIL  flat func_SS hold .* at g_lane.3..u_lane/" "FAIL  core_clk skew")
	$(call own_bad,$(FLAT_ENV) CORNER=SS LANE_SPEF=$(OWN_BAD)/lane_gaps.spef \
		SCHEDULE_REPORT=$(OWN_BAD)/skew_schedule_gaps.rpt,flow/checks/flat_timing.tcl,$(OWN_BAD)/flat_lane_gaps.log,\
		"FAIL  func: [0-9]+ driven nets without parasitics")
	$(call own_bad,$(LANE_ENV) RESULTS=$(OWN_BAD)/sie_lane LAYOUT=$(OWN_BAD)/sie_lane/layout.def,\
		flow/checks/figures.tcl,$(OWN_BAD)/figures_sie_lane.log,"FAIL  hold buffers" "FAIL  SLVT" "FAIL  utilization")
	$(call own_bad,$(TOP_ENV) RESULTS=$(OWN_BAD)/sie_top LAYOUT=$(OWN_BAD)/sie_top/layout.def,\
		flow/checks/figures.tcl,$(OWN_BAD)/figures_sie_top.log,"FAIL  plain channel [0-9.]+ um between u_store.g_store.1.")
	@echo "the own checks failed on each planted fault"
