# LAYER ADJUSTMENTS
# With the platform's flat 0.25, run tile-route-1 put the guides on M2 and M3 at half their capacity and on M5 and
# M6 at a quarter, and its detailed route took up to an hour a pass. The guides are moved up. At the top, M6 is the
# only layer that runs east and west over the SRAM bands, where run top-grt-2 overflowed, so it keeps nearly all
# of its capacity, as does M7.
set adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.15}
if {$::env(DESIGN_NAME) eq "trona_bru"} {
  set adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.05 M7 0.05}
}
foreach {name adjustment} $adjustments {
  set_global_routing_layer_adjustment $name $adjustment
}
