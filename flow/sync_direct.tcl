# ============================================================================
# sync_direct.tcl    Keep repair off the synchroniser stage nets
# ============================================================================

# A buffer between a synchroniser's two stages eats into the settle time,
# and the scan check wants the first stage to feed the second alone, so
# the net between them is kept as it is.
set sync_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {\.stage(\\\[\d+\\\])?\$} [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  $net setDoNotTouch 1
  lappend sync_nets [$net getName]
}
puts "sync direct: [llength $sync_nets] synchroniser stage nets kept from repair"
