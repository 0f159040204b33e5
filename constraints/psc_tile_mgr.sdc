# Tile manager constraints

# Clock
# The shift mode sets clk_period before it reads this file.
if {![info exists clk_period]} {
  set clk_period 841.7
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Loads and drivers
# Timing views are written with abstract_view set to 1, because the view
# generator would count the driving cell into every arc.
set_load 4 [all_outputs]
if {![info exists abstract_view] || !$abstract_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Configuration writes
set configuration [get_ports {cfg_valid cfg_last cfg_view[*] cfg_field[*] cfg_data[*]}]
set_input_delay {*}$outside -max 150 $configuration
set_input_delay {*}$outside -min 0 $configuration

# Frame tick and status, wired to the top's north pins
set_input_delay {*}$outside -max 440 [get_ports frame_tick]
set_input_delay {*}$outside -min 0 [get_ports frame_tick]
set status [get_ports {status_*}]
set_output_delay {*}$outside -max 440 $status
set_output_delay {*}$outside -min -40 $status

# Tile links of the four slices
set link_out [get_ports {s*_dn_valid s*_dn_last s*_dn_data[*] s*_up_ready}]
set link_in [get_ports {s*_dn_ready s*_up_valid s*_up_last s*_up_data[*]}]
set_output_delay {*}$outside -max 150 $link_out
set_output_delay {*}$outside -min -40 $link_out
set_input_delay {*}$outside -max 150 $link_in
set_input_delay {*}$outside -min 0 $link_in

# Frame-memory port, wired to the top's east pins through the reset gating
set axi_in [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid[*] m_axi_bresp[*] m_axi_arready m_axi_rvalid m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set axi_out [get_ports {m_axi_awvalid m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready m_axi_arvalid m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready}]
set_input_delay {*}$outside -max 400 $axi_in
set_input_delay {*}$outside -min 0 $axi_in

# Flow only: margins that the flow's repairs keep on the AXI handshake
# inputs beyond the budget. Sign-off, flat timing and the timing views read
# the budget itself.
# - Hold, 35 ps, on m_axi_arready alone. The top delays an input that misses
#   hold at this partition's pin, but not m_axi_arready, whose setup there
#   leaves no room, so its hold must come from the short branch inside (to
#   u_axi_reader.m_axi_arvalid), apart from its setup paths. In the fourth
#   clean run that path had +36.2 ps of hold at FF here and -2.2 ps in flat
#   timing, where the AXI reader's registers arrive 80 ps after the mean over
#   all levels against 31 ps after this partition's own. On m_axi_awready
#   and m_axi_wready the hold and setup paths end at the same register: the
#   same margin there made the hold repair put two HB4xp67 cells on each
#   input net in the fifth clean run (110 and 128 ps at SS), and flat timing
#   missed setup by 8.3 ps.
# - Setup, 25 ps, on m_axi_arready, m_axi_awready and m_axi_wready. In the
#   fifth clean run flat timing found these paths 14.5 to 18.2 ps slower
#   than this partition's own run did (+9.5 ps here against -5.0 ps flat
#   into u_axi_reader.m_axi_araddr, +9.9 against -8.3 into
#   u_axi_writer.m_axi_awvalid). The margin also keeps the hold repair from
#   spending their setup slack.
if {[info exists ::flow_margins] && $::flow_margins &&
    !([info exists abstract_view] && $abstract_view)} {
  set_input_delay {*}$outside -min -35 [get_ports m_axi_arready]
  set_input_delay {*}$outside -max 425 [get_ports {m_axi_arready m_axi_awready m_axi_wready}]
}
set_output_delay {*}$outside -max 400 $axi_out
set_output_delay {*}$outside -min -40 $axi_out

# Reset and test enables
set common [get_ports {rst_n scan_en scan_mode}]
set_input_delay {*}$outside -max 150 $common
set_input_delay {*}$outside -min 0 $common

# Scan chains
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -40 [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging macros have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
