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
name = "no_rlast_check_early"
patch = "tests/cases/no_rlast_check.patch"
fails = "bench:run/test=rlast_early"

[[fault]]
name = "no_rlast_check_mixed"
patch = "tests/cases/no_rlast_check.patch"
fails = "bench:run/test=rlast_mixed"

[frozen]
start = "build/psc_tile_mgr/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_rlast_*", "u_axi_reader.beat_last_q*"]
reason = "the patch adds the RLAST check's cone cells (eco_rlast_*, from release 1.1's synthesis), their hold delay cells (eco_rlast_hold_delay*) and one register, beat_last_q, a scan flip-flop clocked beside beat_resp_q on the beat clock's tree and stitched into an existing chain"

# Goals from the patch before the run: the cone of status_axi_error and
# beat_last_q in release 1.1's synthesis is 35 cells once its fanout buffers
# are dropped, plus the register and at most three delay cells on each of
# the two changed data pins
[[goal]]
figure = "cells_added"
max = 42

[[goal]]
figure = "cells_moved"
max = 0

# The patch's own nets (35 cone outputs, the register's data and output),
# the 27 released nets that it reads, the beat clock's leaf net and the
# two scan links, six delay cells' nets and the nets that the swept cells
# read: about 80
[[goal]]
figure = "nets_rerouted"
max = 90
