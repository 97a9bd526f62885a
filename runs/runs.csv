run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC,cell area (um2),cells,record
tile-v1-hier,bru_tile,global placement,81.8,0,-8.9,n/a,n/a,6416 (before scan),46711,2026-12-25-tile-placement.rst
tile-v2-flat,bru_tile,global placement,68.5,0,-9.6,n/a,n/a,5156 (before scan),36362,2026-12-25-tile-placement.rst
top-synth-1,trona_bru,synthesis,n/a,n/a,n/a,n/a,n/a,49443 (with SRAMs),107239,2026-12-25-top-synthesis.rst
top-synth-2,trona_bru,synthesis,n/a,n/a,n/a,n/a,n/a,47800 (with SRAMs),93699,2026-12-25-top-synthesis.rst
