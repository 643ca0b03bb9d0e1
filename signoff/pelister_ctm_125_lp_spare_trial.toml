# ============================================================================
# pelister_ctm_125_lp_spare_trial.toml    Sign-off of the metal-only trial
# ============================================================================
# The trial change of release 1.4 is a patch on a copy of release 1.3's
# source, made on a copy of the routed 1.4 layout in the metal and via
# layers alone. It is never released. Its limits are release 1.3's.

include  = "signoff/pelister_ctm_125_lp.limits.toml"
name     = "pelister_ctm_125_lp-spare-trial"
design   = "sp125/trial/design.json"
patience = 3

# cfg_clk is sys_clk divided by two in the chip, with rising edges aligned.
related_clocks = [["sys_clk", "cfg_clk"]]

[files]
synth = "build/sp125/trial/synth/pelister_ctm.v"
def   = "build/sp125/trial/6_final.def"
gds   = "build/sp125/trial/6_final.gds"

# ----------------------------------------------------------------------------
# Base layers of release 1.4
# ----------------------------------------------------------------------------

# Against the routed 1.4 layout. Every cell, fill and decap included, keeps
# its master and place, so the change needs new metal and via masks alone.
[frozen]
start  = "build/sp125/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change reuses the base masks of release 1.4"

[[goal]]
figure = "cells_added"
max    = 0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "FUNC_S"
sdc  = ["grade125/constraints/func_s.sdc"]

[[mode]]
name = "FUNC_W"
sdc  = ["grade125/constraints/func_w.sdc"]

[[mode]]
name = "SHIFT"
sdc  = ["grade125/constraints/shift.sdc"]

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
reason = "the page size changes by an apply, which is refused unless the ingest is stopped and idle, or by rst_sys_n alone, after which the port accepts for up to three ing_clk edges under the new size, so the ingest counters can gain or miss a count, a known limit of this release"

[[crossing]]
scheme = "reset"
from   = ["rst_sys_n", "rst_cfg_n", "rst_ing_n"]
modes  = ["FUNC_S", "FUNC_W"]
reason = "each reset enters its domains only through their reset synchronizers"
