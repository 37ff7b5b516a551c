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
	final-ci final-ci-function final-ci-layout final-ci-early final-signoff final-rows-image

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

# the project's own checks of the final revision on one stage, the routed one after the ECO in CI
FINAL_CI_LAYOUT ?= eco
FINAL_CI_LAYOUT_CHECKS ?= $(CI_LAYOUT_CHECKS)
FINAL_STAGE ?= $(FINAL_CI_LAYOUT)
stage_target = final-$(if $(filter final,$(1)),finish,$(1))

# Two inner makes of the final revision at once would race on its stage
# stamps, so each target that starts one waits for the stage that it reads.
final-checks: $(call stage_target,$(FINAL_STAGE)) compare-frozen
	$(final_make) EQUIV_STAGE=$(FINAL_STAGE) SCAN_SHIFT_STAGE=$(FINAL_STAGE) CLOCK_TREE_STAGE=$(FINAL_STAGE) \
		XCHECK_STAGE=$(FINAL_STAGE) equiv floorplan-check clock-tree-check pins-check xcheck xcheck-netlist scan-shift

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

endif
