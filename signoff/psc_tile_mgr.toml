include = ["signoff/psc_tile_mgr.limits.toml", "signoff/psc_tile_mgr.sources.toml",
  "signoff/psc_tile_mgr.common.toml"]
design = "designs/psc_tile_mgr.json"

[files]
synth = "build/psc_tile_mgr/1_synth.v"
odb = "build/psc_tile_mgr/6_final.odb"
gds = "build/psc_tile_mgr/6_final.gds"

[[allow]]
what = "unread_input"
names = ["m_axi_bid[2]", "m_axi_bid[3]", "m_axi_rid[2]", "m_axi_rid[3]", "m_axi_rlast",
  "s0_up_last", "s1_up_last", "s2_up_last", "s3_up_last"]
reason = "IDs carry the slice number in their two low bits, the beats of a burst are counted, so RLAST adds nothing, and the up link moves a fixed number of words per tile, so up_last is not read"

# A tick that starts the next sweep at once, counted as an overrun too
[[fault]]
name = "overrun_on_start"
patch = "tests/cases/overrun_on_start.patch"
fails = "bench:run/test=tick_start"
