# Balonne-LLR sign-off configuration: the spare cells on the flow's routed database, the layout handed off.
include = "signoff/balonne_llr.limits.toml"
name = "balonne_llr-spares"
design = "design.json"
patience = 3

# The flow's build folder; make signoff passes its own.
[vars]
build = "build"

# The spares change nothing in function, so the flow's synthesis netlist
# stands for this layout.
[files]
synth = "$build/synth.v"
def = "$build/spares/final.def"
gds = "$build/spares/final.gds"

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

# The start is the flow's routed DEF, which make builds from committed
# files. The spares go into free sites, and the chains and clock leaves take
# their flops, so the netlist and the base layers change by design.
[frozen]
start = "$build/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*", "u_ahb_regs.counter_copy[199]", "u_ahb_regs.counters[87]",
    "u_group_buffer.bank0_read_data[503]", "u_group_buffer.bank0_read_data[505]",
    "u_group_buffer.bank1_read_data[13]", "u_group_buffer.bank1_read_data[191]",
    "u_group_buffer.bank1_read_data[358]", "u_group_buffer.bank1_read_data[395]", "u_group_buffer.deliver0_ready",
    "u_group_buffer.mac_rx_data[112]", "u_group_buffer.mac_rx_data[275]", "u_group_buffer.resolve_set[7]",
    "u_group_buffer.write0_data[116]", "u_group_buffer.write0_data[199]", "u_group_buffer.write0_data[249]",
    "u_group_buffer.write0_data[347]", "u_group_buffer.write0_data[419]", "u_group_buffer.write1_data[174]",
    "u_group_buffer.write1_data[459]", "u_group_buffer.write1_data[503]", "u_repair_engine.bank[0].acc[180]",
    "u_repair_engine.bank[0].acc[215]", "u_repair_engine.bank[0].acc[336]", "u_repair_engine.bank[0].acc[73]",
    "u_repair_engine.bank[1].acc[448]", "u_repair_engine.bank[1].acc[89]", "u_repair_engine.queue[8]",
    "u_repair_engine.u_crc.term[1]", "u_replay_buffer.bank0_fold_q[0]", "u_replay_buffer.bank0_hold[148]",
    "u_replay_buffer.bank0_hold[201]", "u_replay_buffer.bank0_hold[385]", "u_replay_buffer.bank0_hold[471]",
    "u_replay_buffer.bank1_hold[124]", "u_replay_buffer.bank1_hold[368]", "u_replay_buffer.bank1_hold[467]",
    "u_replay_buffer.bank1_hold[486]", "u_replay_buffer.bank1_mix_q[0]", "u_replay_buffer.merged[212]",
    "u_replay_buffer.pcs_tx_data[329]", "u_replay_buffer.pcs_tx_data[419]", "u_replay_buffer.pcs_tx_tag[16]",
    "u_replay_buffer.pcs_tx_tag[8]", "u_retry_ctrl.holdoff_count[2]", "u_rx_checker.d1_data[104]",
    "u_rx_checker.en_checker", "u_rx_checker.ev_rx_erasure", "u_rx_checker.in_data[363]",
    "u_rx_checker.member_slots[3]", "u_rx_checker.u_crc.term[31]", "u_tx_framer.beat_data[225]",
    "u_tx_framer.beat_data[442]", "u_tx_framer.cw_tag[2]", "u_tx_framer.d1_data[194]", "u_tx_framer.d1_data[2]",
    "u_tx_framer.d1_data[390]", "u_tx_framer.en_framer", "u_tx_framer.first_seq[5]"]
reason = "spare_* are the spare cells, their ties and their flops, which are new sinks of clock leaves; each of the other registers takes its scan input from the spare flop now stitched ahead of it (the stage's reports/spares_links.txt, written here by flow/spares_except.py)"

# Targets from the plan (specification, section "Spare cells"): the 841
# spare cells with at most one repeater on each of the 58 new scan links, no
# cell removed or moved, a resized driver at most for each of the 174 nets
# that gain or change a load (leaf, scan input and enable of each spare
# flop), and up to three neighbours rerouted for each of the 348 nets that
# the stage touches (those 174, 116 tie nets and 58 flop outputs).
[[goal]]
figure = "cells_added"
max = 899

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 174

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1392

# The spare check must fail on a cluster that lost its AO22 gates.
[[fault]]
name = "spare_cluster_short"
build = "make BUILD=build damage-spares DAMAGE_IN=build/spares/final.odb DAMAGE_OUT=build/spares/final.odb"
command = "make BUILD=build check-spares"
says = "spare check: FAIL: AO22x1"
needs = ["build/spares/final.odb"]

# Hand-off views, committed under views/ and built by make handoff from
# this layout

[[rebuilt]]
committed = "views/*.lef"
built = "$build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$build/handoff/*.lib"

[[rebuilt]]
committed = "views/*.csv"
built = "$build/handoff/*.csv"

# The view checks must fail on a damaged view

[[fault]]
name = "slow_view_as_fast"
build = "cp build/handoff/balonne_llr_SS.lib build/handoff/balonne_llr_FF.lib"
command = "make check-views-timing"
says = "FAIL: FF view"
needs = ["build/spares/final.odb", "build/spares/final.v", "build/handoff/balonne_llr_SS.spef",
    "build/handoff/balonne_llr_TT.spef", "build/handoff/balonne_llr_FF.spef",
    "build/handoff/balonne_llr_SS.lib", "build/handoff/balonne_llr_TT.lib", "build/handoff/balonne_llr_FF.lib"]

[[fault]]
name = "moved_pin_in_lef"
build = "python3 flow/check_views.py bad-lef --lef build/handoff/balonne_llr.lef --pin pcs_rx_data[7] --out build/handoff/balonne_llr.lef"
command = "make check-views-lef"
says = "FAIL: LEF does not match the routed database"
needs = ["build/spares/final.odb", "build/handoff/balonne_llr.lef"]
