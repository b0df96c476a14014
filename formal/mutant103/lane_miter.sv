// Lane miter
module lane_miter
  import iltx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        run,
  input  logic        drain,
  input  logic [12:0] cfg_metaframe_len,
  input  logic [1:0]  cfg_diag_status,

  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        wr_ctrl,

  input  logic        lane_ready
);

  localparam int LANE_INDEX = 2;

  // Outputs of one lane
  typedef struct packed {
    logic [2:0]  queue_count;
    logic        need;
    logic        room;
    logic        drained;
    logic [66:0] lane_data;
    logic        lane_valid;
  } lane_outputs_t;

  lane_outputs_t original_out;
  lane_outputs_t mutant_out;

  iltx_lane #(
    .LANE_INDEX (LANE_INDEX)
  ) u_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .test_mode         (1'b0),
    .run               (run),
    .drain             (drain),
    .cfg_metaframe_len (cfg_metaframe_len),
    .cfg_diag_status   (cfg_diag_status),
    .wr_valid          (wr_valid),
    .wr_data           (wr_data),
    .wr_ctrl           (wr_ctrl),
    .queue_count       (original_out.queue_count),
    .need              (original_out.need),
    .room              (original_out.room),
    .drained           (original_out.drained),
    .lane_data         (original_out.lane_data),
    .lane_valid        (original_out.lane_valid),
    .lane_ready        (lane_ready)
  );

  iltx_lane_mutant #(
    .LANE_INDEX (LANE_INDEX)
  ) u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .test_mode         (1'b0),
    .run               (run),
    .drain             (drain),
    .cfg_metaframe_len (cfg_metaframe_len),
    .cfg_diag_status   (cfg_diag_status),
    .wr_valid          (wr_valid),
    .wr_data           (wr_data),
    .wr_ctrl           (wr_ctrl),
    .queue_count       (mutant_out.queue_count),
    .need              (mutant_out.need),
    .room              (mutant_out.room),
    .drained           (mutant_out.drained),
    .lane_data         (mutant_out.lane_data),
    .lane_valid        (mutant_out.lane_valid),
    .lane_ready        (lane_ready)
  );

  // Start both lanes in reset
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The port registers are reset whenever the rest of the lane is
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (!rst_n) begin
      assume (!port_rst_n);
    end
  end

  // Write only into a queue with room, with a metaframe length the register accepts
  always_comb begin
    assume (!(rst_n && wr_valid) || original_out.queue_count < 3'(LANE_QUEUE_DEPTH));
    assume (cfg_metaframe_len >= 13'd64);
  end

  // Compare the outputs, lane_data only where lane_valid is 1
  always_comb begin
    if (started) begin
      assert (original_out.queue_count == mutant_out.queue_count);
      assert (original_out.need == mutant_out.need);
      assert (original_out.room == mutant_out.room);
      assert (original_out.drained == mutant_out.drained);
      assert (original_out.lane_valid == mutant_out.lane_valid);
      if (original_out.lane_valid) begin
        assert (original_out.lane_data == mutant_out.lane_data);
      end
    end
  end

  // Hold the stopped state in the unchanged lane while its gate is closed
  always_comb begin
    if (started && rst_n && !u_original.run_seen) begin
      assert (u_original.slot_sync && !u_original.slot_state && !u_original.slot_skip);
      assert (!u_original.slot_payload && !u_original.slot_diag && u_original.position == 13'd0);
      assert (u_original.scrambler == u_original.SCRAMBLER_SEED);
      assert (u_original.crc_shifted == u_original.CRC_START);
      assert (!u_original.scrambled_valid && !u_original.skid_valid && !u_original.out_valid);
      assert (u_original.disparity == 8'sd0);
    end
  end

  // Let the scrambled word and the port register differ only while they are empty
  always_comb begin
    if (started && u_original.scrambled_valid) begin
      assert (u_original.scrambled_control == u_mutant.scrambled_control);
      assert (u_original.scrambled_data == u_mutant.scrambled_data);
      assert (u_original.scrambled_ones == u_mutant.scrambled_ones);
    end
    if (started && u_original.out_valid) begin
      assert (u_original.lane_data == u_mutant.lane_data);
    end
  end

  // Reach a stop and a restart
  always_comb begin
    cover (started && u_original.scrambled_data != u_mutant.scrambled_data);
    cover (started && original_out.lane_valid && u_original.read_pointer != 3'd0 && lane_ready);
  end

endmodule
