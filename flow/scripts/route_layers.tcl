# LAYER ADJUSTMENTS
# With the platform's flat 0.25, run tile-route-1 put the guides on M2 and M3 at half their capacity and on M5 and
# M6 at a quarter, and its detailed route took up to an hour a pass. The guides are moved up.
set top_level [[[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach {name adjustment} {M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
  if {[[[[ord::get_db] getTech] findLayer $name] getRoutingLevel] > $top_level} continue
  set_global_routing_layer_adjustment $name $adjustment
}
