# Path census and workload power of the placed and globally routed design, at the period of CORE_PERIOD_PS

CENSUS := build/census/$(basename $(CORE_PERIOD_PS))
CENSUS_STAGES ?= place groute

.PHONY: census census-power

# Setup paths by class at the slow corner, one report folder for each stage
census: $(foreach stage,$(CENSUS_STAGES),$(FLOW)/$(stage)/$(TOP).odb) scripts/path_census.tcl
	@for stage in $(CENSUS_STAGES); do \
	    mkdir -p $(CENSUS)/$$stage; \
	    env STAGE_DIR=$(abspath $(CENSUS))/$$stage TOP=$(TOP) STAGE_INPUT_DB=$(abspath $(FLOW))/$$stage/$(TOP).odb \
	        $(PNR) scripts/path_census.tcl > $(CENSUS)/$$stage/census.log 2>&1 \
	        || { tail -20 $(CENSUS)/$$stage/census.log; echo "census: $$stage failed"; exit 1; }; \
	    echo "census of $$stage in $(CENSUS)/$$stage"; \
	    sed -n '/^Classes/,/^Start unit/p' $(CENSUS)/$$stage/census.rpt | sed '$$d'; \
	done

# Workload power of one stage database: the testbench's workload on its netlist at clk_core's period, the
# activity of the measurement window, and the power at the slow corner by group and supply
POWER_STAGE ?= place
POWER_RUN = $(CENSUS)/power_$(POWER_STAGE)
POWER_PERIOD_NS = $(shell awk 'BEGIN { print $(CORE_PERIOD_PS) / 1000 }')
CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
power_sim = $(SIM) -I tb -nospecify $(POWER_RUN)/cells/kit_cells.v $(POWER_RUN)/cells/cell_wrappers.v $(MACRO_MODELS) \
    $(POWER_RUN)/$(TOP).v $(BENCH_FILES) --top $(TOP)_tb --seed $(SIM_SEED) +test=workload +period_ns=$(POWER_PERIOD_NS)

census-power: $(FLOW)/$(POWER_STAGE)/$(TOP).odb scripts/workload_power.tcl scripts/activity_cells.py
	@mkdir -p $(POWER_RUN)
	env STAGE_DIR=$(abspath $(POWER_RUN)) TOP=$(TOP) STAGE_INPUT_DB=$(abspath $<) POWER_NETLIST=$(abspath $(POWER_RUN))/$(TOP).v \
	    $(PNR) scripts/workload_power.tcl > $(POWER_RUN)/netlist.log 2>&1 || { tail -20 $(POWER_RUN)/netlist.log; exit 1; }
	python3 scripts/activity_cells.py --netlist $(POWER_RUN)/$(TOP).v --models $(CELL_MODELS) --out $(POWER_RUN)/cells
	@# The whole workload first, for its verdict and the window's bounds
	$(power_sim) > $(POWER_RUN)/bench.log 2>&1 || { tail -20 $(POWER_RUN)/bench.log; exit 1; }
	@grep -qx "BENCH PASS" $(POWER_RUN)/bench.log && ! grep -q "BENCH FAIL" $(POWER_RUN)/bench.log \
	    || { echo "census-power: no BENCH PASS in $(POWER_RUN)/bench.log"; exit 1; }
	@grep "^FIGURE" $(POWER_RUN)/bench.log
	@# Activity from the window's start, the run cut off at its end, in ticks of the testbench's 1 ps precision.
	@# The cut-off run ends with status 1, so its file is judged by the time that it spans.
	@rm -f $(POWER_RUN)/workload.saif
	@from=$$(awk '$$2 == "workload_window_start_ns" { print $$3 * 1000 }' $(POWER_RUN)/bench.log); \
	to=$$(awk '$$2 == "workload_window_end_ns" { print $$3 * 1000 }' $(POWER_RUN)/bench.log); \
	test -n "$$from" -a -n "$$to" || { echo "census-power: no window in $(POWER_RUN)/bench.log"; exit 1; }; \
	$(power_sim) $(call SIM_ACTIVITY,$(POWER_RUN)/workload.saif,$(TOP)_tb.dut,$$from,$$to) > $(POWER_RUN)/activity.log 2>&1; \
	duration=$$(awk '$$1 == "(DURATION" { print $$2 + 0 }' $(POWER_RUN)/workload.saif); \
	echo "activity from $$from to $$to ps: $$duration ps in $(POWER_RUN)/workload.saif"; \
	short=$$(( to - from - $${duration:-0} )); \
	test $$short -ge 0 -a $$short -lt $(basename $(CORE_PERIOD_PS)) || { echo "census-power: activity does not span the window"; exit 1; }
	env STAGE_DIR=$(abspath $(POWER_RUN)) TOP=$(TOP) STAGE_INPUT_DB=$(abspath $<) POWER_ACTIVITY=$(abspath $(POWER_RUN))/workload.saif \
	    $(PNR) scripts/workload_power.tcl > $(POWER_RUN)/power.log 2>&1 || { tail -20 $(POWER_RUN)/power.log; exit 1; }
	@sed -n '/^group/,/^total, VSS/p' $(POWER_RUN)/power.rpt
