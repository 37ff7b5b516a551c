source [file join [file dirname [info script]] settings.tcl]

read_views
read_db $build/final/$design.odb
read_spef $stage_dir/${design}_slow.spef

# The committed constraints take their port budgets from the mean clock
# arrival through a helper of the sign-off installation. Written back by the
# timer, they name the reference register of this layout instead, so that
# the chip can read them without that helper.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
write_sdc -mode func -digits 4 $stage_dir/${design}_func.sdc
write_sdc -mode shift -digits 4 $stage_dir/${design}_shift.sdc
