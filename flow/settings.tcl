set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set stage_dir $::env(STAGE_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros $::env(MACROS)

set_thread_count $::env(PNR_THREADS)

# kit views
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
    lappend slow_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# the revision that the stages build: base, or final with the RTL patch of eco/
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]

proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach macro $::macros {
        read_lef $::kit/sg13g2_sram/lef/$macro.lef
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_stage {stage} {
    read_views
    read_db $::build/$stage/$::design.odb
}

# fast views, for the stages that time both corners
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
    lappend fast_libs $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# a stage's database with the slow and the fast views
proc read_stage_two_corners {stage} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach macro $::macros {
        read_lef $::kit/sg13g2_sram/lef/$macro.lef
    }
    foreach lib [concat $::slow_libs $::fast_libs] {
        read_liberty $lib
    }
    read_db $::build/$stage/$::design.odb
}

# func and shift, each timed at the slow and the fast corner, func current
proc define_scenes {} {
    read_sdc -mode func $::env(FLOW_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    define_scene func_slow -mode func -liberty $::slow_libs
    define_scene func_fast -mode func -liberty $::fast_libs
    define_scene shift_slow -mode shift -liberty $::slow_libs
    define_scene shift_fast -mode shift -liberty $::fast_libs
    set_mode func
}

proc save_stage {} {
    write_db $::stage_dir/$::design.odb
    write_def $::stage_dir/$::design.def
}

# outline, frozen with the RTL
set die_width 3121.92
set die_height 2230.20
set aspect_ratio 1.4
set utilization 0.63
set base_utilization 0.58
set utilization_tolerance 0.02
set final_growth 1.08
set placement_growth 1.08
set core_margin 30.24
set site_width 0.48
set row_height 3.78

# sram arrangement
set line_bank RM_IHPSG13_1P_256x64_c2_bm_bist
set vector_row RM_IHPSG13_1P_256x32_c2_bm_bist
set back_gap 10.0
set macro_halo 10.0
set band_least 100.0
set channel_wires 280
set vector_channel_wires 150
set channel_pitch 0.42
set channel_layers 2
set channel_use 0.6
set bank_channel [expr {$channel_wires * $channel_pitch / ($channel_layers * $channel_use)}]
set vector_channel [expr {$vector_channel_wires * $channel_pitch / ($channel_layers * $channel_use)}]
set mouth_width 112.0

# Wires that cross the top of the south leg in the west gap, the column gap
# and the east gap, counted on the routed design of 39ac42d. The east gap
# includes the core margin, which carries wires but no cells.
set gap_wires {437 406 372}
set gap_pitch 0.48
set gap_layers 2
set gap_use 0.6

# routing
set signal_layers Metal2-Metal5
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopVia1 TopMetal1}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set notch_pin_length 1.0
set notch_pin_clearance 0.6
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# power grid
set rail_width 0.44
set top_strap_width 5.0
set top_strap_pitch 100.0
set macro_strap_width 2.2
set macro_strap_pitch 20.16

# scan
set scan_chains 16
set scan_chain_limit 2000
set scan_stripe 100.0
set synchronizer_first_stage {*stage_1*}

# spare cells of the final revision (flow/spare_sites.tcl), in the order of
# an island's row: inverters, gates, a mux, an xor, a medium buffer and a
# resettable flop, with tie cells of the kit's fanout limit for their inputs.
# A square grid of 140 um leaves no point of the rows farther than 83 um from
# an island 46 um wide, so a grid island may move up to 10 um and still reach
# every cell within 100 um. Rows are sampled every 15 um for the holes that
# SRAMs, channels and blockages leave in the grid.
set spare_cells {inv_a sg13g2_inv_1 inv_b sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1
    or2 sg13g2_or2_1 nor4 sg13g2_nor4_1 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 buf sg13g2_buf_4 flop sg13g2_dfrbp_1}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_pitch 140.0
set spare_reach 10.0
set spare_mouth_reach 15.0
set spare_aim 90.0
set spare_sample 15.0

# placement
set place_density 0.62
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set derate 0.05

# extraction rules of the kit, which the flow's own extraction reads
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Steps that the router can make with commands of its own. These defaults
# keep to OpenROAD's commands: wire estimates from the layer values set by
# set_wire_rc and set_layer_rc, and repair at the router's default prices.
# The file that FLOW_HOOKS names may replace them. It is given for the
# final revision only, so that the base, signed off without it, rebuilds as
# it was.
set estimates_from_rules 0
proc set_estimates {} {
}
proc set_repair_prices {} {
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

# the wire estimates, cells and layers of placement and the clock tree stage
proc set_placement_estimates {} {
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock -layers {Metal4 Metal5}
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_estimates
    set_repair_prices
}

# worst and total slack and count of failing endpoints, by scene and direction
proc report_slack {label} {
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        foreach side {max min} {
            set worst [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
            set failing [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1]
            set total 0.0
            foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
            puts [format "%s: %s %s worst %.3f ns, total %.3f ns, %d failing endpoints" $label $scene \
                [dict get {max setup min hold} $side] [get_property [lindex $worst 0] slack] $total [llength $failing]]
        }
    }
}

# a clock's rising-edge sinks, registers and SRAMs apart, clock gates left out
proc clock_sinks {clock} {
    set block [ord::get_db_block]
    set sinks [dict create registers {} srams {}]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
        if {[$master isBlock]} {
            dict lappend sinks srams $pin
        } elseif {![string match *lgcp* [$master getName]]} {
            dict lappend sinks registers $pin
        }
    }
    return $sinks
}

# Scan chains are stitched by location in stripes. In the final revision,
# whose rows are fuller, the flops behind one clock gate are chained
# together, which halved the hold buffers of its routed layout (run record
# "Final revision: routing on the frozen outline", trial 15).
set scan_order [expr {$revision eq "final" ? "gate" : "stripe"}]

# The route stage repairs on the global routes in the base. In the final
# revision, with estimates from the extraction rules, that repair put some
# 1,200 buffers and 2,700 new sizes into full rows, whose incremental global
# routes then went round them: setup read -16.0 ns after it and -12.8 ns
# once routed and extracted, where the same layout routed without it read
# -0.09 ns (run record "Final revision: estimates from the extraction
# rules"). There the ECO stage's repair on extracted wires is the only one
# after the clock trees.
set route_repair [expr {$revision ne "final"}]

# The route stage stops before detailed routing when setup on the global
# routes misses by more than this. With the layer values and the scale of
# 1.79, setup reads about 0.6 ns worse there than once extracted. With
# estimates from the extraction rules and no repair on the global routes it
# read 0.26 ns worse, and the ECO stage's repair on extracted wires has
# gained 0.3 to 0.8 ns, so the final revision stops at a fifth of the period.
set route_stop_slack [expr {$estimates_from_rules ? -1.29 : -0.645}]

# In release 1.2 the sizes alone took setup on the global routes from
# -1.797 ns at 175 endpoints to one endpoint, whose two cells of drive 1 read
# 3 ns of slew on a net that the incremental route drew out. A repair of
# slew and fanout there added buffers to the full rows and read -12.3 ns
# (run record "Release 1.2: spare islands"), so the final revision lets up to
# five such endpoints through to the ECO stage's limit repair on extracted
# wires, and the base stops at the first.
set route_sizing [expr {$revision eq "final"}]
set route_stop_ends [expr {$revision eq "final" ? 5 : 0}]

# The final revision's rows in the logic band are full, and the legaliser
# took cells from them across an SRAM into a pin channel 160 um away, which
# the repairs had not sized for. Its legalisation in placement and the clock
# tree stage keeps each cell within 40 um of rows, less than an SRAM's height.
set legalize_limit [expr {$revision eq "final" ? {-max_displacement {100 40}} : {}}]

# Clock ECO on the routed design (flow/clock_eco.tcl). The timing plan holds
# each clock's register skew to 0.25 ns and each SRAM's advance on its read
# registers to at least 0.30 ns. The stage aims 0.03 ns inside both, because
# the ECO stage's resizing and rerouting still move the leaf wires a little.
# The delay cells, fastest first, with the delay that each added to a leaf
# of three to eight registers at the slow corner on extracted wires: 0.10 to
# 0.127 ns for sg13g2_buf_4 on both revisions, 0.235 to 0.241 ns for
# sg13g2_dlygate4sd1_1 on the final revision. A leaf is delayed only where
# its latest register has the cell's delay and a margin of 0.05 ns before the
# clock's latest register; the others are reported and left to the check.
# A cell goes only where a row holds room for it within the reach of the
# leaf's driver: in the final revision's full rows, near the east edge of
# the south leg, the legalizer put buffers 210 to 470 um from their drivers
# when the rows had no room, and the lengthened leaf nets made those leaves
# 0.05 to 0.5 ns late. There the driver becomes one of the smaller buffers
# in its own place (run record "Clock ECO on the routed design"), as long as
# the slew at its leaf's clock pins stays within clock_eco_slew at the slow
# corner. Sign-off holds clock pins to 150 ps at the typical corner; a leaf
# of eight registers behind a sg13g2_buf_1 read 0.270 ns at the slow corner
# in the flow and 172.7 ps there, 1.57 times less, and the routed trees'
# slowest clock pins read 0.119 ns (final revision) and 0.135 ns (base). The
# limit of 0.20 ns is about 128 ps at the typical corner (run record "Clock
# ECO on the final revision's full rows"). The stage stops if a leaf that it
# delayed ends over it. In release 1.2 a delay cell's leaf read 0.201 ns
# there, so the final revision takes 0.21 ns, about 134 ps at the typical
# corner and still 16 ps inside sign-off's limit.
set clock_eco_skew 0.22
set clock_eco_advance 0.33
set clock_eco_cells {sg13g2_buf_4 0.10 sg13g2_dlygate4sd1_1 0.23}
set clock_eco_margin 0.05
set clock_eco_reach 20
set clock_eco_slew [expr {$revision eq "final" ? 0.21 : 0.20}]
# In release 1.2 a delay cell sg13g2_dlygate4sd1_1 on a leaf whose eight
# registers lie on both sides of a vector-row SRAM, 205 um round, read 0.414 ns
# of clock slew. In the final revision a leaf over 100 um round takes the
# buffer only.
set clock_eco_span [expr {$revision eq "final" ? 100.0 : Inf}]
set clock_eco_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
# Release 1.2's routed clk_pix tree spreads its registers from 1.44 to
# 2.12 ns. A clock gate of the run buffer stands 400 to 600 um from its
# leaves in the south gap, and a few registers were taken across an SRAM by
# the repairs, so that its latest leaves lie 0.3 to 0.5 ns behind the rest.
# Bringing the early side within reach of them took about 500 delay cells,
# whose leaves broke the clock slew limit, so the final revision's clock ECO
# stage delays no leaf (run record "Release 1.2: spare islands").
set clock_eco_rounds [expr {$revision eq "final" ? 0 : 1}]
