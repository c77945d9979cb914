# Balonne-LLR sign-off configuration: the flat block level.
include = "signoff/balonne_llr.limits.toml"
design = "design.json"
patience = 3

# The flow's build folder; make signoff passes its own.
[vars]
build = "build"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[macro]]
name = "fakeram7_256x256"

# Two blocks joined PCS to PCS through an impairing channel
[[extra_bench]]
top = "llr_link_tb"
files = ["tb/llr_bench_pkg.sv", "tb/llr_link_tb.sv"]
plusargs = ["+test=impair", "+test=resets", "+test=second_nak", "+test=short_timer", "+test=handshake_ack", "+test=restart_replay",
    "+test=double_reset", "+test=announce_lost", "+test=same_base_stale", "+test=reset_thrice", "+test=both_resets"]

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
from = ["u_ahb_regs.ack", "u_ahb_regs.control", "u_ahb_regs.copy_request", "u_ahb_regs.settings_toggle",
    "u_ahb_regs.settings_seen", "u_rx_checker.waiting", "u_retry_ctrl.status_link_up", "u_retry_ctrl.ctrl_restart_req",
    "u_ahb_regs.hclk_running"]
reason = "the copy handshake's request and acknowledge, the three enables, the settings toggle and its acknowledge, the link-up, restarting and waiting status bits, and the register block's running flag that holds the restart epoch each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.held_word", "u_ahb_regs.held_cleared", "u_ahb_regs.held_valid", "u_ahb_regs.held_irq", "u_ahb_regs.copy_index"]
reason = "counter and event words are held stable by the sending side until the synchronized acknowledge of the copy handshake, and taken only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.replay_staged", "u_ahb_regs.first_set_staged", "u_ahb_regs.filler_staged"]
reason = "the staged settings words are loaded in hclk only while no capture is in flight, so they stay still from a flip of the settings toggle until its synchronized acknowledge returns. clk_port captures them only when the synchronized toggle arrives, so each is taken whole"

# Faults of the project's own checks, each planted in a copy of the build.
# The damages are those that the checks' -bad targets use.

[[fault]]
name = "scan_enable_tied_low"
build = "python3 flow/check_scan_shift.py bad --netlist build/final.v --chains build/reports/scan_chains.tsv --out build/final.v"
command = "make BUILD=build check-scan"
says = "FAIL: chains failed [7]"
needs = ["build/final.v"]

[[fault]]
name = "mac_rx_start_unreset"
patch = "tests/faults/mac_rx_start_unreset.patch"
command = "make BUILD=build check-reset-x"
says = "reset check: FAIL: control outputs unknown after reset"

# A copy holds no sign-off run, so its clock check extracts the parasitics itself.
[[fault]]
name = "clock_tree_lvt"
build = "make BUILD=build damage-clock-lvt DAMAGE_IN=build/final.odb DAMAGE_OUT=build/final.odb"
command = "make BUILD=build check-clock-extracted"
says = "clock check: FAIL: insertion window at SS"
needs = ["build/final.odb"]

[[fault]]
name = "all_slvt"
build = "make BUILD=build damage-all-slvt DAMAGE_IN=build/final.odb DAMAGE_OUT=build/final.odb"
command = "make BUILD=build check-cells"
says = "cell check: FAIL: SLVT share"
needs = ["build/final.odb"]

[[fault]]
name = "routing_layers_m4"
build = "make BUILD=build damage-routing-layers DAMAGE_IN=build/place.odb DAMAGE_OUT=build/place.odb"
command = "make BUILD=build check-congestion"
says = "congestion check: FAIL: overflow"
needs = ["build/place.odb"]

# The placed DEF is taken as it stands, so that make does not rebuild it.
[[fault]]
name = "flipped_macro"
build = "python3 tests/faults/flip_macro.py --def build/place.def --out build/place.def"
command = "make BUILD=build -o build/place.def check-floorplan"
says = "MISS u_replay_buffer macros west to east"
needs = ["build/place.def"]

# The hand-off views follow the spare layout, so signoff/balonne_llr_spares.toml
# holds them and their checks' faults.
