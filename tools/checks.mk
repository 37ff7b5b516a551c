# scan shift, four-state reset and crossing simulations

SIM := poppy
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELL_LIB := $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECK_SRAM_MODELS := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(MACROS),$(CHECK_KIT)/sg13g2_sram/verilog/$(macro).v)

.PHONY: scan-shift xcheck xcheck-netlist sim-crossing

# scan shift
SCAN_SHIFT_STAGE ?= place
SCAN_SHIFT_SEED ?= 1
SCAN_NETLIST_EDIT ?=
SCAN_SHIFT_DIR ?= $(BUILD_DIR)/scan_shift
SCAN_SHIFT_RUN := $(SCAN_SHIFT_DIR)/$(if $(SCAN_NETLIST_EDIT),$(basename $(notdir $(SCAN_NETLIST_EDIT))),$(SCAN_SHIFT_STAGE))

$(SCAN_SHIFT_DIR)/cells.v: $(CHECK_CELL_LIB) tools/checks.mk
	mkdir -p $(@D)
	$(SYNTH) models --lib $(CHECK_CELL_LIB) -o $@ > $(@D)/models.log 2>&1

$(SCAN_SHIFT_DIR)/$(SCAN_SHIFT_STAGE)/$(DESIGN).v: $(BUILD_DIR)/$(SCAN_SHIFT_STAGE)/$(DESIGN).odb flow/netlist.tcl
	mkdir -p $(@D)
	STAGE_DIR=$(@D) NETLIST_STAGE=$(SCAN_SHIFT_STAGE) $(pnr_command) flow/netlist.tcl > $(@D)/netlist.log 2>&1

$(SCAN_SHIFT_DIR)/$(SCAN_SHIFT_STAGE)/chains.txt: $(BUILD_DIR)/$(SCAN_SHIFT_STAGE)/$(DESIGN).odb scripts/scan_chains.tcl
	mkdir -p $(@D)
	STAGE_DIR=$(@D) NETLIST_STAGE=$(SCAN_SHIFT_STAGE) $(pnr_command) scripts/scan_chains.tcl > $(@D)/chains.log 2>&1 \
		|| { tail -n 1 $(@D)/chains.log; exit 1; }
	grep '^scan chains:' $(@D)/chains.log

ifneq ($(SCAN_NETLIST_EDIT),)
$(SCAN_SHIFT_RUN)/$(DESIGN).v: $(SCAN_SHIFT_DIR)/$(SCAN_SHIFT_STAGE)/$(DESIGN).v $(SCAN_NETLIST_EDIT)
	mkdir -p $(@D)
	tclsh $(SCAN_NETLIST_EDIT) $< $@
endif

$(SCAN_SHIFT_RUN)/obj/scan_shift: $(SCAN_SHIFT_RUN)/$(DESIGN).v $(SCAN_SHIFT_DIR)/cells.v tests/scan_shift_tb.sv \
		tests/sg13g2_slgcp_1.sv tools/checks.mk
	rm -rf $(@D)
	$(SIM) verilate --binary --timing -DFUNCTIONAL --top-module scan_shift_tb \
		--x-initial unique --x-assign unique --build-jobs $(PNR_THREADS) -Mdir $(@D) -o scan_shift \
		tests/scan_shift_tb.sv tests/sg13g2_slgcp_1.sv $(SCAN_SHIFT_DIR)/cells.v $(CHECK_SRAM_MODELS) $< \
		> $(SCAN_SHIFT_RUN)/build.log 2>&1 || { tail -n 20 $(SCAN_SHIFT_RUN)/build.log; exit 1; }

scan-shift: $(SCAN_SHIFT_RUN)/obj/scan_shift $(SCAN_SHIFT_DIR)/$(SCAN_SHIFT_STAGE)/chains.txt
	$< +chains=$(SCAN_SHIFT_DIR)/$(SCAN_SHIFT_STAGE)/chains.txt \
		+verilator+rand+reset+2 +verilator+seed+$(SCAN_SHIFT_SEED) 2>&1 | tee $(SCAN_SHIFT_RUN)/scan_shift.log

# four-state reset simulation
XCHECK_SEED ?= 1
XCHECK_PATCH ?=
XCHECK_ROOT ?= $(BUILD_DIR)/xcheck
XCHECK_DIR := $(XCHECK_ROOT)/$(if $(XCHECK_PATCH),$(basename $(notdir $(XCHECK_PATCH))),rtl)
XCHECK_PATCHED := $(if $(XCHECK_PATCH),$(shell sed -n 's|^+++ b/||p' $(XCHECK_PATCH)))
XCHECK_RTL := $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(XCHECK_PATCHED)),$(XCHECK_DIR)/$(notdir $(file)),$(file)))

ifneq ($(XCHECK_PATCH),)
$(XCHECK_DIR)/$(notdir $(XCHECK_PATCHED)): $(XCHECK_PATCHED) $(XCHECK_PATCH)
	mkdir -p $(@D)
	patch -s -o - $(XCHECK_PATCHED) $(XCHECK_PATCH) > $@
endif

CELL_STAND_INS := tests/sg13g2_slgcp_1.sv tests/sg13g2_tiehi.sv tests/sg13g2_tielo.sv

xcheck: $(XCHECK_RTL) tests/reset_xcheck_tb.sv $(CELL_STAND_INS)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_RTL) $(CELL_STAND_INS) $(CHECK_SRAM_MODELS) tests/reset_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(SIM) sim -f $(XCHECK_DIR)/files.f -D FUNCTIONAL --timescale 1ns/1ps --top reset_xcheck_tb --seed $(XCHECK_SEED) \
		2>&1 | tee $(XCHECK_DIR)/xcheck.log

# configuration crossing with synchronizers that resolve a late change either way
CROSSING_SEED ?= 1
CROSSING_TRIALS ?= 40000
CROSSING_FAB_PERIOD_NS ?= 10.0
CROSSING_PATCH ?=
CROSSING_ROOT ?= $(BUILD_DIR)/crossing
CROSSING_DIR := $(CROSSING_ROOT)/$(if $(CROSSING_PATCH),$(basename $(notdir $(CROSSING_PATCH))),rtl)
CROSSING_PATCHED := $(if $(CROSSING_PATCH),$(shell sed -n 's|^+++ b/||p' $(CROSSING_PATCH)))
CROSSING_RTL := $(foreach file,rtl/hr_pkg.sv rtl/rst_sync.sv rtl/hr_regs.sv rtl/hr_cfg_sync.sv,\
	$(if $(filter $(file),$(CROSSING_PATCHED)),$(CROSSING_DIR)/$(notdir $(file)),$(file)))

ifneq ($(CROSSING_PATCH),)
$(CROSSING_DIR)/$(notdir $(CROSSING_PATCHED)): $(CROSSING_PATCHED) $(CROSSING_PATCH)
	mkdir -p $(@D)
	patch -s -o - $(CROSSING_PATCHED) $(CROSSING_PATCH) > $@
endif

sim-crossing: $(CROSSING_RTL) tests/cdc_sync_random.sv tests/crossing_tb.sv
	mkdir -p $(CROSSING_DIR)
	$(SIM) sim --timescale 1ns/1ps --top crossing_tb --seed $(CROSSING_SEED) $(CROSSING_RTL) tests/cdc_sync_random.sv \
		tests/crossing_tb.sv +trials=$(CROSSING_TRIALS) +fab_period_ns=$(CROSSING_FAB_PERIOD_NS) 2>&1 \
		| tee $(CROSSING_DIR)/crossing.log
	grep -q '^CROSSING PASS' $(CROSSING_DIR)/crossing.log

# four-state reset simulation of a layout's netlist
# the kit's own cell models, whose primitives give an unknown output for an unknown reset or clock, where
# the models written from the Liberty file take the else branch as the RTL does
XCHECK_STAGE ?= $(CI_LAYOUT)
XCHECK_NETLIST_EDIT ?=
XCHECK_NETLIST_DIR := $(XCHECK_ROOT)/$(if $(XCHECK_NETLIST_EDIT),$(basename $(notdir $(XCHECK_NETLIST_EDIT))),$(XCHECK_STAGE))
CHECK_CELL_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

$(XCHECK_ROOT)/$(XCHECK_STAGE)/$(DESIGN).v: $(BUILD_DIR)/$(XCHECK_STAGE)/$(DESIGN).odb flow/netlist.tcl
	mkdir -p $(@D)
	STAGE_DIR=$(@D) NETLIST_STAGE=$(XCHECK_STAGE) $(pnr_command) flow/netlist.tcl > $(@D)/netlist.log 2>&1

ifneq ($(XCHECK_NETLIST_EDIT),)
$(XCHECK_NETLIST_DIR)/$(DESIGN).v: $(XCHECK_ROOT)/$(XCHECK_STAGE)/$(DESIGN).v $(XCHECK_NETLIST_EDIT)
	mkdir -p $(@D)
	tclsh $(XCHECK_NETLIST_EDIT) $< $@
endif

xcheck-netlist: $(XCHECK_NETLIST_DIR)/$(DESIGN).v tests/reset_xcheck_tb.sv
	printf '%s\n' $< $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) tests/reset_xcheck_tb.sv > $(XCHECK_NETLIST_DIR)/files.f
	$(SIM) sim -f $(XCHECK_NETLIST_DIR)/files.f -D FUNCTIONAL -nospecify --timescale 1ns/1ps --top reset_xcheck_tb \
		--seed $(XCHECK_SEED) --threads $(PNR_THREADS) --build-threads $(PNR_THREADS) 2>&1 | tee $(XCHECK_NETLIST_DIR)/xcheck.log
	grep -q '^reset xcheck: no control output unknown after reset' $(XCHECK_NETLIST_DIR)/xcheck.log
