# Macros, ports and crossings of the block, for both grades

# kit SRAM, with antenna gate areas added to a run-time copy of its abstract
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*", "*/din0*", "*/csb0", "*/csb1", "*/web0"]
reason = "the SRAM view limits these inputs to a slew of 0.04 ns, which no cell of the kit meets; the constraints bound them at 0.75 ns instead"

# scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# budgets that the limits leave to the specification: the reference ready and
# the pause go to the neighbours on the core clock like the narrow output
[[timing.port]]
name = "ref_ready"
modes = ["func_a", "func_b"]
output_pct = [0, 40]

[[timing.port]]
name = "switch_pause"
modes = ["func_a", "func_b"]
output_pct = [0, 40]

# scan ports, timed on the clock of the chain behind them
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 40]

# in shift, every other port is timed on the scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 40]

# the AXI byte offset is ignored, as the interface states
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are word-wide and address bits 1:0 are ignored, so the byte offset is never read"

# crossings between clk_a, clk_b and aclk, which come from unrelated sources
[[crossing]]
scheme = "synchroniser"
from = ["clock_mux.clock_a_active", "clock_mux.clock_b_active", "core_regs.clock_select", "handshake.acknowledge_toggle", "handshake.request_toggle"]
reason = "two-flop synchronizers: the clock select into each source domain of the switch, each side's active flag into the other, and the request and acknowledge toggles of the register handshake"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["clock_mux.reset_a.stages", "clock_mux.reset_b.stages", "core_reset.stages", "core_reset_aclk.meta"]
reason = "the core reset is asserted asynchronously through core_reset into the core registers and the handshake's receiver, and through clock_mux.reset_a and clock_mux.reset_b into the switch; it reaches the aclk side only as the data input of core_reset_aclk, whose output core_ready asserts and releases at aclk edges, turns the slave's answers to SLVERR and clears the handshake's sender"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
to = ["axi_reset.stages", "axi_reset_core.meta"]
reason = "the AXI reset is asserted asynchronously through axi_reset into the slave and the handshake's sender; it reaches the core side only as the data input of axi_reset_core, whose output axi_up asserts and releases at core clock edges and clears the handshake's receiver, so the core registers see a whole request or none"

[[crossing]]
scheme = "qualified"
from = ["handshake.held_write", "handshake.held_strobe", "handshake.held_data", "handshake.held_address", "handshake.response_error", "handshake.response_data"]
reason = "held in the sending domain from before its toggle changes until the acknowledge returns, and taken in the receiving domain only when the synchronized toggle shows the change; these words have no reset, so neither reset changes them while the other domain may be taking them"
