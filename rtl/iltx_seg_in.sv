// Segment input
module iltx_seg_in
  import iltx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,

  input  logic                seg_valid,
  output logic                seg_ready,
  input  logic [511:0]        seg_data,
  input  logic [4:0]          seg_channel,
  input  logic                seg_start,
  input  logic                seg_end,
  input  logic [5:0]          seg_empty,
  output logic [CHANNELS-1:0] seg_afull,
  input  logic [4:0]          cfg_afull_rows,

  input  logic                rd_valid,
  input  logic [2:0]          rd_bank,
  input  logic [4:0]          rd_channel,
  input  logic                rd_next_valid,
  input  logic [2:0]          rd_next_bank,

  output logic                wr_valid,
  output logic [2:0]          wr_bank,
  output logic [5:0]          wr_addr,
  output logic [511:0]        wr_data,

  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [4:0]          rec_channel,
  output logic [3:0]          rec_row,
  output logic                rec_start,
  output logic                rec_end,
  output logic [6:0]          rec_bytes,

  output logic                commit_valid,
  output logic [4:0]          commit_channel,
  output logic [3:0]          commit_row,
  output logic                commit_end,
  output logic [3:0]          commit_words,

  output logic                stat_seg_accepted,
  output logic                stat_seg_error
);

  localparam int SLOTS = 3;

  typedef struct packed {
    logic [4:0] channel;
    logic [3:0] row;
    logic [2:0] bank;
    logic       packet_start;
    logic       packet_end;
    logic [5:0] empty;
  } row_tag_t;

  // Write queue slots, declared here because the input register looks at them
  logic [SLOTS-1:0]        slot_valid;
  row_tag_t [SLOTS-1:0]    slot_tag;
  logic [SLOTS-1:0][1:0]   slot_ahead;
  logic [SLOTS-1:0][511:0] slot_data;
  logic [SLOTS-1:0]        load;

  // Load the lowest free slot
  assign load = ~slot_valid & (slot_valid + SLOTS'(1));

  // A row waiting for room in its full queue holds back every younger row, so a full queue blocks the bus
  logic [SLOTS-1:0] slot_room_wait;

  for (genvar s = 0; s < SLOTS; s++) begin : g_room_wait
    assign slot_room_wait[s] = slot_valid[s] & (slot_ahead[s] != 2'd0);
  end

  // Input register
  logic                in_valid;
  logic [511:0]        in_data;
  logic [4:0]          in_channel;
  logic [CHANNELS-1:0] in_select;
  logic [SLOTS-1:0]    in_same;
  logic                in_start;
  logic                in_end;
  logic [5:0]          in_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= seg_valid & seg_ready;
    end
  end

  // Load the payload every cycle, because in_valid qualifies it.
  // in_same[s] compares the channel with slot s as it will be after this edge,
  // so the channel order check needs no compare in the write cycle.
  always_ff @(posedge clk) begin
    in_data <= seg_data;
    in_channel <= seg_channel;
    for (int c = 0; c < CHANNELS; c++) begin
      in_select[c] <= (seg_channel == 5'(c));
    end
    for (int s = 0; s < SLOTS; s++) begin
      in_same[s] <= (seg_channel == (load[s] ? in_channel : slot_tag[s].channel));
    end
    in_start <= seg_start;
    in_end <= seg_end;
    in_empty <= seg_empty;
  end

  // Per-channel state, with the tail kept as the bank of its row so the conflict check needs no adder
  logic [CHANNELS-1:0]      open_packet;
  logic [CHANNELS-1:0]      tail_high;
  logic [CHANNELS-1:0][2:0] tail_bank;
  logic [CHANNELS-1:0][3:0] tail_row;
  logic [CHANNELS-1:0][4:0] allocated;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_tail_row
    assign tail_row[c] = {tail_high[c], tail_bank[c] - 3'(c)};
  end

  // Judge every channel for the segment in the input register, then select one
  logic [CHANNELS-1:0] order_ok;
  logic [CHANNELS-1:0] writable;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_judge
    assign order_ok[c] = in_start ? !open_packet[c] : open_packet[c];
    assign writable[c] = order_ok[c] & !allocated[c][4] & !(rd_next_valid & (tail_bank[c] == rd_next_bank));
  end

  logic       empty_ok;
  logic       in_error;
  logic       in_take;
  logic       in_behind;
  logic       in_direct;
  logic [3:0] in_row;
  logic [2:0] in_bank;
  logic [4:0] in_allocated;

  assign empty_ok = in_end | (in_empty == 6'd0);
  assign in_error = !(|(in_select & order_ok)) | !empty_ok;
  assign in_take = in_valid & !in_error;
  assign in_behind = |(in_same & slot_valid);
  assign in_direct = in_valid & empty_ok & (|(in_select & writable)) & !in_behind & !(|slot_room_wait);

  // Select the channel state with the one-hot select, which is shallower than a mux on in_channel
  always_comb begin
    in_row = 4'd0;
    in_bank = 3'd0;
    in_allocated = 5'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (in_select[c]) begin
        in_row = in_row | tail_row[c];
        in_bank = in_bank | tail_bank[c];
        in_allocated = in_allocated | allocated[c];
      end
    end
  end

  assign stat_seg_accepted = in_valid;
  assign stat_seg_error = in_valid & in_error;

  // Rows of the channel that must be freed before this one can be written.
  // Two bits hold it, because the input register holds a row only while two slots at most are taken.
  logic       in_free;
  logic [4:0] in_rows_ahead;
  logic [1:0] in_ahead;

  assign in_free = rd_valid & (rd_channel == in_channel);
  assign in_rows_ahead = in_allocated - 5'(in_free);
  assign in_ahead = (in_rows_ahead > 5'd15) ? 2'(in_rows_ahead - 5'd15) : 2'd0;

  // Tag of the row in the input register
  row_tag_t in_tag;

  assign in_tag.channel = in_channel;
  assign in_tag.row = in_row;
  assign in_tag.bank = in_bank;
  assign in_tag.packet_start = in_start;
  assign in_tag.packet_end = in_end;
  assign in_tag.empty = in_empty;

  // Order between slots: slot_older[i][j] when slot i took its row before slot j,
  // slot_behind[i][j] when slot j holds an older row of the same channel as slot i
  logic [SLOTS-1:0][SLOTS-1:0] slot_older;
  logic [SLOTS-1:0][SLOTS-1:0] slot_behind;

  // Find the slots that can be written in this cycle, and the oldest of them
  logic [SLOTS-1:0] slot_waits;
  logic [SLOTS-1:0] slot_writable;
  logic [SLOTS-1:0] slot_passed;
  logic [SLOTS-1:0] slot_pick;
  logic             in_pick;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_waits[s] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        if (j != s) begin
          slot_waits[s] = slot_waits[s] | slot_behind[s][j] | (slot_room_wait[j] & slot_older[j][s]);
        end
      end
      slot_writable[s] = slot_valid[s] & (slot_ahead[s] == 2'd0) & !slot_waits[s] & !(rd_next_valid & (rd_next_bank == slot_tag[s].bank));
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_passed[s] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        if (j != s) begin
          slot_passed[s] = slot_passed[s] | (slot_writable[j] & slot_older[j][s]);
        end
      end
      slot_pick[s] = slot_writable[s] & !slot_passed[s];
    end
  end

  // Stage the input register only when no slot can be staged
  assign in_pick = !(|slot_writable);

  // Select the row to stage
  row_tag_t     stage_tag;
  logic [511:0] stage_data;

  always_comb begin
    stage_tag = in_pick ? in_tag : '0;
    stage_data = in_pick ? in_data : '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_pick[s]) begin
        stage_tag = stage_tag | slot_tag[s];
        stage_data = stage_data | slot_data[s];
      end
    end
  end

  // Hold the chosen row in the write register, which drives the macros. A
  // write whose bank the grant reads is dropped and the row stays for a later
  // cycle, so the grant reaches the write only through one compare.
  logic         write_valid;
  row_tag_t     write_tag;
  logic [511:0] write_data;
  logic         write_done;
  logic         write_free;
  logic         write_load;

  assign write_done = write_valid & rec_ready & !(rd_valid & (rd_bank == write_tag.bank));
  assign write_free = !write_valid | write_done;
  assign write_load = write_free & ((|slot_writable) | in_direct);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (write_free) begin
      write_valid <= write_load;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_tag <= stage_tag;
      write_data <= stage_data;
    end
  end

  // Buffer write
  assign wr_valid = write_done;
  assign wr_bank = write_tag.bank;
  assign wr_addr = {write_tag.channel, write_tag.row[3]};
  assign wr_data = write_data;

  // Row record
  assign rec_valid = write_done;
  assign rec_channel = write_tag.channel;
  assign rec_row = write_tag.row;
  assign rec_start = write_tag.packet_start;
  assign rec_end = write_tag.packet_end;
  assign rec_bytes = 7'd64 - 7'(write_tag.empty);

  // Queue commit
  assign commit_valid = write_done;
  assign commit_channel = write_tag.channel;
  assign commit_row = write_tag.row;
  assign commit_end = write_tag.packet_end;
  assign commit_words = 4'd8 - 4'(write_tag.empty[5:3]);

  // Move the write queue
  logic [SLOTS-1:0] pop;
  logic             push;
  logic [SLOTS-1:0] next_valid;
  logic [1:0]       next_count;

  assign pop = {SLOTS{write_free}} & slot_pick;
  assign push = in_take & !(write_free & in_pick & in_direct);
  assign next_valid = (slot_valid & ~pop) | ({SLOTS{push}} & load);

  always_comb begin
    next_count = 2'd0;
    for (int s = 0; s < SLOTS; s++) begin
      next_count = next_count + 2'(next_valid[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= next_valid;
    end
  end

  // Load the free slot whenever there is one, so that no write enable waits for the write decision
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (load[s]) begin
        slot_data[s] <= in_data;
        slot_tag[s] <= in_tag;
      end
    end
  end

  // Mark the new row younger than every other slot, and behind those of its channel
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (j != s) begin
          if (push & load[s]) begin
            slot_older[s][j] <= 1'b0;
            slot_behind[s][j] <= in_same[j] & slot_valid[j] & !pop[j];
          end else begin
            if (push & load[j]) begin
              slot_older[s][j] <= 1'b1;
            end
            slot_behind[s][j] <= slot_behind[s][j] & !pop[j];
          end
        end
      end
    end
  end

  // Count down the rows that each waiting row needs freed
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_ahead
    logic freed;

    assign freed = rd_valid & (rd_channel == slot_tag[s].channel) & (slot_ahead[s] != 2'd0);

    always_ff @(posedge clk) begin
      if (push & load[s]) begin
        slot_ahead[s] <= in_ahead;
      end else begin
        slot_ahead[s] <= slot_ahead[s] - 2'(freed);
      end
    end
  end

  // Take a segment only when the queue has room for it after its input cycle.
  // The port reset clears seg_ready one edge before the rest of the unit.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      seg_ready <= 1'b0;
    end else begin
      seg_ready <= (next_count < 2'(SLOTS - 1)) | ((next_count == 2'(SLOTS - 1)) & !(seg_valid & seg_ready));
    end
  end

  // Update the channel state
  logic [CHANNELS-1:0][4:0] next_allocated;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic take;
    logic free;

    assign take = in_take & in_select[c];
    assign free = rd_valid & (rd_channel == 5'(c));
    assign next_allocated[c] = allocated[c] + 5'(take) - 5'(free);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_packet[c] <= 1'b0;
        tail_high[c] <= 1'b0;
        tail_bank[c] <= 3'(c);
        allocated[c] <= 5'd0;
      end else begin
        if (take) begin
          open_packet[c] <= !in_end;
          tail_high[c] <= tail_high[c] ^ (tail_row[c][2:0] == 3'd7);
          tail_bank[c] <= tail_bank[c] + 3'd1;
        end
        allocated[c] <= next_allocated[c];
      end
    end
  end

  // Almost-full flags
  logic [4:0]          afull_limit;
  logic [CHANNELS-1:0] accept_channel;

  // Keep both compares as nets of their own, and write the accepted case as
  // an OR rather than a mux between two compares. Synthesis otherwise merged
  // the mux into one compare with the channel decode on its carry, and
  // seg_channel crossed 13 gates to seg_afull, over its input budget.
  (* keep *) logic [CHANNELS-1:0] afull_base;
  (* keep *) logic [CHANNELS-1:0] afull_at_limit;

  assign afull_limit = 5'd16 - cfg_afull_rows;

  // Count a segment accepted at this edge in the flag at once, because the
  // switch core decides its next offer on the flag in the next cycle. Both
  // compares use registered state, so the late bus only gates the second.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_afull
    assign afull_base[c] = (cfg_afull_rows != 5'd0) & (next_allocated[c] > afull_limit);
    assign afull_at_limit[c] = (cfg_afull_rows != 5'd0) & (next_allocated[c] == afull_limit);
    assign accept_channel[c] = seg_valid & seg_ready & (seg_channel == 5'(c));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_afull <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        seg_afull[c] <= afull_base[c] | accept_channel[c] & afull_at_limit[c];
      end
    end
  end

  // Check the queue and the counts
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid & (&slot_valid)));
      assert (!(push & (&slot_valid)));
      assert (!(rd_valid & (allocated[rd_channel] == 5'd0)));
    end
  end

endmodule
