source [file join [file dirname [info script]] settings.tcl]

read_views
read_verilog $build/synth/$design.v
link_design $design

set block [ord::get_db_block]
set base_def $::env(FROZEN_FLOORPLAN)
set base_pins [file rootname $base_def].pins

# The base's floorplan is read without its nets and cells, which belong to
# the base's netlist and would otherwise be laid over this one.
set source [open $base_def r]
set lines [split [read $source] "\n"]
close $source

set kept {}
set components {}
set section ""
set statement {}
set macro_count 0
foreach line $lines {
    if {[regexp {^(COMPONENTS|NETS|SPECIALNETS) \d+ ;} $line -> section]} {
        set statement {}
        continue
    }
    if {$section ne "" && $line eq "END $section"} {
        if {$section eq "COMPONENTS"} {
            lappend kept "COMPONENTS $macro_count ;" {*}$components "END COMPONENTS"
        }
        set section ""
        continue
    }
    if {$section eq ""} {
        lappend kept $line
        continue
    }
    if {$section ne "COMPONENTS"} { continue }

    lappend statement $line
    if {![regexp {;\s*$} $line]} { continue }
    if {[regexp {^\s*-\s+\S+\s+(\S+)} [lindex $statement 0] -> master] && $master in $macros} {
        lappend components {*}$statement
        incr macro_count
    }
    set statement {}
}
if {$section ne ""} { error "frozen floorplan: $base_def ends inside $section" }
if {$macro_count == 0} { error "frozen floorplan: no SRAM in $base_def" }

set floorplan_def $stage_dir/base_floorplan.def
set target [open $floorplan_def w]
puts $target [join $kept "\n"]
close $target

read_def -floorplan_initialize $floorplan_def

# every SRAM and every port must have been taken from the base
set missing {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend missing [$inst getName]
    }
}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
    error "frozen floorplan: not placed from the base: [lrange $missing 0 9]"
}

# The pin order for the neighbours is the base's, and each pin is checked
# against it before the file is copied.
set dbu [$block getDbUnitsPerMicron]
set pin_source [open $base_pins r]
set pin_lines [split [string trimright [read $pin_source]] "\n"]
close $pin_source
foreach line $pin_lines {
    lassign $line name edge layer x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "frozen floorplan: no port $name" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($centre_x - $x) > 0.001 || abs($centre_y - $y) > 0.001} {
        error "frozen floorplan: $name lies at ($centre_x, $centre_y), the base's pin order gives ($x, $y)"
    }
}
if {[llength $pin_lines] != [llength [$block getBTerms]]} {
    error "frozen floorplan: [llength $pin_lines] pins in $base_pins, [llength [$block getBTerms]] ports"
}
file copy -force $base_pins $stage_dir/$design.pins

save_stage

set die [$block getDieArea]
puts [format "frozen floorplan: die %.2f x %.2f um, %d SRAMs, %d pins and %d rows from %s" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $macro_count \
    [llength $pin_lines] [llength [$block getRows]] $base_def]
