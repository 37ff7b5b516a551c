set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set source_def $::env(SOURCE_DEF)
set edited_def $::env(EDITED_DEF)
set chain_length 16

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $source_def
set block [ord::get_db_block]

# first line bank by name
set banks [lmap inst [$block getInsts] {
    expr {[string match *256x64* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {![llength $banks]} {
    puts "clock tree case: no line bank in $source_def"
    exit 1
}
set sram [$block findInst [lindex [lsort $banks] 0]]
set clock_pin [$sram findITerm A_CLK]
set branch [$clock_pin getNet]
set x [[$clock_pin getBBox] xMin]
set y [[$clock_pin getBBox] yMin]

# The SRAM's clock pin leaves its branch for a chain of small buffers stacked at the pin, so that it clocks late.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set net $branch
for {set index 0} {$index < $chain_length} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master clock_case_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_case_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
}
$clock_pin disconnect
$clock_pin connect $net

write_def $edited_def
puts "clock tree case: [$sram getName] clocked from [$branch getName] through $chain_length buffers"
