# Commands of laypnr's own that the layout stages of the final revision use.
# flow/settings.tcl sources this file when FLOW_HOOKS names it (tools.mk,
# final revision only), and each procedure here replaces a default there
# that keeps to OpenROAD's commands.

# Wire estimates that foretell the extraction from the kit's rules. With the
# layer values, even scaled by 1.79 on the global routes, the repairs of the
# placement and clock tree stages sized drivers for about half the load that
# the extraction reads, and the route stage's repair ended worse than it
# began and was taken back (run record "Final revision: estimates from the
# extraction rules").
set estimates_from_rules 1
proc set_estimates {} {
    set_extraction_rules_file $::rcx_rules
}

# Repair buys slack with cell area at ten times laypnr's default price,
# which its repair reports as the setting to take where area counts for
# little, and long late nets on the global routes get a rule that keeps the
# next tracks free where tracks are left.
proc set_repair_prices {} {
    set_opt_config -area_per_period 10 -wide_late_nets 1
}

# Repair on extracted wires, routed and extracted again after each round,
# with the rounds that lose taken back. Slew and capacitance keep 15% in
# hand, for sign-off's slow corner, which reads the wire capacitance 12%
# above the kit's nominal rules.
proc repair_routed {setup_margin hold_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $::rcx_rules] \
        -setup_margin $setup_margin -hold_margin $hold_margin \
        -design_args [list -slew_margin 15 -cap_margin 15] \
        -route_args [list -top_routing_layer Metal5] -rounds 8 -more_rounds -all_gains
}
