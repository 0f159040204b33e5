# Slice floorplan settings

# Outline
# The width holds two line-bank pairs and the tile-buffer pair along the north
# edge with a 12 um pin channel in each, and a 13 um strip for the port
# escape. The height follows from the utilization target.
set die_width 152.064
set core_margin 1.08
set target_utilization 0.56
set scan_flop_growth 1.25
set tap_share 0.012

# Macros
set macro_master fakeram_256x64
set tile_buffer_pattern {*tile*}
set pin_channel 12.0
set macro_halo 2.0

# The power grid's halo is smaller than the placement halo. At 2.0 um the
# grid's edge under the north macros (y 110.544) fell at 108.544, inside the
# VSS rail at 108.54 that tops the last row of cells below them; pdngen gave
# that rail no vias to the straps over the macros' whole width, and it fed
# its cells from the channels alone, up to 20 um away (8.3 mV at a clock
# buffer in release 1.0.1's first slice). At 1.5 um the edge falls between
# rails at both rows of macros (109.044 and 44.604).
set grid_halo 1.5

# Power grid
# The straps carry a line bank's 8.5 W/mm2, fed every 10 um by the top's M6:
# 0.216 um at 5.4 um drop about 1.7 mV along a strap at 0.7 V.
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2

# The abstract gives each M5 supply pin as pieces at least one of the top's
# M6 pitches plus one strap width long (8.64 + 0.288 um), so that every piece
# holds one crossing. The top's drop analysis injects a block's current at
# the centre of each pin shape, and a whole-height strap would put it all at
# mid-height.
set supply_pin_piece 8.928

# Placement
set place_density 0.60
set max_fanout 24

# Scan
set scan_chains 4
set scan_entry east

# Pin zones: port pattern, edge and span beside the macros, first match wins
set pin_zones {
  {* east any}
}

# Clock tree
# The SRAMs' clock pins go on the register tree after it is built. The
# platform's clock wire estimate is M2-like, 51 ohm/um, where M5 has 19.
set clock_tree_macros fakeram_256x64
set macro_clock_pin clk
set clock_wire_layer M5
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# Repair after the tree
# Every SRAM input needs about 50 ps of hold, and flat timing reads hold
# inside a partition a few ps worse than the partition alone.
set setup_margin 10
set hold_margin 15
set hold_buffer_percent 40
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# The clock's port, which the ECO stage's port cones start beside
set clock_port clk
# The ECO stage delays an endpoint behind a port path at its own pin, with
# the first of these that reaches the margin
set load_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set signal_layers M2-M5
set clock_layers M4-M5
set layer_adjustment 0.25

# Fill
# Each threshold flavour has its own fillers, which fill gaps beside its cells.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
