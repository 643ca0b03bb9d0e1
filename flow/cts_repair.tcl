# ============================================================================
# cts_repair.tcl    Setup and hold repair behind the clock trees
# ============================================================================

# The port budgets follow the tree, so the constraints are read once the
# trees stand, in every mode at the slow and fast corners.
set ::clock_tree_built 1
source flow/setup.tcl

set hold_margin 0.10

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold into the SRAMs needs the margin. Delay cells serve hold repair alone.
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
estimate_parasitics -placement

# Setup repair removes buffers, and at 8 ns it took the scan_in[2] buffer
# and left the port on a flop. The grade therefore holds every buffer next
# to a port. The block's released layout is built without this step.
if {[info exists ::env(FLOW_KEEP_PORT_BUFFERS)] && $::env(FLOW_KEEP_PORT_BUFFERS) eq "1"} {
  set port_buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
    }
  }
  set port_buffers [lsort -unique $port_buffers]
  set_dont_touch [get_cells $port_buffers]
  puts "cts repair: [llength $port_buffers] port buffers held"
}

# A level may keep every repair of this and later stages off the nets
# between synchroniser stages (FLOW_SYNC_DIRECT=1).
if {[info exists ::env(FLOW_SYNC_DIRECT)] && $::env(FLOW_SYNC_DIRECT) ne ""} {
  source flow/sync_direct.tcl
}

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Removal checks
# ----------------------------------------------------------------------------

# Hold repair treats removal checks too, but may leave a few endpoints. A
# reset released between flops on different leaves of a small tree, as at
# the glitch-free mux's enables, has read -1 ps once extracted. Any removal
# check still under the margin in any scene gets a delay cell ahead of its
# reset pin.
set removal_cell sg13g2_dlygate4sd3_1
set delayed {}
foreach mode $modes {
  foreach corner $corners {
    set ends [find_timing_paths -path_delay min -scenes ${mode}_$corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $hold_margin]
    foreach end $ends {
      if {[$end check_role] ne "removal"} continue
      set pin [$end pin]
      if {[get_full_name $pin] in $delayed} continue
      insert_buffer -buffer_cell $removal_cell -load_pins $pin -buffer_name removal_delay -net_name removal_delay
      lappend delayed [get_full_name $pin]
    }
  }
}
puts "cts repair: [llength $delayed] removal checks under $hold_margin ns given a delay cell"
foreach pin $delayed { puts "cts repair: delay cell ahead of $pin" }

detailed_placement
check_placement
global_connect

write_db  $out_dir/4_cts.odb
write_def $out_dir/4_cts.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst slack of each path group, in every scene, and the worst over the
# groups in the log.
set report $out_dir/4_cts_timing.rpt
close [open $report w]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    set worst {}
    foreach side {max min} {
      with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format slack_only]
      set slacks [regexp -all -inline -line {\-?\d+\.\d+$} $text]
      lappend worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
      set channel [open $report a]
      puts $channel "$scene [dict get {max setup min hold} $side]\n$text"
      close $channel
    }
    set removal -
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max 1.0] {
      if {[$end check_role] ne "removal"} continue
      set slack [expr {[$end slack] * 1e9}]
      if {$removal eq "-" || $slack < $removal} { set removal [format %.3f $slack] }
    }
    puts [format "cts repair: %-12s setup %7s ns  hold %7s ns  removal %7s ns" $scene {*}$worst $removal]
  }
}
