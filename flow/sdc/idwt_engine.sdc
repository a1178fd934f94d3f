# idwt_engine constraints

# Times are in ps and loads in fF, as the ASAP7 libraries give them.
source /opt/signoff/sdc.tcl

# Select the mode
# IDWT_MODE, or signoff's SIGNOFF_MODE, is func, shift or flow. The flow mode
# has the functional clock but leaves scan_en free, so that placement and
# repair also see the shift paths. IDWT_ABSTRACT = 1 leaves out
# the port drivers and loads, because the engine's timing views must not
# count either into their arcs.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::env(IDWT_MODE)]} {
  set mode $::env(IDWT_MODE)
}
if {$mode ni {func shift flow}} {
  error "idwt_engine.sdc: unknown mode $mode"
}
set abstract [expr {[info exists ::env(IDWT_ABSTRACT)] && $::env(IDWT_ABSTRACT)}]

# Clock
set period 943.0
if {$mode eq "shift"} {
  set period 10000.0
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The line memories have a typical view only, so they get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Test controls
if {$mode eq "func"} {
  # Functional mode holds scan and the reset bypass off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode holds every scan multiplexer on its chain input.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {!$abstract} {
  # The flow mode leaves scan_en free, so that the chains' shift paths are
  # placed and repaired at the core period, and holds the reset bypass off
  # as in functional mode. scan_en is static in every mode that is signed
  # off, so its own fanout only has to settle within a shift period. The
  # views keep the arcs of both ports, because the top times both modes
  # with them.
  set_case_analysis 0 [get_ports test_mode]
  set_max_delay 10000 -from [get_ports scan_en]
}

# Port drivers and loads
# In the views and in the flow, every input but the clock gets the
# boundary's slew budget of 80 ps for setup, so that the views' setup arcs
# hold for any edge that the top delivers within it and placement and
# repair see that edge. The top meets the budget through the pins'
# max_transition in the views. Hold takes an ideal edge, the fastest case.
# The clock port gets a driver only outside the views, because a driver
# there would count into every arc. Sign-off's modes take a driver on every
# input, as its constraint check requires, so the engine's own sign-off
# sees the driver's edge and the flat timing sees the top's.
if {$mode eq "flow" || $abstract} {
  set_input_transition -max 80 [all_inputs -no_clocks]
  set_input_transition -min 0 [all_inputs -no_clocks]
  if {!$abstract} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports core_clk]
  }
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
# The views leave the load out as well, since write_timing_model adds it to
# every load of its tables (stg_credit's clock-to-output came 66.8 ps late
# at SS), and the top's own wire and pins load the pin.
if {!$abstract} {
  set_load 10 [all_outputs]
}

# Port budgets
#
# The budgets follow the top's floorplan: the engines are stacked east of a
# 20 um trunk column in a die of about 660 x 500 um, and the merge sits in
# the egress strip east of them. A top-level path is taken as a register's
# clock-to-output of about 60 ps at SS, repeated wire at about 0.6 ps/um and
# a capturing setup of about 25 ps. Each budget is a fraction of the period,
# so the shift mode scales with it. Delays count from the mean clock arrival
# at the engine's registers.
set outside [at_mean_arrival core_clk]

# Staging bus
#
# stg_* come from a stage 3 register on the trunk, which drives the west
# pins of two engines up to about 140 um away: about 60 + 85 + 25 ps with
# the fanout to both engines. The top gets 45% (424 ps), more than twice
# that, and the engine keeps 491 ps for the tag compare and the enable of
# its input buffer.
set staging [get_ports {stg_valid stg_data[*] stg_step[*] stg_tag[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $staging
set_input_delay {*}$outside -min 0 $staging

# Credit return
#
# stg_credit goes to a credit register on the trunk, at most 140 um from the
# west pin (about 110 ps). The top gets 45%.
set credit [get_ports stg_credit]
set_output_delay {*}$outside -max [expr {0.45 * $period}] $credit
set_output_delay {*}$outside -min 0 $credit

# Configuration
#
# cfg_* come from the configuration registers at the read root, in the
# middle of the bank field, up to about 400 um from an engine's west edge
# (about 60 + 240 + 25 ps). The top gets 50% (472 ps). engine_id is tied at
# the top.
set control [get_ports {cfg_levels[*] cfg_discard[*] cfg_width[*] cfg_height[*] cfg_first_window[*] engine_id[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $control
set_input_delay {*}$outside -min 0 $control

# Reset
#
# core_rst_n is already synchronous. The top's reset synchronizer drives the
# whole die through a buffered tree, which the placer centres on its loads:
# about 60 ps of clock-to-output, 80 ps of tree and up to 300 um of wire to
# an engine's west pin (180 ps). The top gets 40% (377 ps), and the engine
# keeps 538 ps for its own reset tree, which reaches clock-gate enables
# across the whole engine.
set reset [get_ports core_rst_n]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $reset
set_input_delay {*}$outside -min 0 $reset

# Pixel output
#
# pix_* go from the engine's output buffer to the merge in the egress
# strip. The farthest engine pin is about 250 um from the merge (about
# 150 ps of wire), and the merge's 4:1 select and FIFO write take about
# 80 ps more. pix_ready comes back from a merge register over the same
# distance. The top gets 50% both ways.
set pixels [get_ports {pix_valid pix_data[*] pix_tag[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] $pixels
set_output_delay {*}$outside -min 0 $pixels
set ready [get_ports pix_ready]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $ready
set_input_delay {*}$outside -min 0 $ready

# Test ports
#
# The chains enter and leave through the north and south edges and are
# stitched at the top through the 4 um channels between engines. scan_en
# and test_mode are static in both sign-off modes and carry case analysis
# there. The top gets 40% in every mode.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set test_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
