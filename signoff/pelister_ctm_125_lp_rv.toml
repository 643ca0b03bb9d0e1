# ============================================================================
# pelister_ctm_125_lp_rv.toml    Sign-off configuration of release 1.6
# ============================================================================
# Release 1.6 is release 1.5's source with the patches of rv125/,
# synthesized and laid out anew as release 1.4 was, with its spare cell
# clusters. Its limits are release 1.3's, and it must be a drop-in for the
# released block.

include  = "signoff/pelister_ctm_125_lp.limits.toml"
name     = "pelister_ctm_125_lp-rv"
design   = "rv125/design.json"
patience = 3

# cfg_clk is sys_clk divided by two in the chip, with rising edges aligned.
related_clocks = [["sys_clk", "cfg_clk"]]

[files]
synth = "build/rv125/synth/pelister_ctm.v"
def   = "build/rv125/6_final.def"
gds   = "build/rv125/6_final.gds"

# ----------------------------------------------------------------------------
# Drop-in for release 1.0
# ----------------------------------------------------------------------------

# Against the final 1.0 layout. Release 1.6 is placed and routed anew, so
# only the outline, the ports and their pins and order are held.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 replaces the grade in the same place on the chip"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "FUNC_S"
sdc  = ["rv125/constraints/func_s.sdc"]

[[mode]]
name = "FUNC_W"
sdc  = ["rv125/constraints/func_w.sdc"]

[[mode]]
name = "SHIFT"
sdc  = ["rv125/constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# Every input is driven by a neighbour's sg13g2_buf_4. Output loads are the
# wire to the receiver and its input: about 100 um to the adjoining PHY, up
# to 270 um to the first repeater of the distant compressor, fabric and
# tester.
[[timing.port]]
name    = ["dfi_*"]
driver  = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name    = ["egr_*", "axi_*", "scan_out*"]
driver  = "sg13g2_buf_4"
load_ff = 50

# In function the scan ports meet the chip's test multiplexers, which sit
# beside the block, on the sys_clk time base.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["FUNC_S", "FUNC_W"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In SHIFT the tester drives and strobes every port on the scan_clk time
# base, scan_in and scan_out included.
[[timing.port]]
name      = ["*"]
modes     = ["SHIFT"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after the first global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every register access completes, so both responses are always OKAY"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "bits 21 to 23 and 29 to 31 fall in no field of any register"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingest_fifo.write_gray_published", "u_ingest_fifo.u_read_pointer.gray",
          "u_ingest_fifo.u_desc_fifo.u_write_pointer.gray", "u_ingest_fifo.u_desc_fifo.u_read_pointer.gray"]
reason = "Gray pointers of the ingest data FIFO and its line entry FIFO between ing_clk and sys_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingest_fifo.u_clear.hold", "u_ingest_fifo.u_clear.write_state", "u_ingest_fifo.stopped_delayed"]
reason = "FIFO clear handshake (the write side's state steps one bit at a time) and the port's stopped flag"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.running"]
reason = "run flag from sys_clk into ing_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.select_wide"]
reason = "ingest clock select into smp_clk_s and both mux enables back into sys_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.u_ing_mux.grant", "u_clock_reset.u_ing_mux.acknowledge"]
reason = "ownership handshake of the ingest clock mux between the two sample clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingest_port.u_frames.gray", "u_ingest_port.u_lines_cut.gray", "u_ingest_port.u_lines_damaged.gray",
          "u_ingest_port.u_samples_dropped.gray"]
reason = "ingest counters, Gray-coded, into cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ingest_fifo.u_desc_fifo.entries"]
reason = "line entries are written with their pointer and read only under the synchronised write pointer"

[[crossing]]
scheme = "static"
from   = ["u_control.page_code"]
reason = "the port's copy u_ingest_port.page_code_port loads only while the port does not accept, and the page size changes only by an apply, taken while idle at least 3 sys_clk cycles before a start can set running, or by rst_sys_n at the edge that clears running, so the copy is settled before the port accepts and never changes while it does"

[[crossing]]
scheme = "reset"
from   = ["rst_sys_n", "rst_cfg_n", "rst_ing_n"]
modes  = ["FUNC_S", "FUNC_W"]
reason = "each reset enters its domains only through their reset synchronizers"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The grade's faults, as for release 1.4, each on the source of 1.6, which
# takes the grade's patches under its own.

[[fault]]
name    = "capture_every_edge"
patch   = "grade125/faults/capture_every_edge.patch"
build   = "make rv125-src"
command = "make rv125-inside"
says    = "INSIDE CHECK FAIL"

[[fault]]
name    = "capture_falling_edge"
patch   = "grade125/faults/capture_falling_edge.patch"
build   = "make rv125-src"
command = "make rv125-inside"
says    = "INSIDE CHECK FAIL"

[[fault]]
patch = "grade125/faults/capture_first_early.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/capture_frame_lost.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/capture_high_early.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
name    = "capture_load_early"
patch   = "grade125/faults/capture_load_early.patch"
build   = "make rv125-src"
command = "make rv125-inside"
says    = "INSIDE CHECK FAIL"

[[fault]]
patch = "grade125/faults/capture_macro_early.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
name    = "capture_on_pending"
patch   = "grade125/faults/capture_on_pending.patch"
build   = "make rv125-src"
command = "make rv125-inside"
says    = "INSIDE CHECK FAIL"

[[fault]]
patch = "grade125/faults/capture_port_a.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/capture_zero_early.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
name    = "copy_init_wait_1_1"
patch   = "grade125/faults/copy_init_wait_1_1.patch"
build   = "make rv125-src"
command = "make rv125-inside"
says    = "INSIDE CHECK FAIL"

[[fault]]
name    = "copy_refresh_1_1"
patch   = "grade125/faults/copy_refresh_1_1.patch"
build   = "make rv125-src"
command = "make rv125-inside"
says    = "INSIDE CHECK FAIL"

[[fault]]
name    = "copy_t_ras_1_1"
patch   = "grade125/faults/copy_t_ras_1_1.patch"
build   = "make rv125-src"
command = "make rv125-inside"
says    = "INSIDE CHECK FAIL"

[[fault]]
name    = "copy_t_rc_1_1"
patch   = "grade125/faults/copy_t_rc_1_1.patch"
build   = "make rv125-src"
command = "make rv125-inside"
says    = "INSIDE CHECK FAIL"

[[fault]]
name    = "copy_t_rcd_1_1"
patch   = "grade125/faults/copy_t_rcd_1_1.patch"
build   = "make rv125-src"
command = "make rv125-inside"
says    = "INSIDE CHECK FAIL"

[[fault]]
name    = "copy_t_rfc_1_1"
patch   = "grade125/faults/copy_t_rfc_1_1.patch"
build   = "make rv125-src"
command = "make rv125-inside"
says    = "INSIDE CHECK FAIL"

[[fault]]
name    = "copy_t_rp_1_1"
patch   = "grade125/faults/copy_t_rp_1_1.patch"
build   = "make rv125-src"
command = "make rv125-inside"
says    = "INSIDE CHECK FAIL"

[[fault]]
name    = "copy_t_rrd_1_1"
patch   = "grade125/faults/copy_t_rrd_1_1.patch"
build   = "make rv125-src"
command = "make rv125-inside"
says    = "INSIDE CHECK FAIL"

[[fault]]
name    = "copy_t_wr_1_1"
patch   = "grade125/faults/copy_t_wr_1_1.patch"
build   = "make rv125-src"
command = "make rv125-inside"
says    = "INSIDE CHECK FAIL"

[[fault]]
patch = "grade125/faults/init_wait_1_1.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/ram0_write_address.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/ram1_write_address.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/ram2_write_address.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/ram3_write_address.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/read_address_low_bits.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/read_enable_held.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/read_macro_high_bits.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/refresh_1_1.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/settle_first_early.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/settle_frame_lost.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/settle_high_early.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/settle_macro_early.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/settle_macro_one_bit.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/settle_stage_skipped.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/settle_valid_early.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
name    = "settle_valid_reset_set"
patch   = "grade125/faults/settle_valid_reset_set.patch"
build   = "make rv125-src"
command = "make rv125-inside"
says    = "INSIDE CHECK FAIL"

[[fault]]
patch = "grade125/faults/settle_zero_early.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/timing0_1_1.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/timing1_1_1.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "grade125/faults/write_macro_high_bits.patch"
build = "make rv125-src"
fails = "bench"

# ----------------------------------------------------------------------------
# Faults of release 1.5's RTL patch
# ----------------------------------------------------------------------------

# One fault for each added line of logic in mf125/rtl.patch: the clear mark,
# each counter's first-edge clear and its event, the taken start and stop,
# each flag's set and clear, and the STATUS read. The bench must fail on each.

[[fault]]
patch = "mf125/faults/clear_mark_without_stray.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/corrected_clear_both_edges.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/corrected_clear_event_lost.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/corrected_clear_second_edge.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/start_error_kept_by_reset.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/start_error_kept_by_start.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/start_error_never_set.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/start_taken_before_ready.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/status_flags_swapped.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/stop_error_kept_by_reset.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/stop_error_kept_by_stop.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/stop_error_never_set.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/stop_taken_while_draining.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/stray_clear_both_edges.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/stray_clear_event_lost.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/stray_clear_second_edge.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/uncorrectable_clear_both_edges.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/uncorrectable_clear_event_lost.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "mf125/faults/uncorrectable_clear_second_edge.patch"
build = "make rv125-src"
fails = "bench"

# ----------------------------------------------------------------------------
# Faults of the revision's RTL patch
# ----------------------------------------------------------------------------

# Each fault named restore_ puts back release 1.5's rule for one fault
# that the revision mends: the refresh start and direction rules, the seen
# toggles cleared in reset, and the line length from u_control's page size.
# The others each edit one added line of logic. The bench must fail on
# each. A copy that loads while the port accepts lags u_control's by one
# edge and differs only at the last accepting edge after rst_sys_n, after
# which no sample is taken, so that line has no fault of its own.

[[fault]]
patch = "rv125/faults/restore_refresh_rule.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "rv125/faults/unserved_never_set.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "rv125/faults/unserved_all_banks.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "rv125/faults/forced_debt_missing.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "rv125/faults/restore_pending_parity.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "rv125/faults/dropped_not_held.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "rv125/faults/dropped_kept_after_reset.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "rv125/faults/dropped_kept_by_cfg_reset.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "rv125/faults/restore_page_from_control.patch"
build = "make rv125-src"
fails = "bench"

[[fault]]
patch = "rv125/faults/page_copy_bits_swapped.patch"
build = "make rv125-src"
fails = "bench"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The pin tables equal release 1.0's committed files. The abstract carries
# the level's own antenna figures, and the timing models, SDCs, spare table
# and base-layer record are the level's, so those are held to its own
# committed copies.
[[rebuilt]]
committed = "handoff/pins_*.txt"
built     = "build/rv125/views/pins_*.txt"

[[rebuilt]]
committed = "handoff/1.6/pelister_ctm.lef"
built     = "build/rv125/views/pelister_ctm.lef"

[[rebuilt]]
committed = "handoff/1.6/pelister_ctm_func_*.lib"
built     = "build/rv125/views/pelister_ctm_func_*.lib"

[[rebuilt]]
committed = "handoff/1.6/pelister_ctm_*.sdc"
built     = "build/rv125/views/pelister_ctm_*.sdc"

[[rebuilt]]
committed = "handoff/1.6/spares.tsv"
built     = "build/rv125/views/spares.tsv"

# The record of the base layers, which a later metal-only revision keeps
[[rebuilt]]
committed = "handoff/1.6/base_layers.txt"
built     = "build/rv125/views/base_layers.txt"
