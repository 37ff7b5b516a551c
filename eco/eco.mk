.PHONY: eco-src

# final revision sources: a copy of the frozen RTL, model and testbench with eco/*.patch applied
FINAL_SRC ?= build/bulbul_hr_final/src
# The final revision's own patches, by name, so that a patch of the metal revision
# in eco/metal/ never reaches it, then the capture mend that every revision takes.
CAPTURE_PATCHES := eco/capture/rtl.patch $(wildcard eco/capture/tests.patch)
ECO_PATCHES := eco/rtl.patch eco/tests.patch $(CAPTURE_PATCHES)
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
ECO_STAMP := $(FINAL_SRC)/patched.sha256

FINAL_RTL_FILES := $(FINAL_SRC)/rtl/hr_pkg.sv \
	$(filter-out $(FINAL_SRC)/rtl/hr_pkg.sv,$(addprefix $(FINAL_SRC)/,$(sort $(wildcard rtl/*.sv) rtl/tie_cell.sv)))

eco-src: $(ECO_STAMP)

$(FINAL_RTL_FILES): $(ECO_STAMP) ;

$(FINAL_SRC)/inputs.sha256: FORCE
	@$(call update_stamp,$(ECO_BASE_FILES) $(ECO_PATCHES) eco/eco.mk,$(ECO_PATCHES))

# A patch must apply with its context unchanged. A hunk that needs fuzz or is rejected stops the build,
# because it means the frozen sources have moved under the patch.
$(ECO_STAMP): $(FINAL_SRC)/inputs.sha256
	rm -rf $(FINAL_SRC)/rtl $(FINAL_SRC)/model $(FINAL_SRC)/tb
	mkdir -p $(FINAL_SRC)
	cp --parents $(ECO_BASE_FILES) $(FINAL_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(FINAL_SRC) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch \
			|| { echo "$$patch does not apply cleanly to the frozen sources"; exit 1; }; \
	done
	find $(FINAL_SRC)/rtl $(FINAL_SRC)/model $(FINAL_SRC)/tb -type f | sort | xargs sha256sum > $@

# metal revision sources: a copy of the final revision's patched sources with eco/metal/*.patch applied
METAL_SRC ?= build/bulbul_hr_metal/src
METAL_PATCHES := eco/metal/rtl.patch $(filter-out eco/metal/rtl.patch,$(sort $(wildcard eco/metal/*.patch)))
METAL_STAMP := $(METAL_SRC)/patched.sha256
METAL_RTL_FILES := $(patsubst $(FINAL_SRC)/%,$(METAL_SRC)/%,$(FINAL_RTL_FILES))

.PHONY: metal-src

metal-src: $(METAL_STAMP)

$(METAL_RTL_FILES): $(METAL_STAMP) ;

$(METAL_SRC)/inputs.sha256: $(ECO_STAMP) FORCE
	@$(call update_stamp,$(ECO_STAMP) $(METAL_PATCHES) eco/eco.mk,$(METAL_PATCHES))

$(METAL_STAMP): $(METAL_SRC)/inputs.sha256
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb
	mkdir -p $(METAL_SRC)
	cp -r $(FINAL_SRC)/rtl $(FINAL_SRC)/model $(FINAL_SRC)/tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(METAL_SRC) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch \
			|| { echo "$$patch does not apply cleanly to the final revision's sources"; exit 1; }; \
	done
	find $(METAL_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb -type f | sort | xargs sha256sum > $@

# base ECO sources: a copy of the frozen RTL, model and testbench with the capture patches applied
BASE_ECO_SRC ?= build/bulbul_hr_base_eco/src
BASE_ECO_STAMP := $(BASE_ECO_SRC)/patched.sha256
BASE_ECO_RTL_FILES := $(BASE_ECO_SRC)/rtl/hr_pkg.sv \
	$(filter-out $(BASE_ECO_SRC)/rtl/hr_pkg.sv,$(addprefix $(BASE_ECO_SRC)/,$(sort $(wildcard rtl/*.sv))))

.PHONY: base-eco-src

base-eco-src: $(BASE_ECO_STAMP)

$(BASE_ECO_RTL_FILES): $(BASE_ECO_STAMP) ;

$(BASE_ECO_SRC)/inputs.sha256: FORCE
	@$(call update_stamp,$(ECO_BASE_FILES) $(CAPTURE_PATCHES) eco/eco.mk,$(CAPTURE_PATCHES))

$(BASE_ECO_STAMP): $(BASE_ECO_SRC)/inputs.sha256
	rm -rf $(BASE_ECO_SRC)/rtl $(BASE_ECO_SRC)/model $(BASE_ECO_SRC)/tb
	mkdir -p $(BASE_ECO_SRC)
	cp --parents $(ECO_BASE_FILES) $(BASE_ECO_SRC)/
	for patch in $(CAPTURE_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(BASE_ECO_SRC) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch \
			|| { echo "$$patch does not apply cleanly to the frozen sources"; exit 1; }; \
	done
	find $(BASE_ECO_SRC)/rtl $(BASE_ECO_SRC)/model $(BASE_ECO_SRC)/tb -type f | sort | xargs sha256sum > $@
