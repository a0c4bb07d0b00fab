# =============================================================================
# checks.mk
# Scan shift, reset-state, bench and unit simulations
# =============================================================================

BUILD   ?= build
RTL_DIR ?= rtl
THREADS ?= 2

CHECKS       := $(BUILD)/checks
SIM_RUN      := tools/sim_run.sh
CELL_MODELS  := $(CHECKS)/cells/cells.f
RTL_CELLS    := tb/cells/asap7_cells.sv
MEMORY_MODEL := tb/cells/fakeram7_256x256.sv

# The scan check reads the stitched netlists, and the reset-state check the
# synthesized ones. Either stage can be moved later, such as SCAN_LANE_STAGE=final.
SCAN_LANE_STAGE ?= 6_scan_stitch
SCAN_TOP_STAGE  ?= 6_scan_stitch
XPROP_STAGE     ?= 1_synth

SCAN_LANE_NETLIST := $(BUILD)/sie_lane/$(SCAN_LANE_STAGE).v
SCAN_TOP_NETLIST  := $(BUILD)/sie_top/$(SCAN_TOP_STAGE).v

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# $(call simulate,FLAGS,TESTBENCH,LOG,FILES,PASS_LINE)
define simulate
	@echo "== $(3)"
	@SIM=$(SIM) THREADS=$(THREADS) $(SIM_RUN) $(1) $(2) $(3) $(4) \
		|| { tail -40 $(3); echo "failed, see $(3)"; exit 1; }
	@grep -q "$(5)" $(3) || { tail -40 $(3); echo "no pass line in $(3)"; exit 1; }
	@cat $(3)
endef

# A run on a planted fault must fail, and name the fault
# $(call simulate_bad,FLAGS,TESTBENCH,LOG,FILES,FAULT_PATTERN)
define simulate_bad
	@echo "== $(3)"
	@if SIM=$(SIM) THREADS=$(THREADS) $(SIM_RUN) $(1) $(2) $(3) $(4); then \
		cat $(3); echo "the run passed a planted fault, see $(3)"; exit 1; \
	fi
	@grep -qE "$(strip $(5))" $(3) || { tail -40 $(3); echo "the run failed without naming the fault, see $(3)"; exit 1; }
	@echo "failed on the planted fault: $$(grep -E "$(strip $(5))" $(3) | head -1)"
endef

$(CELL_MODELS): tb/scan/kit_cells.sh
	@tb/scan/kit_cells.sh $(PLATFORM_DIR)/verilog/stdcell $(CHECKS)/cells

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
SCAN_BENCH := tb/scan/scan_shift.sv

# $(call trace,NETLIST,TOP,DIR,EXTRA)
define trace
	@mkdir -p $(3)
	@python3 tb/scan/chains.py --netlist $(1) --top $(2) --include $(3)/scan_chains.svh $(4) > $(3)/chains.log 2>&1 \
		|| { cat $(3)/chains.log; exit 1; }
	@grep "scan flops" $(3)/chains.log
endef

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-bad
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(BUILD)/sie_lane/$(SCAN_LANE_STAGE).odb $(CELL_MODELS)
	$(call trace,$(SCAN_LANE_NETLIST),sie_lane,$(CHECKS)/scan_lane)
	$(call simulate,-n -i $(CHECKS)/scan_lane,tb_scan_lane,$(CHECKS)/scan_lane/shift.log,\
		$(CELL_MODELS) $(SCAN_LANE_NETLIST) $(SCAN_BENCH) tb/scan/tb_scan_lane.sv,chains PASS)

# Each lane instance of the top runs the stitched lane netlist
scan-shift-top: $(BUILD)/sie_lane/$(SCAN_LANE_STAGE).odb $(BUILD)/sie_top/$(SCAN_TOP_STAGE).odb $(CELL_MODELS)
	$(call trace,$(SCAN_TOP_NETLIST),sie_top,$(CHECKS)/scan_top,--lane-netlist $(SCAN_LANE_NETLIST))
	$(call simulate,-n -i $(CHECKS)/scan_top,tb_scan_top,$(CHECKS)/scan_top/shift.log,\
		$(CELL_MODELS) $(MEMORY_MODEL) $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_BENCH) tb/scan/tb_scan_top.sv,chains PASS)

# Three copies with one fault each: lane chain 1 cut in the middle, the shift
# enable of a lane chain 2 flop and of a top chain 32 flop tied low. The runs
# take the chain tables of the intact netlists, and each must fail on its
# chain alone.
SCAN_BAD := $(CHECKS)/scan_bad
ONE_FAIL  = [ "$$(grep -cE '^ +[0-9]+ .* FAIL$$' $(1))" = 1 ]

scan-shift-bad: scan-shift-lane scan-shift-top
	@mkdir -p $(SCAN_BAD)
	@python3 tb/scan/plant_fault.py --netlist $(SCAN_LANE_NETLIST) --top sie_lane --chain 1 --fault cut \
		--out $(SCAN_BAD)/lane_cut.v
	@if python3 tb/scan/chains.py --netlist $(SCAN_BAD)/lane_cut.v --top sie_lane \
		--include $(SCAN_BAD)/unused.svh > $(SCAN_BAD)/chains_cut.log 2>&1; then \
		echo "the trace passed a cut chain, see $(SCAN_BAD)/chains_cut.log"; exit 1; \
	fi
	@grep "chain 1 ends without reaching" $(SCAN_BAD)/chains_cut.log
	$(call simulate_bad,-n -i $(CHECKS)/scan_lane,tb_scan_lane,$(SCAN_BAD)/lane_cut.log,\
		$(CELL_MODELS) $(SCAN_BAD)/lane_cut.v $(SCAN_BENCH) tb/scan/tb_scan_lane.sv,^ +1 .* FAIL$$)
	@$(call ONE_FAIL,$(SCAN_BAD)/lane_cut.log) || { echo "other chains failed too"; exit 1; }

	@python3 tb/scan/plant_fault.py --netlist $(SCAN_LANE_NETLIST) --top sie_lane --chain 2 --fault enable \
		--out $(SCAN_BAD)/lane_enable.v
	$(call simulate_bad,-n -i $(CHECKS)/scan_lane,tb_scan_lane,$(SCAN_BAD)/lane_enable.log,\
		$(CELL_MODELS) $(SCAN_BAD)/lane_enable.v $(SCAN_BENCH) tb/scan/tb_scan_lane.sv,^ +2 .* FAIL$$)
	@$(call ONE_FAIL,$(SCAN_BAD)/lane_enable.log) || { echo "other chains failed too"; exit 1; }

	@python3 tb/scan/plant_fault.py --netlist $(SCAN_TOP_NETLIST) --top sie_top --chain 32 --fault enable \
		--out $(SCAN_BAD)/top_enable.v
	$(call simulate_bad,-n -i $(CHECKS)/scan_top,tb_scan_top,$(SCAN_BAD)/top_enable.log,\
		$(CELL_MODELS) $(MEMORY_MODEL) $(SCAN_LANE_NETLIST) $(SCAN_BAD)/top_enable.v $(SCAN_BENCH) tb/scan/tb_scan_top.sv,^ +32 .* FAIL$$)
	@$(call ONE_FAIL,$(SCAN_BAD)/top_enable.log) || { echo "other chains failed too"; exit 1; }
	@echo "the scan shift check failed on each planted fault"

# -----------------------------------------------------------------------------
# Control outputs after reset
# -----------------------------------------------------------------------------
XPROP_BENCH     := tb/xprop/xprop_pkg.sv tb/xprop/xprop_lane_outputs.sv
XPROP_TOP_BENCH := $(XPROP_BENCH) tb/xprop/xprop_memory_fill.sv tb/xprop/tb_xprop_top.sv

# The Makefile's source lists, with the RTL folder replaced
rtl_sources = $(patsubst $(RTL_DIR)/%,$(1)/%,$(2))

.PHONY: xprop xprop-rtl xprop-netlist xprop-bad
xprop: xprop-rtl xprop-netlist

xprop-rtl:
	$(call simulate,,tb_xprop_lane,$(CHECKS)/xprop/lane_rtl.log,\
		$(LANE_SOURCES) $(RTL_CELLS) $(XPROP_BENCH) tb/xprop/tb_xprop_lane.sv,xprop: PASS)
	$(call simulate,,tb_xprop_top,$(CHECKS)/xprop/top_rtl.log,\
		$(TOP_SOURCES) $(RTL_CELLS) $(MEMORY_MODEL) $(XPROP_TOP_BENCH),xprop: PASS)

xprop-netlist: $(BUILD)/sie_lane/$(XPROP_STAGE).v $(BUILD)/sie_top/$(XPROP_STAGE).v $(CELL_MODELS)
	$(call simulate,-n,tb_xprop_lane,$(CHECKS)/xprop/lane_$(XPROP_STAGE).log,\
		$(CELL_MODELS) $(BUILD)/sie_lane/$(XPROP_STAGE).v $(XPROP_BENCH) tb/xprop/tb_xprop_lane.sv,xprop: PASS)
	$(call simulate,-n,tb_xprop_top,$(CHECKS)/xprop/top_$(XPROP_STAGE).log,\
		$(CELL_MODELS) $(MEMORY_MODEL) $(BUILD)/sie_lane/$(XPROP_STAGE).v $(BUILD)/sie_top/$(XPROP_STAGE).v $(XPROP_TOP_BENCH),xprop: PASS)

# RTL copies with one reset removed each: coef_valid of the stream at the top,
# and the receive gap flag of the lane, which reaches stat_gap
XPROP_BAD := $(CHECKS)/xprop_bad

xprop-bad:
	@python3 tb/xprop/remove_reset.py --rtl $(RTL_DIR) --out $(XPROP_BAD)/coef_valid \
		--file top/top_coef_stream.sv --register coef_valid
	$(call simulate_bad,,tb_xprop_top,$(XPROP_BAD)/coef_valid.log,\
		$(call rtl_sources,$(XPROP_BAD)/coef_valid,$(TOP_SOURCES)) $(RTL_CELLS) $(MEMORY_MODEL) $(XPROP_TOP_BENCH),\
		unknown at .*: coef_valid$$)
	@python3 tb/xprop/remove_reset.py --rtl $(RTL_DIR) --out $(XPROP_BAD)/gap \
		--file lane/lane_rx_capture.sv --register gap_flip
	$(call simulate_bad,,tb_xprop_lane,$(XPROP_BAD)/gap.log,\
		$(call rtl_sources,$(XPROP_BAD)/gap,$(LANE_SOURCES)) $(RTL_CELLS) $(XPROP_BENCH) tb/xprop/tb_xprop_lane.sv,\
		unknown at .*: tb_xprop_lane.dut.stat_gap$$)
	@echo "the reset-state check failed on each planted fault"

# -----------------------------------------------------------------------------
# Top-level testbench at one core period
# -----------------------------------------------------------------------------
# Every run that the design description lists for the bench, on the RTL at
# BENCH_PERIOD_NS, each in a log of its own. A run passes when the last line
# that the bench prints is BENCH PASS and no line holds ERROR. Lines that
# the simulator adds after the run carry its command name and are skipped.
BENCH_PERIOD_NS ?= 0.857
BENCH_DESIGN    := designs/sie_top.json
BENCH_LOGS       = $(CHECKS)/bench_$(BENCH_PERIOD_NS)

# $(call bench_list,EXPRESSION): a list of the design description, one a line
bench_list = python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print("\n".join($(1)))'

BENCH_TOP        = $(shell $(call bench_list,[d["bench"]["top"]]))
BENCH_INC        = $(shell $(call bench_list,d["inc"] + d["bench"]["inc"]))
BENCH_FILES      = $(shell $(call bench_list,d["files"] + d["bench"]["files"]))

.PHONY: bench
bench:
	@rm -rf $(BENCH_LOGS)
	@mkdir -p $(BENCH_LOGS)
	@$(call bench_list,d["bench"]["plusargs"]) > $(BENCH_LOGS)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
		log=$(BENCH_LOGS)/$$(echo "$$plusargs" | tr -d '+' | tr ' ' ',').log; \
		SIM=$(SIM) THREADS=$(THREADS) $(SIM_RUN) $(addprefix -i ,$(BENCH_INC)) $(BENCH_TOP) $$log \
			$(RTL_CELLS) $(MEMORY_MODEL) $(BENCH_FILES) $$plusargs +period_ns=$(BENCH_PERIOD_NS) < /dev/null || true; \
		last=$$(grep -v "^$(SIM): " $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q ERROR $$log; then \
			echo "pass  $$plusargs"; \
		else \
			echo "FAIL  $$plusargs: $$(grep -m 1 -E 'ERROR|BENCH FAIL' $$log || echo "$$last")"; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(BENCH_LOGS)/runs.txt; \
	echo "bench at $(BENCH_PERIOD_NS) ns: $$failed of $$(wc -l < $(BENCH_LOGS)/runs.txt) runs failed, logs in $(BENCH_LOGS)"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Unit testbenches
# -----------------------------------------------------------------------------
# The lane's file list names its sources from the project root, and those of
# the top units from tb/top, so each bench runs from that folder. A bench
# passes when the simulator exits 0 and its log holds the pass line.
UNIT_LOGS  := $(abspath $(CHECKS)/unit)
UNIT_PASS  := 1 passed, 0 failed
UNIT_RUNS  := .:tb_lane:tb/lane/tb_lane.f \
              tb/top:tb_bank_rmw:bank_rmw.f \
              tb/top:tb_coef_scale:coef_scale.f \
              tb/top:tb_solver:solver.f \
              tb/top:tb_code_gen:code_gen.f

.PHONY: unit
unit:
	@rm -rf $(UNIT_LOGS)
	@mkdir -p $(UNIT_LOGS)
	@failed=0; \
	for run in $(UNIT_RUNS); do \
		IFS=: read -r folder bench list <<< "$$run"; \
		log=$(UNIT_LOGS)/$$bench.log; \
		start=$$(date +%s); \
		if (cd $$folder && SIM=$(SIM) THREADS=$(THREADS) $(abspath $(SIM_RUN)) $$bench $$log $$list < /dev/null) \
			&& grep -q "$(UNIT_PASS)" $$log; then \
			echo "pass  $$bench ($$(( $$(date +%s) - start )) s)"; \
		else \
			echo "FAIL  $$bench: $$(grep -m 1 -E 'ERROR|FATAL' $$log || tail -n 1 $$log)"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "unit testbenches: $$failed of $(words $(UNIT_RUNS)) failed, logs in $(UNIT_LOGS)"; \
	test $$failed -eq 0
