# ============================================================================
# shift.sdc    Scan shift on scan_clk
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# The shift-mode mux on every root selects scan_clk, and the synchronisers
# are bypassed, so that scan_clk clocks every register.
set_case_analysis 1 [get_ports scan_mode]

# Shift holds the scan enable, which also opens both clock gates of the
# glitch-free mux.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir common.sdc]

# ----------------------------------------------------------------------------
# Scan and tester ports
# ----------------------------------------------------------------------------

# The tester drives and strobes every port on the scan_clk time base: inputs
# change up to 10 ns after the edge at the registers, and outputs are
# strobed 10 ns before the next edge.
set scan_arrival [at_mean_arrival scan_clk]
set clock_ports  {sys_clk cfg_clk smp_clk_s smp_clk_w scan_clk}
set held_ports   {scan_mode scan_en}
set tester_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [concat $clock_ports $held_ports]} { lappend tester_inputs $port }
}

set_input_delay  {*}$scan_arrival -max 10.0 $tester_inputs
set_input_delay  {*}$scan_arrival -min  0.0 $tester_inputs
set_output_delay {*}$scan_arrival -max 10.0 [all_outputs]
set_output_delay {*}$scan_arrival -min  0.0 [all_outputs]
