.PHONY: eco-src

# final revision sources: a copy of the frozen RTL, model and testbench with eco/*.patch applied
FINAL_SRC ?= build/bulbul_hr_final/src
ECO_PATCHES := eco/rtl.patch $(filter-out eco/rtl.patch,$(sort $(wildcard eco/*.patch)))
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
ECO_STAMP := $(FINAL_SRC)/patched.sha256

FINAL_RTL_FILES := $(FINAL_SRC)/rtl/hr_pkg.sv \
	$(filter-out $(FINAL_SRC)/rtl/hr_pkg.sv,$(addprefix $(FINAL_SRC)/,$(sort $(wildcard rtl/*.sv))))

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
