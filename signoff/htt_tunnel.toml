# ==============================================================================
# htt_tunnel.toml
# Sign-off configuration of the tunnel core
# ==============================================================================

include = "signoff/htt_tunnel.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/htt_tunnel.v"
def   = "build/eco/htt_tunnel.def"
gds   = "build/eco/htt_tunnel.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The LEF copies carry the gate area behind every input pin, measured on the
# macro's own layout, which the kit's LEFs lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/macro_antenna/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/macro_antenna/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["u_buf_*.u_sram_*.u_macro/addr0*", "u_buf_*.u_sram_*.u_macro/addr1*", "u_buf_*.u_sram_*.u_macro/wmask0*"]
reason = "the SRAM views set a 0.04 ns transition limit that no kit cell meets at ss; the SDC limit holds these pins"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where scan chain 0 passes between its clk and pclk flops"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so the byte offset is ignored, and no register field is wider than 28 bits"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
to     = ["u_reset_sync.*", "u_apb.u_pclk_reset.*", "u_apb.u_core_reset.*"]
modes  = ["func"]
reason = "outside resets, asserted at any time and released through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_regs.acknowledge"]
reason = "four-phase handshake between the APB slave and the register block"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_address", "u_apb.request_data", "u_apb.request_write", "u_regs.acknowledge_data", "u_regs.acknowledge_error"]
reason = "held steady while the handshake is up, and sampled after the synchronized request or acknowledge"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ------------------------------------------------------------------------------
# Hand-off views, committed by make views and rebuilt by make handoff
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/htt_tunnel.lef"
built     = "build/handoff/htt_tunnel.lef"

[[rebuilt]]
committed = "views/htt_tunnel_func_*.lib"
built     = "build/handoff/htt_tunnel_func_*.lib"

[[rebuilt]]
committed = "views/htt_tunnel_shift_*.lib"
built     = "build/handoff/htt_tunnel_shift_*.lib"

[[rebuilt]]
committed = "views/htt_tunnel_*.sdc"
built     = "build/handoff/htt_tunnel_*.sdc"
