# Tile manager sign-off settings of both releases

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

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
  "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]",
  "m_axi_araddr[8]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]",
  "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]",
  "m_axi_awaddr[7]", "m_axi_awaddr[8]", "m_axi_arburst[0]", "m_axi_arburst[1]",
  "m_axi_awburst[0]", "m_axi_awburst[1]", "m_axi_arlen[0]", "m_axi_arlen[1]",
  "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]",
  "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_awlen[0]", "m_axi_awlen[1]",
  "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]",
  "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_arsize[0]", "m_axi_arsize[1]",
  "m_axi_arsize[2]", "m_axi_awsize[0]", "m_axi_awsize[1]", "m_axi_awsize[2]",
  "m_axi_arid[2]", "m_axi_arid[3]", "m_axi_awid[2]", "m_axi_awid[3]", "m_axi_wstrb[0]",
  "m_axi_wstrb[1]", "m_axi_wstrb[2]", "m_axi_wstrb[3]", "m_axi_wstrb[4]",
  "m_axi_wstrb[5]", "m_axi_wstrb[6]", "m_axi_wstrb[7]", "m_axi_wstrb[8]",
  "m_axi_wstrb[9]", "m_axi_wstrb[10]", "m_axi_wstrb[11]", "m_axi_wstrb[12]",
  "m_axi_wstrb[13]", "m_axi_wstrb[14]", "m_axi_wstrb[15]", "m_axi_wstrb[16]",
  "m_axi_wstrb[17]", "m_axi_wstrb[18]", "m_axi_wstrb[19]", "m_axi_wstrb[20]",
  "m_axi_wstrb[21]", "m_axi_wstrb[22]", "m_axi_wstrb[23]", "m_axi_wstrb[24]",
  "m_axi_wstrb[25]", "m_axi_wstrb[26]", "m_axi_wstrb[27]", "m_axi_wstrb[28]",
  "m_axi_wstrb[29]", "m_axi_wstrb[30]", "m_axi_wstrb[31]"]
reason = "every burst is INCR, 16 beats of 32 bytes, aligned to 512 bytes, with all write strobes set, and the ID is the slice number (0 to 3), as the PPI scan converter interface gives under Frame-memory port"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
