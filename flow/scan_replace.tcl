# ============================================================================
# scan_replace.tcl    Scan flops in place of the plain flops
# ============================================================================

# Each plain flop is replaced by the scan flop of the same drive. The scan
# enable goes to scan_en at once, the scan data input stays open until the
# chains are stitched after the first global placement. This runs ahead of
# the supply grid, because replacing cells on IHP crashed once the grid was
# built.
array set scan_twin {
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set replaced    0
set left_plain  {}

foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_twin($plain)]} {
    if {[string match sg13g2_df* $plain]} { lappend left_plain [$inst getName] }
    continue
  }

  set name  [$inst getName]
  set links {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} { lappend links [[$term getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_twin($plain)] $name]
  foreach {pin net} $links {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr replaced
}

# Clock gates
# The gates that synthesis adds hold their test enable low. Tied to scan_en
# instead, they pass the clock in shift, so that every flop behind them
# shifts. The ingest mux's own gates already take scan_en in the RTL.
if {[info exists ::env(FLOW_CLOCK_GATES)] && $::env(FLOW_CLOCK_GATES) ne ""} {
  set tied 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    if {[string match u_clock_reset.* [$inst getName]]} continue
    set test_enable [$inst findITerm SCE]
    set held [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr tied
    if {$held eq "NULL" || [llength [$held getITerms]] > 1} continue
    foreach term [$held getITerms] {
      if {[$term isOutputSignal]} { odb::dbInst_destroy [$term getInst] }
    }
    odb::dbNet_destroy $held
  }
  puts "scan replace: test enable of $tied clock gates tied to scan_en"
}

if {[llength $left_plain]} {
  error "scan replace: no scan twin for [llength $left_plain] flops, such as [lrange $left_plain 0 2]"
}
puts "scan replace: $replaced flops replaced by scan flops"
