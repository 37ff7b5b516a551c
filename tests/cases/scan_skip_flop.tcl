lassign $argv source target

set file [open $source r]
set statements [split [string map [list ";\n" "\x01"] [read $file]] "\x01"]
close $file

proc pins {statement} {
    set found {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $statement] {
        dict set found $pin [string trim $net]
    }
    return $found
}

# scan flops by their output net
set flop_by_output {}
set flops {}
set index 0
foreach statement $statements {
    if {[regexp {^\s*sg13g2_sdfrbpq_\d+\s} $statement]} {
        set connections [pins $statement]
        dict set flop_by_output [dict get $connections Q] $index
        lappend flops $index
    }
    incr index
}

# The first flop fed straight from another takes that flop's own scan input instead, so the chain loses one flop.
foreach index $flops {
    set connections [pins [lindex $statements $index]]
    set scan_data [dict get $connections SCD]
    if {![dict exists $flop_by_output $scan_data]} { continue }
    set skipped [dict get $flop_by_output $scan_data]
    set skipped_connections [pins [lindex $statements $skipped]]
    set statement [lindex $statements $index]
    set from ".SCD($scan_data"
    set start [string first $from $statement]
    set end [string first ")" $statement $start]
    set statement [string replace $statement $start $end ".SCD([dict get $skipped_connections SCD] )"]
    lset statements $index $statement
    regexp {^\s*\S+\s+(\S+)} [lindex $statements $skipped] -> skipped_name
    regexp {^\s*\S+\s+(\S+)} $statement -> name
    puts "scan case: $name now shifts from the input of $skipped_name, which leaves its chain"
    break
}
if {![info exists name]} {
    puts "scan case: no scan flop is fed straight from another"
    exit 1
}

set file [open $target w]
puts -nonewline $file [join $statements ";\n"]
close $file
