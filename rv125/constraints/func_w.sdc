# ============================================================================
# func_w.sdc    Wide-swath mode, ing_clk from smp_clk_w
# ============================================================================

set ingest_clock  smp_clk_w
set ingest_delay  5.8

source [file join [file dirname [info script]] functional.sdc]
