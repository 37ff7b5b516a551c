lassign $argv source target

set file [open $source r]
set text [read $file]
close $file

# Both flops of the pixel reset synchronizer lose their reset pin, which then floats.
set count 0
set edited {}
foreach statement [split [string map [list ";\n" "\x01"] $text] "\x01"] {
    if {[regexp {^\s*sg13g2_sdfrbpq_\d+\s+\\u_pix_reset\.(\S+)} $statement -> name]} {
        if {[regsub {\.RESET_B\([^()]*\)} $statement ".RESET_B()" statement]} {
            puts "xcheck case: u_pix_reset.$name has its reset pin unconnected"
            incr count
        }
    }
    lappend edited $statement
}
if {$count != 2} {
    puts "xcheck case: expected the two flops of u_pix_reset, found $count"
    exit 1
}

set file [open $target w]
puts -nonewline $file [join $edited ";\n"]
close $file
