# Top constraints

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

# Spoke stream
set spoke_in [get_ports {spoke_valid spoke_last spoke_data[*]}]
set_input_delay {*}$outside -max 460 $spoke_in
set_input_delay {*}$outside -min 0 $spoke_in
set_output_delay {*}$outside -max 460 [get_ports spoke_ready]

# Flow only: the flow's repairs keep 20 ps more setup on the spoke inputs than
# the budget asks. Flat timing counts the budget from the mean arrival over
# the registers of all levels, which came 18.7 ps later at SS than the top's
# own mean in the fourth clean run (spoke_data[35]: +12.9 ps in the top's
# sign-off, -5.8 ps flat) and 10.6 ps later on top-eco-1. Without it, hold
# repair took the spoke paths to the flow's setup margin. Sign-off, flat
# timing and the timing views read the budget itself.
if {[info exists ::flow_margins] && $::flow_margins &&
    !([info exists abstract_view] && $abstract_view)} {
  set_input_delay {*}$outside -max [expr {460 + 20}] $spoke_in
}
set_output_delay {*}$outside -min 0 [get_ports spoke_ready]

# Frame tick and status
set_input_delay {*}$outside -max 380 [get_ports frame_tick]
set_input_delay {*}$outside -min 0 [get_ports frame_tick]
set status [get_ports {status_*}]
set_output_delay {*}$outside -max 380 $status
set_output_delay {*}$outside -min 0 $status

# Frame-memory port
set axi_in [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid[*] m_axi_bresp[*] m_axi_arready m_axi_rvalid m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set axi_out [get_ports {m_axi_awvalid m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready m_axi_arvalid m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready}]
set_input_delay {*}$outside -max 340 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 340 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# Test enables
set enables [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max 150 $enables
set_input_delay {*}$outside -min 0 $enables

# The flow leaves the enables free, so that the shift paths get hold repair.
# The tester changes them only between shift cycles, one 5.0 ns shift period
# ahead of the next edge that they steer, so the flow gives their paths five
# functional periods (4.21 ns), which is shorter than that. Hold stays at the
# launch edge. The modes hold the enables constant and have no such path, so
# the exception is only read in the flow.
if {![info exists sdc_mode]} {
  set_multicycle_path 5 -setup -from $enables
  set_multicycle_path 4 -hold -from $enables
}

# A partition view written at placement has no clock tree inside, and every
# arc of it carries the latency of an unbuffered clock net (up to 1.8 ns at
# SS). Once the top's tree is built, that latency comes on top of the tree's,
# and no repair should act on such paths. The flow's settings name these
# views, and the flow then leaves their paths untimed after the tree.
# Sign-off reads routed views only.
if {![info exists sdc_mode] && [info exists ::unbuilt_views] &&
    [info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach master $::unbuilt_views {
    set partition [get_cells -filter "ref_name == $master"]
    set_false_path -from $partition
    set_false_path -to $partition
  }
}

# Scan chains
# The chains only shift at the shift clock, so their ports get a quarter of
# the period: 210 ps in the functional mode, which the partitions' own
# chain ports leave room for, and 1,250 ps in shift.
set scan_budget [expr {0.25 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous. It clears the synchronizer at once and, through the
# scan_mode bypass, also reaches the reset registers as data. Every path from
# it is bounded to one functional period in both modes, without the clock
# latency at its end, and has no hold check.
# The input delay is given against the clock edge itself, since a reference
# pin would add the tree's latency to the arrival, which the bounds below
# exclude.
set reset_bound 841.7
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The assertion of rst_n must close the five AXI handshake pins within one
# period, including the outside budget of each pin, through the synchronizer's
# clear and one gate each. OpenSTA leaves clear-to-output arcs out unless told,
# so this path would otherwise go untimed in the functional mode. spoke_ready
# is driven from registers alone and is timed by its output delay.
set sta_preset_clear_arcs_enabled 1
set handshakes [get_ports {m_axi_awvalid m_axi_wvalid m_axi_arvalid m_axi_rready m_axi_bready}]
set_max_delay $reset_bound -from [get_ports rst_n] -to $handshakes

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
