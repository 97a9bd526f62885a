include = "signoff/trona_bru.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/results/asap7/trona_bru/base/1_2_yosys.v"
odb = "build/flow/results/asap7/trona_bru/base/6_final.odb"
gds = "build/flow/results/asap7/trona_bru/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trona_bru.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trona_bru.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.v"]

[[macro]]
name = "bru_tile"
lef = "build/views/bru_tile.lef"
gds = "build/views/bru_tile.gds"
lib = { slow = "build/views/bru_tile_slow.lib", fast = "build/views/bru_tile_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow's own scripts swap the flops for scan flops and stitch the chains after placement"

# POWER
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
