# equivalence of the last netlist of the flow against the RTL

EQUIV := eqcheck
EQUIV_STAGE ?= place
EQUIV_DIR := $(abspath $(shell realpath -m $(BUILD_DIR)))/equiv
EQUIV_SOURCE := $(BUILD_DIR)/$(EQUIV_STAGE)/$(DESIGN).odb
EQUIV_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIV_CLOCKS := clk_pix clk_fab
EQUIV_REMOVED_PORTS := scan_out

.PHONY: equiv

equiv: $(EQUIV_DIR)/verdict.txt

$(EQUIV_DIR)/netlist/$(DESIGN).v: $(EQUIV_SOURCE) flow/netlist.tcl
	mkdir -p $(@D)
	STAGE_DIR=$(@D) NETLIST_STAGE=$(EQUIV_STAGE) $(pnr_command) flow/netlist.tcl > $(@D)/netlist.log 2>&1

# the checker refuses inputs in its working folder and paths through a link, so it runs in the real
# folder with its inputs one level below
$(EQUIV_DIR)/verdict.txt: $(EQUIV_DIR)/netlist/$(DESIGN).v $(SYNTH_NETLIST) $(RTL_FILES) tools/equiv.mk tools/remove_ports.py
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/verdict.txt
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
		$(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
		-o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(abspath $(RTL_FILES)) > $(EQUIV_DIR)/ref.log 2>&1
	python3 tools/remove_ports.py $< $(EQUIV_DIR)/in/net.v $(EQUIV_REMOVED_PORTS)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(printf "'%s', " $(EQUIV_CLOCKS) | sed 's/, $$//')]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "log_file: check.log"; \
	  echo "budget_wall_s: 1500"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -n 3 run.log; \
		if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
	grep -h 'Verdict: EQUIVALENT' $(EQUIV_DIR)/run.log > $@

