# scan chains by location, one clock domain to a chain

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set through [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$inst findITerm $through] getNet]
        if {$net eq "NULL"} { return "" }
    }
}

# flops by domain
set roots {}
set domains {}
foreach inst [$block getInsts] {
    set scan_in_pin [$inst findITerm SCD]
    if {$scan_in_pin eq "NULL"} { continue }
    set clock_net [[$inst findITerm CLK] getNet]
    set name [$clock_net getName]
    if {![dict exists $roots $name]} { dict set roots $name [clock_root $clock_net] }
    dict lappend domains [dict get $roots $name] $inst
}

# serpentine order in horizontal stripes, so that neighbours in a chain are near
proc sorted_by_stripe {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set stripe [expr {int($y / ($::scan_stripe * $::dbu))}]
        set along [expr {$stripe % 2 ? -$x : $x}]
        lappend keyed [list $stripe $along $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap item $keyed { lindex $item 2 }
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# the scan outputs were tied low through buffers, which are removed with their net
proc free_output {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} { return }
    $bterm disconnect
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            foreach input [$inst getITerms] { $input disconnect }
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

proc stitch {chain insts} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $insts {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    free_output "scan_out\[$chain\]"
    [$::block findBTerm "scan_out\[$chain\]"] connect $previous
}

# A chain must not end on the first stage of a synchronizer, which would
# leave a metastable flop driving the scan output.
proc safe_end {insts} {
    set last [expr {[llength $insts] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        if {![string match $::synchronizer_first_stage [[lindex $insts $i] getName]]} { break }
    }
    if {$i < $last} {
        set insts [lreplace [linsert $insts end [lindex $insts $i]] $i $i]
    }
    return $insts
}

# Flops behind one clock gate are chained together. A hop between two
# gates' branches meets their skew without a common leaf, and in the first
# layouts over half the hold buffers padded such hops into SCD (4,333 of the
# base's 7,818). The gates' groups follow each other in the stripe order of
# their centres.
proc sorted_by_gate {insts} {
    set groups {}
    foreach inst $insts {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {name members} $groups {
        set x 0.0
        set y 0.0
        foreach inst $members {
            lassign [$inst getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        set stripe [expr {int($y / ($::scan_stripe * $::dbu))}]
        lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $name]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set ordered {}
    foreach item $keyed {
        lappend ordered {*}[sorted_by_stripe [dict get $groups [lindex $item 2]]]
    }
    return $ordered
}

# the order of flow/settings.tcl: by stripe, or by clock gate
set fabric [sorted_by_$scan_order [dict get $domains clk_fab]]
set pixel [sorted_by_$scan_order [dict get $domains clk_pix]]
foreach root [dict keys $domains] {
    if {$root ni {clk_pix clk_fab}} { error "scan stitch: flops on clock root '$root'" }
}

set pixel_chains [expr {$scan_chains - 1}]
set length [expr {int(ceil([llength $pixel] / double($pixel_chains)))}]
for {set chain 0} {$chain < $pixel_chains} {incr chain} {
    stitch $chain [safe_end [lrange $pixel [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
}
stitch $pixel_chains [safe_end $fabric]

puts [format "scan stitch: %d pixel flops in %d chains of up to %d, %d fabric flops in chain %d" \
    [llength $pixel] $pixel_chains $length [llength $fabric] $pixel_chains]
if {$length > $scan_chain_limit || [llength $fabric] > $scan_chain_limit} {
    puts "scan stitch: a chain is longer than $scan_chain_limit flops"
}
