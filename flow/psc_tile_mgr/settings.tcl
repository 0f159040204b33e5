# Tile manager floorplan settings

# Outline
# The width holds the staging pair and its 10.4 um pin channel. The height
# follows from the utilization target.
set die_width 46.008
set core_margin 1.08
set target_utilization 0.56
set scan_flop_growth 1.25
set tap_share 0.012

# Macros
set macro_master fakeram_256x128
set read_bank_pattern {*read_bank*}
set pin_channel 10.408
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
