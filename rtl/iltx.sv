// ILTX transmit block
module iltx
  import iltx_pkg::*;
#(
  parameter int LANES = 12
) (
  // Clocks and resets
  input  logic                        core_clk,
  input  logic                        rx_clk,
  input  logic                        reg_clk,
  input  logic                        core_rst_n,
  input  logic                        rx_rst_n,
  input  logic                        reg_rst_n,

  // Test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out,

  // Segment bus from the switch core
  input  logic                        seg_valid,
  output logic                        seg_ready,
  input  logic [511:0]                seg_data,
  input  logic [4:0]                  seg_channel,
  input  logic                        seg_start,
  input  logic                        seg_end,
  input  logic [5:0]                  seg_empty,
  output logic [CHANNELS-1:0]         seg_afull,

  // Lanes to the PCS
  output logic [LANES-1:0][66:0]      lane_data,
  output logic [LANES-1:0]            lane_valid,
  input  logic [LANES-1:0]            lane_ready,

  // Receive pass-through bus
  input  logic [575:0]                rxp_in_data,
  output logic [575:0]                rxp_out_data,

  // Flow-control calendar from the receive block
  input  logic                        fc_valid,
  input  logic [CHANNELS-1:0]         fc_xon,

  // Register port
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [11:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata
);

  // Reset synchronizers. Each gives the reset of its domain and an earlier,
  // longer reset of the port registers in that domain.
  logic core_rst_sync_n;
  logic core_port_rst_n;
  logic rx_rst_sync_n;
  logic reg_rst_sync_n;
  logic reg_port_rst_n;

  iltx_reset_sync u_core_reset_sync (
    .clk            (core_clk),
    .rst_in_n       (core_rst_n),
    .test_mode      (test_mode),
    .rst_out_n      (core_rst_sync_n),
    .port_rst_out_n (core_port_rst_n)
  );

  iltx_reset_sync u_rx_reset_sync (
    .clk            (rx_clk),
    .rst_in_n       (rx_rst_n),
    .test_mode      (test_mode),
    .rst_out_n      (rx_rst_sync_n),
    .port_rst_out_n ()
  );

  iltx_reset_sync u_reg_reset_sync (
    .clk            (reg_clk),
    .rst_in_n       (reg_rst_n),
    .test_mode      (test_mode),
    .rst_out_n      (reg_rst_sync_n),
    .port_rst_out_n (reg_port_rst_n)
  );

  // Keep the core side of the register port from taking a request while
  // reg_rst_n is asserted. At power-up the core domain leaves reset before
  // the reg side has cleared req_level and ready_hold, and would otherwise
  // take unknown requests from them.
  logic reg_core_rst_n;

  iltx_reset_sync u_reg_core_reset_sync (
    .clk            (core_clk),
    .rst_in_n       (reg_rst_n),
    .test_mode      (test_mode),
    .rst_out_n      (reg_core_rst_n),
    .port_rst_out_n ()
  );

  // Configuration and status
  logic        cfg_enable;
  logic [4:0]  cfg_burst_max_rows;
  logic [3:0]  cfg_burst_min_rows;
  logic [3:0]  cfg_burst_short_words;
  logic [4:0]  cfg_afull_rows;
  logic [12:0] cfg_metaframe_len;
  logic [1:0]  cfg_diag_status;

  logic        stat_seg_accepted;
  logic        stat_seg_error;
  logic        stat_packet_sent;
  logic        stat_burst_sent;

  logic [CHANNELS-1:0] xon;

  // Write side
  logic         wr_valid;
  logic [2:0]   wr_bank;
  logic [5:0]   wr_addr;
  logic [511:0] wr_data;

  logic         rec_valid;
  logic         rec_ready;
  logic [4:0]   rec_channel;
  logic [3:0]   rec_row;
  logic         rec_start;
  logic         rec_end;
  logic [6:0]   rec_bytes;

  logic         commit_valid;
  logic [4:0]   commit_channel;
  logic [3:0]   commit_row;
  logic         commit_end;
  logic [3:0]   commit_words;

  // Read issue, the scheduler's registered grant
  logic         rd_valid;
  logic [2:0]   rd_bank;
  logic [5:0]   rd_addr;
  logic [4:0]   rd_channel;
  logic [3:0]   rd_row;
  logic         rd_next_valid;
  logic [2:0]   rd_next_bank;

  // Read results at the read register
  logic [511:0] row_data;
  logic         row_valid;
  logic [4:0]   row_channel;
  logic [3:0]   row_words;
  logic         row_burst_start;
  logic         row_burst_end;
  logic         row_start;
  logic         row_end;
  logic [6:0]   row_bytes;
  logic         framer_credit;

  // Framer to striper
  logic         frame_valid;
  logic         frame_ready;
  logic [511:0] frame_data;
  logic [7:0]   frame_ctrl;
  logic         framer_idle;

  // Striper to lanes
  logic [LANES-1:0]       lane_wr_valid;
  logic [LANES-1:0][63:0] lane_wr_data;
  logic [LANES-1:0]       lane_wr_ctrl;
  logic [LANES-1:0][2:0]  lane_queue_count;
  logic [LANES-1:0]       lane_need;
  logic [LANES-1:0]       lane_room;
  logic [LANES-1:0]       lane_drained;
  logic                   lane_run;
  logic                   lane_drain;
  logic                   lanes_stopped;

  // Segment input
  iltx_seg_in u_seg_in (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .port_rst_n        (core_port_rst_n),
    .seg_valid         (seg_valid),
    .seg_ready         (seg_ready),
    .seg_data          (seg_data),
    .seg_channel       (seg_channel),
    .seg_start         (seg_start),
    .seg_end           (seg_end),
    .seg_empty         (seg_empty),
    .seg_afull         (seg_afull),
    .cfg_afull_rows    (cfg_afull_rows),
    .rd_valid          (rd_valid),
    .rd_bank           (rd_bank),
    .rd_channel        (rd_channel),
    .rd_next_valid     (rd_next_valid),
    .rd_next_bank      (rd_next_bank),
    .wr_valid          (wr_valid),
    .wr_bank           (wr_bank),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_channel       (rec_channel),
    .rec_row           (rec_row),
    .rec_start         (rec_start),
    .rec_end           (rec_end),
    .rec_bytes         (rec_bytes),
    .commit_valid      (commit_valid),
    .commit_channel    (commit_channel),
    .commit_row        (commit_row),
    .commit_end        (commit_end),
    .commit_words      (commit_words),
    .stat_seg_accepted (stat_seg_accepted),
    .stat_seg_error    (stat_seg_error)
  );

  // Packet buffer
  iltx_buffer u_buffer (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .wr_valid (wr_valid),
    .wr_bank  (wr_bank),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid),
    .rd_bank  (rd_bank),
    .rd_addr  (rd_addr),
    .row_data (row_data)
  );

  // Row store
  iltx_row_store u_row_store (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_channel (rec_channel),
    .rec_row     (rec_row),
    .rec_start   (rec_start),
    .rec_end     (rec_end),
    .rec_bytes   (rec_bytes),
    .rd_valid    (rd_valid),
    .rd_channel  (rd_channel),
    .rd_row      (rd_row),
    .row_start   (row_start),
    .row_end     (row_end),
    .row_bytes   (row_bytes)
  );

  // Scheduler
  iltx_sched u_sched (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .test_mode          (test_mode),
    .cfg_enable         (cfg_enable),
    .cfg_burst_max_rows (cfg_burst_max_rows),
    .cfg_burst_min_rows (cfg_burst_min_rows),
    .xon                (xon),
    .commit_valid       (commit_valid),
    .commit_channel     (commit_channel),
    .commit_row         (commit_row),
    .commit_end         (commit_end),
    .commit_words       (commit_words),
    .framer_credit      (framer_credit),
    .rd_valid           (rd_valid),
    .rd_bank            (rd_bank),
    .rd_addr            (rd_addr),
    .rd_channel         (rd_channel),
    .rd_row             (rd_row),
    .rd_next_valid      (rd_next_valid),
    .rd_next_bank       (rd_next_bank),
    .row_valid          (row_valid),
    .row_channel        (row_channel),
    .row_words          (row_words),
    .row_burst_start    (row_burst_start),
    .row_burst_end      (row_burst_end)
  );

  // Framer
  iltx_framer u_framer (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .cfg_burst_short_words (cfg_burst_short_words),
    .rd_valid              (rd_valid),
    .row_valid             (row_valid),
    .row_data              (row_data),
    .row_channel           (row_channel),
    .row_words             (row_words),
    .row_burst_start       (row_burst_start),
    .row_burst_end         (row_burst_end),
    .row_start             (row_start),
    .row_end               (row_end),
    .row_bytes             (row_bytes),
    .framer_credit         (framer_credit),
    .frame_valid           (frame_valid),
    .frame_ready           (frame_ready),
    .frame_data            (frame_data),
    .frame_ctrl            (frame_ctrl),
    .framer_idle           (framer_idle),
    .stat_packet_sent      (stat_packet_sent),
    .stat_burst_sent       (stat_burst_sent)
  );

  // Striper
  iltx_striper #(
    .LANES (LANES)
  ) u_striper (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .cfg_enable       (cfg_enable),
    .frame_valid      (frame_valid),
    .frame_ready      (frame_ready),
    .frame_data       (frame_data),
    .frame_ctrl       (frame_ctrl),
    .framer_idle      (framer_idle),
    .lane_wr_valid    (lane_wr_valid),
    .lane_wr_data     (lane_wr_data),
    .lane_wr_ctrl     (lane_wr_ctrl),
    .lane_queue_count (lane_queue_count),
    .lane_need        (lane_need),
    .lane_room        (lane_room),
    .lane_drained     (lane_drained),
    .lane_run         (lane_run),
    .lane_drain       (lane_drain),
    .lanes_stopped    (lanes_stopped)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    iltx_lane #(
      .LANE_INDEX (lane)
    ) u_lane (
      .clk               (core_clk),
      .rst_n             (core_rst_sync_n),
      .port_rst_n        (core_port_rst_n),
      .test_mode         (test_mode),
      .run               (lane_run),
      .drain             (lane_drain),
      .cfg_metaframe_len (cfg_metaframe_len),
      .cfg_diag_status   (cfg_diag_status),
      .wr_valid          (lane_wr_valid[lane]),
      .wr_data           (lane_wr_data[lane]),
      .wr_ctrl           (lane_wr_ctrl[lane]),
      .queue_count       (lane_queue_count[lane]),
      .need              (lane_need[lane]),
      .room              (lane_room[lane]),
      .drained           (lane_drained[lane]),
      .lane_data         (lane_data[lane]),
      .lane_valid        (lane_valid[lane]),
      .lane_ready        (lane_ready[lane])
    );
  end

  // Registers
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  iltx_regs u_regs (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .acc_valid             (acc_valid),
    .acc_write             (acc_write),
    .acc_addr              (acc_addr),
    .acc_wdata             (acc_wdata),
    .acc_rdata             (acc_rdata),
    .cfg_enable            (cfg_enable),
    .cfg_burst_max_rows    (cfg_burst_max_rows),
    .cfg_burst_min_rows    (cfg_burst_min_rows),
    .cfg_burst_short_words (cfg_burst_short_words),
    .cfg_afull_rows        (cfg_afull_rows),
    .cfg_metaframe_len     (cfg_metaframe_len),
    .cfg_diag_status       (cfg_diag_status),
    .lanes_stopped         (lanes_stopped),
    .xon                   (xon),
    .seg_afull             (seg_afull),
    .stat_seg_accepted     (stat_seg_accepted),
    .stat_seg_error        (stat_seg_error),
    .stat_packet_sent      (stat_packet_sent),
    .stat_burst_sent       (stat_burst_sent)
  );

  // Register port
  iltx_reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_sync_n),
    .reg_port_rst_n (reg_port_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .reg_seen_rst_n (reg_core_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata)
  );

  // Flow-control calendar
  iltx_fc_in u_fc_in (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_sync_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .fc_valid   (fc_valid),
    .fc_xon     (fc_xon),
    .xon        (xon)
  );

  // Receive pass-through
  iltx_rx_pass u_rx_pass (
    .rx_clk       (rx_clk),
    .rxp_in_data  (rxp_in_data),
    .rxp_out_data (rxp_out_data)
  );

  // Tie scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
