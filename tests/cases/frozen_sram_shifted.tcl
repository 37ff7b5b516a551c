lassign $argv source target

set input [open $source r]
set output [open $target w]

# The first line bank moves one site east, and the second is mirrored.
set banks 0
while {[gets $input line] >= 0} {
    if {$banks < 2 && [regexp {^(\s*- \S+ RM_IHPSG13_1P_256x64\S* \+ \w+ \( )(\d+) (\d+)( \) )(N|FS)( ;.*)$} $line -> head x y middle orient tail]} {
        if {$banks == 0} {
            set line "$head[expr {$x + 480}] $y$middle$orient$tail"
        } else {
            set line "$head$x $y$middle[dict get {N FS FS N} $orient]$tail"
        }
        regexp {^\s*- (\S+)} $line -> name
        puts "frozen case: $name [expr {$banks == 0 ? {moved 0.48 um east} : {mirrored}}]"
        incr banks
    }
    puts $output $line
}
close $input
close $output

if {$banks < 2} {
    puts "frozen case: fewer than two line banks in $source"
    exit 1
}
