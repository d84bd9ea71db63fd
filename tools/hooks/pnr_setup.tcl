# ============================================================================
# pnr_setup.tcl    router settings sourced at the start of each stage
# ============================================================================

# The effort is pinned, so that a change of the router's default does not
# change a layout.
set_effort normal

# ----------------------------------------------------------------------------
# Steps that the layout scripts name by what they do
# ----------------------------------------------------------------------------

# The layout scripts keep to OpenROAD's commands. Two steps use the router's
# own commands, and stand here under the project's names, so that a team on
# another router gives these two procedures a body of its own.

# Wire estimates after placement from the extraction rules, in place of
# set_wire_rc's plain values.
proc ::flow_wire_rules {rules} {
  set_extraction_rules_file $rules
}

# Rounds of repair of limits, setup and hold on extracted wires, each routed
# and extracted again, with the router's undo of a round that made timing
# worse.
proc ::flow_repair_extracted {rounds hold_margin limit_margin rules time_limit} {
  repair_routed_timing -rounds $rounds -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
    -route_args [list -droute_time_limit $time_limit]
}
