# Tile manager, release 1.1: the RLAST check put into release 1.0's layout by ECO
include = ["signoff/psc_tile_mgr.limits.toml", "signoff/psc_tile_mgr.sources.toml",
  "signoff/psc_tile_mgr.common.toml"]
name = "psc_tile_mgr-rlast"
design = "designs/psc_tile_mgr_rlast.json"

[files]
synth = "build/psc_tile_mgr_rlast/1_synth.v"
odb = "build/psc_tile_mgr_rlast/6_final.odb"
gds = "build/psc_tile_mgr_rlast/6_final.gds"

[[allow]]
what = "unread_input"
names = ["m_axi_bid[2]", "m_axi_bid[3]", "m_axi_rid[2]", "m_axi_rid[3]",
  "s0_up_last", "s1_up_last", "s2_up_last", "s3_up_last"]
reason = "IDs carry the slice number in their two low bits, and the up link moves a fixed number of words per tile, so up_last is not read"

# The check taken out of the read engine: every RLAST run must fail
[[fault]]
patch = "tests/cases/no_rlast_check.patch"
fails = "bench:test=rlast_early"

[[fault]]
patch = "tests/cases/no_rlast_check.patch"
fails = "bench:test=rlast_mixed"
