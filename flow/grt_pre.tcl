# layer reserve
# The platform keeps a quarter of every layer in reserve. M6 and M7 lose another 7% to the grid's via stacks and carry
# few signals, so they keep 5 to 10%, M4 and M5 keep 10 to 15%, and M2 keeps 40% for pin access beside the rails.
# At 30% the detailed router's first iteration left 28,000 of its 58,000 violations on M2 (run G).
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10

# clock layers
# With clock nets on M5 to M7, M6 is their only horizontal layer, and run F's layer assignment left 562 tracks of
# overflow there. Clock nets may also use M4.
set_routing_layers -clock M4-M7

# clock nets at default spacing
# Global routing charged every gcell edge crossed by a net with the tree's double-spacing rule about 200 tracks,
# against a capacity of about 24, and never converged. The rule is taken off every net before routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "grt: non-default rule taken off $cleared nets"
