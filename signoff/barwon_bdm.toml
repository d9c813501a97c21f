# Barwon-BDM sign-off configuration
include = "signoff/barwon_bdm.limits.toml"
design = "design.json"

# Scale every tool's time-out for a flat block of this size
patience = 4

# axi_clk comes from core_clk's PLL with rising edges aligned, and its paths to core_clk are timed
related_clocks = [["axi_clk", "core_clk"]]

# The database to judge; -D stage=placed judges an earlier one
[vars]
stage = "final"

[files]
synth = "build/barwon_bdm/1_synth.v"
odb = "build/barwon_bdm/$stage.odb"
gds = "build/barwon_bdm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The SRAM LEF that the layout was made with: a run-time copy of the kit's, with a gate area on each input for antenna repair
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/barwon_bdm/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAMs' address and mask pins carry a 0.04 ns slew limit that no cell meets
[[timing.macro_pin]]
name = ["u_buffer_pool/*/u_macro/addr0*", "u_buffer_pool/*/u_macro/addr1*", "u_buffer_pool/*/u_macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no sky130hd driver meets; these pins are held to the constraints' 1.0 ns limit"

# Registers sit at word-aligned byte addresses, so the two low address bits are not decoded
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide at word-aligned byte addresses, so the byte offset within a word is not decoded"

# Gray pointers and lane status into their two-flop synchronizers
# Each synchronizer clears synchronously while either side of its elastic buffer is in reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_align.read_pointer_gray", "u_lane_rx_*.write_pointer_gray", "u_lane_rx_*.overflow_toggle"]
gated_by = ["u_reset_ctrl.*"]
reason = "Gray pointers of the elastic buffers and the overflow toggles, each into a sync_2ff of the other domain"

# Reset status between the domains, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.u_core_sync.data_out", "u_reset_ctrl.g_lane[*].u_lane_sync.data_out"]
reason = "the core reset status into each lane and the lane reset status into the core, each through a sync_2ff"

# Raw reset inputs, each only into the first stage of its own domain's synchronizer in functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "lane_rst_n*"]
modes = ["func"]
reason = "every reset input is asynchronous and reaches a sync_2ff of each domain that it clears"

# Elastic-buffer words into the head registers
[[crossing]]
scheme = "qualified"
from = ["u_lane_rx_*.g_word[*].word_register"]
to = ["u_lane_align.g_lane[*].head_register"]
reason = "a word is read only after the synchronized write pointer covers it, two core_clk edges after the pointer reaches the synchronizer"

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops and stitches the twelve chains after placement"
