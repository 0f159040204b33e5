# Top sign-off settings of both releases

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.21]
output_ns = [0.0, 0.21]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]

[[mode]]
name = "func"
sdc = ["constraints/psc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "psc_slice"
lef = "build/psc_slice/psc_slice.lef"
gds = "build/psc_slice/6_final.gds"
lib = { slow = "build/psc_slice/psc_slice_ss.lib", typical = "build/psc_slice/psc_slice_tt.lib", fast = "build/psc_slice/psc_slice_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is the chip's asynchronous reset; u_reset_sync asserts at once and releases two clk edges later, as the specification's reset section gives"

[[crossing]]
scheme = "static"
from = ["u_tile_mgr.m_axi_araddr", "u_tile_mgr.m_axi_arburst", "u_tile_mgr.m_axi_arid", "u_tile_mgr.m_axi_arlen",
  "u_tile_mgr.m_axi_arsize", "u_tile_mgr.m_axi_awaddr", "u_tile_mgr.m_axi_awburst", "u_tile_mgr.m_axi_awid",
  "u_tile_mgr.m_axi_awlen", "u_tile_mgr.m_axi_awsize", "u_tile_mgr.m_axi_wstrb"]
reason = "the tile manager ties these AXI bits to constants, each through a tie cell of its own: every burst is INCR, 16 beats of 32 bytes, aligned to 512 bytes, with all write strobes set, and the ID's upper bits are 0 (Frame-memory port); the view gives them no clock, so they read as asynchronous"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
