# ijiraq_idwt constraints

# Times are in ps and loads in fF, as the ASAP7 libraries give them.
source /opt/signoff/sdc.tcl

# Select the mode
# IDWT_MODE, or signoff's SIGNOFF_MODE, is func, shift or flow. The flow mode
# has the functional clocks but leaves scan_en free, so that placement and
# repair also see the shift paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::env(IDWT_MODE)]} {
  set mode $::env(IDWT_MODE)
}
if {$mode ni {func shift flow}} {
  error "ijiraq_idwt.sdc: unknown mode $mode"
}

# Clocks
set core_period 943.0
set egress_period 1684.0
if {$mode eq "shift"} {
  set core_period 10000.0
  set egress_period 10000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name egress_clk -period $egress_period [get_ports egress_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging banks and the step table have a typical view only, so they get
# 10% in place of 5%.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Test controls
if {$mode eq "func"} {
  # Functional mode holds scan and the reset bypass off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode holds every scan multiplexer on its chain input.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # The flow mode leaves scan_en and test_mode free, so that the chains'
  # shift paths are placed and repaired at the core period, and so that
  # repair buffers both nets, which reach every domain. Both are static in
  # every mode that is signed off, so their own fanout only has to settle
  # within a shift period.
  set_max_delay 10000 -from [get_ports scan_en]
  set_max_delay 10000 -from [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, and each
# is a fraction of its clock's period, so the shift mode scales with it.
set core_outside [at_mean_arrival core_clk]
set egress_outside [at_mean_arrival egress_clk]

# Ingress ports
#
# The entropy decoders sit across the die and their arbiter uses tready in
# the same cycle, so each port gets 65% of the period outside, which the
# specification rounds up to 613 ps.
set ingress_budget [expr {max(0.65 * $core_period, $mode eq "shift" ? 0.0 : 613.0)}]
set ingress_inputs [get_ports {s*_axis_tdata[*] s*_axis_tvalid s*_axis_tlast s*_axis_tuser}]
set_input_delay {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set ingress_outputs [get_ports {s*_axis_tready}]
set_output_delay {*}$core_outside -max $ingress_budget $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# Egress port
#
# The output link formatter gets 45% of the egress period, which the
# specification rounds up to 760 ps.
set egress_budget [expr {max(0.45 * $egress_period, $mode eq "shift" ? 0.0 : 760.0)}]
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$egress_outside -max $egress_budget $egress_outputs
set_output_delay {*}$egress_outside -min 0 $egress_outputs
set egress_inputs [get_ports m_axis_tready]
set_input_delay {*}$egress_outside -max $egress_budget $egress_inputs
set_input_delay {*}$egress_outside -min 0 $egress_inputs

# Test ports
#
# Chains 0 to 18 are clocked by core_clk and chain 19 by egress_clk. The
# tester gets 40% of the period. scan_en and test_mode are static in both
# sign-off modes and carry case analysis there.
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set egress_test_inputs [get_ports {scan_in[19]}]
set_input_delay {*}$egress_outside -max [expr {0.40 * $egress_period}] $egress_test_inputs
set_input_delay {*}$egress_outside -min 0 $egress_test_inputs
set egress_test_outputs [get_ports {scan_out[19]}]
set_output_delay {*}$egress_outside -max [expr {0.40 * $egress_period}] $egress_test_outputs
set_output_delay {*}$egress_outside -min 0 $egress_test_outputs

# Scan inputs outside shift mode
# scan_en is held at 0 in func mode, so no scan multiplexer selects its chain
# input, and scripts/scan_input_check.py shows on both final netlists that
# every scan_in port reaches only multiplexer inputs (SI) whose select comes
# from scan_en, at this level and inside the engines. Their setup check is
# therefore false in func mode. The flow mode drops it as well, because the
# chains shift only at the shift period, which the shift mode checks. Hold
# stays checked from every port.
if {$mode in {func flow}} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# Asynchronous resets
#
# core_rst_n and egress_rst_n are asserted asynchronously and released
# through two-stage synchronizers, so they only have to settle within the
# shift period, which is also the bound of the test-mode bypass. The bypass
# multiplexer maps onto one complex gate, so case analysis on test_mode does
# not cut the port's path through it, and a bound of one core period would
# time that false path into every register. Each port is given a zero input
# delay only so that no input is left without one, and the bound replaces
# its cycle check. Hold is not checked on them because no clock launches
# them.
set reset_bound 10000.0
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock egress_clk 0 [get_ports egress_rst_n]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports egress_rst_n]
set_false_path -hold -from [get_ports egress_rst_n]

# Egress FIFO crossing
#
# core_clk and egress_clk are asynchronous, and the only paths between them
# are the FIFO's Gray-coded pointers into two-stage synchronizers and the FIFO
# words, which the pointers qualify. Each direction is bounded to the shorter
# period, so that a pointer's bits arrive within one core cycle of each other
# and a word is stable before its pointer can be seen. Hold between the
# unrelated clocks has no meaning and is not checked.
set crossing_bound [expr {min($core_period, $egress_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks egress_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks egress_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks egress_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks egress_clk] -to [get_clocks core_clk]
