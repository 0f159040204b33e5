# Top floorplan settings

# Outline
# The die is derived from the partitions' outlines: two columns of two slices
# and the tile manager east of them, 10 um channels between partitions and a
# 5 um margin along the die edge. The top's own cells stand in the channels
# and the margin.
set edge_margin 5.0
set channel 10.0
set core_margin 1.08
set top_routing_layer M7

# Partitions
set slice_master psc_slice
set manager_master psc_tile_mgr
set macro_halo 0.54

# Groups of the top's own cells, each fenced beside the partition port that it
# serves: group name, instance patterns, and the partition pins it faces. The
# reset synchronizer and the top's own reset stages face no partition: they
# stand on the channel between the slice columns, above the rst_n pin.
set cell_groups {
  {reset {u_reset_sync/* top_rst_*} {} {}}
  {slice0 {u_dn_slice0/* u_up_slice0/* u_bcast0/* slice0_rst_n*} u_slice0 {*}}
  {slice1 {u_dn_slice1/* u_up_slice1/* u_bcast1/* slice1_rst_n*} u_slice1 {*}}
  {slice2 {u_dn_slice2/* u_up_slice2/* u_bcast2/* slice2_rst_n*} u_slice2 {*}}
  {slice3 {u_dn_slice3/* u_up_slice3/* u_bcast3/* slice3_rst_n*} u_slice3 {*}}
  {manager0 {u_dn_mgr0/* u_up_mgr0/*} u_tile_mgr {s0_*}}
  {manager1 {u_dn_mgr1/* u_up_mgr1/*} u_tile_mgr {s1_*}}
}
set fence_density 0.55
set scan_flop_growth 1.25

# Power grid
# M5 straps in the channels as in the partitions. M6 crosses the partitions'
# M5 supply pins at 8.64 um for each net, under the 10 um that their IR share
# assumes. M7 carries the feed points, one every 20 um along straps 20 um apart.
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 1.2
set m6_width 0.288
set m6_spacing 0.352
set m6_pitch 8.64
set m6_offset 2.0
set m7_width 0.544
set m7_spacing 9.456
set m7_pitch 20.0
set m7_offset 4.0
set feed_pitch 20.0

# Placement
set place_density 0.60
set max_fanout 24

# Scan
# The top's own four chains use scan_in[23:20] and scan_out[23:20]; the
# reset synchronizer keeps its plain flops.
set scan_chains 4
set scan_first_chain 20
set scan_entry west
set scan_exempt {u_reset_sync/*}

# Clock tree
# The top has no SRAM of its own. The tree builder drives each partition's
# clock pin early by the insertion delay that its view gives, so that the
# partition's registers line up with the top's.
set clock_tree_macros {}
set macro_clock_pin clk
set clock_wire_layer M5
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# Repair after the tree
set setup_margin 10
set hold_margin 15
set hold_buffer_percent 40
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing
# The partitions' abstracts block M1 to M5 over them, so only M6 and M7 cross them.
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# Fill
# Each threshold flavour has its own fillers, which fill gaps beside its cells.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
