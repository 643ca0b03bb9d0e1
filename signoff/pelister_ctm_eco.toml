# ============================================================================
# pelister_ctm_eco.toml    Sign-off configuration of release 1.1
# ============================================================================
# Release 1.1 is the counter ECO on the routed 1.0 layout. The limits are
# the block's own, the design is the patched copy of the 1.0 tree, and the
# final layout must keep everything of 1.0 that the change does not name.

include  = "signoff/pelister_ctm.limits.toml"
name     = "pelister_ctm-eco"
design   = "eco/design.json"
patience = 3

# cfg_clk is sys_clk divided by two in the chip, with rising edges aligned.
related_clocks = [["sys_clk", "cfg_clk"]]

[files]
synth = "build/eco/synth/pelister_ctm.v"
def   = "build/eco/6_final.def"
gds   = "build/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen 1.0 layout
# ----------------------------------------------------------------------------

# Against the final 1.0 layout, whose DEF and GDS the release 1.0 sign-off
# judged. The first three names are the error counters, whose next-state
# logic and clear are the change. The rest are the gates of their 1.0
# next-state logic that the ECO left without a load and removed, as the
# ECO writes them to frozen_except.txt (eco_changes.txt gives their cells).
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["u_read_path.ecc_corrected_count*", "u_read_path.ecc_uncorrectable_count*", "u_read_path.stray_beat_count*",
          "_46587_", "_46588_", "_46589_", "_46590_", "_46591_", "_46592_", "_46593_", "_46594_",
          "_46595_", "_46596_", "_46597_", "_46598_", "_46599_", "_46600_", "_46601_", "_46602_",
          "_46603_", "_46604_", "_46605_", "_46607_", "_46608_", "_46609_", "_46610_", "_46611_",
          "_46612_", "_46613_", "_46616_", "_46617_", "_46618_", "_46619_", "_46620_", "_46621_",
          "_46622_", "_46623_", "_46624_", "_46625_", "_46626_", "_46627_", "_46628_", "_46629_",
          "_46630_", "_46631_", "_46632_", "_46633_", "_46634_", "_46635_", "_46636_", "_46637_",
          "_46638_", "_46639_", "_46640_", "_46641_", "_46642_", "_46643_", "_46644_", "_46645_",
          "_46646_", "_46647_", "_46648_", "_46649_", "_46650_", "_46651_", "_46652_", "_46653_",
          "_46654_", "_46655_", "_46656_", "_46657_", "_46658_", "_46708_", "_46709_", "_46710_",
          "_46711_", "_46712_", "_46713_", "_46714_", "_46716_", "_46717_", "_46718_", "_46719_",
          "_46720_", "_46721_", "_46722_", "_46723_", "_46725_", "_46726_", "_46727_", "_46728_",
          "_46729_", "_46730_", "_46731_", "_46732_", "_46733_", "_46734_", "_46735_", "_46736_",
          "_46737_", "_46738_", "_46739_", "_46740_", "_46741_", "_46742_", "_46743_", "_46744_",
          "_46745_", "_46746_", "_46747_", "_46748_", "_46749_", "_46750_", "_46751_", "_46752_",
          "_46753_", "_46754_", "_46755_", "_46756_", "_46757_", "_46758_", "_46759_", "_46760_",
          "_46761_", "_46762_", "_46763_", "_46764_", "_46765_", "_46766_", "_46767_", "_46768_",
          "_46769_", "_46770_", "_46771_", "_46772_", "_46773_", "_46774_", "_46775_", "_46776_",
          "_46777_", "_46778_", "_46829_", "_46830_", "_46831_", "_46833_", "_46834_", "_46835_",
          "_46836_", "_46837_", "_46838_", "_46839_", "_46840_", "_46841_", "_46842_", "_46843_",
          "_46844_", "_46845_", "_46846_", "_46847_", "_46848_", "_46849_", "_46850_", "_46851_",
          "_46852_", "_46853_", "_46854_", "_46855_", "_46856_", "_46857_", "_46858_", "_46859_",
          "_46860_", "_46861_", "_46862_", "_46863_", "_46864_", "_46865_", "_46866_", "_46867_",
          "_46868_", "_46869_", "_46870_", "_46871_", "_46872_", "_46873_", "_46874_", "_46875_",
          "_46876_", "_46877_", "_46878_", "_46879_", "_46880_", "_46881_", "_46882_", "_46883_",
          "_46884_", "_46885_", "_46886_", "_46887_", "_46888_", "_46889_", "_46890_", "_46891_",
          "_46892_", "_46893_", "_46894_", "_46895_", "load_slew12489", "load_slew12490", "rebuffer4236", "rebuffer4237",
          "rebuffer4238", "rebuffer9330", "rebuffer9349", "rebuffer9376", "rebuffer9384", "rebuffer10231", "rebuffer13174",
         ]
reason = "the three error counters take the release 1.1 saturation and clear, and the listed gates are their 1.0 next-state logic, removed once dead"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# The patched netlist holds 236 gates in the fan-in of the 48 counter
# registers that compute no net of the 1.0 layout (249 with the shared
# ones), so the ECO may add at most 472 cells.
[[goal]]
figure = "cells_added"
max    = 472

[[goal]]
figure = "cells_moved"
max    = 0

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

# ----------------------------------------------------------------------------
# Faults of the change
# ----------------------------------------------------------------------------

# Each fault edits one added line of the RTL patch (a limit of 0xFFFE, a
# saturation compare taken out, a clear dropped, decoded for another counter
# or address or for unaligned writes, an event that wins over the clear, a
# clear one edge late), and the counters run of the bench must fail on it.
[[fault]]
patch = "eco/faults/corrected_clear_address.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/corrected_clear_crossed.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/corrected_clear_dropped.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/corrected_clear_open.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/corrected_clear_unaligned.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/corrected_event_wins.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/corrected_no_saturation.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/counter_limit_fffe.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/stray_clear_address.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/stray_clear_crossed.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/stray_clear_dropped.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/stray_clear_open.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/stray_clear_unaligned.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/stray_event_wins.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/stray_no_saturation.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/uncorrectable_clear_address.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/uncorrectable_clear_crossed.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/uncorrectable_clear_dropped.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/uncorrectable_clear_late.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/uncorrectable_clear_open.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/uncorrectable_event_wins.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/uncorrectable_no_saturation.patch"
build = "make eco-src"
fails = "bench"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The 1.1 timing models equal those that make views has just written from
# the ECO layout. The abstract, the SDCs and the pin tables of 1.1 must
# equal the committed 1.0 files, which proves that the ECO left them alone.
[[rebuilt]]
committed = "handoff/1.1/pelister_ctm_func_*.lib"
built     = "build/eco/views/pelister_ctm_func_*.lib"

[[rebuilt]]
committed = "handoff/pelister_ctm.lef"
built     = "build/eco/views/pelister_ctm.lef"

[[rebuilt]]
committed = "handoff/pelister_ctm_*.sdc"
built     = "build/eco/views/pelister_ctm_*.sdc"

[[rebuilt]]
committed = "handoff/pins_*.txt"
built     = "build/eco/views/pins_*.txt"
