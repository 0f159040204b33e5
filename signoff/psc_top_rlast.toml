# Top, release 1.1: the released top on the tile manager's ECO views
include = ["signoff/psc_top.limits.toml", "signoff/psc_top.sources.toml",
  "signoff/psc_top.common.toml"]
name = "psc_top-rlast"
design = "designs/psc_top_rlast.json"
patience = 4

[files]
synth = "build/psc_top/1_synth.v"
odb = "build/psc_top_rlast/6_final.odb"
gds = "build/psc_top_rlast/6_final.gds"

[[macro]]
name = "psc_tile_mgr"
lef = "build/psc_tile_mgr_rlast/psc_tile_mgr.lef"
gds = "build/psc_tile_mgr_rlast/6_final.gds"
lib = { slow = "build/psc_tile_mgr_rlast/psc_tile_mgr_ss.lib", typical = "build/psc_tile_mgr_rlast/psc_tile_mgr_tt.lib", fast = "build/psc_tile_mgr_rlast/psc_tile_mgr_ff.lib" }

# The RLAST runs, which the top's twelve released runs leave no room for
[[extra_bench]]
top = "psc_tb"
files = ["sim/psc_probe_pkg.sv", "tb/psc_bench_pkg.sv", "tb/psc_axi_mem.sv",
  "tb/psc_port_monitor.sv", "tb/psc_tb.sv"]
plusargs = ["+test=rlast_early", "+test=rlast_mixed"]

[frozen]
start = "build/psc_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_rlast_*"]
reason = "the ECO adds only hold delay cells (eco_rlast_*) on m_axi_rlast, whose pin on the tile manager had no timing arc in release 1.0"
