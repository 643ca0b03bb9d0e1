# ============================================================================
# functional.sdc    Clocks, ports and crossings of both ingest modes, release 1.6
# ============================================================================
# The grade's functional constraints with sys_clk at 8.0 ns and cfg_clk at
# 16.0 ns; the crossing bound and the reset bound follow the shortest period.
# The mode file sets ingest_clock and ingest_delay.

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# sys_clk and cfg_clk
# ----------------------------------------------------------------------------

create_clock -name sys_clk -period 8.0 [get_ports sys_clk]

# cfg_clk is sys_clk divided by two in the chip's clock block, with rising
# edges aligned, and enters on its own port. It is declared there with the
# same time origin, so every path between the two is timed over one sys_clk
# period. A generated clock would need a path from sys_clk inside the block,
# and there is none.
create_clock -name cfg_clk -period 16.0 -waveform {0.0 8.0} [get_ports cfg_clk]

set_clock_uncertainty -setup 0.24 [get_clocks sys_clk]
set_clock_uncertainty -setup 0.48 [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {sys_clk cfg_clk}]

# ----------------------------------------------------------------------------
# Sample clocks and ing_clk
# ----------------------------------------------------------------------------

create_clock -name smp_clk_s -period 10.416 [get_ports smp_clk_s]
create_clock -name smp_clk_w -period 16.666 [get_ports smp_clk_w]

array set setup_uncertainty {smp_clk_s 0.3125 smp_clk_w 0.50}
set_clock_uncertainty -setup $setup_uncertainty(smp_clk_s) [get_clocks smp_clk_s]
set_clock_uncertainty -setup $setup_uncertainty(smp_clk_w) [get_clocks smp_clk_w]
set_clock_uncertainty -hold  0.05 [get_clocks {smp_clk_s smp_clk_w}]

# The glitch-free mux gates each sample clock with a clock gate cell and
# joins the two in an OR cell. Each gate is known by the port behind the
# root mux that feeds it, and the OR cell by the gates' outputs.
set ingest_or {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" u_clock_reset*] {
  set gate_name [get_full_name $gate]
  set root_driver [get_pins -of_objects [get_nets -of_objects [get_pins $gate_name/CLK]] -filter "direction == output"]
  set root_mux [get_full_name [get_cells -of_objects $root_driver]]
  set ingest_gate([get_full_name [get_nets -of_objects [get_pins $root_mux/A0]]]) $gate_name
  set ingest_or [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $gate_name/GCLK]] -filter "direction == input"]]
}
set ingest_mux_output [get_pins -of_objects $ingest_or -filter "direction == output"]

# ing_clk leaves the OR cell as the selected sample clock, undivided
create_generated_clock -name ing_clk -source [get_ports $ingest_clock] -master_clock $ingest_clock \
  -divide_by 1 -combinational $ingest_mux_output
set_clock_uncertainty -setup $setup_uncertainty($ingest_clock) [get_clocks ing_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ing_clk]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Scan is off in both functional modes: the root muxes pass the functional
# clocks and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The ingest select holds the gate of the mode's sample clock open and the
# other closed, so that ing_clk has one source in each mode.
foreach source {smp_clk_s smp_clk_w} {
  set_case_analysis [expr {$source eq $ingest_clock}] [get_pins $ingest_gate($source)/GATE]
}

source [file join $constraints_dir common.sdc]

# ----------------------------------------------------------------------------
# DFI
# ----------------------------------------------------------------------------

set sys_arrival [at_mean_arrival sys_clk]

set_input_delay  {*}$sys_arrival -max 4.0 [get_ports dfi_* -filter "direction == input"]
set_input_delay  {*}$sys_arrival -min 0.0 [get_ports dfi_* -filter "direction == input"]
set_output_delay {*}$sys_arrival -max 4.0 [get_ports dfi_* -filter "direction == output"]
set_output_delay {*}$sys_arrival -min 0.0 [get_ports dfi_* -filter "direction == output"]

# ----------------------------------------------------------------------------
# Egress stream
# ----------------------------------------------------------------------------

set_input_delay  {*}$sys_arrival -max 5.0 [get_ports egr_* -filter "direction == input"]
set_input_delay  {*}$sys_arrival -min 0.0 [get_ports egr_* -filter "direction == input"]
set_output_delay {*}$sys_arrival -max 5.0 [get_ports egr_* -filter "direction == output"]
set_output_delay {*}$sys_arrival -min 0.0 [get_ports egr_* -filter "direction == output"]

# ----------------------------------------------------------------------------
# AXI4-Lite
# ----------------------------------------------------------------------------

set cfg_arrival [at_mean_arrival cfg_clk]

set_input_delay  {*}$cfg_arrival -max 9.0 [get_ports axi_* -filter "direction == input"]
set_input_delay  {*}$cfg_arrival -min 0.0 [get_ports axi_* -filter "direction == input"]
set_output_delay {*}$cfg_arrival -max 9.0 [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$cfg_arrival -min 0.0 [get_ports axi_* -filter "direction == output"]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# In function the chains hold still (scan_en is 0) and the chip neither
# drives scan_in nor reads scan_out. Both are timed against sys_clk like a
# neighbour's port, so that every chain end keeps a driver and a hold check.
set_input_delay  {*}$sys_arrival -max 4.0 [get_ports scan_in*]
set_input_delay  {*}$sys_arrival -min 0.0 [get_ports scan_in*]
set_output_delay {*}$sys_arrival -max 4.0 [get_ports scan_out*]
set_output_delay {*}$sys_arrival -min 0.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Ingest stream
# ----------------------------------------------------------------------------

# The digitizer launches a fixed time after the sample clock at the pin, so
# the delay counts from the port's clock and its minimum equals its maximum.
set_input_delay -clock $ingest_clock -max $ingest_delay [get_ports ing_*]
set_input_delay -clock $ingest_clock -min $ingest_delay [get_ports ing_*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through a synchroniser
# of its domain. It must reach every first stage within the shortest period
# in the block and has no hold requirement.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_*]
set_false_path -hold -from [get_ports rst_*]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# Every crossing below ends in a two-flop synchroniser, carries a Gray word or
# holds still while it is read. Its bound is the shortest period in the block,
# so that the bits of a Gray word or a handshake arrive within one period of
# either clock. Hold has no meaning across unrelated clocks.

set crossing_bound 8.0

# FIFO write pointers, stop flag and clear handshake into the read side
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ing_clk] -to [get_clocks sys_clk]
# same crossing, hold
set_false_path -hold -from [get_clocks ing_clk] -to [get_clocks sys_clk]

# FIFO read pointers, run flag, clear handshake, and the page size into the
# port's copy, which loads only while the port does not accept
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks sys_clk] -to [get_clocks ing_clk]
# same crossing, hold
set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks ing_clk]

# Gray event counters of the ingest port, read by the register file
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ing_clk] -to [get_clocks cfg_clk]
# same crossing, hold
set_false_path -hold -from [get_clocks ing_clk] -to [get_clocks cfg_clk]

# Ingest select into the strip side of the glitch-free mux
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks sys_clk] -to [get_clocks smp_clk_s]
# same crossing, hold
set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks smp_clk_s]

# Grant of the glitch-free mux into its wide side
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks smp_clk_s] -to [get_clocks smp_clk_w]
# same crossing, hold
set_false_path -hold -from [get_clocks smp_clk_s] -to [get_clocks smp_clk_w]

# Acknowledge of the glitch-free mux into its strip side
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks smp_clk_w] -to [get_clocks smp_clk_s]
# same crossing, hold
set_false_path -hold -from [get_clocks smp_clk_w] -to [get_clocks smp_clk_s]

# Strip enable, reported to the sys_clk side as the mux's state
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks smp_clk_s] -to [get_clocks sys_clk]
# same crossing, hold
set_false_path -hold -from [get_clocks smp_clk_s] -to [get_clocks sys_clk]

# Wide enable, reported to the sys_clk side as ing_clk_source
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks smp_clk_w] -to [get_clocks sys_clk]
# same crossing, hold
set_false_path -hold -from [get_clocks smp_clk_w] -to [get_clocks sys_clk]

# ----------------------------------------------------------------------------
# FIFO read
# ----------------------------------------------------------------------------
# The two-port FIFO macros' read access (about 7.9 ns at the slow corner with
# OCV and load) does not fit one 8 ns period, so the read is a two-cycle path
# by design. Consecutive samples sit in consecutive macros, each macro's read
# enable is asserted for one cycle and never at two consecutive sys_clk
# edges, and its capture flops load exactly two edges after the read, behind
# an enable. The bench asserts both properties on every FIFO macro. Setup is
# therefore checked at the second edge after the read, and hold at the read
# edge itself, from each macro's read clock to its own capture flops alone.

# two-cycle read of FIFO macro 0, setup at the second edge
set_multicycle_path -setup 2 -from [get_pins u_ingest_fifo.ram0.macro/B_CLK] -to [get_pins u_ingest_fifo.ram0.read_data*/D]
# two-cycle read of FIFO macro 0, hold at the read edge
set_multicycle_path -hold 1 -from [get_pins u_ingest_fifo.ram0.macro/B_CLK] -to [get_pins u_ingest_fifo.ram0.read_data*/D]
# two-cycle read of FIFO macro 1, setup at the second edge
set_multicycle_path -setup 2 -from [get_pins u_ingest_fifo.ram1.macro/B_CLK] -to [get_pins u_ingest_fifo.ram1.read_data*/D]
# two-cycle read of FIFO macro 1, hold at the read edge
set_multicycle_path -hold 1 -from [get_pins u_ingest_fifo.ram1.macro/B_CLK] -to [get_pins u_ingest_fifo.ram1.read_data*/D]
# two-cycle read of FIFO macro 2, setup at the second edge
set_multicycle_path -setup 2 -from [get_pins u_ingest_fifo.ram2.macro/B_CLK] -to [get_pins u_ingest_fifo.ram2.read_data*/D]
# two-cycle read of FIFO macro 2, hold at the read edge
set_multicycle_path -hold 1 -from [get_pins u_ingest_fifo.ram2.macro/B_CLK] -to [get_pins u_ingest_fifo.ram2.read_data*/D]
# two-cycle read of FIFO macro 3, setup at the second edge
set_multicycle_path -setup 2 -from [get_pins u_ingest_fifo.ram3.macro/B_CLK] -to [get_pins u_ingest_fifo.ram3.read_data*/D]
# two-cycle read of FIFO macro 3, hold at the read edge
set_multicycle_path -hold 1 -from [get_pins u_ingest_fifo.ram3.macro/B_CLK] -to [get_pins u_ingest_fifo.ram3.read_data*/D]
