source [file join [file dirname [info script]] .. flow settings.tcl]

read_stage $::env(NETLIST_STAGE)

set block [ord::get_db_block]

proc fail {text} {
    puts "scan chains: $text"
    exit 1
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# each chain is walked backwards from its scan output, through buffers and inverters, to its scan input
set members {}
set report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "scan_out\[$chain\] is not connected" }
    set net [$port getNet]
    set length 0
    set inverted 0

    while {1} {
        set inputs {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend inputs [$bterm getName] }
        }
        if {[llength $inputs]} {
            if {$inputs ne [list "scan_in\[$chain\]"]} { fail "chain $chain starts at [join $inputs ,]" }
            break
        }
        set output [driver $net]
        if {$output eq ""} { fail "chain $chain: net [$net getName] has no driver" }
        set inst [$output getInst]
        set master [[$inst getMaster] getName]

        if {[$inst findITerm SCD] ne "NULL"} {
            if {[[$output getMTerm] getName] ne "Q"} { fail "chain $chain leaves [$inst getName] on [[$output getMTerm] getName]" }
            if {[dict exists $members [$inst getName]]} { fail "[$inst getName] is in chains [dict get $members [$inst getName]] and $chain" }
            dict set members [$inst getName] $chain
            incr length
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master -> kind]} {
            if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
            set net [[$inst findITerm A] getNet]
        } else {
            fail "chain $chain passes through [$inst getName] ($master)"
        }
        if {$net eq "NULL"} { fail "chain $chain is open at [$inst getName]" }
    }

    if {$length > $scan_chain_limit} { fail "chain $chain has $length flops, more than $scan_chain_limit" }
    lappend report "$chain $length $inverted"
}

# every scan flop must sit on one chain
set flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr flops }
}
if {$flops != [dict size $members]} { fail "[dict size $members] of $flops scan flops are on the chains" }

set file [open $stage_dir/chains.txt w]
puts $file [join $report \n]
close $file
foreach line $report {
    puts [format "scan chains: chain %2d, %4d flops, inverted %d" {*}$line]
}
puts "scan chains: $flops flops in $scan_chains chains"
