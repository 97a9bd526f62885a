run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC,cell area (um2),cells,record
tile-v1-hier,bru_tile,global placement,81.8,0,-8.9,n/a,n/a,6416 (before scan),46711,2026-12-25-tile-placement.rst
tile-v2-flat,bru_tile,global placement,68.5,0,-9.6,n/a,n/a,5156 (before scan),36362,2026-12-25-tile-placement.rst
top-synth-1,trona_bru,synthesis,n/a,n/a,n/a,n/a,n/a,49443 (with SRAMs),107239,2026-12-25-top-synthesis.rst
top-synth-2,trona_bru,synthesis,n/a,n/a,n/a,n/a,n/a,47800 (with SRAMs),93699,2026-12-25-top-synthesis.rst
tile-cts-a,bru_tile,clock tree,-59.9,-388.5,not closed,n/a,n/a,not counted,not counted,2026-12-26-tile-clock-tree.rst
tile-cts-b,bru_tile,clock tree,-75.9,-2194.8,not closed,n/a,n/a,not counted,not counted,2026-12-26-tile-clock-tree.rst
tile-cts-c,bru_tile,clock tree,0.0,0,closed (7840 hold buffers),n/a,n/a,not counted,not counted,2026-12-26-tile-clock-tree.rst
tile-cts-d,bru_tile,clock tree,0.0,0,closed (2859 hold buffers),n/a,n/a,not counted,not counted,2026-12-26-tile-clock-tree.rst
tile-route-1,bru_tile,global route,0.0,0,closed (3432 hold buffers),0,n/a,6434,43099,2026-12-26-tile-clock-tree.rst
top-place-1,trona_bru,global placement,n/a (tile views from placement),n/a,n/a,n/a,n/a,12908 (logic),95457,2026-12-26-top-placement.rst
top-cts-1,trona_bru,clock tree,-212.1,-6643.1,-445.2 before repair,n/a,n/a,not counted,not counted,2026-12-26-top-placement.rst
top-synth-4,trona_bru,synthesis,n/a,n/a,n/a,n/a,n/a,not counted,73793,2026-12-26-top-area.rst
top-grt-1,trona_bru,global route (stopped in its overflow iterations),-212.1 before the route,n/a,-411.4 before the route,32263 after 10 extra iterations,n/a,not counted,not counted,2026-12-26-top-placement.rst
tile-route-2,bru_tile,GDS and sign-off,7.1 (sign-off),0,-32.7 in shift (sign-off),0,0 (router and sign-off drc),6429,42951,2026-12-26-tile-route.rst
top-place-2,trona_bru,global placement,n/a,n/a,n/a,n/a,n/a,11759 (logic),83196,2026-12-26-top-second-pass.rst
top-cts-2,trona_bru,clock tree,-806.9 (flow) / -353.1 (clock wires on M5),-824452.3 (flow),+7.8 (5850 hold buffers),n/a,n/a,not counted,not counted,2026-12-26-top-second-pass.rst
top-grt-2,trona_bru,global route (overflow iterations),-806.9 before the route,n/a,+7.8 before the route,17556 after 5; 24 after 20 extra iterations (stopped),n/a,not counted,not counted,2026-12-26-top-second-pass.rst
top-place-3,trona_bru,global placement,-205.3 (ideal clocks),-140610.1,-136.3 (ideal clocks),n/a,n/a,not counted,108837,2026-12-26-top-second-pass.rst
top-cts-3,trona_bru,clock tree,-701.5 (flow),-779287.1 (flow),-49.2 (4615 hold buffers),n/a,n/a,12985 (logic),93397,2026-12-26-top-second-pass.rst
top-grt-3,trona_bru,global route,-701.5 before the route,n/a,-49.2 before the route,0 after 10 extra iterations,n/a,not counted,not counted,2026-12-26-top-second-pass.rst
tile-route-3,bru_tile,GDS and sign-off,-19.8 (sign-off),-57.6,met (sign-off),0,0 (router and sign-off drc),6350,42690,2026-12-26-tile-route.rst
tile-eco-1,bru_tile,ECO round on the routed database,-39.4 (sign-off),n/a,met (sign-off),0,0 (router),not counted,not counted,2026-12-26-tile-route.rst
tile-eco-2,bru_tile,second ECO round and sign-off,-48.5 (sign-off),-198.2,+7.3 (sign-off),0,0 (router and sign-off drc),6378,42962,2026-12-26-tile-route.rst
top-route-3,trona_bru,detailed route (stopped at 70% of the first pass),-701.5 before the route,n/a,-49.2 before the route,0,16248 at 70% of the first pass,not counted,not counted,2026-12-26-third-pass.rst
tile-eco-A,bru_tile,targeted ECO round and timing groups of sign-off,+49.2 (sign-off),0,+7.2 (sign-off),0,0 (router),not counted,not counted,2026-12-26-third-pass.rst
tile-eco-B,bru_tile,targeted ECO round and whole sign-off (SIGNOFF PASS),+14.7 (sign-off),0,+6.9 (sign-off),0,0 (router and sign-off drc),6380,42965,2026-12-26-third-pass.rst
top-place-4,trona_bru,global placement,-101.1 (ideal clocks; timed afterwards with the fixed constraints),-60360.6,-133.2 (ideal clocks; before hold repair),n/a,n/a,not counted,73611 at synthesis,2026-12-26-top-route.rst
top-cts-4,trona_bru,clock tree,-304.2 (fresh session with the fixed constraints),-123389.2,-92.7 (fresh session),n/a,n/a,not counted,not counted,2026-12-26-third-pass.rst
top-grt-4,trona_bru,repair before the global route (stopped),-126.5 during repair,about -33500,n/a,n/a,n/a,not counted,not counted,2026-12-26-third-pass.rst
top-grt-5,trona_bru,global route,-97.3 (flow),-5141.5,+4.1 (flow),0,n/a,12952.9 (logic),92249,2026-12-26-third-pass.rst
top-route-4,trona_bru,detailed route (third pass running at the end of the session),-97.3 before the route,-5141.5,+4.1 before the route,0,27819 after the first pass; 3159 after the second,12952.9 (logic),92249,2026-12-26-third-pass.rst
top-route-5,trona_bru,GDS and whole sign-off (SIGNOFF FAIL),-636.5 (sign-off; registers -275.9),-81930 (SS func),-95.9 in func at FF; -576.9 in shift (sign-off),0,0 (router; sign-off drc on 437 sampled windows),12953,92249,2026-12-26-top-route.rst
top-place-5,trona_bru,global placement,-15.8 (ideal clocks; fixed constraints),-318.3,-133.2 (ideal clocks; before hold repair),n/a,n/a,not counted,73731 at synthesis; 81811 placed (taps aside),2026-12-27-decomposer-port.rst
tile-feed,bru_tile,second ECO round and whole sign-off (SIGNOFF PASS),+14.7 (sign-off),0,+6.9 (sign-off),0,0 (router and sign-off drc),6379.77,42966,2026-12-27-views-grid-eco.rst
top-place-6,trona_bru,global placement (new grid),-26.6 (flow's place check; ideal clocks),-46.7,-73.6 (ideal clocks; before hold repair),n/a,n/a,not counted,73731 at synthesis,2026-12-27-views-grid-eco.rst
top-cts-6,trona_bru,clock tree,-11.5 (after repair),-11.5,-57.1 (SRAM address hold),n/a,n/a,not counted,not counted,2026-12-27-views-grid-eco.rst
top-grt-6,trona_bru,global route,-10.7 (flow),-55.4,-1.9 (flow),0 after 19 extra iterations,n/a,not counted,not counted,2026-12-27-views-grid-eco.rst
top-eco-1,trona_bru,ECO round on the routed top (stopped in its incremental global route),-12.7 (session's own; flow mode; changed nets unextracted),-35.1,-58.1 (session's own),n/a,n/a,not counted,not counted,2026-12-27-views-grid-eco.rst
top-merge-1,trona_bru,GDS merged again with the tile of run tile-feed; sign-off lvs and timing groups,-636.5 (sign-off; rst_n bound),-81930 (SS func),-95.9 at FF on 1620 endpoints; -62.6 in shift (sign-off),n/a,n/a,not counted,not counted,2026-12-27-views-grid-eco.rst
clock-base,trona_bru,clock tree without repair (estimate at SS),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-27-clock-insertion.rst
clock-s150,trona_bru,clock tree without repair (estimate at SS),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-27-clock-insertion.rst
clock-w78,trona_bru,clock tree without repair (estimate at SS),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-27-clock-insertion.rst
clock-w78r,trona_bru,clock tree without repair (estimate at SS),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-27-clock-insertion.rst
clock-east,trona_bru,clock tree without repair (estimate at SS),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-27-clock-insertion.rst
clock-east2,trona_bru,clock tree without repair (estimate at SS),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-27-clock-insertion.rst
clock-east3,trona_bru,clock tree without repair (estimate at SS),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-27-clock-insertion.rst
clock-spread-base,trona_bru,clock tree without repair (estimate at SS),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-27-clock-spread.rst
clock-split80,trona_bru,clock tree without repair (estimate at SS),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-27-clock-spread.rst
clock-reparent,trona_bru,clock tree without repair (estimate at SS),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-27-clock-spread.rst
clock-relocate,trona_bru,clock tree without repair (estimate at SS),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-27-clock-spread.rst
noise-1,model,noise study (defaults; NAND error 0.21 by the 1/16 rule),n/a,n/a,n/a,n/a,n/a,n/a,n/a,2026-12-27-noise-study.rst
noise-2,model,noise study (seed 2027; NAND error 0.13),n/a,n/a,n/a,n/a,n/a,n/a,n/a,2026-12-27-noise-study.rst
top-sdc-1,trona_bru,sign-off timing on the routed top of run top-route-5 (scan_in[0] as a false path in func; crossings check failed),-275.9 (sign-off; rst_n +609.1),n/a,-95.9 at FF on 1620 endpoints,n/a,n/a,not counted,not counted,design review D11
top-sdc-2,trona_bru,sign-off timing on the routed top of run top-route-5 (resets bounded from the pin; scan_in[0] on the register clock),-275.9 (sign-off; 1218 endpoints; FF +105.0),n/a,-95.9 at FF on 1620 endpoints; -62.6 at SS,n/a,n/a,not counted,not counted,design review D11
top-route-6,trona_bru,GDS and whole sign-off (SIGNOFF FAIL; size failed only on its stale pending row),-350.2 (sign-off; 1414 endpoints),n/a,-158.6 at FF on 1616 endpoints; -124.3 at SS (sign-off),0 (from top-grt-6),0 (router),not counted,not counted,2026-12-27-top-route-6.rst
top-grt-7,trona_bru,global route with repair on its own parasitics (stopped in hold repair),n/a,n/a,-125.7 (session's own; unmoved after 650 iterations),0,n/a,not counted,not counted,2026-12-27-top-route-6.rst
tile-feed-2,bru_tile,whole sign-off again on the current RTL (SIGNOFF PASS; 27 groups),+14.7 (sign-off),0,+6.9 (sign-off),0,0,6379.8,36362,2026-12-27-top-route-6.rst
ci-13,project,make test from a clean clone with an empty HOME (pass; 1009 s with other runs starting during it),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
top-grt-8a,trona_bru,route stage's repair alone on the global route of top-grt-6 (slew then setup on the worst endpoint; stopped in hold repair),-22.4 (global route parasitics; 528 endpoints),n/a,n/a,n/a,n/a,not counted,not counted,2026-12-27-route-repair.rst
top-grt-8b,trona_bru,route stage's repair alone on the global route of top-grt-6 (every setup endpoint; hold; stopped by congestion after hold),-22.4 (global route parasitics),-2459.5,-92.6 (global route parasitics; -1642.3 total),congestion (not measured),n/a,not counted,not counted,2026-12-27-route-repair.rst
top-grt-8c,trona_bru,as top-grt-8b with congestion let through after hold (stopped by congestion after the second slew pass),-22.4 (global route parasitics),-2459.5,-92.6 (global route parasitics),congestion (not measured),n/a,not counted,not counted,2026-12-27-route-repair.rst
top-eco-2,trona_bru,clock part of the ECO round on the routed top of top-route-6 with incremental global route (768 nets; stopped in the global route),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-27-route-repair.rst
drt-probe-1,bru_tile,detailed router on the routed tile in a fresh session with 20 nets cleared (24 min at 4 threads),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-27-route-repair.rst
drt-probe-2,bru_tile,detailed route then a clock leaf split and a second detailed route in the same session (23 min for the second),n/a,n/a,n/a,n/a,0,not counted,not counted,2026-12-27-route-repair.rst
top-cts-7,trona_bru,tree stage with far clock buffers moved (placement of top-place-6),n/a,n/a,-36.8 (placement parasitics; after the tree stage's repair),n/a,n/a,not counted,not counted,2026-12-27-clock-spread.rst
top-eco-3,trona_bru,ECO round on the routed top of top-route-6 with the detailed router alone (768 nets; stopped by DRT-1231 after 85 min at 80% of the first pass),n/a,n/a,n/a,n/a,4149 (router; first pass unfinished),not counted,not counted,2026-12-27-route-repair.rst
top-grt-9,trona_bru,global route of the next top with the repair in its session and a whole route at the end (tree of top-cts-7),-116.1 (global route parasitics),-7782.6,-38.3 (global route parasitics),0,n/a,not counted,not counted,2026-12-27-route-repair.rst
top-signoff-7,trona_bru,second whole sign-off of the layout of top-route-6 at commit f0e5b67 (SIGNOFF FAIL; 24 groups pass; levels failed only on its stale pending row),-350.2 (sign-off),n/a,-158.6 at FF (sign-off),0 (from top-grt-6),0 (router),not counted,not counted,2026-12-27-top-route-6.rst
top-grt-10,trona_bru,repair pass after the whole route on the written global route of top-grt-9 (incremental routes only; 17 min at 4 threads),-6.0 (global route parasitics),-19.9,-26.2 (global route parasitics; key staging),0 (no congestion message),n/a,not counted,not counted,2026-12-27-top-route-7.rst
top-place-7,trona_bru,floorplan and global placement with M5 straps every 5.4 um and the SRAM grid's halo at 0.5 um (synthesis of top-place-6),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-27-top-route-7.rst
top-cts-8,trona_bru,tree stage on the placement of top-place-7 (as top-cts-7),-8.2 (placement parasitics; start of the route stage),-12.5,-30.8 (placement parasitics; start of the route stage),n/a,n/a,not counted,not counted,2026-12-27-top-route-7.rst
top-route-7,trona_bru,detailed route fill final report and GDS of top-grt-10 (12 threads; router 3 h 12 min; 37.3 GB at most),-79.8 (sign-off),-4976 (sign-off; SS func),-38.3 at FF on 150 endpoints (sign-off; key staging only),0 (from top-grt-10),0 (router),not counted,not counted,2026-12-27-top-route-7.rst
top-signoff-8,trona_bru,whole sign-off of the layout of top-route-7 at commit e716e43 (SIGNOFF FAIL; 24 groups pass with drc lvs size and levels; ir failed only on its stale pending row),-79.8 (sign-off),-4976,-38.3 at FF (sign-off),0,0 (router),not counted,not counted,2026-12-27-top-route-7.rst
ci-14,project,make test from a clean clone with an empty HOME at commit 375895e (pass; 901 s),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
ci-15,project,make test from a clean clone with an empty HOME at commit 092df15 (pass; 1331 s while the top's sign-off ran),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
top-grt-11,trona_bru,global route of the next top with the denser grid (tree of top-cts-8; repair passes and the last pass after the whole route; 4 h 51 min at 3 threads),-19.7 (global route parasitics),-21.5,-71.0 (global route parasitics; key staging),0 (no congestion message),n/a,not counted,not counted,2026-12-27-top-route-7.rst
top-cts-9,trona_bru,tree stage on the placement of top-place-7 with clock gates copied for each 16 registers (2 threads),+0.05 (placement parasitics),n/a,-0.03,n/a,n/a,not counted,not counted,2026-12-28-key-port-tree.rst
top-cts-10,trona_bru,tree stage as top-cts-9 with each copy's registers within 60 um (port registers 697.4 to 800.8 ps at SS),+0.002 (placement parasitics),n/a,-40.7 (key staging),n/a,n/a,not counted,not counted,2026-12-28-key-port-tree.rst
top-cts-11,trona_bru,tree stage as top-cts-10 with each port's gates behind a root buffer (dropped; gate clock slew 89.3 ps),+0.49 (placement parasitics),n/a,-29.7,n/a,n/a,not counted,not counted,2026-12-28-key-port-tree.rst
top-cts-12,trona_bru,tree stage as top-cts-10 with the port balance in three passes (stopped in timing repair),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-28-key-port-tree.rst
top-cts-13,trona_bru,tree stage as top-cts-10 with the port balance in two passes (port registers 750.3 to 778.3 ps at SS),+0.21 (placement parasitics),n/a,-1.2,n/a,n/a,not counted,not counted,2026-12-28-key-port-tree.rst
ci-16,project,make test from a clean clone with an empty HOME at commit f4c0eeb (pass; 911 s while the route stage of top-grt-12 ran),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
top-views-7,trona_bru,hand-off views of the routed top of top-route-7 (three Liberty corners in sessions of their own; LEF; constraints by mode; 33 min at 2 threads; views check passes),n/a,n/a,n/a,n/a,n/a,n/a,n/a,2026-12-28-top-views-eco.rst
top-eco-4,trona_bru,ECO round on the routed top of top-route-7 with slew and hold repair on sign-off's extraction (stopped in the detailed router's first pass at 37.0 GB; 24 min),-126.0 (estimate; changed nets unextracted),-8428.1,+3.1 (estimate),n/a,n/a,not counted,not counted,2026-12-28-top-views-eco.rst
ci-17,project,make test from a clean clone with an empty HOME at commit c6fe6e9 (pass; 815 s while the route stage of top-grt-12 ran),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
top-grt-12,trona_bru,route stage of the tree of top-cts-13 at a 40% slew margin (stopped in its first slew repair after two hours; 2298 nets repaired),-89.2 (global route parasitics before repair),n/a,-60.8 (before repair),0 (29.2% of all layers),n/a,not counted,not counted,2026-12-28-key-port-tree.rst
ci-18,project,make test from a clean clone with an empty HOME at commit 09b3abd (pass; 736 s while the route stage ran),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
top-grt-13,trona_bru,route stage of the tree of top-cts-13 with the slew repair first on placement parasitics (resumed after its setup pass; hold pass -101.6 to -15.1; whole route then -288.8 setup and -33.2 hold; last passes to -0.9 and +0.1),-0.9 (global route parasitics after the last pass),n/a,+0.1 (global route parasitics after the last pass),0 (29.8% of all layers after the whole route),n/a,not counted,not counted,2026-12-28-top-route-8.rst
ci-19,project,make test from a clean clone with an empty HOME at commit 442218d (pass; 869 s while the route stage ran; later commits change records only),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
ci-20,project,make test from a clean clone with an empty HOME at commit 70b5694 (pass; 1571 s while the detailed route of top-route-8 ran at 12 threads),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
top-route-8,trona_bru,detailed route of top-grt-13 to GDS at 12 threads (4 h 26 min; clean after seven passes),-43.5 (sign-off timing groups only; top-signoff-9),-844,-21.7 at FF (sign-off),0 (global route),0 (router),not counted,102101,2026-12-28-top-route-8.rst
top-signoff-9,trona_bru,sign-off groups parasitics slack clocks electrical on top-route-8 (electrical passes; port skew 68.7 ps at SS; clock slew 84.1 ps on 2 pins at TT),-43.5,-844,-21.7 at FF,n/a,n/a,n/a,n/a,2026-12-28-top-route-8.rst
top-grt-14a,trona_bru,global route only of the last netlist of top-grt-13 with double width and spacing on 989 upper clock nets and clock nets on M4 to M7 (26 clock nets over 15 ps or 60 ps; worst 33.3 ps),-124.6 (global route parasitics without repair),n/a,-16.0,0 (30.2%),n/a,not counted,not counted,2026-12-28-top-route-8.rst
top-grt-14b,trona_bru,global route only of the same netlist with clock nets on M4 to M7 and no rule (56 clock nets over; worst 103.2 ps),-95.9 (global route parasitics without repair),n/a,-71.0,0 (29.8%),n/a,not counted,not counted,2026-12-28-top-route-8.rst
ci-21,project,make test from a clean clone with an empty HOME at commit ef7469d (pass; 1106 s; the later commit changes the design review and one comment),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
top-cts-14,trona_bru,tree stage on the placement of top-place-7 with the port registers balanced toward the clock's mean in three passes that put back worse moves (3 of 1221 over at the tree stage; 5421 hold cells; a first try without the put-back step left 50 over),-52.4 (placement parasitics; u_key_buffer/ready),n/a,+10.0,n/a,n/a,not counted,not counted,2026-12-28-top-route-9.rst
top-grt-15,trona_bru,route stage of top-grt-13 resumed before its whole route with the upper clock rule on 989 clock nets (8 threads; 63 min),-0.1 (global route parasitics),-0.1,+6.0 (global route parasitics),0 (30.1% of all layers),n/a,not counted,not counted,2026-12-28-top-route-9.rst
top-route-9,trona_bru,detailed route of top-grt-15 at 12 threads (stopped after 77 min at 70% of the first pass with 42777 violations; top-route-8 had 19435 at that point),n/a,n/a,n/a,0 (global route),42777 at 70% of the first pass (router),not counted,not counted,2026-12-28-top-route-9.rst
top-signoff-10,trona_bru,whole sign-off of the layout of top-route-8 at commit 9d8a1f2 (SIGNOFF OPEN; 26 groups pass with drc lvs ir power and levels; slack and clocks open; 95 min at 10 cores),-43.5 (sign-off),-844,-21.7 at FF (sign-off),0,0 (router; DRC clean),14200.2,102101,2026-12-28-top-route-9.rst
ci-22,project,make test from a clean clone with an empty HOME at commit c70cc42 (pass; 814 s while the route stage of top-grt-16 ran; later commits change docs and records),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
top-grt-16,trona_bru,route stage of the tree of top-cts-14 as committed (clock rule on 979 nets before the first global route; 3 h 13 min at 3 threads),-24.0 (global route parasitics; u_key_buffer/ready),-87.7,+3.6 (global route parasitics),0 (30.3% of all layers),n/a,not counted,not counted,2026-12-28-top-route-9.rst
top-cts-15,trona_bru,tree stage on the placement of top-place-7 with the port balance going on until none is over (0 of 1221 over after four passes; 5503 hold cells; hold repair ended at -2.0 on u_bank_6 addr_in[7]; 23 min at 2 threads),-7.1 (placement parasitics; u_key_buffer/ready),-7.1,-2.0 (placement parasitics),n/a,n/a,not counted,not counted,2026-12-29-top-cts-15.rst
top-grt-17,trona_bru,route stage of the tree of top-cts-15 as committed (stopped in the hold repair after the whole route at the end of the session),-182.4 after the whole route (global route parasitics),n/a,-173.8 after the whole route; -119.4 when stopped (SRAM write data),0 (30.2% of all layers),n/a,not counted,not counted,2026-12-29-top-cts-15.rst
top-route-10,trona_bru,detailed route of top-grt-16 with the upper clock rule at 12 threads (stopped in the third pass after 4 h 45 min; 59978 violations after the first pass and 10443 after the second; top-route-8 had 32952 and 4294),n/a,n/a,n/a,0 (global route),10443 after the second pass (router),not counted,not counted,2026-12-29-top-cts-15.rst
ci-24,project,make test from a clean clone with an empty HOME at commit 131bbe1 (pass; 964 s while the route stage of top-grt-17 ran; later commits change docs and records),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
ci-25,project,make test from a clean clone with an empty HOME at commit e557dda (pass; 883 s; the machine otherwise idle),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
top-cts-16,trona_bru,tree stage on the placement of top-place-7 with at most two SRAMs a leaf within 20 ps of the mean and registers moved off branch nets (2 moved and 1 buffered; 0 of 1221 port registers over; 5339 hold cells; 16 min at 4 threads),-7.1 (placement parasitics; u_key_buffer/ready),-7.1,+4.3 (placement parasitics; u_bank_12 wd_in[91]),n/a,n/a,not counted,not counted,2026-12-29-sram-clocks.rst
top-grt-18,trona_bru,route stage of the tree of top-cts-16 (4 threads; stopped by GRT-0116 at the end of its first global route),-1.8 at the end of the preparation (placement parasitics),n/a,+9.8 at the end of the preparation (placement parasitics),50 after the first global route (31.5% of all layers; four gcells beside the spine),n/a,not counted,not counted,2026-12-29-sram-clocks.rst
top-grt-19,trona_bru,route stage of the tree of top-cts-16 with the first global route letting congestion through (8 threads; first route 58 min with 50 overflow; stopped by GRT-0116 in the flow's own incremental route after it),-1.8 at the end of the preparation (placement parasitics),n/a,+9.8 at the end of the preparation (placement parasitics),50 after the first global route (31.5% of all layers),n/a,not counted,not counted,2026-12-29-sram-clocks.rst
ci-26,project,make test from a clean clone with an empty HOME at commit e922f97 (pass; 880 s while the route stage of top-grt-20 ran),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
top-grt-20,trona_bru,route stage of the tree of top-cts-16 with every incremental route of the session letting congestion through (8 threads; past the first route and the flow's incremental route; stopped by the end of the session in its first hold pass; log lost with the machine),n/a,n/a,n/a,not kept,n/a,not counted,not counted,2026-12-29-sram-clocks.rst
ci-27,project,make test from a clean clone with an empty HOME at commit b8ece38 (pass; 18 min 16 s while the tile flow and the top placement ran; mutants 27 of 30 and 17 of 20 at the top and 30 of 30 and 18 of 20 in the tile; coverage 100% of lines and 98.2% of branches at the top),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
tile-feed-3,bru_tile,tile rebuilt to its hand-off views from a clean build folder on unchanged RTL and scripts (4 threads; 2 h 35 min; sign-off not run again),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-29-register-port-route-gate.rst
top-synth-5,trona_bru,synthesis of the repaired register port and STEPS (3 min 43 s),n/a,n/a,n/a,n/a,n/a,not counted,73748,2026-12-29-register-port-route-gate.rst
top-place-8,trona_bru,floorplan and global placement of top-synth-5 (8 threads; 28 min; utilization 69.4%),-55.7 (flow's place check; ideal clocks),-625.6,-73.6 (ideal clocks; before hold repair),n/a,n/a,not counted,not counted,2026-12-29-register-port-route-gate.rst
top-cts-17,trona_bru,tree stage on top-place-8 (8 threads; 16 min; 0 of 1221 port registers over; 3 registers moved off branch nets and 2 buffered; 4965 hold cells),-6.8 (placement parasitics; u_key_buffer/ready),n/a,-0.8 (placement parasitics),n/a,n/a,not counted,117097 instances,2026-12-29-register-port-route-gate.rst
top-grt-21,trona_bru,route stage of top-cts-17 with the overflow gate (12 threads; first route 23.5 min; stopped at the end of the session in the hold pass before the whole route),+0.2 after the setup pass (global route parasitics),n/a,-7.5 in the hold pass (u_bank_10 wd_in[59]),0 after the first route's extra iterations (30.0% of all layers),n/a,not counted,not counted,2026-12-29-register-port-route-gate.rst
top-grt-22,trona_bru,route stage of top-cts-17 resumed from the setup pass of top-grt-21 with bounded hold passes and delay cells for the endpoints that the resizer leaves (12 threads; 44 min; whole route and every route after it without -allow_congestion),+0.5 (global route parasitics),0.0,-6.0 on 1 endpoint (u_bank_7 wd_in[100]; global route parasitics),0 after the whole route's 10 extra iterations (29.63% of all layers),n/a,not counted,not counted,2026-12-30-route-stage-hold.rst
top-route-11,trona_bru,detailed route of top-grt-22 in two parts: the first (the router's first pass; 12 threads; 2 h 16 min; peak 36.7 GB) ended with 58178 violations; the second stopped 26 min in with DRT-1231 (a pin without access point); the split was withdrawn,n/a,n/a,n/a,0 (global route),58178 after the first pass (router); second part failed,not counted,not counted,2026-12-30-route-stage-hold.rst
top-route-12,trona_bru,"detailed route of top-grt-22 in one step (flow's own step; 12 threads): pin access 13 min, first pass 58178 violations in 1 h 59 min, second pass 10544 in 2 h 52 min (peak 39.2 GB); stopped 5 min into the third pass at the end of the session, no routed database",n/a,n/a,n/a,0 (global route),10544 after the second pass (router),not counted,not counted,2026-12-30-top-route-12.rst
ci-28,project,make test from a clean clone with an empty HOME at commit 085902f (pass; 18 min 27 s),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
ci-29,project,make test from a clean clone with an empty HOME at commit 8099d5c (pass; 19 min 1 s),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
ci-30,project,make test from a clean clone with an empty HOME at commit 1004792 (pass; 15 min 1 s),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
top-route-13,trona_bru,"detailed route of top-grt-22 in parts (12 threads): first part 58178 violations after one pass (1 h 45 min, peak 37.3 GB); second part without pin access stopped on DRT-1231, then with the wires of 20229 nets that have a pin on a worker boundary removed: 49295 after its first pass (2 h 5 min, peak 38.1 GB); stopped in its second pass at the end of the session, no routed database",n/a,n/a,n/a,0 (global route),49295 after the second part's first pass (router),not counted,not counted,2026-12-31-top-route-13.rst
top-route-14,trona_bru,"detailed route of top-grt-22 in one part with clock_upper_route (double spacing on M4 to M7, double width on M6 and M7; 12 threads): first pass 40240 violations in 1 h 46 min, second 4605 in 2 h 27 min (peak 38.6 GB), third at 80% with 2788 after 58 min; stopped at the end of the session, no routed database",n/a,n/a,n/a,0 (global route),4605 after the second pass (router),not counted,not counted,2026-12-31-top-route-14.rst
ci-32,project,make test from a clean clone with an empty HOME at commit ddd3890 (pass; 21 min 2 s),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
tile-feed-4,bru_tile,tile rebuilt to its hand-off views from an empty build folder on a new machine on unchanged RTL and scripts (make tile-views; 12 threads; 1 h 14 min; sign-off not run again),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-31-route-passes.rst
tile-route-steps-1,bru_tile,detailed route of the tile's global route one pass at a time as the top's whole part now runs it (3 threads beside the tile's flow; clean after 7 passes; 2 h 23 min of processor time against 2 h 40 min for the router's own sequence),n/a,n/a,n/a,0 (global route),0 after 7 passes (router),not counted,not counted,2026-12-31-route-passes.rst
top-synth-6,trona_bru,synthesis of the top on the same RTL (3 threads; 2 min 18 s),n/a,n/a,n/a,n/a,n/a,not counted,not counted,2026-12-31-route-passes.rst
top-place-9,trona_bru,floorplan and global placement of top-synth-6 on the tile of tile-feed-4 (12 threads; 26 min; utilization 69.4%; the same check figures as top-place-8),-55.7 (flow's place check; ideal clocks),-625.6,-73.6 (ideal clocks; before hold repair),n/a,n/a,not counted,not counted,2026-12-31-route-passes.rst
top-cts-18,trona_bru,tree stage on top-place-9 (12 threads; 17 min; 0 of 1221 port registers over after the third balance pass; 3 registers moved off branch nets and 2 buffered),n/a,n/a,-0.8 (placement parasitics; u_key_buffer/staging[4].word[47]),n/a,n/a,not counted,not counted,2026-12-31-route-passes.rst
top-grt-23,trona_bru,route stage of top-cts-18 with the committed flow (12 threads; first route 20 min 44 s; setup pass ended at +0.2 ps; the hold pass on 915 endpoints passed its bound of 500 iterations without ending and sat at -7.5 ps on u_bank_10 wd_in[59] from about its 220th iteration; stopped past its 740th iteration at the end of the session; no 5_1_grt.odb),+0.2 after the setup pass (global route parasitics),n/a,-7.5 in the hold pass (u_bank_10 wd_in[59]),0 after the first route (30.04% of all layers),n/a,not counted,not counted,2026-12-31-route-passes.rst
ci-33,project,make test from a clean clone with an empty HOME at commit 974a06b (pass; 18 min 2 s),n/a,n/a,n/a,n/a,n/a,n/a,n/a,README (Commands)
