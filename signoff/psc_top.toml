include = ["signoff/psc_top.limits.toml", "signoff/psc_top.sources.toml",
  "signoff/psc_top.common.toml"]
design = "designs/psc_top.json"
patience = 4

[files]
synth = "build/psc_top/1_synth.v"
odb = "build/psc_top/6_final.odb"
gds = "build/psc_top/6_final.gds"

[[macro]]
name = "psc_tile_mgr"
lef = "build/psc_tile_mgr/psc_tile_mgr.lef"
gds = "build/psc_tile_mgr/6_final.gds"
lib = { slow = "build/psc_tile_mgr/psc_tile_mgr_ss.lib", typical = "build/psc_tile_mgr/psc_tile_mgr_tt.lib", fast = "build/psc_tile_mgr/psc_tile_mgr_ff.lib" }
