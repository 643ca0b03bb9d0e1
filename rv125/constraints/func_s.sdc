# ============================================================================
# func_s.sdc    Strip mode, ing_clk from smp_clk_s
# ============================================================================

set ingest_clock  smp_clk_s
set ingest_delay  3.6

source [file join [file dirname [info script]] functional.sdc]
