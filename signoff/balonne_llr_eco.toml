# Balonne-LLR sign-off configuration: the functional ECO on release 1.1's routed database.
include = "signoff/balonne_llr.limits.toml"
name = "balonne_llr-eco"
design = "$build/eco/design.json"
patience = 3

# The flow's build folder; make signoff passes its own.
[vars]
build = "build"

# The patched RTL and testbench, and the resynthesized netlist that the ECO
# applies, are made by make in the build folder.
[files]
synth = "$build/eco/synth.v"
def = "$build/eco/final.def"
gds = "$build/eco/final.gds"

[[macro]]
name = "fakeram7_256x256"

# Two blocks joined PCS to PCS through an impairing channel
[[extra_bench]]
top = "llr_link_tb"
files = ["$build/eco/src/tb/llr_bench_pkg.sv", "$build/eco/src/tb/llr_link_tb.sv"]
plusargs = ["+test=impair", "+test=resets", "+test=second_nak"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_hsize"]
reason = "every register is a word register, so the access size is ignored (the interface, section AHB-Lite)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
    "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
    "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
    "ahb_hwdata[31]"]
reason = "registers sit at word addresses, a transfer is taken on HTRANS[1] alone (NONSEQ or SEQ), and no writable setting is wider than 16 bits"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one regional gate's tree to another; open while their clock is low, so the next tree's flop takes the bit a half cycle later"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register block has zero wait states and never answers with an error, so HREADYOUT is always 1 and HRESP always OKAY"

# Crossings, from the final netlist in the functional mode

[[crossing]]
scheme = "reset"
from = ["port_rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "the port reset is asserted at any time and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2"]
modes = ["func"]
reason = "the synchronized clk_port reset reaches the register block only through its port-reset status synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.ack", "u_ahb_regs.control", "u_ahb_regs.copy_request", "u_ahb_regs.settings_toggle", "u_rx_checker.waiting",
    "u_retry_ctrl.status_link_up", "u_retry_ctrl.ctrl_restart_req"]
reason = "handshake request and acknowledge, the three enables, the settings toggle and the link-up, restarting and waiting status bits each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.held_word", "u_ahb_regs.held_cleared", "u_ahb_regs.held_valid", "u_ahb_regs.held_irq", "u_ahb_regs.copy_index"]
reason = "counter and event words are held stable by the sending side until the synchronized acknowledge of the copy handshake, and taken only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.replay_setting", "u_ahb_regs.first_set_setting", "u_ahb_regs.filler_setting"]
reason = "multi-bit settings are held in hclk and captured in clk_port only when the synchronized settings toggle arrives, so each is taken whole"

# The start is release 1.1's routed DEF, which make builds from the frozen
# RTL and scripts. The ECO adds cells in free sites and rewires, so the
# netlist, logic and base layers change by design.
[frozen]
start = "$build/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_group_buffer.wait_lapped*", "_068650_"]
reason = "wait_lapped is the register that the ECO adds, a new sink of the clk_port root tree; _068650_ is the OR2 that formed ~free_allow | rx_waiting, which the AO22 of the new rule replaces"

# The ECO's own targets, from the patch's size (runs/eco_1_2.rst): four
# cells of the change with at most one repeater on each of their outputs,
# the one gate that they replace, a resized driver at most for each of the
# nine nets that gain a load, no start cell moved, and up to three
# neighbours rerouted for each of the 18 nets that the change touches.
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 9

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 72

# The reset check judges the MAC and PCS control outputs from the first
# clk_port edge of a port reset; without the ECO's mac_rx_start reset it
# must fail.
[[fault]]
name = "mac_rx_start_unreset"
build = "cp rtl/llr_group_buffer.v build/eco/src/rtl/llr_group_buffer.v"
command = "make BUILD=build -o build/eco/src/patched -o build/eco/design.json eco-check-reset-x"
says = "reset check: FAIL"
needs = ["build/eco/src/rtl/llr_group_buffer.v"]
