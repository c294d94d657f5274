# Routed repair with rerouting and extraction in each round, where the plain ECO rounds left a miss
extract_parasitics -ext_model_file $rules -for_timing
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  repair_routed_timing -rounds 3 -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $rules]
}
