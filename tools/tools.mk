SYNTH := gatesyn
PNR := laypnr

SYNTH_THREADS := 4
PNR_THREADS := 4

synth_command = $(SYNTH) tools/synth.tcl
pnr_command = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)
