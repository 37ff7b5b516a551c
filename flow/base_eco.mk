# The base ECO is the base's final database with the capture mend of
# eco/capture/changes.txt, made by the change-list stage with cells allowed,
# and proved against the base's RTL with the capture patches. Its views and
# checks come from its own build folder by the base's rules.
BASE_ECO_BUILD_DIR := $(BUILD_DIR)_base_eco
BASE_ECO_FINAL_DIR := $(BASE_ECO_BUILD_DIR)/final
BASE_ECO_CHANGES := eco/capture/changes.txt
BASE_ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_base_eco.toml
BASE_ECO_SIGNOFF_OUT := $(BASE_ECO_BUILD_DIR)/signoff
base_eco_make = $(MAKE) --no-print-directory REVISION=base_eco BUILD_DIR=$(BASE_ECO_BUILD_DIR) \
	RTL_FILES="$(BASE_ECO_RTL_FILES)" -o $(BASE_ECO_FINAL_DIR)/$(DESIGN).odb -o $(BASE_ECO_BUILD_DIR)/floorplan/$(DESIGN).odb
base_eco_signoff = signoff run $(BASE_ECO_SIGNOFF_CONFIG) -D build=$(BASE_ECO_BUILD_DIR) -D base=$(BUILD_DIR)

.PHONY: capture-unmended base-eco-image base-eco-synth base-eco-layout base-eco-finish base-eco-compare-frozen base-eco-checks base-eco-handoff \
	base-eco-ci base-eco-ci-function base-eco-ci-layout base-eco-signoff

base-eco-synth: $(BASE_ECO_RTL_FILES)
	$(base_eco_make) synth

base-eco-layout: $(FINAL_DIR)/$(DESIGN).odb
	$(MAKE) --no-print-directory METAL_START_DIR=$(FINAL_DIR) METAL_DIR=$(BASE_ECO_FINAL_DIR) \
		METAL_CHANGES=$(BASE_ECO_CHANGES) METAL_CELLS=1 metal

base-eco-finish: base-eco-layout
	$(MAKE) --no-print-directory $(BASE_ECO_FINAL_DIR)/$(DESIGN).gds

$(BASE_ECO_FINAL_DIR)/$(DESIGN).gds: $(BASE_ECO_FINAL_DIR)/$(DESIGN).odb flow/gds.py
	STAGE_DIR=$(BASE_ECO_FINAL_DIR) $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(BASE_ECO_FINAL_DIR)/gds.log

# SRAMs and power grid against the base's
base-eco-compare-frozen: base-eco-finish
	BASE_DEF=$(FINAL_DIR)/$(DESIGN).def REVISION_DEF=$(BASE_ECO_FINAL_DIR)/$(DESIGN).def \
		$(OPENROAD) -no_init -no_splash -exit scripts/compare_frozen.tcl

base-eco-checks: base-eco-finish base-eco-synth base-eco-compare-frozen
	$(base_eco_make) EQUIV_STAGE=final CLOCK_TREE_STAGE=final equiv clock-tree-check

base-eco-handoff: base-eco-finish
	mkdir -p $(BASE_ECO_BUILD_DIR)/floorplan
	cp $(FLOORPLAN_DIR)/$(DESIGN).pins $(BASE_ECO_BUILD_DIR)/floorplan/
	$(base_eco_make) handoff

base-eco-ci-function: base-eco-src
	$(base_eco_signoff) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(BASE_ECO_SIGNOFF_OUT)/function

base-eco-ci-layout: base-eco-finish base-eco-synth
	$(base_eco_signoff) -D layout=final -j $(SIGNOFF_JOBS) --only lock,frozen --out $(BASE_ECO_SIGNOFF_OUT)/layout

base-eco-ci: base-eco-checks
	$(MAKE) --no-print-directory base-eco-ci-layout

# the whole sign-off run on the base ECO's GDS
base-eco-signoff: base-eco-checks
	$(base_eco_signoff) -D layout=final -j $(WHOLE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BASE_ECO_SIGNOFF_OUT)/full

# picture of the rows round the new gate (run record "Capture mend")
base-eco-image: runs/images/base_eco_gate.png

runs/images/base_eco_gate.png: $(BASE_ECO_FINAL_DIR)/$(DESIGN).odb flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BASE_ECO_FINAL_DIR)/$(DESIGN).def IMAGE_AREA="1040 1785 1100 1830" IMAGE_FILE=$@ \
		$(OPENROAD) -no_init -no_splash -exit flow/image.tcl 2>&1 | tee $(BASE_ECO_FINAL_DIR)/image.log
	$(MAGICK) $@ -colors 32 $@

# The run 'capture' of the base ECO's testbench on the frozen RTL, without the
# mend, where it must fail (run record "Capture mend").
capture-unmended: base-eco-src
	$(MAKE) --no-print-directory sim-run RUN=capture SIM_DIR=$(BASE_ECO_BUILD_DIR)/sim_unmended \
		SIM_BENCH="$(BASE_ECO_SRC)/model/hr_model_pkg.sv $(BASE_ECO_SRC)/tb/bulbul_hr_tb.sv"
