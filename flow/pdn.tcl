source [file join [file dirname [info script]] settings.tcl]

read_stage scan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with its top straps as the block's supply pins
# Metal5 straps in the logic band left channels that pdngen could not repair
# (PDN-0179), so the rails are fed from TopMetal1 by stacked vias and Metal5
# carries supply only over the srams.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# srams: Metal5 across the upright Metal4 supply pins
define_pdn_grid -name srams -macro -cells $macros -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid srams -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

save_stage
