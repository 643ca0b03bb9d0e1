# ============================================================================
# clock_members.tcl    Clock of every clock cell, register and macro
# ============================================================================
# Run in openroad with MEMBERS_DEF (routed DEF), MEMBERS_SPEF (typical
# corner), MEMBERS_SDC (mode constraints) and MEMBERS_OUT (file to write).
# Each line is a record:
#   CLOCK    name period_ns
#   NETWORK  instance cell clock[,clock...]
#   SINK     instance cell pin clock[,clock...] slew_rise_ns slew_fall_ns
# A SINK is a register's or macro's clock pin that a clock reaches.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  set view $platform/lef/$macro.lef
  if {![file exists $view]} { set view $kit/sg13g2_sram/lef/$macro.lef }
  read_lef $view
  set view $platform/lib/${macro}_typ_1p20V_25C.lib
  if {![file exists $view]} { set view $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib }
  read_liberty $view
}
read_def $::env(MEMBERS_DEF)

set ::clock_tree_built 1
read_sdc $::env(MEMBERS_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
read_spef $::env(MEMBERS_SPEF)

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

proc plain {object} { string map {\\ {}} [get_full_name $object] }
proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
  join [lsort -unique $names] ,
}

set out [open $::env(MEMBERS_OUT) w]

foreach clock [all_clocks] {
  puts $out "CLOCK [get_name $clock] [get_property $clock period]"
}

# A clock cell is any cell but a register whose output carries a clock.
set registers {}
foreach inst [all_registers -cells] { dict set registers [plain $inst] 1 }
set network {}
set cell_of {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set inst [$pin instance]
  set name [plain $inst]
  if {[dict exists $registers $name]} continue
  foreach clock $clocks { dict lappend network $name [get_name $clock] }
  dict set cell_of $name [get_property $inst ref_name]
}
dict for {name clocks} $network {
  puts $out "NETWORK $name [dict get $cell_of $name] [join [lsort -unique $clocks] ,]"
}

# Sinks are register clock pins and the SRAM clock pins. The timer counts
# the SRAMs among the registers, so each pin is taken once.
set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "direction == input && name =~ *_CLK"]
set seen {}
set sinks 0
set unclocked 0
foreach pin [concat [all_registers -clock_pins] $macro_pins] {
  set name [plain $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set clocks [clock_names $pin]
  if {$clocks eq ""} {
    incr unclocked
    continue
  }
  set inst [$pin instance]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  puts $out [format "SINK %s %s %s %s %.4f %.4f" [plain $inst] [get_property $inst ref_name] \
    [get_property $pin lib_pin_name] $clocks $rise $fall]
  incr sinks
}
close $out
puts "clock members: [dict size $network] clock cells, $sinks sinks, $unclocked clock pins with no clock"
