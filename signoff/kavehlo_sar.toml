# ----------------------------------------------------------------------------
# kavehlo_sar.toml : sign-off configuration of the block
# ----------------------------------------------------------------------------

include = "signoff/kavehlo_sar.limits.toml"
design  = "design.json"
patience = 4

# The signed-off layout is the routed block after the timing ECO; the
# block before it is read with -D layout=6_final.
[vars]
layout = "6_eco"

[files]
synth = "build/kavehlo_sar/1_synth.v"
odb   = "build/kavehlo_sar/$layout.odb"
gds   = "build/kavehlo_sar/$layout.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the scan ports with tied outputs"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out*"]
modes  = ["func"]
reason = "chain ends on the scan outputs, whichever registers the scan order puts there, carry no function while scan_en and test_mode are low; the tester shifts them on scan_clk"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3"]
modes  = ["func"]
reason = "asynchronous resets, each released through its own reset_sync beside its port"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane*.u_lane_rx.write_gray", "g_lane*.u_lane_rx.read_gray"]
reason = "Gray pointers of the elastic buffers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane*.u_lane_rx.core_in_reset", "g_lane*.u_lane_rx.lane_in_reset"]
reason = "in-reset flags between each lane and the core, static for many cycles"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.req", "u_reg_bridge.ack", "u_core_regs.irq", "u_core_reset.retime"]
reason = "four-phase bridge request and acknowledge, interrupt and core in-reset flag into hclk"

[[crossing]]
scheme = "qualified"
from   = ["g_lane*.u_lane_rx.g_entry*.word"]
reason = "elastic buffer words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.hold_write", "u_reg_bridge.hold_addr", "u_reg_bridge.hold_wdata", "u_reg_bridge.read_hold"]
reason = "bridge address, write data and read data, held stable over the four-phase handshake"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

[[timing.offset]]
name   = ["u_framer_port/*"]
reason = "the framer-port registers sit on an early branch of the core_clk tree, because the framer times its port against the clock pin"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike"

[[allow]]
what   = "unread_input"
names  = [
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
  "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "no register field lies above bit 15, so the bridge carries write data bits 15 to 0 only"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
built     = "build/kavehlo_sar/handoff/kavehlo_sar.lef"
committed = "handoff/kavehlo_sar.lef"

[[rebuilt]]
built     = "build/kavehlo_sar/handoff/kavehlo_sar_ss.lib"
committed = "handoff/kavehlo_sar_ss.lib"

[[rebuilt]]
built     = "build/kavehlo_sar/handoff/kavehlo_sar_ff.lib"
committed = "handoff/kavehlo_sar_ff.lib"

[[rebuilt]]
built     = "build/kavehlo_sar/handoff/kavehlo_sar_func_ss.sdc"
committed = "handoff/kavehlo_sar_func_ss.sdc"

[[rebuilt]]
built     = "build/kavehlo_sar/handoff/kavehlo_sar_func_ff.sdc"
committed = "handoff/kavehlo_sar_func_ff.sdc"

[[rebuilt]]
built     = "build/kavehlo_sar/handoff/kavehlo_sar_shift_ss.sdc"
committed = "handoff/kavehlo_sar_shift_ss.sdc"

[[rebuilt]]
built     = "build/kavehlo_sar/handoff/kavehlo_sar_shift_ff.sdc"
committed = "handoff/kavehlo_sar_shift_ff.sdc"
