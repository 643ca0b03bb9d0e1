# ============================================================================
# setup.tcl    Libraries, netlist and constraints of pelister_ctm
# ============================================================================

set design     pelister_ctm
set out_dir    $::env(FLOW_OUT)
set threads    $::env(FLOW_THREADS)
set mode_sdc   [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func_s.sdc"}]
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

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro [list $fifo_macro $egress_macro] {
  read_liberty [view_of lib ${macro}_slow_1p08V_125C.lib]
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

read_sdc $mode_sdc

# Wire values of the kit's own flow, fitted to its extraction.
source $platform/setRC.tcl

# Scan flops arrive only with the scan stage, and delay cells only with
# hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1}
