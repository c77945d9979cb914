// Balonne-LLR: FEC-erasure link retry block of one 400GbE port.
module balonne_llr #(
  parameter INTERLEAVE_DEPTH = 3
) (
  // MAC transmit
  input  wire [511:0] mac_tx_data,
  input  wire         mac_tx_start,
  input  wire         mac_tx_valid,
  output wire         mac_tx_ready,

  // MAC receive
  output wire [511:0] mac_rx_data,
  output wire [19:0]  mac_rx_tag,
  output wire         mac_rx_start,
  output wire         mac_rx_valid,

  // PCS transmit
  output wire [511:0] pcs_tx_data,
  output wire [19:0]  pcs_tx_tag,
  output wire         pcs_tx_start,
  output wire         pcs_tx_valid,
  input  wire         pcs_tx_ready,

  // PCS receive
  input  wire [511:0] pcs_rx_data,
  input  wire [19:0]  pcs_rx_tag,
  input  wire         pcs_rx_start,
  input  wire         pcs_rx_valid,
  input  wire         pcs_rx_uncorrectable,

  // AHB-Lite
  input  wire         ahb_hresetn,
  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire [31:0]  ahb_hrdata,

  // interrupt
  output wire         irq,

  // clocks, resets and test
  input  wire         clk_port,
  input  wire         hclk,
  input  wire         scan_clk,
  input  wire         port_rst_n,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // Only depths 2 and 3 are built: at 4 a burst of four no longer fits the 51
  // group buffer slots. Any other value names a module that does not exist.
  generate
    if (INTERLEAVE_DEPTH < 2 || INTERLEAVE_DEPTH > 3) begin : g_depth_check
      llr_unsupported_interleave_depth u_unsupported ();
    end
  endgenerate

  // The chains are stitched after placement.
  assign scan_out = 16'h0000;

  // root clocks and reset
  wire clk;
  wire fabric_clk;
  wire rst;

  llr_clock_mux u_mux_port (
    .clk_func  (clk_port),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  llr_clock_mux u_mux_fabric (
    .clk_func  (hclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (fabric_clk)
  );

  llr_reset_sync u_reset_sync (
    .clk    (clk),
    .arst_n (port_rst_n),
    .rst    (rst)
  );

  // regional gates
  wire en_framer;
  wire en_replay0;
  wire en_replay1;
  wire en_checker;
  wire en_group0;
  wire en_group1;
  wire en_repair;
  wire clk_framer;
  wire clk_replay0;
  wire clk_replay1;
  wire clk_checker;
  wire clk_group0;
  wire clk_group1;
  wire clk_repair;

  llr_clock_gate u_gate_framer (
    .clk_in      (clk),
    .enable      (en_framer | rst),
    .test_enable (scan_en),
    .clk_out     (clk_framer)
  );

  llr_clock_gate u_gate_replay0 (
    .clk_in      (clk),
    .enable      (en_replay0 | rst),
    .test_enable (scan_en),
    .clk_out     (clk_replay0)
  );

  llr_clock_gate u_gate_replay1 (
    .clk_in      (clk),
    .enable      (en_replay1 | rst),
    .test_enable (scan_en),
    .clk_out     (clk_replay1)
  );

  llr_clock_gate u_gate_checker (
    .clk_in      (clk),
    .enable      (en_checker | rst),
    .test_enable (scan_en),
    .clk_out     (clk_checker)
  );

  llr_clock_gate u_gate_group0 (
    .clk_in      (clk),
    .enable      (en_group0 | rst),
    .test_enable (scan_en),
    .clk_out     (clk_group0)
  );

  llr_clock_gate u_gate_group1 (
    .clk_in      (clk),
    .enable      (en_group1 | rst),
    .test_enable (scan_en),
    .clk_out     (clk_group1)
  );

  llr_clock_gate u_gate_repair (
    .clk_in      (clk),
    .enable      (en_repair | rst),
    .test_enable (scan_en),
    .clk_out     (clk_repair)
  );

  // settings
  wire        tx_enable;
  wire        rx_enable;
  wire        repair_enable;
  wire [8:0]  first_set;
  wire [7:0]  filler_timeout;
  wire [15:0] replay_timeout;
  wire        regs_wake;
  wire        epoch_clear;

  // events
  wire ev_tx_numbered;
  wire ev_replay_started;
  wire ev_rx_codeword;
  wire ev_rx_erasure;
  wire ev_repair_ok;
  wire ev_repair_fail;
  wire ev_delivered;
  wire ev_seq_error;
  wire ev_overflow;
  wire ev_nak_received;
  wire ev_replay;
  wire ev_peer_restart;
  wire st_waiting;

  // retry controller and transmit
  wire        ctrl_request;
  wire [12:0] ctrl_ack;
  wire [3:0]  ctrl_nak_count;
  wire        ctrl_restart_req;
  wire        ctrl_restart_ack;
  wire        ctrl_epoch;
  wire        ctrl_peer_epoch;
  wire        ctrl_taken;
  wire        peer_ack_valid;
  wire [12:0] peer_ack;
  wire        replay_request;
  wire [12:0] replay_from;
  wire        tx_link_up;
  wire        status_link_up;
  wire [12:0] tx_base;
  wire [12:0] tx_ack_point;
  wire        tx_unacked;

  // framer and replay buffer
  wire         pcs_ready_q;
  wire [511:0] beat_data;
  wire         bank0_ce;
  wire         bank0_we;
  wire [7:0]   bank0_row;
  wire         bank0_fold;
  wire         bank0_mix;
  wire         bank1_ce;
  wire         bank1_we;
  wire [7:0]   bank1_row;
  wire         bank1_fold;
  wire         bank1_mix;
  wire         merge_new;
  wire         merge_bank0;
  wire         merge_bank1;
  wire         merge_start;
  wire [19:0]  merge_tag;

  // retry controller and receive
  wire        rx_ctrl_valid;
  wire [12:0] rx_ctrl_ack;
  wire [3:0]  rx_ctrl_nak_count;
  wire        rx_ctrl_restart_req;
  wire        rx_ctrl_restart_ack;
  wire        rx_ctrl_epoch;
  wire        rx_ctrl_peer_epoch;
  wire [12:0] rx_ctrl_base;
  wire [12:0] rx_ack_field;
  wire        rx_ack_passed;
  wire        rx_nak;
  wire        rx_waiting;
  wire        rx_dropped_below;
  wire        rx_wake;
  wire        rx_restart;
  wire [12:0] rx_restart_seq;
  wire        rx_link_up;

  // checker, group buffer and repair engine
  wire         arrival_write;
  wire         arrival_bank;
  wire [7:0]   arrival_row;
  wire [511:0] arrival_data;
  wire         deliver_now;
  wire         slot_mark_valid;
  wire [5:0]   slot_mark_slot;
  wire         slot_mark_filler;
  wire         restart_load;
  wire [12:0]  restart_load_seq;
  wire [5:0]   restart_load_slot;
  wire         checker_busy;
  wire [50:0]  slot_good;
  wire [12:0]  resolve_seq;
  wire [5:0]   resolve_slot;
  wire [4:0]   resolve_index;
  wire [12:0]  resolve_set;
  wire [12:0]  free_seq;
  wire [5:0]   free_slot;
  wire [12:0]  free_limit;
  wire         free_allow;
  wire         repair_push;
  wire [7:0]   repair_first_row;
  wire [2:0]   repair_position;
  wire [1:0]   repair_group;
  wire [12:0]  repair_seq;
  wire [5:0]   repair_slot;
  wire         repair_abandon;
  wire         repair_taken;
  wire         repair_request0;
  wire         repair_write0;
  wire [7:0]   repair_row0;
  wire [511:0] repair_wdata0;
  wire         repair_request1;
  wire         repair_write1;
  wire [7:0]   repair_row1;
  wire [511:0] repair_wdata1;
  wire         repair_grant0;
  wire         repair_grant1;
  wire [511:0] bank0_read_data;
  wire [511:0] bank1_read_data;
  wire [5:0]   repair_done_slot;
  wire         repair_done_filler;
  wire         repair_busy;
  wire         repair_wake;

  // transmit
  llr_tx_framer #(
    .INTERLEAVE_DEPTH (INTERLEAVE_DEPTH)
  ) u_tx_framer (
    .clk               (clk),
    .clk_framer        (clk_framer),
    .rst               (rst),
    .mac_tx_data       (mac_tx_data),
    .mac_tx_start      (mac_tx_start),
    .mac_tx_valid      (mac_tx_valid),
    .mac_tx_ready      (mac_tx_ready),
    .tx_enable         (tx_enable),
    .filler_timeout    (filler_timeout),
    .first_set         (first_set),
    .ctrl_request      (ctrl_request),
    .ctrl_ack          (ctrl_ack),
    .ctrl_nak_count    (ctrl_nak_count),
    .ctrl_restart_req  (ctrl_restart_req),
    .ctrl_restart_ack  (ctrl_restart_ack),
    .ctrl_epoch        (ctrl_epoch),
    .ctrl_peer_epoch   (ctrl_peer_epoch),
    .ctrl_taken        (ctrl_taken),
    .peer_ack_valid    (peer_ack_valid),
    .peer_ack          (peer_ack),
    .replay_request    (replay_request),
    .replay_from       (replay_from),
    .tx_link_up        (tx_link_up),
    .tx_base           (tx_base),
    .tx_ack_point      (tx_ack_point),
    .tx_unacked        (tx_unacked),
    .ev_replay_started (ev_replay_started),
    .en_framer         (en_framer),
    .en_replay0        (en_replay0),
    .en_replay1        (en_replay1),
    .pcs_ready_q       (pcs_ready_q),
    .beat_data         (beat_data),
    .bank0_ce          (bank0_ce),
    .bank0_we          (bank0_we),
    .bank0_row         (bank0_row),
    .bank0_fold        (bank0_fold),
    .bank0_mix         (bank0_mix),
    .bank1_ce          (bank1_ce),
    .bank1_we          (bank1_we),
    .bank1_row         (bank1_row),
    .bank1_fold        (bank1_fold),
    .bank1_mix         (bank1_mix),
    .merge_new         (merge_new),
    .merge_bank0       (merge_bank0),
    .merge_bank1       (merge_bank1),
    .merge_start       (merge_start),
    .merge_tag         (merge_tag)
  );

  llr_replay_buffer u_replay_buffer (
    .clk_replay0    (clk_replay0),
    .clk_replay1    (clk_replay1),
    .rst            (rst),
    .beat_data      (beat_data),
    .bank0_ce       (bank0_ce),
    .bank0_we       (bank0_we),
    .bank0_row      (bank0_row),
    .bank0_fold     (bank0_fold),
    .bank0_mix      (bank0_mix),
    .bank1_ce       (bank1_ce),
    .bank1_we       (bank1_we),
    .bank1_row      (bank1_row),
    .bank1_fold     (bank1_fold),
    .bank1_mix      (bank1_mix),
    .merge_new      (merge_new),
    .merge_bank0    (merge_bank0),
    .merge_bank1    (merge_bank1),
    .merge_start    (merge_start),
    .merge_tag      (merge_tag),
    .pcs_ready_q    (pcs_ready_q),
    .ev_tx_numbered (ev_tx_numbered),
    .pcs_tx_ready   (pcs_tx_ready),
    .pcs_tx_data    (pcs_tx_data),
    .pcs_tx_tag     (pcs_tx_tag),
    .pcs_tx_start   (pcs_tx_start),
    .pcs_tx_valid   (pcs_tx_valid)
  );

  // receive
  llr_rx_checker #(
    .INTERLEAVE_DEPTH (INTERLEAVE_DEPTH)
  ) u_rx_checker (
    .clk                  (clk),
    .clk_checker          (clk_checker),
    .rst                  (rst),
    .en_checker           (en_checker),
    .pcs_rx_data          (pcs_rx_data),
    .pcs_rx_tag           (pcs_rx_tag),
    .pcs_rx_start         (pcs_rx_start),
    .pcs_rx_valid         (pcs_rx_valid),
    .pcs_rx_uncorrectable (pcs_rx_uncorrectable),
    .rx_enable            (rx_enable),
    .repair_enable        (repair_enable),
    .rx_link_up           (rx_link_up),
    .rx_peer_restarting   (ctrl_restart_ack),
    .rx_restart           (rx_restart),
    .rx_restart_seq       (rx_restart_seq),
    .rx_ctrl_valid        (rx_ctrl_valid),
    .rx_ctrl_ack          (rx_ctrl_ack),
    .rx_ctrl_nak_count    (rx_ctrl_nak_count),
    .rx_ctrl_restart_req  (rx_ctrl_restart_req),
    .rx_ctrl_restart_ack  (rx_ctrl_restart_ack),
    .rx_ctrl_epoch        (rx_ctrl_epoch),
    .rx_ctrl_peer_epoch   (rx_ctrl_peer_epoch),
    .rx_ctrl_base         (rx_ctrl_base),
    .rx_ack_field         (rx_ack_field),
    .rx_ack_passed        (rx_ack_passed),
    .rx_nak               (rx_nak),
    .rx_waiting           (rx_waiting),
    .rx_dropped_below     (rx_dropped_below),
    .rx_wake              (rx_wake),
    .ev_rx_codeword       (ev_rx_codeword),
    .ev_rx_erasure        (ev_rx_erasure),
    .ev_seq_error         (ev_seq_error),
    .ev_overflow          (ev_overflow),
    .st_waiting           (st_waiting),
    .arrival_write        (arrival_write),
    .arrival_bank         (arrival_bank),
    .arrival_row          (arrival_row),
    .arrival_data         (arrival_data),
    .deliver_now          (deliver_now),
    .slot_mark_valid      (slot_mark_valid),
    .slot_mark_slot       (slot_mark_slot),
    .slot_mark_filler     (slot_mark_filler),
    .restart_load         (restart_load),
    .restart_load_seq     (restart_load_seq),
    .restart_load_slot    (restart_load_slot),
    .checker_busy         (checker_busy),
    .slot_good            (slot_good),
    .resolve_seq          (resolve_seq),
    .resolve_slot         (resolve_slot),
    .resolve_index        (resolve_index),
    .resolve_set          (resolve_set),
    .free_seq             (free_seq),
    .free_slot            (free_slot),
    .free_limit           (free_limit),
    .free_allow           (free_allow),
    .repair_push          (repair_push),
    .repair_first_row     (repair_first_row),
    .repair_position      (repair_position),
    .repair_group         (repair_group),
    .repair_seq           (repair_seq),
    .repair_slot          (repair_slot),
    .repair_abandon       (repair_abandon),
    .repair_taken         (repair_taken),
    .ev_repair_ok         (ev_repair_ok),
    .ev_repair_fail       (ev_repair_fail)
  );

  llr_group_buffer #(
    .INTERLEAVE_DEPTH (INTERLEAVE_DEPTH)
  ) u_group_buffer (
    .clk                (clk),
    .clk_group0         (clk_group0),
    .clk_group1         (clk_group1),
    .rst                (rst),
    .en_group0          (en_group0),
    .en_group1          (en_group1),
    .arrival_write      (arrival_write),
    .arrival_bank       (arrival_bank),
    .arrival_row        (arrival_row),
    .arrival_data       (arrival_data),
    .deliver_now        (deliver_now),
    .slot_mark_valid    (slot_mark_valid),
    .slot_mark_slot     (slot_mark_slot),
    .slot_mark_filler   (slot_mark_filler),
    .restart_load       (restart_load),
    .restart_load_seq   (restart_load_seq),
    .restart_load_slot  (restart_load_slot),
    .checker_busy       (checker_busy),
    .rx_waiting         (rx_waiting),
    .slot_good          (slot_good),
    .resolve_seq        (resolve_seq),
    .resolve_slot       (resolve_slot),
    .resolve_index      (resolve_index),
    .resolve_set        (resolve_set),
    .free_seq           (free_seq),
    .free_slot          (free_slot),
    .free_limit         (free_limit),
    .free_allow         (free_allow),
    .repair_request0    (repair_request0),
    .repair_write0      (repair_write0),
    .repair_row0        (repair_row0),
    .repair_wdata0      (repair_wdata0),
    .repair_request1    (repair_request1),
    .repair_write1      (repair_write1),
    .repair_row1        (repair_row1),
    .repair_wdata1      (repair_wdata1),
    .repair_grant0      (repair_grant0),
    .repair_grant1      (repair_grant1),
    .bank0_read_data    (bank0_read_data),
    .bank1_read_data    (bank1_read_data),
    .ev_repair_ok       (ev_repair_ok),
    .repair_done_slot   (repair_done_slot),
    .repair_done_filler (repair_done_filler),
    .repair_busy        (repair_busy),
    .mac_rx_data        (mac_rx_data),
    .mac_rx_tag         (mac_rx_tag),
    .mac_rx_start       (mac_rx_start),
    .mac_rx_valid       (mac_rx_valid),
    .ev_delivered       (ev_delivered)
  );

  llr_repair_engine #(
    .INTERLEAVE_DEPTH (INTERLEAVE_DEPTH)
  ) u_repair_engine (
    .clk_repair         (clk_repair),
    .rst                (rst),
    .repair_push        (repair_push),
    .repair_first_row   (repair_first_row),
    .repair_position    (repair_position),
    .repair_group       (repair_group),
    .repair_seq         (repair_seq),
    .repair_slot        (repair_slot),
    .repair_abandon     (repair_abandon),
    .restart_load       (restart_load),
    .repair_taken       (repair_taken),
    .repair_request0    (repair_request0),
    .repair_write0      (repair_write0),
    .repair_row0        (repair_row0),
    .repair_wdata0      (repair_wdata0),
    .repair_request1    (repair_request1),
    .repair_write1      (repair_write1),
    .repair_row1        (repair_row1),
    .repair_wdata1      (repair_wdata1),
    .repair_grant0      (repair_grant0),
    .repair_grant1      (repair_grant1),
    .bank0_read_data    (bank0_read_data),
    .bank1_read_data    (bank1_read_data),
    .ev_repair_ok       (ev_repair_ok),
    .ev_repair_fail     (ev_repair_fail),
    .repair_done_slot   (repair_done_slot),
    .repair_done_filler (repair_done_filler),
    .repair_busy        (repair_busy),
    .repair_wake        (repair_wake)
  );

  // retry and registers
  llr_retry_ctrl u_retry_ctrl (
    .clk                 (clk),
    .clk_repair          (clk_repair),
    .rst                 (rst),
    .replay_timeout      (replay_timeout),
    .tx_enable           (tx_enable),
    .rx_enable           (rx_enable),
    .repair_wake         (repair_wake),
    .regs_wake           (regs_wake),
    .epoch_clear         (epoch_clear),
    .rx_ctrl_valid       (rx_ctrl_valid),
    .rx_ctrl_ack         (rx_ctrl_ack),
    .rx_ctrl_nak_count   (rx_ctrl_nak_count),
    .rx_ctrl_restart_req (rx_ctrl_restart_req),
    .rx_ctrl_restart_ack (rx_ctrl_restart_ack),
    .rx_ctrl_epoch       (rx_ctrl_epoch),
    .rx_ctrl_peer_epoch  (rx_ctrl_peer_epoch),
    .rx_ctrl_base        (rx_ctrl_base),
    .rx_ack_field        (rx_ack_field),
    .rx_ack_passed       (rx_ack_passed),
    .rx_nak              (rx_nak),
    .rx_waiting          (rx_waiting),
    .rx_dropped_below    (rx_dropped_below),
    .rx_wake             (rx_wake),
    .rx_restart          (rx_restart),
    .rx_restart_seq      (rx_restart_seq),
    .rx_link_up          (rx_link_up),
    .ctrl_request        (ctrl_request),
    .ctrl_ack            (ctrl_ack),
    .ctrl_nak_count      (ctrl_nak_count),
    .ctrl_restart_req    (ctrl_restart_req),
    .ctrl_restart_ack    (ctrl_restart_ack),
    .ctrl_epoch          (ctrl_epoch),
    .ctrl_peer_epoch     (ctrl_peer_epoch),
    .ctrl_taken          (ctrl_taken),
    .peer_ack_valid      (peer_ack_valid),
    .peer_ack            (peer_ack),
    .replay_request      (replay_request),
    .replay_from         (replay_from),
    .tx_link_up          (tx_link_up),
    .status_link_up      (status_link_up),
    .tx_base             (tx_base),
    .tx_ack_point        (tx_ack_point),
    .tx_unacked          (tx_unacked),
    .ev_replay_started   (ev_replay_started),
    .pcs_tx_start        (pcs_tx_start),
    .pcs_tx_code         (pcs_tx_tag[19:15]),
    .ev_nak_received     (ev_nak_received),
    .ev_replay           (ev_replay),
    .ev_peer_restart     (ev_peer_restart),
    .en_repair           (en_repair)
  );

  llr_ahb_regs u_ahb_regs (
    .hclk            (fabric_clk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .clk             (clk),
    .clk_repair      (clk_repair),
    .rst             (rst),
    .tx_enable       (tx_enable),
    .rx_enable       (rx_enable),
    .repair_enable   (repair_enable),
    .first_set       (first_set),
    .filler_timeout  (filler_timeout),
    .replay_timeout  (replay_timeout),
    .regs_wake       (regs_wake),
    .epoch_clear     (epoch_clear),
    .ev_tx_numbered  (ev_tx_numbered),
    .ev_rx_codeword  (ev_rx_codeword),
    .ev_rx_erasure   (ev_rx_erasure),
    .ev_repair_ok    (ev_repair_ok),
    .ev_repair_fail  (ev_repair_fail),
    .ev_delivered    (ev_delivered),
    .ev_seq_error    (ev_seq_error),
    .ev_overflow     (ev_overflow),
    .ev_nak_sent     (rx_nak),
    .ev_nak_received (ev_nak_received),
    .ev_replay       (ev_replay),
    .ev_peer_restart (ev_peer_restart),
    .st_link_up      (status_link_up),
    .st_restarting   (ctrl_restart_req),
    .st_waiting      (st_waiting)
  );

endmodule
