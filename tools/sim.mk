.PHONY: sim sim-run sim-ncand4 sim-model sim-4state sim-refill

SIM ?= poppy
SIM_DIR ?= build/sim
SIM_PERIOD_NS := 6.45
SIM_THREADS := 4

RTL_FILES ?= rtl/hr_pkg.sv $(filter-out rtl/hr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH := model/hr_model_pkg.sv tb/bulbul_hr_tb.sv
SIM_RUNS = $(shell python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')

SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
VERILATE_OPTIONS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -j $(SIM_THREADS)

# The kit's model of the clock gate is built from primitives that the Verilator front end rejects,
# so a latch-based gate of the same function stands in for it.
GATE_MODEL := $(SIM_DIR)/sg13g2_slgcp_1.v

$(GATE_MODEL): tools/sim.mk
	mkdir -p $(@D)
	printf '%s\n' \
		'module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);' \
		'  reg enable;' \
		'  always @(*) if (!CLK) enable = GATE | SCE;' \
		'  assign GCLK = CLK & enable;' \
		'endmodule' > $@

# bench builds
MAIN_BENCH := $(SIM_DIR)/main/Vbulbul_hr_tb
NCAND4_DIR := $(SIM_DIR)/ncand4
NCAND4_BENCH := $(NCAND4_DIR)/obj/Vbulbul_hr_tb
MODEL_BENCH := $(SIM_DIR)/model/Vhr_model_tb

$(MAIN_BENCH): $(RTL_FILES) $(SIM_BENCH) $(GATE_MODEL) design.json tools/sim.mk
	rm -rf $(@D)
	mkdir -p $(SIM_DIR)
	$(SIM) verilate $(VERILATE_OPTIONS) --top-module bulbul_hr_tb -Mdir $(@D) \
		$(SRAM_MODELS) $(GATE_MODEL) $(RTL_FILES) $(SIM_BENCH) > $(SIM_DIR)/main.build.log 2>&1 \
		|| { tail -n 30 $(SIM_DIR)/main.build.log; exit 1; }

$(NCAND4_DIR)/hr_pkg.sv: rtl/hr_pkg.sv tools/sim.mk
	mkdir -p $(@D)
	sed 's/localparam int N_CAND = 8;/localparam int N_CAND = 4;/' $< > $@
	grep -q 'localparam int N_CAND = 4;' $@ || { echo "N_CAND not found in $<"; exit 1; }

$(NCAND4_BENCH): $(NCAND4_DIR)/hr_pkg.sv $(RTL_FILES) $(SIM_BENCH) $(GATE_MODEL) design.json tools/sim.mk
	rm -rf $(@D)
	mkdir -p $(NCAND4_DIR)
	$(SIM) verilate $(VERILATE_OPTIONS) --top-module bulbul_hr_tb -Mdir $(@D) \
		$(SRAM_MODELS) $(GATE_MODEL) $(NCAND4_DIR)/hr_pkg.sv $(filter-out rtl/hr_pkg.sv,$(RTL_FILES)) $(SIM_BENCH) \
		> $(NCAND4_DIR)/build.log 2>&1 || { tail -n 30 $(NCAND4_DIR)/build.log; exit 1; }

MODEL_FILES := rtl/hr_pkg.sv model/hr_model_pkg.sv tb/hr_model_tb.sv

$(MODEL_BENCH): $(MODEL_FILES) tools/sim.mk
	rm -rf $(@D)
	mkdir -p $(SIM_DIR)
	$(SIM) verilate $(VERILATE_OPTIONS) --top-module hr_model_tb -Mdir $(@D) $(MODEL_FILES) > $(SIM_DIR)/model.build.log 2>&1 \
		|| { tail -n 30 $(SIM_DIR)/model.build.log; exit 1; }

# A run passes when its last line from the bench is BENCH PASS and no line says BENCH FAIL.
# bench_verdict LOG
bench_verdict = test "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(1)

# run_all BINARY LOG_DIR: every run in order, stopping at the first failure, with a summary
define run_all
	mkdir -p $(2); passed=0; \
	for run in $(SIM_RUNS); do \
		start=$$(date +%s%N); \
		$(1) +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(2)/$$run.log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		latency=$$(sed -n 's/^FIGURE latency_cycles //p' $(2)/$$run.log); \
		if $(call bench_verdict,$(2)/$$run.log); then \
			passed=$$((passed + 1)); \
			printf '%-12s %6d ms  latency %-4s pass\n' $$run $$milliseconds "$$latency"; \
		else \
			printf '%-12s %6d ms  latency %-4s FAIL\n' $$run $$milliseconds "$$latency"; \
			grep -E '^(ERROR|BENCH)' $(2)/$$run.log | head -n 12; \
			echo "$$passed passed, 1 failed"; exit 1; \
		fi; \
	done; \
	echo "$$passed passed, 0 failed"
endef

sim-model: $(MODEL_BENCH)
	$(MODEL_BENCH) > $(SIM_DIR)/model.log 2>&1; cat $(SIM_DIR)/model.log | grep -v '^- '
	@$(call bench_verdict,$(SIM_DIR)/model.log)

sim: sim-model $(MAIN_BENCH)
	@$(call run_all,$(MAIN_BENCH),$(SIM_DIR)/main.runs)

sim-ncand4: $(NCAND4_BENCH)
	@$(call run_all,$(NCAND4_BENCH),$(NCAND4_DIR)/runs)

RUN ?= workload

# one run, on the RTL or on a copy patched with SIM_PATCH
SIM_PATCH ?=
SIM_PATCHED := $(if $(SIM_PATCH),$(shell sed -n 's|^+++ b/||p' $(SIM_PATCH)))
PATCH_DIR := $(SIM_DIR)/$(basename $(notdir $(SIM_PATCH)))
RUN_BENCH := $(if $(SIM_PATCH),$(PATCH_DIR)/obj/Vbulbul_hr_tb,$(MAIN_BENCH))
RUN_LOG_DIR := $(if $(SIM_PATCH),$(PATCH_DIR)/runs,$(SIM_DIR)/main.runs)

ifneq ($(SIM_PATCH),)
PATCHED_RTL := $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(SIM_PATCHED)),$(PATCH_DIR)/$(notdir $(file)),$(file)))

$(PATCH_DIR)/$(notdir $(SIM_PATCHED)): $(SIM_PATCHED) $(SIM_PATCH)
	mkdir -p $(@D)
	patch -s -o - $(SIM_PATCHED) $(SIM_PATCH) > $@

$(RUN_BENCH): $(PATCHED_RTL) $(SIM_BENCH) $(GATE_MODEL) design.json tools/sim.mk
	rm -rf $(@D)
	mkdir -p $(PATCH_DIR)
	$(SIM) verilate $(VERILATE_OPTIONS) --top-module bulbul_hr_tb -Mdir $(@D) \
		$(SRAM_MODELS) $(GATE_MODEL) $(PATCHED_RTL) $(SIM_BENCH) > $(PATCH_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(PATCH_DIR)/build.log; exit 1; }
endif

sim-run: $(RUN_BENCH)
	mkdir -p $(RUN_LOG_DIR)
	$(RUN_BENCH) +test=$(RUN) +period_ns=$(SIM_PERIOD_NS) > $(RUN_LOG_DIR)/$(RUN).log 2>&1; \
		grep -v '^- ' $(RUN_LOG_DIR)/$(RUN).log | tail -n 40
	@$(call bench_verdict,$(RUN_LOG_DIR)/$(RUN).log)

# four-state run of one bench run, straight from the sources
sim-4state: $(GATE_MODEL)
	mkdir -p $(SIM_DIR)/four_state
	$(SIM) sim --timescale 1ns/1ps -DFUNCTIONAL --top bulbul_hr_tb $(SRAM_MODELS) $(GATE_MODEL) $(RTL_FILES) $(SIM_BENCH) \
		+test=$(RUN) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/four_state/$(RUN).log 2>&1; \
		grep -v '^- ' $(SIM_DIR)/four_state/$(RUN).log | tail -n 40
	@$(call bench_verdict,$(SIM_DIR)/four_state/$(RUN).log)

# the refill unit's own bench, on the RTL or on a copy patched with REFILL_PATCH
REFILL_RUNS := steady behind framing reset
REFILL_SEED ?= 1
REFILL_PATCH ?=
REFILL_DIR := $(SIM_DIR)/refill/$(if $(REFILL_PATCH),$(basename $(notdir $(REFILL_PATCH))),rtl)
REFILL_RTL := $(if $(REFILL_PATCH),$(REFILL_DIR)/hr_refill.sv,rtl/hr_refill.sv)
REFILL_BENCH := $(REFILL_DIR)/obj/Vhr_refill_tb

ifneq ($(REFILL_PATCH),)
$(REFILL_DIR)/hr_refill.sv: rtl/hr_refill.sv $(REFILL_PATCH)
	mkdir -p $(@D)
	patch -s -o - rtl/hr_refill.sv $(REFILL_PATCH) > $@
endif

$(REFILL_BENCH): rtl/hr_pkg.sv $(REFILL_RTL) tb/hr_refill_tb.sv tools/sim.mk
	rm -rf $(@D)
	mkdir -p $(REFILL_DIR)
	$(SIM) verilate $(VERILATE_OPTIONS) --top-module hr_refill_tb -Mdir $(@D) rtl/hr_pkg.sv $(REFILL_RTL) tb/hr_refill_tb.sv \
		> $(REFILL_DIR)/build.log 2>&1 || { tail -n 30 $(REFILL_DIR)/build.log; exit 1; }

sim-refill: $(REFILL_BENCH)
	@mkdir -p $(REFILL_DIR)/runs; \
	for run in $(REFILL_RUNS); do \
		$(REFILL_BENCH) +test=$$run +seed=$(REFILL_SEED) +period_ns=$(SIM_PERIOD_NS) > $(REFILL_DIR)/runs/$$run.log 2>&1; \
		grep '^refill ' $(REFILL_DIR)/runs/$$run.log || true; \
		if ! { $(call bench_verdict,$(REFILL_DIR)/runs/$$run.log); }; then \
			grep -E '^(ERROR|BENCH)' $(REFILL_DIR)/runs/$$run.log | head -n 12; \
			echo "refill $$run FAIL"; exit 1; \
		fi; \
	done; \
	echo "refill: $(words $(REFILL_RUNS)) runs pass"
