# Tile manager floorplan settings

# Outline
# The width holds the staging pair and its 26 um pin channel. The pair
# blocks M1 to M4 over its whole height and both macros' 538 pins face the
# channel, so the channel carries all their wiring north and south to the
# logic above and below the pair. At 10.4 um it overflowed; a slice channel
# routes 280 pins over 42 um in 12 um, and this one holds twice that over
# twice the height. The height follows from the utilization target, and
# must stay near 190 um for the link pins above and below the pair.
set die_width 61.614
set core_margin 1.08
set target_utilization 0.56
set scan_flop_growth 1.25
set tap_share 0.012

# Macros
set macro_master fakeram_256x128
set read_bank_pattern {*read_bank*}
set pin_channel 26.0
set macro_halo 2.0

# Power grid
# The straps carry a staging macro's 7 W/mm2 (10 mW over 1,404 um2), fed
# every 10 um by the top's M6, as in the slice.
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2

# Placement
set place_density 0.60
set max_fanout 24

# Scan
set scan_chains 4
set scan_entry north

# Pin zones: port pattern, edge and span beside the macros, first match wins
set pin_zones {
  {s0_* west above}
  {s2_* west above}
  {s1_* west below}
  {s3_* west below}
  {m_axi_aw* east above}
  {m_axi_w* east above}
  {m_axi_b* east above}
  {m_axi_ar* east below}
  {m_axi_r* east below}
  {* north any}
}

# Clock tree
# The SRAMs' clock pins go on the register tree after it is built. The
# platform's clock wire estimate is M2-like, 51 ohm/um, where M5 has 19.
set clock_tree_macros fakeram_256x128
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

# Routing
set signal_layers M2-M5
set clock_layers M4-M5
# The platform keeps a quarter of every layer's tracks from the global
# router. At 0.25 the vertical wiring across the pair band still overflowed
# (24,000 after three rounds, M3 67%); at 0.10 it fell to 4,500 in three.
set layer_adjustment 0.10
# The vertical wiring across the pair band still overflows after 100
# rounds of the global router (the link and AXI halves above and below the
# pair exchange more nets than M3 in the channel and M5 over the pair hold),
# so the detailed router takes on the rest.
set allow_congestion 1

# Fill
# Each threshold flavour has its own fillers, which fill gaps beside its cells.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
