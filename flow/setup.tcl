# ============================================================================
# setup.tcl    Libraries, netlist and constraints of pelister_ctm
# ============================================================================

set design     pelister_ctm
set out_dir    $::env(FLOW_OUT)
set threads    $::env(FLOW_THREADS)
set sdc_dir    [expr {[info exists ::env(FLOW_SDC_DIR)] ? $::env(FLOW_SDC_DIR) : "constraints"}]
set mode_sdc   [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$sdc_dir/func_s.sdc"}]
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2

set fifo_macro    RM_IHPSG13_2P_1024x32_c2_bm_bist
set egress_macro  RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The views are those that sign-off reads: the platform's technology and
# cell LEF, and each macro from the platform where it has one, else from the
# kit. The two technology LEFs differ in their TopMetal1 via rule.
proc view_of {kind name} {
  global kit platform
  set own $platform/$kind/$name
  expr {[file exists $own] ? $own : "$kit/sg13g2_sram/$kind/$name"}
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro [list $fifo_macro $egress_macro] {
  read_lef [view_of lef $macro.lef]
}

# One corner and one mode by default. Repair after the tree times every
# mode at the slow and fast corners at once (FLOW_MODES, FLOW_CORNERS), each
# pair a scene of its own.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
set modes   [expr {[info exists ::env(FLOW_MODES)] ? $::env(FLOW_MODES) : ""}]
if {[llength $corners] > 1 && ![llength $modes]} { set modes [file rootname [file tail $mode_sdc]] }
array set corner_views {
  slow  {slow_1p08V_125C slow_1p08V_125C}
  typ   {typ_1p20V_25C   typ_1p20V_25C}
  fast  {fast_1p32V_m40C fast_1p32V_m55C}
}
foreach corner $corners {
  lassign $corner_views($corner) cell_view macro_view
  set corner_libraries($corner) [list $platform/lib/sg13g2_stdcell_$cell_view.lib]
  foreach macro [list $fifo_macro $egress_macro] {
    lappend corner_libraries($corner) [view_of lib ${macro}_$macro_view.lib]
  }
  foreach library $corner_libraries($corner) { read_liberty $library }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[info exists ::env(FLOW_START)] && $::env(FLOW_START) ne ""} {
  read_db $::env(FLOW_START)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
}

if {[llength $modes]} {
  foreach mode $modes { read_sdc -mode $mode $sdc_dir/$mode.sdc }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
    }
  }
} else {
  read_sdc $mode_sdc
}

# Wire values of the kit's own flow, fitted to its extraction.
source $platform/setRC.tcl

# Those set the cuts to a tenth of the technology LEF's resistance, and the
# database keeps what is set last, so the extraction of later stages would
# see light vias. The LEF's values are set back, as sign-off extracts.
set tech_lef [open $platform/lef/sg13g2_tech.lef r]
set layer ""
foreach line [split [read $tech_lef] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set layer $name; set cut 0 }
  if {[regexp {^\s*TYPE\s+CUT} $line]} { set cut 1 }
  if {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
}
close $tech_lef

# Every flop is a scan flop from the floorplan on, and delay cells arrive
# only with hold repair.
set_dont_use {sg13g2_dfrbp* sg13g2_sdfbbp* sg13g2_dlygate* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1}
