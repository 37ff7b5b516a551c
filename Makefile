SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn place cts route clock_eco eco finish image route-image fill-gds clean handoff FORCE

include tools/tools.mk

DESIGN := bulbul_hr
BUILD_DIR ?= build/$(DESIGN)
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
RTL_FILES ?= rtl/hr_pkg.sv $(filter-out rtl/hr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC ?= constraints/$(DESIGN)_func.sdc
FLOW_SDC ?= $(SYNTH_SDC)
SHIFT_SDC ?= constraints/$(DESIGN)_shift.sdc
OPENROAD ?= openroad
PYTHON_EXE ?= python3
ROUTE_THREADS ?= 4
MAGICK ?= magick
REVISION ?= base

export DESIGN BUILD_DIR MACROS RTL_FILES SYNTH_SDC FLOW_SDC SHIFT_SDC SYNTH_THREADS PNR_THREADS ROUTE_THREADS REVISION FLOW_HOOKS

all: place

# a stage reruns when the content of its inputs or settings changes, whatever their dates
update_stamp = mkdir -p $(@D); \
	{ sha256sum $(1); echo '$(2)'; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(call update_stamp,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk,$(MACROS) $(RTL_FILES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	STAGE_DIR=$(SYNTH_DIR) $(synth_command) 2>&1 | tee $(SYNTH_DIR)/synth.log

# layout stages, each reading the database of the one before
FLOW_SETTINGS := flow/settings.tcl tools/pnr_hooks.tcl

FLOORPLAN_DIR := $(BUILD_DIR)/floorplan
SCAN_DIR := $(BUILD_DIR)/scan
PDN_DIR := $(BUILD_DIR)/pdn
PLACE_DIR := $(BUILD_DIR)/place

floorplan: $(FLOORPLAN_DIR)/$(DESIGN).odb
scan: $(SCAN_DIR)/$(DESIGN).odb
pdn: $(PDN_DIR)/$(DESIGN).odb
place: $(PLACE_DIR)/$(DESIGN).odb

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	@$(call update_stamp,$(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_SETTINGS) flow/floorplan.tcl tools/tools.mk,floorplan)

$(FLOORPLAN_DIR)/$(DESIGN).odb: $(FLOORPLAN_DIR)/inputs.sha256
	STAGE_DIR=$(FLOORPLAN_DIR) $(pnr_command) flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log

$(SCAN_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/$(DESIGN).odb FORCE
	@$(call update_stamp,$(FLOORPLAN_DIR)/$(DESIGN).odb $(FLOW_SETTINGS) flow/scan_swap.tcl tools/tools.mk,scan)

$(SCAN_DIR)/$(DESIGN).odb: $(SCAN_DIR)/inputs.sha256
	STAGE_DIR=$(SCAN_DIR) $(pnr_command) flow/scan_swap.tcl 2>&1 | tee $(SCAN_DIR)/scan_swap.log

$(PDN_DIR)/inputs.sha256: $(SCAN_DIR)/$(DESIGN).odb FORCE
	@$(call update_stamp,$(SCAN_DIR)/$(DESIGN).odb $(FLOW_SETTINGS) flow/pdn.tcl tools/tools.mk,pdn)

$(PDN_DIR)/$(DESIGN).odb: $(PDN_DIR)/inputs.sha256
	STAGE_DIR=$(PDN_DIR) $(pnr_command) flow/pdn.tcl 2>&1 | tee $(PDN_DIR)/pdn.log

$(PLACE_DIR)/inputs.sha256: $(PDN_DIR)/$(DESIGN).odb FORCE
	@$(call update_stamp,$(PDN_DIR)/$(DESIGN).odb $(FLOW_SDC) $(FLOW_SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/spare_sites.tcl flow/spares.tcl tools/tools.mk,place)

$(PLACE_DIR)/$(DESIGN).odb: $(PLACE_DIR)/inputs.sha256
	STAGE_DIR=$(PLACE_DIR) $(pnr_command) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log

# clock trees, routing, the timing ECO and the final layout
CTS_DIR := $(BUILD_DIR)/cts
ROUTE_DIR := $(BUILD_DIR)/route
CLOCK_ECO_DIR := $(BUILD_DIR)/clock_eco
ECO_DIR := $(BUILD_DIR)/eco
FINAL_DIR := $(BUILD_DIR)/final

cts: $(CTS_DIR)/$(DESIGN).odb
route: $(ROUTE_DIR)/$(DESIGN).odb
clock_eco: $(CLOCK_ECO_DIR)/$(DESIGN).odb
eco: $(ECO_DIR)/$(DESIGN).odb
finish: $(FINAL_DIR)/$(DESIGN).gds

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/$(DESIGN).odb FORCE
	@$(call update_stamp,$(PLACE_DIR)/$(DESIGN).odb $(FLOW_SDC) $(SHIFT_SDC) $(FLOW_SETTINGS) flow/cts.tcl tools/tools.mk,cts)

$(CTS_DIR)/$(DESIGN).odb: $(CTS_DIR)/inputs.sha256
	STAGE_DIR=$(CTS_DIR) $(pnr_command) flow/cts.tcl 2>&1 | tee $(CTS_DIR)/cts.log

$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/$(DESIGN).odb FORCE
	@$(call update_stamp,$(CTS_DIR)/$(DESIGN).odb $(FLOW_SDC) $(SHIFT_SDC) $(FLOW_SETTINGS) flow/route.tcl tools/tools.mk,route $(ROUTE_THREADS))

$(ROUTE_DIR)/$(DESIGN).odb: $(ROUTE_DIR)/inputs.sha256
	STAGE_DIR=$(ROUTE_DIR) $(pnr_command) flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log

$(CLOCK_ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/$(DESIGN).odb FORCE
	@$(call update_stamp,$(ROUTE_DIR)/$(DESIGN).odb $(FLOW_SDC) $(FLOW_SETTINGS) flow/clock_eco.tcl tools/tools.mk,clock_eco $(ROUTE_THREADS))

$(CLOCK_ECO_DIR)/$(DESIGN).odb: $(CLOCK_ECO_DIR)/inputs.sha256
	STAGE_DIR=$(CLOCK_ECO_DIR) $(pnr_command) flow/clock_eco.tcl 2>&1 | tee $(CLOCK_ECO_DIR)/clock_eco.log

$(ECO_DIR)/inputs.sha256: $(CLOCK_ECO_DIR)/$(DESIGN).odb FORCE
	@$(call update_stamp,$(CLOCK_ECO_DIR)/$(DESIGN).odb $(FLOW_SDC) $(SHIFT_SDC) $(FLOW_SETTINGS) flow/eco.tcl tools/tools.mk,eco $(ROUTE_THREADS))

$(ECO_DIR)/$(DESIGN).odb: $(ECO_DIR)/inputs.sha256
	STAGE_DIR=$(ECO_DIR) $(pnr_command) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log

$(FINAL_DIR)/inputs.sha256: $(ECO_DIR)/$(DESIGN).odb FORCE
	@$(call update_stamp,$(ECO_DIR)/$(DESIGN).odb $(FLOW_SDC) $(SHIFT_SDC) $(FLOW_SETTINGS) flow/finish.tcl flow/gds.py tools/tools.mk,finish)

$(FINAL_DIR)/$(DESIGN).odb: $(FINAL_DIR)/inputs.sha256
	STAGE_DIR=$(FINAL_DIR) $(pnr_command) flow/finish.tcl 2>&1 | tee $(FINAL_DIR)/finish.log

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).odb
	STAGE_DIR=$(FINAL_DIR) $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(FINAL_DIR)/gds.log

# A filled copy of the GDS, for a chip that takes the block with its fill.
# The signed-off GDS stays without metal fill, since the block alone cannot
# meet the kit's density rules and the chip judges them.
fill-gds: $(FINAL_DIR)/$(DESIGN)_filled.gds

$(FINAL_DIR)/$(DESIGN)_filled.gds: $(FINAL_DIR)/$(DESIGN).gds flow/fill.py
	$(PYTHON_EXE) flow/fill.py $< $(FINAL_DIR)/$(DESIGN).def $@ 2>&1 | tee $(FINAL_DIR)/fill.log

route-image: runs/images/route.png

runs/images/route.png: $(FINAL_DIR)/$(DESIGN).gds flow/gds.py
	mkdir -p $(@D)
	STAGE_DIR=$(FINAL_DIR) $(PYTHON_EXE) flow/gds.py $@
	$(MAGICK) $@ -colors 32 $@

# hand-off views: abstract, parasitics and timing model of each corner, and the final layout, netlist, constraints and pin order
.PHONY: handoff-final handoff-metal handoff-base-eco pin-table pins-check integration-figures

HANDOFF_DIR := $(BUILD_DIR)/handoff
VIEW_CORNERS := slow typical fast
HANDOFF_FILES := $(HANDOFF_DIR)/$(DESIGN).lef \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
	$(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).v \
	$(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc $(HANDOFF_DIR)/$(DESIGN).pins

handoff: $(HANDOFF_FILES)

# the final revision's views, from its own build folder and patched sources by the same rules
handoff-final: final-handoff

# and the metal revision's and the base ECO's
handoff-metal: metal-handoff

handoff-base-eco: base-eco-handoff

# the models are written from constraints without driving cells, which a model would count into every arc
$(HANDOFF_DIR)/view.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(FINAL_DIR)/$(DESIGN).odb $(HANDOFF_DIR)/view.sdc flow/views.tcl
	STAGE_DIR=$(HANDOFF_DIR) VIEW_CORNER=$* VIEW_SDC=$(HANDOFF_DIR)/view.sdc $(pnr_command) flow/views.tcl \
		> $(HANDOFF_DIR)/$*.log 2>&1

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_DIR)/$(DESIGN)_slow.lib ;

# each mode's constraints as the timer reads them on this layout
$(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc &: $(HANDOFF_DIR)/$(DESIGN)_slow.spef $(FLOW_SDC) $(SHIFT_SDC) flow/mode_sdc.tcl
	STAGE_DIR=$(HANDOFF_DIR) $(pnr_command) flow/mode_sdc.tcl > $(HANDOFF_DIR)/sdc.log 2>&1

$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).gds
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(FINAL_DIR)/$(DESIGN).odb
	cp $(FINAL_DIR)/$(DESIGN).v $@

$(HANDOFF_DIR)/$(DESIGN).pins: $(FLOORPLAN_DIR)/$(DESIGN).odb
	cp $(FLOORPLAN_DIR)/$(DESIGN).pins $@

# pin order for the neighbours, committed with its generator
PIN_TABLE := doc/$(DESIGN)_pins
PINS_EDIT ?=

pin-table: $(FLOORPLAN_DIR)/$(DESIGN).odb scripts/pin_table.py
	$(PYTHON_EXE) scripts/pin_table.py $(FLOORPLAN_DIR)/$(DESIGN).pins $(PIN_TABLE)

pins-check: $(FLOORPLAN_DIR)/$(DESIGN).odb scripts/pin_table.py
	mkdir -p $(HANDOFF_DIR)
	$(if $(PINS_EDIT),sed -f $(PINS_EDIT),cat) $(FLOORPLAN_DIR)/$(DESIGN).pins > $(HANDOFF_DIR)/checked.pins
	$(PYTHON_EXE) scripts/pin_table.py --check $(HANDOFF_DIR)/checked.pins $(PIN_TABLE)

# figures of the integration notes, from the hand-off run and the sign-off report of a build folder
FIGURES_REPORT ?= $(SIGNOFF_OUT)/full/report.json
FIGURES_COMMIT ?= $(shell git rev-parse --short HEAD)
FIGURES_RUN ?= hand-off views of $(BUILD_DIR)
FIGURES_FILE ?= doc/integration_figures.inc

integration-figures: $(HANDOFF_FILES) scripts/integration_figures.py
	$(PYTHON_EXE) scripts/integration_figures.py $(BUILD_DIR) $(FIGURES_REPORT) $(FIGURES_COMMIT) "$(FIGURES_RUN)" \
		$(FIGURES_FILE)

# layout picture from the placed DEF
image: runs/images/place.png

runs/images/place.png: $(PLACE_DIR)/$(DESIGN).odb flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACE_DIR)/$(DESIGN).def IMAGE_FILE=$@ \
		$(OPENROAD) -no_init -no_splash -exit flow/image.tcl 2>&1 | tee $(PLACE_DIR)/image.log
	$(MAGICK) $@ -colors 32 $@

clean:
	rm -rf $(BUILD_DIR)

# the stage whose database CI and the equivalence and scan checks judge
CI_LAYOUT ?= final
EQUIV_STAGE ?= $(CI_LAYOUT)
SCAN_SHIFT_STAGE ?= $(CI_LAYOUT)

include tools/equiv.mk
include tools/checks.mk
include tools/sim.mk
include eco/eco.mk

# checks that CI runs on every landing
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := $(BUILD_DIR)/signoff
SIGNOFF_JOBS ?= 8
# The final revision's whole run at eight jobs once ran out of the machine's 47 GB.
WHOLE_SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
CI_CHECKS ?= lock,design,bench,coverage,mutants
# Sign-off's routing check takes about 18 minutes on each routed revision,
# so CI leaves it to the whole sign-off run (make signoff) and takes the
# router's own count of violations, which the route and ECO stages report.
CI_LAYOUT_CHECKS ?= macros,placement,grid,antenna,slack

.PHONY: ci ci-base ci-function ci-layout ci-early floorplan-check power-sources signoff

# Both revisions' flows run side by side with their function checks, and
# each revision's layout checks start as soon as its layout is done. The
# metal revision's ECO stage reads the final revision's finished layout, so
# it follows once the final revision's inner makes are done.
ci:
	$(MAKE) --no-print-directory -j 4 ci-base final-ci ci-function final-ci-function metal-ci-function base-eco-ci-function
	$(MAKE) --no-print-directory -j 2 metal-ci base-eco-ci

ci-base: finish equiv ci-layout floorplan-check clock-tree-check pins-check ci-early xcheck xcheck-netlist sim-refill \
	sim-crossing scan-shift

ci-function:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/function

ci-layout: $(BUILD_DIR)/$(CI_LAYOUT)/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -D layout=$(CI_LAYOUT) -j $(SIGNOFF_JOBS) \
		--only $(CI_LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/layout

ci-early: $(PLACE_DIR)/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) --early $(PLACE_DIR)/$(DESIGN).def --out $(SIGNOFF_OUT)/early

# floorplan and scan targets on the placed layout, or on an edited copy of it
FLOORPLAN_EDIT ?=
FLOORPLAN_RUN := $(BUILD_DIR)/floorplan_check/$(basename $(notdir $(FLOORPLAN_EDIT)))

floorplan-check: $(PLACE_DIR)/$(DESIGN).odb scripts/check_floorplan.tcl $(FLOORPLAN_EDIT)
	$(if $(FLOORPLAN_EDIT),mkdir -p $(FLOORPLAN_RUN) && SOURCE_DEF=$(PLACE_DIR)/$(DESIGN).def EDITED_DEF=$(FLOORPLAN_RUN)/$(DESIGN).def \
		$(OPENROAD) -no_init -no_splash -exit $(FLOORPLAN_EDIT) 2>&1 | tee $(FLOORPLAN_RUN)/edit.log)
	FLOORPLAN_DEF=$(if $(FLOORPLAN_EDIT),$(FLOORPLAN_RUN)/$(DESIGN).def,$(PLACE_DIR)/$(DESIGN).def) \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# clock tree limits of the timing plan, on the stage that CI judges or on an edited copy of one
CLOCK_TREE_STAGE ?= $(CI_LAYOUT)
CLOCK_TREE_EDIT ?=
CLOCK_TREE_RUN := $(BUILD_DIR)/clock_tree/$(if $(CLOCK_TREE_EDIT),$(basename $(notdir $(CLOCK_TREE_EDIT))),$(CLOCK_TREE_STAGE))
CLOCK_TREE_SOURCE := $(BUILD_DIR)/$(CLOCK_TREE_STAGE)/$(DESIGN).def
CLOCK_TREE_SPEF := $(if $(CLOCK_TREE_EDIT),,$(if $(filter eco final,$(CLOCK_TREE_STAGE)),$(BUILD_DIR)/$(CLOCK_TREE_STAGE)/$(DESIGN).spef))

.PHONY: clock-tree-check

clock_tree_run = mkdir -p $(CLOCK_TREE_RUN) && \
	$(if $(CLOCK_TREE_EDIT),SOURCE_DEF=$(CLOCK_TREE_SOURCE) EDITED_DEF=$(CLOCK_TREE_RUN)/$(DESIGN).def \
		$(OPENROAD) -no_init -no_splash -exit $(CLOCK_TREE_EDIT) 2>&1 | tee $(CLOCK_TREE_RUN)/edit.log &&) \
	CLOCK_TREE_DEF=$(if $(CLOCK_TREE_EDIT),$(CLOCK_TREE_RUN)/$(DESIGN).def,$(CLOCK_TREE_SOURCE)) \
		CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) CLOCK_TREE_SDC=$(FLOW_SDC) \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_clock_tree.tcl 2>&1 | tee $(CLOCK_TREE_RUN)/check.log

# A layout whose misses are listed (CLOCK_TREE_MISSES, item names) passes
# only with exactly those items failing, and only if the check ran to its end.
CLOCK_TREE_MISSES ?=

clock-tree-check: $(BUILD_DIR)/$(CLOCK_TREE_STAGE)/$(DESIGN).odb scripts/check_clock_tree.tcl $(CLOCK_TREE_EDIT) $(CLOCK_TREE_MISSES)
ifeq ($(CLOCK_TREE_MISSES),)
	$(clock_tree_run)
else
	$(clock_tree_run) || true
	grep -q '^clock tree: .* failing$$' $(CLOCK_TREE_RUN)/check.log
	grep '^FAIL' $(CLOCK_TREE_RUN)/check.log | awk '{print $$2, $$3}' | sort > $(CLOCK_TREE_RUN)/misses.txt
	diff $(CLOCK_TREE_MISSES) $(CLOCK_TREE_RUN)/misses.txt
	@echo "clock tree: the misses listed in $(CLOCK_TREE_MISSES) and no others"
endif

# The whole sign-off runs of the four layouts, with the project's own checks.
# Each revision's run goes on after a failure of the one before, and the
# recursive make stands on a line of its own, so that make -n runs no sign-off.
signoff: finish equiv floorplan-check clock-tree-check pins-check xcheck xcheck-netlist sim-crossing scan-shift
	rm -f $(SIGNOFF_OUT)/full.failed
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -D layout=final -j $(WHOLE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full \
		|| touch $(SIGNOFF_OUT)/full.failed
	$(MAKE) --no-print-directory base-eco-signoff || touch $(SIGNOFF_OUT)/full.failed
	$(MAKE) --no-print-directory final-signoff || touch $(SIGNOFF_OUT)/full.failed
	$(MAKE) --no-print-directory metal-signoff
	test ! -e $(SIGNOFF_OUT)/full.failed

# sign-off's feed points, from the power grid of the layout
power-sources: $(PDN_DIR)/$(DESIGN).odb scripts/power_sources.tcl
	SOURCES_DEF=$(PDN_DIR)/$(DESIGN).def SOURCES_FILE=signoff/$(DESIGN).power.toml \
		$(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl

# the final revision, which CI takes through its ECO stage
FINAL_CI_LAYOUT ?= eco
include flow/final.mk

ifeq ($(REVISION),base)
include flow/base_eco.mk
endif
