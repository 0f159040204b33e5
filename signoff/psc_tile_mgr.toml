include = "signoff/psc_tile_mgr.limits.toml"
design = "designs/psc_tile_mgr.json"

[files]
synth = "build/psc_tile_mgr/1_synth.v"
odb = "build/psc_tile_mgr/6_final.odb"
gds = "build/psc_tile_mgr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psc_tile_mgr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_tile_mgr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
