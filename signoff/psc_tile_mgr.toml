include = ["signoff/psc_tile_mgr.limits.toml", "signoff/psc_tile_mgr.sources.toml"]
design = "designs/psc_tile_mgr.json"

[files]
synth = "build/psc_tile_mgr/1_synth.v"
odb = "build/psc_tile_mgr/6_final.odb"
gds = "build/psc_tile_mgr/6_final.gds"

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.15]
output_ns = [-0.04, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["m_axi_*", "scan_in*", "scan_out*"]
input_ns = [0.0, 0.4]
output_ns = [-0.04, 0.4]

[[timing.port]]
name = ["frame_tick", "status_*"]
input_ns = [0.0, 0.44]
output_ns = [-0.04, 0.44]

[[mode]]
name = "func"
sdc = ["constraints/psc_tile_mgr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_tile_mgr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "every partition has the same test ports, but only the top's reset synchronizer reads scan_mode; a partition's flip-flops have synchronous resets and need no bypass"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
