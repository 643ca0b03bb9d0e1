# ============================================================================
# check_spare_use.tcl    Use of the spare cells after a metal-only change
# ============================================================================
# Reads the changed DEF and the change's spare report (SPARE_TAKEN, the
# stage's metal_spares.txt, with metal_changes.txt beside it). A taken spare
# drives a load and has left its ties; a free spare drives nothing and sits
# on its ties; the taken spares are those of the change list.

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set counts [dict create PASS 0 FAIL 0]
proc verdict {kind name detail} {
  global counts
  dict incr counts $kind
  puts "$kind $name: $detail"
}

proc finish {} {
  global counts
  puts "spare use: [dict get $counts PASS] passed, [dict get $counts FAIL] failed"
  exit [expr {[dict get $counts FAIL] ? 1 : 0}]
}

proc faults {items} {
  set count [llength $items]
  return "$count fault[expr {$count == 1 ? "" : "s"}], such as [join [lrange $items 0 2] {, }]"
}

foreach name {CHECK_DEF SPARE_TAKEN} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    verdict FAIL inputs "$name is not set or not readable"
    finish
  }
}
set changes [file join [file dirname $::env(SPARE_TAKEN)] metal_changes.txt]
if {![file readable $changes]} {
  verdict FAIL inputs "no change list $changes"
  finish
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  set view $platform/lef/$macro.lef
  if {![file exists $view]} { set view $kit/sg13g2_sram/lef/$macro.lef }
  read_lef $view
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# The change list
# ----------------------------------------------------------------------------

set listed [dict create]
set unread {}
foreach path [list $::env(SPARE_TAKEN) $changes] {
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^taken (\S+) for (\S+)$} $line -> spare item]} {
      dict set listed $spare $item
    } elseif {[regexp {^repair (\S+) (\S+) (spare_\S+)} $line -> kind net spare]} {
      dict set listed $spare "$kind repair of $net"
    } elseif {[regexp {^(taken|repair) } $line]} {
      lappend unread $line
    }
  }
  close $channel
}
if {[llength $unread]} {
  verdict FAIL inputs "lines of the change list not understood: [faults $unread]"
  finish
}
if {![dict size $listed]} {
  verdict FAIL inputs "the change list names no spare"
  finish
}

# ----------------------------------------------------------------------------
# Use of each spare
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc on_tie {net} {
  if {$net eq "NULL"} { return 1 }
  set driver [driver_of $net]
  if {$driver eq ""} { return 0 }
  regexp {^sg13g2_tie(lo|hi)$} [[[$driver getInst] getMaster] getName]
}

proc loads {net} {
  if {$net eq "NULL"} { return 0 }
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { incr count }
  }
  return $count
}

# A register is in use when its data input has left the tie; its output
# always feeds the chain. A diode is in use when its pin has a net. Any
# other spare is in use when its output drives a load, and then none of its
# inputs may float; when free, every input sits on a tie.
proc use_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_antenna* $master]} {
    return [expr {[[$inst findITerm A] getNet] eq "NULL" ? "free" : "taken"}]
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    return [expr {[on_tie [[$inst findITerm D] getNet]] ? "free" : "taken"}]
  }
  set driven 0
  set tied 1
  set floating 0
  foreach term [$inst getITerms] {
    if {[$term isSpecial]} continue
    if {[$term isOutputSignal]} {
      if {[loads [$term getNet]]} { set driven 1 }
    } elseif {[$term isInputSignal]} {
      if {[$term getNet] eq "NULL"} { set floating 1 }
      if {![on_tie [$term getNet]]} { set tied 0 }
    }
  }
  if {$driven} { return [expr {$floating ? "floating" : "taken"}] }
  return [expr {$tied ? "free" : "wired"}]
}

set move [expr {[info exists ::env(CHECK_MOVE)] ? $::env(CHECK_MOVE) : ""}]
if {$move ni {"" free_wired taken_unloaded}} {
  verdict FAIL move "unknown CHECK_MOVE $move"
  finish
}

set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} continue
  lappend spares $inst
}

# Fault cases, in the database only: a free gate's input moves off its tie
# onto a signal net, or a taken gate's loads are cut from its output.
if {$move eq "free_wired"} {
  foreach inst $spares {
    if {[dict exists $listed [$inst getName]] || [$inst findITerm SCD] ne "NULL"} continue
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    set term [$inst findITerm A]
    if {$term eq "NULL"} continue
    set taken [$block findInst [lindex [dict keys $listed] 0]]
    foreach other [$taken getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        $term disconnect
        $term connect [$other getNet]
        puts "fault: [$inst getName]/A moved onto [[$other getNet] getName]"
        break
      }
    }
    break
  }
}
if {$move eq "taken_unloaded"} {
  foreach spare [dict keys $listed] {
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || [$inst findITerm SCD] ne "NULL"} continue
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      foreach load [[$term getNet] getITerms] {
        if {[$load isInputSignal]} { $load disconnect }
      }
    }
    puts "fault: the loads of $spare cut"
    break
  }
}

set taken_bad {}
set free_bad {}
set mixed {}
set found 0
foreach inst $spares {
  set name [$inst getName]
  set use [use_of $inst]
  if {$use eq "floating"} {
    lappend mixed $name
    continue
  }
  if {[dict exists $listed $name]} {
    if {$use ne "taken"} { lappend taken_bad "$name ([dict get $listed $name]) is $use" } else { incr found }
  } elseif {$use ne "free"} {
    lappend free_bad "$name is $use but not in the change list"
  }
}
foreach spare [dict keys $listed] {
  if {[$block findInst $spare] eq "NULL"} { lappend taken_bad "$spare is not in the layout" }
}

if {[llength $taken_bad]} {
  verdict FAIL taken-spares [faults $taken_bad]
} else {
  verdict PASS taken-spares "$found spares of the change list each drive a load off their ties"
}
if {[llength $free_bad]} {
  verdict FAIL free-spares [faults $free_bad]
} else {
  verdict PASS free-spares "[expr {[llength $spares] - $found}] other spares drive nothing and sit on their ties"
}
if {[llength $mixed]} {
  verdict FAIL half-used [faults $mixed]
} else {
  verdict PASS half-used "no spare drives a load with an input left open"
}
finish
