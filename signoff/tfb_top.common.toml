# Views, modes, ports and crossings of the top, shared by the released top and its ECOs

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "tfb_lane_partition"
lef = "build/tfb_lane_partition/abstract/tfb_lane_partition.lef"
gds = "build/tfb_lane_partition/final.gds"
lib = { slow = "build/tfb_lane_partition/abstract/tfb_lane_partition_slow.lib", typical = "build/tfb_lane_partition/abstract/tfb_lane_partition_typical.lib", fast = "build/tfb_lane_partition/abstract/tfb_lane_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tfb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfb_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The SRAM's view asks for a 0.04 ns slew on its address and mask pins, which no cell of the kit
# drives; the SDC's 1.0 ns design limit holds them instead.
[[timing.macro_pin]]
name = ["u_sram_*.u_sram.u_macro/addr0[*]", "u_sram_*.u_sram.u_macro/wmask0[*]", "u_sram_*.u_sram.u_macro/addr1[*]"]
reason = "the SRAM view's 0.04 ns input slew limit is below what any sky130_fd_sc_hd cell drives"

# Lanes and links keep their functional budgets in shift mode.
[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "link_*"
modes = ["shift"]
output_ns = [0.0, 3.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# In function the scan pins only hold their value, and a partition's chain crosses the block from
# the north edge, so they get 1.0 ns there; shift mode gives them 4.0 ns below.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan, clock and reset ports, and the other ports in shift mode: the tester's share of a shift cycle,
# as the constraints derive it
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Crossings between clk and sc_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.acknowledge_toggle", "u_register_port.request_toggle"]
reason = "the register port's request and acknowledge toggles, each into a three-flop tfb_sync of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_main.stage"]
modes = ["func"]
reason = "the asynchronous main reset into its reset synchronizer, which asserts at once and releases on clk"

[[crossing]]
scheme = "reset"
from = ["sc_rst_n"]
to = ["u_reset_sync_control.stage"]
modes = ["func"]
reason = "the asynchronous slow-control reset into its reset synchronizer, which asserts at once and releases on sc_clk"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_control.stage[1]", "u_reset_sync_main.stage[1]"]
modes = ["func"]
reason = "each domain's synchronized reset reaches the other domain as data through a two-flop tfb_sync (RESET_CROSS_STAGES), whose output clears that side's handshake"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_read_data", "u_register_port.held_error"]
to = ["u_register_port.reg_rdata", "u_register_port.reg_error"]
reason = "read word and error held in clk registers until the acknowledge toggle, synchronized into sc_clk, loads them"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write_data", "u_register_port.request_write", "u_register_port.request_address"]
to = ["u_register_port.access_write_data", "u_register_port.access_write", "u_register_port.access_address"]
reason = "request fields held in sc_clk registers until the request toggle, synchronized into clk, loads them"
