include = ["signoff/psc_slice.limits.toml", "signoff/psc_slice.sources.toml"]
design = "designs/psc_slice.json"

[files]
synth = "build/psc_slice/1_synth.v"
odb = "build/psc_slice/6_final.odb"
gds = "build/psc_slice/6_final.gds"

# Port budgets after the rebudget on the first flat timing
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.165]
output_ns = [-0.025, 0.245]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["bc_*"]
input_ns = [-0.01, 0.255]

[[timing.port]]
name = ["dn_valid", "dn_last", "dn_data*"]
input_ns = [-0.005, 0.305]

[[timing.port]]
name = ["dn_ready"]
output_ns = [-0.025, 0.295]

[[timing.port]]
name = ["up_ready"]
input_ns = [-0.01, 0.185]

[[timing.port]]
name = ["up_valid", "up_last", "up_data*"]
output_ns = [-0.045, 0.245]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.4]
output_ns = [-0.04, 0.4]

[[mode]]
name = "func"
sdc = ["constraints/psc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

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

# A line bank announced through the whole of an open spoke packet: both
# spoke runs must fail
[[fault]]
name = "announce_open_packet_end"
patch = "tests/cases/announce_open_packet.patch"
fails = "bench:run/test=spoke_end"

[[fault]]
name = "announce_open_packet_gaps"
patch = "tests/cases/announce_open_packet.patch"
fails = "bench:run/test=spoke_gaps"
