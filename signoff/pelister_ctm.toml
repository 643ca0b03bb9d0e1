# ============================================================================
# pelister_ctm.toml    Sign-off configuration of the block
# ============================================================================

include  = "signoff/pelister_ctm.limits.toml"
design   = "design.json"
patience = 3

# cfg_clk is sys_clk divided by two in the chip, with rising edges aligned.
related_clocks = [["sys_clk", "cfg_clk"]]

[files]
synth = "build/flow/synth/pelister_ctm.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "FUNC_S"
sdc  = ["constraints/func_s.sdc"]

[[mode]]
name = "FUNC_W"
sdc  = ["constraints/func_w.sdc"]

[[mode]]
name = "SHIFT"
sdc  = ["constraints/shift.sdc"]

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
