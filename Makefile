# Granadilla-RAB build

TOP := granadilla_rab
FLOW := build/flow
SDC := constraints/$(TOP).sdc

include tools/tools.mk

# Sources
RTL_PACKAGE := rtl/rab_pkg.sv
RTL_FILES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
BENCH_FILES := $(sort $(wildcard tb/*_pkg.sv)) $(filter-out $(wildcard tb/*_pkg.sv),$(sort $(wildcard tb/*.sv)))
KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

# Inputs common to the layout stages
KIT := flow/settings/kit.tcl
LOAD := flow/load.tcl $(KIT) $(SDC)
GEOMETRY := flow/settings/floorplan.tcl flow/geometry.tcl
DOMAINS := flow/domains.tcl

.PHONY: all synth floorplan scan pdn place picture check-floorplan model bench signoff-early FORCE
all: place

# Stage keys
# A stage reruns only when the key of its inputs changes: the key is a hash of their contents and of the
# tool version, and its file is rewritten only when the hash differs, so dates alone never rerun a stage.
define stage_key
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(filter-out FORCE,$(1)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# $(call run_stage,NAME,COMMAND,INPUT): runs one stage into its folder, with its log and run time
define run_stage
	@rm -f $@
	@echo "$(1): running, log in $(@D)/$(1).log"
	@start=$$(date +%s); \
	env STAGE_DIR=$(abspath $(@D)) TOP=$(TOP) $(3) $(2) > $(@D)/$(1).log 2>&1 \
	    || { tail -30 $(@D)/$(1).log; echo "$(1): failed"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
endef

# Synthesis
$(FLOW)/synth/inputs.key: $(RTL_FILES) tools/synth.tcl $(KIT) $(SDC) FORCE
	$(call stage_key,$^,$(SYNTH_VERSION))
$(FLOW)/synth/$(TOP).synth.v: $(FLOW)/synth/inputs.key
	$(call run_stage,synth,$(SYNTH),RTL_FILES="$(abspath $(RTL_FILES))")
synth: $(FLOW)/synth/$(TOP).synth.v

# Floorplan
$(FLOW)/floorplan/inputs.key: $(FLOW)/synth/$(TOP).synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(GEOMETRY) $(LOAD) FORCE
	$(call stage_key,$^,$(PNR_VERSION))
$(FLOW)/floorplan/$(TOP).odb: $(FLOW)/floorplan/inputs.key
	$(call run_stage,floorplan,$(PNR) flow/floorplan.tcl,STAGE_INPUT_NETLIST=$(abspath $(FLOW)/synth/$(TOP).synth.v))
floorplan: $(FLOW)/floorplan/$(TOP).odb

# Scan flop swap
$(FLOW)/scan/inputs.key: $(FLOW)/floorplan/$(TOP).odb flow/scan.tcl $(DOMAINS) $(LOAD) FORCE
	$(call stage_key,$^,$(PNR_VERSION))
$(FLOW)/scan/$(TOP).odb: $(FLOW)/scan/inputs.key
	$(call run_stage,scan,$(PNR) flow/scan.tcl,STAGE_INPUT_DB=$(abspath $(FLOW)/floorplan/$(TOP).odb))
scan: $(FLOW)/scan/$(TOP).odb

# Power grid
$(FLOW)/pdn/inputs.key: $(FLOW)/scan/$(TOP).odb flow/pdn.tcl $(DOMAINS) $(GEOMETRY) $(LOAD) FORCE
	$(call stage_key,$^,$(PNR_VERSION))
$(FLOW)/pdn/$(TOP).odb: $(FLOW)/pdn/inputs.key
	$(call run_stage,pdn,$(PNR) flow/pdn.tcl,STAGE_INPUT_DB=$(abspath $(FLOW)/scan/$(TOP).odb))
pdn: $(FLOW)/pdn/$(TOP).odb

# Placement
$(FLOW)/place/inputs.key: $(FLOW)/pdn/$(TOP).odb flow/place.tcl $(DOMAINS) $(GEOMETRY) $(LOAD) FORCE
	$(call stage_key,$^,$(PNR_VERSION))
$(FLOW)/place/$(TOP).odb: $(FLOW)/place/inputs.key
	$(call run_stage,place,$(PNR) flow/place.tcl,STAGE_INPUT_DB=$(abspath $(FLOW)/pdn/$(TOP).odb))
place: $(FLOW)/place/$(TOP).odb

# Layout picture of the placed design
$(FLOW)/place/$(TOP).png: $(FLOW)/place/$(TOP).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FLOW)/place/$(TOP).def) PICTURE_PNG=$(abspath $@) \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW)/place/picture.log 2>&1
picture: $(FLOW)/place/$(TOP).png

# Floorplan and scan targets held against the placed design
check-floorplan: $(FLOW)/place/$(TOP).odb
	env STAGE_DIR=$(abspath $(FLOW)/place) TOP=$(TOP) STAGE_INPUT_DB=$(abspath $(FLOW)/place/$(TOP).odb) \
	    $(PNR) scripts/check_floorplan.tcl

# Constraints and taps before routing
signoff-early: $(FLOW)/place/$(TOP).odb
	signoff run signoff/$(TOP).toml --early $(FLOW)/place/$(TOP).def

# Protocol models
MODELS := $(sort $(wildcard model/*.m))
model:
	@test -n "$(MODELS)" || { echo "model: no models in model/"; exit 1; }
	@mkdir -p build/model
	@for model in $(MODELS); do \
	    name=$$(basename $$model .m); \
	    rumur --output build/model/$$name.c $$model \
	    && cc -std=c11 -O2 -mcx16 -o build/model/$$name build/model/$$name.c -lpthread \
	    && timeout 300 build/model/$$name || exit 1; \
	done

# Testbench on the RTL
bench:
	@test -n "$(BENCH_FILES)" || { echo "bench: no testbench in tb/"; exit 1; }
	$(SIM) -I tb -nospecify $(addprefix -v ,$(KIT_MODELS)) $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) \
	    --top $(TOP)_tb --seed $(SIM_SEED)

FORCE:
