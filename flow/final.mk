# The final revision is built from the patched sources of eco/eco.mk by the
# same stage rules, in a make of its own. Its floorplan is read from the
# base's floorplan, and its grid comes from the same power grid script on it.
REVISION ?= base

ifeq ($(REVISION),base)

FINAL_DESIGN := $(DESIGN)_final
FINAL_BUILD_DIR := $(BUILD_DIR)_final
FINAL_FLOORPLAN_DIR := $(FINAL_BUILD_DIR)/floorplan
FINAL_FLOORPLAN := $(FINAL_FLOORPLAN_DIR)/$(DESIGN).odb
FINAL_STAGES := final-scan final-pdn final-place final-cts final-route final-clock_eco final-eco final-finish

# The floorplan stage of the final revision is made here and not again by
# the inner make, which takes it as older than anything that it needs.
final_make = $(MAKE) --no-print-directory REVISION=final BUILD_DIR=$(FINAL_BUILD_DIR) \
	RTL_FILES="$(FINAL_RTL_FILES)" -o $(FINAL_FLOORPLAN)

.PHONY: final-synth final-floorplan $(FINAL_STAGES) final-handoff final-fill-gds final-integration-figures final-checks compare-frozen \
	final-ci final-ci-function final-ci-layout final-ci-early final-signoff final-rows-image final-place-image

final-synth: $(FINAL_RTL_FILES)
	$(final_make) synth

$(FINAL_FLOORPLAN_DIR)/inputs.sha256: final-synth $(FLOORPLAN_DIR)/$(DESIGN).odb FORCE
	@$(call update_stamp,$(FINAL_BUILD_DIR)/synth/$(DESIGN).v $(FLOORPLAN_DIR)/$(DESIGN).def $(FLOORPLAN_DIR)/$(DESIGN).pins \
		$(FLOW_SETTINGS) flow/frozen_floorplan.tcl tools/tools.mk,frozen floorplan)

$(FINAL_FLOORPLAN): $(FINAL_FLOORPLAN_DIR)/inputs.sha256
	BUILD_DIR=$(FINAL_BUILD_DIR) STAGE_DIR=$(FINAL_FLOORPLAN_DIR) FROZEN_FLOORPLAN=$(FLOORPLAN_DIR)/$(DESIGN).def \
		$(pnr_command) flow/frozen_floorplan.tcl 2>&1 | tee $(FINAL_FLOORPLAN_DIR)/floorplan.log

final-floorplan: $(FINAL_FLOORPLAN)

$(FINAL_STAGES): final-%: $(FINAL_FLOORPLAN)
	$(final_make) $*

final-handoff: $(FINAL_FLOORPLAN)
	$(final_make) handoff pins-check

final-fill-gds: $(FINAL_FLOORPLAN)
	$(final_make) fill-gds

# the final revision's figures for the integration notes, from its hand-off views and whole sign-off run
final-integration-figures: $(FINAL_FLOORPLAN)
	$(final_make) FIGURES_FILE=doc/integration_figures_final.inc integration-figures

# picture of the full rows at the east edge of the south leg, where the clock ECO stage makes leaf drivers
# smaller in place (run record "Clock ECO on the final revision's full rows")
final-rows-image: runs/images/final_east_rows.png

runs/images/final_east_rows.png: $(FINAL_BUILD_DIR)/final/$(DESIGN).odb flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_BUILD_DIR)/final/$(DESIGN).def IMAGE_AREA="2920 660 3122 960" IMAGE_FILE=$@ \
		$(OPENROAD) -no_init -no_splash -exit flow/image.tcl 2>&1 | tee $(FINAL_BUILD_DIR)/final/rows_image.log
	$(MAGICK) $@ -colors 32 $@

# picture of release 1.2's placed design (run record "Release 1.2: spare islands")
final-place-image: runs/images/release_1_2_place.png

runs/images/release_1_2_place.png: $(FINAL_BUILD_DIR)/place/$(DESIGN).odb flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_BUILD_DIR)/place/$(DESIGN).def IMAGE_FILE=$@ \
		$(OPENROAD) -no_init -no_splash -exit flow/image.tcl 2>&1 | tee $(FINAL_BUILD_DIR)/place/image.log
	$(MAGICK) $@ -colors 32 $@

# the project's own checks of the final revision on one stage, the routed one after the ECO in CI
FINAL_CI_LAYOUT ?= eco
FINAL_CI_LAYOUT_CHECKS ?= $(CI_LAYOUT_CHECKS)
FINAL_STAGE ?= $(FINAL_CI_LAYOUT)
stage_target = final-$(if $(filter final,$(1)),finish,$(1))

# Release 1.2's routed tree misses the timing plan's register skew and two
# SRAMs' advance (run record "Release 1.2: spare islands"). Its clock tree
# check passes with exactly those items failing, and they stay open.
CLOCK_TREE_MISSES_FINAL := tests/cases/clock_tree_misses_final.txt

# Two inner makes of the final revision at once would race on its stage
# stamps, so each target that starts one waits for the stage that it reads.
final-checks: $(call stage_target,$(FINAL_STAGE)) compare-frozen
	$(final_make) EQUIV_STAGE=$(FINAL_STAGE) SCAN_SHIFT_STAGE=$(FINAL_STAGE) CLOCK_TREE_STAGE=$(FINAL_STAGE) \
		CLOCK_TREE_MISSES=$(CLOCK_TREE_MISSES_FINAL) XCHECK_STAGE=$(FINAL_STAGE) \
		equiv floorplan-check clock-tree-check pins-check xcheck xcheck-netlist scan-shift

# SRAMs and power grid against the base's, on the final revision's layout or on an edited copy of it
FROZEN_STAGE ?= $(FINAL_STAGE)
FROZEN_EDIT ?=
FROZEN_DIR := $(FINAL_BUILD_DIR)/frozen
FROZEN_DEF := $(FINAL_BUILD_DIR)/$(FROZEN_STAGE)/$(DESIGN).def
FROZEN_COMPARED := $(if $(FROZEN_EDIT),$(FROZEN_DIR)/$(basename $(notdir $(FROZEN_EDIT))).def,$(FROZEN_DEF))

compare-frozen: $(FINAL_DIR)/$(DESIGN).odb $(call stage_target,$(FROZEN_STAGE)) scripts/compare_frozen.tcl $(FROZEN_EDIT)
	$(if $(FROZEN_EDIT),mkdir -p $(FROZEN_DIR) && tclsh $(FROZEN_EDIT) $(FROZEN_DEF) $(FROZEN_COMPARED))
	BASE_DEF=$(FINAL_DIR)/$(DESIGN).def REVISION_DEF=$(FROZEN_COMPARED) \
		$(OPENROAD) -no_init -no_splash -exit scripts/compare_frozen.tcl

# sign-off of the final revision, with the base's floorplan and grid as the start of [frozen]
FINAL_SIGNOFF_CONFIG := signoff/$(FINAL_DESIGN).toml
FINAL_SIGNOFF_OUT := $(FINAL_BUILD_DIR)/signoff
final_signoff = signoff run $(FINAL_SIGNOFF_CONFIG) -D build=$(FINAL_BUILD_DIR) -D base=$(BUILD_DIR)

final-ci-function: eco-src
	$(final_signoff) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(FINAL_SIGNOFF_OUT)/function

final-ci-layout: $(call stage_target,$(FINAL_CI_LAYOUT)) $(PDN_DIR)/$(DESIGN).odb
	$(final_signoff) -j $(SIGNOFF_JOBS) -D layout=$(FINAL_CI_LAYOUT) --only $(FINAL_CI_LAYOUT_CHECKS),frozen --out $(FINAL_SIGNOFF_OUT)/layout

final-ci-early: final-place
	$(final_signoff) -j $(SIGNOFF_JOBS) --early $(FINAL_BUILD_DIR)/place/$(DESIGN).def --out $(FINAL_SIGNOFF_OUT)/early

# The frozen comparison in final-checks reads the base's final layout, so
# final-ci waits for it here rather than have its inner makes build it
# beside the outer make's own build of the base.
final-ci: $(call stage_target,$(FINAL_CI_LAYOUT)) $(FINAL_DIR)/$(DESIGN).odb
	$(MAKE) --no-print-directory final-checks
	$(MAKE) --no-print-directory final-ci-layout
	$(MAKE) --no-print-directory final-ci-early

# the whole sign-off run on the final revision's GDS
final-signoff: final-finish $(PDN_DIR)/$(DESIGN).odb
	$(MAKE) --no-print-directory FINAL_STAGE=final final-checks
	$(final_signoff) -D layout=final -j $(WHOLE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(FINAL_SIGNOFF_OUT)/full

# The metal revision is release 1.2's final database changed in metal only by
# the change list, and its netlist is proved against the metal patches'
# RTL. Its views and checks come from its own build folder by the same rules.
METAL_BUILD_DIR := $(BUILD_DIR)_metal
METAL_FINAL_DIR := $(METAL_BUILD_DIR)/final
METAL_SIGNOFF_CONFIG := signoff/$(DESIGN)_metal.toml
METAL_SIGNOFF_OUT := $(METAL_BUILD_DIR)/signoff
metal_make = $(MAKE) --no-print-directory REVISION=metal BUILD_DIR=$(METAL_BUILD_DIR) RTL_FILES="$(METAL_RTL_FILES)" \
	-o $(METAL_FINAL_DIR)/$(DESIGN).odb -o $(METAL_BUILD_DIR)/floorplan/$(DESIGN).odb
metal_signoff = signoff run $(METAL_SIGNOFF_CONFIG) -D build=$(METAL_BUILD_DIR) -D final=$(FINAL_BUILD_DIR)

.PHONY: metal-synth metal-finish metal-gds metal-handoff metal-checks metal-compare-frozen metal-ci metal-ci-layout \
	metal-ci-function metal-signoff

metal-synth: $(METAL_RTL_FILES)
	$(metal_make) synth

metal-finish: final-finish
	$(MAKE) --no-print-directory metal-gds

metal-gds: $(METAL_FINAL_DIR)/$(DESIGN).gds

$(METAL_FINAL_DIR)/$(DESIGN).gds: $(METAL_FINAL_DIR)/$(DESIGN).odb flow/gds.py
	STAGE_DIR=$(METAL_FINAL_DIR) $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(METAL_FINAL_DIR)/gds.log

# SRAMs and power grid against release 1.2's
metal-compare-frozen: metal-finish
	BASE_DEF=$(FINAL_BUILD_DIR)/final/$(DESIGN).def REVISION_DEF=$(METAL_FINAL_DIR)/$(DESIGN).def \
		$(OPENROAD) -no_init -no_splash -exit scripts/compare_frozen.tcl

metal-checks: metal-finish metal-synth metal-compare-frozen
	$(metal_make) EQUIV_STAGE=final CLOCK_TREE_STAGE=final CLOCK_TREE_MISSES=$(CLOCK_TREE_MISSES_FINAL) equiv clock-tree-check

metal-handoff: metal-finish
	mkdir -p $(METAL_BUILD_DIR)/floorplan
	cp $(FINAL_FLOORPLAN_DIR)/$(DESIGN).pins $(METAL_BUILD_DIR)/floorplan/
	$(metal_make) handoff

metal-ci-function: metal-src
	$(metal_signoff) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(METAL_SIGNOFF_OUT)/function

metal-ci-layout: metal-finish metal-synth
	$(metal_signoff) -D layout=final -j $(SIGNOFF_JOBS) --only lock,frozen --out $(METAL_SIGNOFF_OUT)/layout

metal-ci: metal-checks
	$(MAKE) --no-print-directory metal-ci-layout

# the whole sign-off run on the metal revision's GDS
metal-signoff: metal-checks
	$(metal_signoff) -D layout=final -j $(WHOLE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF_OUT)/full

include flow/metal.mk

endif
