# ============================================================================
# trial_top.tcl    Port timing of pelister_ctm inside the trial top
# ============================================================================

set mode     $::env(TRIAL_MODE)
set corner   $::env(TRIAL_CORNER)
set views    $::env(TRIAL_VIEWS)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set here     [file dirname [info script]]
set block    pelister_ctm

array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# ----------------------------------------------------------------------------
# Views of the hand-off
# ----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/$block.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
set model $views/${block}_${mode}_$corner.lib
read_liberty $model
read_verilog $here/trial_top.v
link_design trial_top

# ----------------------------------------------------------------------------
# Clocks from the hand-off SDC
# ----------------------------------------------------------------------------

# The chip takes the block's clocks, uncertainties, derates and held test
# ports as they stand in its hand-off SDC, on top ports of the same names.
# Lines on the block's inner pins and its port budgets do not apply here.
set source [open $views/${block}_$mode.sdc r]
set taken 0
set left 0
while {[gets $source line] >= 0} {
  if {[regexp {^(#|\s*$|current_design)} $line]} continue
  regexp {^(\S+)} $line -> command
  set on_ports [expr {![string match "*get_pins*" $line] && ![string match "*reference_pin*" $line]}]
  if {$command in {create_clock set_clock_uncertainty set_timing_derate set_case_analysis} && $on_ports} {
    eval $line
    incr taken
  } else {
    incr left
  }
}
close $source
puts "trial top: $mode $corner, $taken lines of the hand-off SDC taken, $left left to the block"

# ----------------------------------------------------------------------------
# Insertion of the block
# ----------------------------------------------------------------------------

# The middle of the model's min and max clock tree path at its smallest
# slew, rising: the latency that the chip's tree must give its own
# registers on each clock.
proc insertion {model pin} {
  set channel [open $model r]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { error "trial top: $pin is not in $model" }
  set body [string range $text $start [expr {$start + 4000}]]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(\\w+\\) \\x7b\\s*values\\(\"(\[-0-9.\]+)" $body -> time]} {
      error "trial top: no $kind on $pin"
    }
    lappend times $time
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

foreach clock {sys_clk cfg_clk smp_clk_s smp_clk_w} {
  puts [format "trial top: %s %s insertion of %-9s %.3f ns" $mode $corner $clock [insertion $model $clock]]
}

# ----------------------------------------------------------------------------
# Top constraints
# ----------------------------------------------------------------------------

# The sample clocks are asynchronous to each other and to sys_clk in the chip.
set_clock_groups -asynchronous -group {sys_clk cfg_clk} -group smp_clk_s -group smp_clk_w
set_input_delay 0 -clock sys_clk [get_ports top_d]
set_false_path -from [get_ports {rst_*}]

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------

proc worst {side through} {
  set ends [find_timing_paths -path_delay $side -through [get_pins $through] -group_path_count 1]
  if {![llength $ends]} { return "      -" }
  format %7.3f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# With ideal clocks the model's checks count from its own registers, so the
# top's registers stand where a tree balanced to the block puts them. With
# propagated clocks the top's registers sit on the bare ports and the block
# adds its insertion, which shows what an unbalanced top would see.
set port_pins {dfi_rddata_valid dfi_cs_n egr_ready egr_valid axi_awvalid axi_awready ing_valid ing_line}
foreach clocks {balanced unbalanced} {
  if {$clocks eq "unbalanced"} { set_propagated_clock [all_clocks] }
  foreach pin $port_pins {
    puts [format "trial top: %s %s %-10s %-18s setup %s  hold %s" $mode $corner $clocks $pin \
      [worst max u_ctm/$pin] [worst min u_ctm/$pin]]
  }
}
puts "trial top: done"
