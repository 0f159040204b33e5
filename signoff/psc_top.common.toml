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
from = ["u_tile_mgr.m_axi_araddr[0]", "u_tile_mgr.m_axi_araddr[1]", "u_tile_mgr.m_axi_araddr[2]",
  "u_tile_mgr.m_axi_araddr[3]", "u_tile_mgr.m_axi_araddr[4]", "u_tile_mgr.m_axi_araddr[5]",
  "u_tile_mgr.m_axi_araddr[6]", "u_tile_mgr.m_axi_araddr[7]", "u_tile_mgr.m_axi_araddr[8]",
  "u_tile_mgr.m_axi_awaddr[0]", "u_tile_mgr.m_axi_awaddr[1]", "u_tile_mgr.m_axi_awaddr[2]",
  "u_tile_mgr.m_axi_awaddr[3]", "u_tile_mgr.m_axi_awaddr[4]", "u_tile_mgr.m_axi_awaddr[5]",
  "u_tile_mgr.m_axi_awaddr[6]", "u_tile_mgr.m_axi_awaddr[7]", "u_tile_mgr.m_axi_awaddr[8]",
  "u_tile_mgr.m_axi_arburst[0]", "u_tile_mgr.m_axi_arburst[1]", "u_tile_mgr.m_axi_awburst[0]",
  "u_tile_mgr.m_axi_awburst[1]", "u_tile_mgr.m_axi_arlen[0]", "u_tile_mgr.m_axi_arlen[1]",
  "u_tile_mgr.m_axi_arlen[2]", "u_tile_mgr.m_axi_arlen[3]", "u_tile_mgr.m_axi_arlen[4]",
  "u_tile_mgr.m_axi_arlen[5]", "u_tile_mgr.m_axi_arlen[6]", "u_tile_mgr.m_axi_arlen[7]",
  "u_tile_mgr.m_axi_awlen[0]", "u_tile_mgr.m_axi_awlen[1]", "u_tile_mgr.m_axi_awlen[2]",
  "u_tile_mgr.m_axi_awlen[3]", "u_tile_mgr.m_axi_awlen[4]", "u_tile_mgr.m_axi_awlen[5]",
  "u_tile_mgr.m_axi_awlen[6]", "u_tile_mgr.m_axi_awlen[7]", "u_tile_mgr.m_axi_arsize[0]",
  "u_tile_mgr.m_axi_arsize[1]", "u_tile_mgr.m_axi_arsize[2]", "u_tile_mgr.m_axi_awsize[0]",
  "u_tile_mgr.m_axi_awsize[1]", "u_tile_mgr.m_axi_awsize[2]", "u_tile_mgr.m_axi_arid[2]",
  "u_tile_mgr.m_axi_arid[3]", "u_tile_mgr.m_axi_awid[2]", "u_tile_mgr.m_axi_awid[3]",
  "u_tile_mgr.m_axi_wstrb[0]", "u_tile_mgr.m_axi_wstrb[1]", "u_tile_mgr.m_axi_wstrb[2]",
  "u_tile_mgr.m_axi_wstrb[3]", "u_tile_mgr.m_axi_wstrb[4]", "u_tile_mgr.m_axi_wstrb[5]",
  "u_tile_mgr.m_axi_wstrb[6]", "u_tile_mgr.m_axi_wstrb[7]", "u_tile_mgr.m_axi_wstrb[8]",
  "u_tile_mgr.m_axi_wstrb[9]", "u_tile_mgr.m_axi_wstrb[10]", "u_tile_mgr.m_axi_wstrb[11]",
  "u_tile_mgr.m_axi_wstrb[12]", "u_tile_mgr.m_axi_wstrb[13]", "u_tile_mgr.m_axi_wstrb[14]",
  "u_tile_mgr.m_axi_wstrb[15]", "u_tile_mgr.m_axi_wstrb[16]", "u_tile_mgr.m_axi_wstrb[17]",
  "u_tile_mgr.m_axi_wstrb[18]", "u_tile_mgr.m_axi_wstrb[19]", "u_tile_mgr.m_axi_wstrb[20]",
  "u_tile_mgr.m_axi_wstrb[21]", "u_tile_mgr.m_axi_wstrb[22]", "u_tile_mgr.m_axi_wstrb[23]",
  "u_tile_mgr.m_axi_wstrb[24]", "u_tile_mgr.m_axi_wstrb[25]", "u_tile_mgr.m_axi_wstrb[26]",
  "u_tile_mgr.m_axi_wstrb[27]", "u_tile_mgr.m_axi_wstrb[28]", "u_tile_mgr.m_axi_wstrb[29]",
  "u_tile_mgr.m_axi_wstrb[30]", "u_tile_mgr.m_axi_wstrb[31]"]
reason = "the tile manager ties these 80 AXI bits to constants, each through a tie cell of its own, as its constant_output allow lists them: every burst is INCR, 16 beats of 32 bytes, aligned to 512 bytes, with all write strobes set, and the ID's upper bits are 0 (Frame-memory port); the view gives them no clock, so they read as asynchronous"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
