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

# The grid keeps a narrower halo than placement. At the placement halo the
# via stacks of the first VDD rail above the tile manager reached into it,
# and pdngen left that rail with 2 vias to M5 where the rails above have 19
# (18.5 mV of drop in psc_top-full-2).
set grid_halo 0.27

# Pins
# Each port group's die edge, and where along it: beside a partition's
# extent, between two partitions (the channel), or anywhere on the edge
set pin_zones {
  {spoke_* west between {u_slice1 u_slice0}}
  {m_axi_* east beside u_tile_mgr}
  {frame_tick north beside u_tile_mgr}
  {status_* north beside u_tile_mgr}
  {clk south beside u_slice3}
  {rst_n south beside u_tile_mgr}
  {scan_* south any {}}
}

# Groups of the top's own cells, each fenced beside the partition port that it
# serves: group name, instance patterns, and the partition pins it faces. The
# reset synchronizer and the top's own reset stages face no partition: they
# stand below the tile manager, above the rst_n pin.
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

# Registers moved with their output's repeaters to the centre of their loads
# after global placement (flow/psc_top/global_place.tcl)
set load_side_registers {spoke_open$_DFF_P_}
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

# Power of each partition from its own sign-off run, for the drop estimate
set partition_power_mw {psc_slice 112.45 psc_tile_mgr 37.94}
set supply_voltage 0.7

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
# The top has no SRAM of its own. Every partition's clock pin is taken off
# the clock before the tree is built, and hung afterwards on the tree net
# whose arrival, plus the mean clock-tree path that the partition's view
# gives, meets the mean arrival at the top's registers. The tree builder's
# own handling of a block's insertion delay put both partitions on one macro
# tree with a single delay chain in front of the registers, which left the
# slices' registers 100 ps early to 130 ps late against the top's.
# A view written at placement has no clock tree inside: its minimum
# clock-tree path is 0 and its maximum is the delay of an unbuffered clock
# net (1.8 ns at SS for the tile manager). Such a partition is hung on the
# nearest register leaf instead, through a buffer of its own, because the
# view puts that net's whole load (1.1 pF) on the pin.
proc view_latencies {} {
  set latencies {}
  foreach path [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : ""}] {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {cell \("(\w+)"\)} $text -> cell]} {
      continue
    }
    set values {}
    foreach kind {min max} {
      set pattern {KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\)}
      if {[regexp [string map [list KIND $kind] $pattern] $text -> rise fall]} {
        lappend values [expr {($rise + $fall) / 2.0}]
      }
    }
    if {[llength $values] == 2} {
      dict set latencies $cell $values
    }
  }
  return $latencies
}
set unbuilt_views {}
set partition_latency {}
foreach {view_cell view_paths} [view_latencies] {
  if {[lindex $view_paths 0] == 0} {
    lappend unbuilt_views $view_cell
  } else {
    dict set partition_latency $view_cell [expr {([lindex $view_paths 0] + [lindex $view_paths 1]) / 2}]
  }
}
set clock_tree_macros [concat $unbuilt_views [dict keys $partition_latency]]
set macro_clock_buffer BUFx24_ASAP7_75t_L
set macro_clock_pin clk
set clock_wire_layer M5
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# The tree builder drew branches of up to 239 um without a buffer, some of
# them across the slices on M6, and the extracted tree spread over 156 ps at
# SS where the global route had estimated 82 ps (top-route-3). An own trunk
# runs along the channels instead, with a tap for each group of registers
# and clock gates beside it, and the tree builder draws only the short trees
# below the taps. A trunk buffer every 25 um keeps each stage mostly cell
# delay, so that the trunk scales from SS to FF as the pads do. At 50 um
# the trunk's stages took 40 ps at SS, and the spread of the padded tree
# doubled when the clock wires were estimated at the platform's resistance
# in place of M5's.
set clock_port clk
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_step 25.0

# The registers stand in the channels around the partitions. Aware of them
# as obstructions, the tree builder put its branch points in the channels
# on either side of a slice, and branches crossed the die up to four times
# (296 ps of spread before padding). Without that, 145 ps.
set clock_tree_options -no_obstruction_aware

# The registers lie in narrow channels across the whole die, and the tree
# builder left them 139 ps apart at SS (top-route-1). Early branches are padded
# with buffers of about 24 ps each, from the leaves up, in four rounds.
set clock_pad_rounds 4
set clock_pad_tolerance 6
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_pad_step 24

# The first buffer of a pad takes the edge at the end of the wire before it.
# Behind the tree builder's long branches it took 35 to 40 ps on the
# placement estimate and 40 to 76 ps on the routed one (top-route-2), and a
# pad counted at 24 ps overshot the latest branch, so that the next round
# padded every branch up to the overshoot (the mean rose 264 ps in
# top-trial-12). At the trunk's taps the wire is short, and the first buffer
# took 28 to 36 ps on both estimates (top-route-5).
set clock_pad_first_step 30
set routed_pad_rounds 2
set routed_pad_first_step 30

# A branch is padded where it trails a sibling by a whole pad, so early
# branches on several levels added up unseen, and the slice 0 link's clock
# gates arrived 51 ps before the mean on the global route (top-route-5).
# After the rounds, the taps are padded as groups to the latest group's
# mean, which took that trial's spread from 76.6 to 36.7 ps at SS.
set clock_pad_groups clock_tap_*

# A partition whose clock net lies farther away than the reach gets a branch
# with a buffer every step
set partition_clock_reach 150.0
set partition_clock_step 60.0
set partition_clock_buffer BUFx12_ASAP7_75t_L

# Repair after the tree
set setup_margin 10
set hold_margin 15
set hold_buffer_percent 40
# The top's hold cells are SLVT. A delay cell's SS delay over its FF delay
# is what a path pays in setup at SS for each ps of hold at FF: in the
# kit's tables 1.65 to 1.83 for the SLVT cells and 1.91 to 2.20 for the RVT
# ones, and on the spoke inputs of the fourth clean run 2.6 to 3.1 for the
# RVT cells in place (hold8481, an HB4xp67_R, 108.4 ps at SS and 34.7 ps at
# FF). Those inputs' window is narrow because their registers are clocked
# 93 ps before the top's mean at SS and 52 ps after it at FF, and their
# RVT cells left 12.9 ps of setup at SS for 10.8 ps of hold at FF flat.
set hold_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
# Delay cells of the input-path hold step after the global route, with
# their delay in ps at FF, and at SS behind the slow edge of another delay
# cell: the RVT cells' figures read from the top's global routes, scaled by
# the kit's tables (0.74 at FF, 0.64 at SS)
set port_delay_cells {
  HB1xp67_ASAP7_75t_SL 11 29
  HB2xp67_ASAP7_75t_SL 16 39
  HB3xp67_ASAP7_75t_SL 20 57
  HB4xp67_ASAP7_75t_SL 31 71
}

# The ECO stage may change the top's port paths, whose budgets face the
# chip, and delays an endpoint behind a port path with the first of these
# cells that reaches the margin
set eco_hold_ports 0
# and delays the endpoints of its input paths to this hold slack at every
# corner, since flat timing counts the input budgets from a mean arrival over
# the registers of all levels, which the slices' registers set. At FF that
# mean came 18.6 to 19.7 ps earlier than the top's own in clean-10
# (spoke_data[38]: +14.5 ps of hold in the top's sign-off, -4.1 ps flat;
# m_axi_rdata[130]: +17.3 ps and -2.4 ps), against 10.6 ps at SS on
# top-eco-1. The margin is that gap and 10 ps. A delay goes in only while
# the endpoint's setup stays at the setup margin or above: the input paths
# with the least hold in clean-10 had 53 to 143 ps of setup at SS, and an
# HB1xp67 costs about 29 ps of it for 11 ps of hold.
set port_hold_margin 30
set port_hold_cells {HB1xp67_ASAP7_75t_SL}
set load_delay_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}

# Routing
# The partitions' abstracts block M1 to M5 over them, so only M6 and M7 cross them.
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# M6 and M7 keep no reserve. Over the slices they carry only straight bus
# runs with no pin access, and the global router counts just 4 M6 tracks in
# a gcell there (8.9 on the track grid), 3 after the stock reserve. The west
# slices' link hops, the broadcast and the configuration pipe then overflowed
# the 50 um band in which they cross the east slices.
set upper_layers M6-M7
set upper_layer_adjustment 0.0

# Long hops: a net whose loads beyond the reach from their source lie within
# the group distance of each other gets a driver beside its source and a
# receiver where it leaves the partition that it crosses, if that crossing
# is within the span and the rest within the reach. A slice is 152 um
# across, so a hop over it is about 170 um.
set hop_reach 100.0
set hop_span 230.0
set hop_group 40.0
set hop_driver BUFx12f_ASAP7_75t_L
set hop_receiver BUFx4_ASAP7_75t_L

# The router ran 61 hops over 60 um along the channels on M2 and M3, whose
# wires have twice the resistance of M4 and M5, and their receivers reached
# 416 ps of slew once extracted (top-route-2). Routed in the clock's class,
# the hops keep to M4 to M7 (9 such hops in a trial on top-route-2's tree).
set clock_class_drivers {hop_driver*}

# Dense buses over the slices and along the channels couple into their
# neighbours far more than the platform's layer capacitance allows, and
# nets that repair left at 256 ps on the routed estimate reached up to
# 366 ps once extracted (top-route-6). Repair on the routed estimate
# therefore aims 30% under the limit.
set routed_slew_margin 30

# Repair at global route buffers the long hops where they cross a slice,
# which has no rows. Legalization may move such a buffer up to 90 um, to the
# channel at either end of the crossing.
set repair_displacement {90 30}

# Fill
# Each threshold flavour has its own fillers, which fill gaps beside its cells.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Timing view: ports whose paths the top's constraints time under a path
# exception, so that the view's derate step cannot check their model
# constraint against the period (the enables' multicycle, rst_n's
# set_max_delay)
set abstract_unchecked_ports {scan_en scan_mode rst_n}
