.PHONY: metal

# ECO on a routed database by a change list, in metal alone unless METAL_CELLS
# is 1, which lets the list place cells on fill cells
METAL_CHANGES ?= eco/metal/changes.txt
METAL_CELLS ?= 0
METAL_START_DIR ?= $(BUILD_DIR)_final/final
METAL_DIR ?= $(BUILD_DIR)_metal/final
METAL_SPLICE_EDIT ?=

METAL_PATCH_DIR := $(METAL_DIR)/patch
METAL_ROUTE_DIR := $(METAL_DIR)/route
METAL_SPLICE_DIR := $(METAL_DIR)/splice
METAL_START_TIMING_DIR := $(METAL_DIR)/start

metal: $(METAL_DIR)/$(DESIGN).odb

# change list applied, wiring of the changed nets removed
$(METAL_PATCH_DIR)/inputs.sha256: $(METAL_START_DIR)/$(DESIGN).odb FORCE
	@$(call update_stamp,$(METAL_START_DIR)/$(DESIGN).odb $(METAL_CHANGES) $(FLOW_SETTINGS) flow/metal_eco.tcl tools/tools.mk,metal eco $(METAL_CELLS))

$(METAL_PATCH_DIR)/$(DESIGN).def: $(METAL_PATCH_DIR)/inputs.sha256
	STAGE_DIR=$(METAL_PATCH_DIR) METAL_START_DIR=$(METAL_START_DIR) METAL_CHANGES=$(METAL_CHANGES) ECO_CELLS=$(METAL_CELLS) \
		$(pnr_command) flow/metal_eco.tcl 2>&1 | tee $(METAL_PATCH_DIR)/metal_eco.log

# changed nets routed in a session of their own, every other net held
$(METAL_ROUTE_DIR)/inputs.sha256: $(METAL_PATCH_DIR)/$(DESIGN).def FORCE
	@$(call update_stamp,$(METAL_PATCH_DIR)/$(DESIGN).def $(METAL_PATCH_DIR)/changed_nets $(FLOW_SETTINGS) \
		flow/metal_route.tcl tools/tools.mk,metal route $(ROUTE_THREADS))

$(METAL_ROUTE_DIR)/$(DESIGN).def: $(METAL_ROUTE_DIR)/inputs.sha256
	STAGE_DIR=$(METAL_ROUTE_DIR) METAL_DIR=$(METAL_DIR) $(pnr_command) flow/metal_route.tcl 2>&1 \
		| tee $(METAL_ROUTE_DIR)/metal_route.log

# Their routes go into the patched DEF, and every other part is compared
# with the start DEF. METAL_SPLICE_EDIT names a sed script that edits a copy
# of the patched DEF first, to see the comparison fail.
METAL_PATCHED := $(if $(METAL_SPLICE_EDIT),$(METAL_SPLICE_DIR)/edited.def,$(METAL_PATCH_DIR)/$(DESIGN).def)

$(METAL_SPLICE_DIR)/inputs.sha256: $(METAL_ROUTE_DIR)/$(DESIGN).def FORCE
	@$(call update_stamp,$(METAL_START_DIR)/$(DESIGN).def $(METAL_PATCH_DIR)/$(DESIGN).def $(METAL_ROUTE_DIR)/$(DESIGN).def \
		$(METAL_PATCH_DIR)/changed_nets $(METAL_PATCH_DIR)/removed_nets $(METAL_PATCH_DIR)/changed_cells flow/splice_def.py \
		$(METAL_SPLICE_EDIT),splice)

$(METAL_SPLICE_DIR)/$(DESIGN).def: $(METAL_SPLICE_DIR)/inputs.sha256
	rm -f $@ $(METAL_SPLICE_DIR)/edited.def
	$(if $(METAL_SPLICE_EDIT),sed -f $(METAL_SPLICE_EDIT) $(METAL_PATCH_DIR)/$(DESIGN).def > $(METAL_PATCHED))
	$(PYTHON_EXE) flow/splice_def.py $(METAL_START_DIR)/$(DESIGN).def $(METAL_PATCHED) $(METAL_ROUTE_DIR)/$(DESIGN).def \
		$(METAL_PATCH_DIR)/changed_nets $(METAL_PATCH_DIR)/removed_nets $@ --cells $(METAL_PATCH_DIR)/changed_cells 2>&1 \
		| tee $(METAL_SPLICE_DIR)/splice.log

# the start timed by the same script, for comparison
$(METAL_START_TIMING_DIR)/inputs.sha256: $(METAL_START_DIR)/$(DESIGN).odb FORCE
	@$(call update_stamp,$(METAL_START_DIR)/$(DESIGN).def $(FLOW_SDC) $(SHIFT_SDC) $(FLOW_SETTINGS) flow/metal_time.tcl \
		tools/tools.mk,metal start)

$(METAL_START_TIMING_DIR)/metal_time.log: $(METAL_START_TIMING_DIR)/inputs.sha256
	STAGE_DIR=$(METAL_START_TIMING_DIR) METAL_TIMED_DEF=$(METAL_START_DIR)/$(DESIGN).def METAL_SAVE=0 \
		$(pnr_command) flow/metal_time.tcl 2>&1 | tee $@.new
	mv $@.new $@

# The stage's DEF is written from the spliced DEF and must equal it, since
# the splice compared that file with the start.
$(METAL_DIR)/inputs.sha256: $(METAL_SPLICE_DIR)/$(DESIGN).def FORCE
	@$(call update_stamp,$(METAL_SPLICE_DIR)/$(DESIGN).def $(FLOW_SDC) $(SHIFT_SDC) $(FLOW_SETTINGS) flow/metal_time.tcl \
		tools/tools.mk,metal)

$(METAL_DIR)/$(DESIGN).odb: $(METAL_DIR)/inputs.sha256 $(METAL_START_TIMING_DIR)/metal_time.log
	STAGE_DIR=$(METAL_DIR) METAL_TIMED_DEF=$(METAL_SPLICE_DIR)/$(DESIGN).def METAL_SAVE=1 \
		$(pnr_command) flow/metal_time.tcl 2>&1 | tee $(METAL_DIR)/metal_time.log
	cmp $(METAL_SPLICE_DIR)/$(DESIGN).def $(METAL_DIR)/$(DESIGN).def
	grep -h -e '^start: ' -e '^metal: ' $(METAL_START_TIMING_DIR)/metal_time.log $(METAL_DIR)/metal_time.log \
		> $(METAL_DIR)/slack.txt
