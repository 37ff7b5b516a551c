SYNTH := gatesyn
PNR := laypnr

SYNTH_THREADS := 4
PNR_THREADS := 4

synth_command = $(SYNTH) tools/synth.tcl
pnr_command = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# the router's own commands for the layout stages of the final revision (flow/settings.tcl)
FLOW_HOOKS = $(if $(filter final,$(REVISION)),tools/pnr_hooks.tcl)
