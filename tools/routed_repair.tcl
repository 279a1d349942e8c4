# Routed repair for the flow's ECO stages: repairs on extracted wires, routes again, keeps only rounds that gain
repair_routed_timing -rounds 3 -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -extract_args [list -ext_model_file $extraction_rules]
set remaining [finish_route]
if {$remaining != 0} {
  error "routed repair: $remaining router markers remain"
}
