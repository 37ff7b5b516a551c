lassign $argv source target

set input [open $source r]
set output [open $target w]

# The first Metal5 strap of the grid is drawn 0.2 um narrower.
set section ""
set done 0
while {[gets $input line] >= 0} {
    regexp {^(SPECIALNETS|NETS|END \w+)} $line -> section
    if {!$done && $section eq "SPECIALNETS" && [regexp {^(.*(?:ROUTED|NEW) Metal5 )(\d+)( \+ SHAPE STRIPE \( \d+ \d+ \) \( \d+ \d+ \).*)$} $line -> head width tail]} {
        set line "$head[expr {$width - 200}]$tail"
        puts "frozen case: a Metal5 strap of width [expr {$width / 1000.0}] um now [expr {($width - 200) / 1000.0}] um"
        set done 1
    }
    puts $output $line
}
close $input
close $output

if {!$done} {
    puts "frozen case: no Metal5 strap in $source"
    exit 1
}
