// ILTX register port
module iltx_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_port_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_seen_rst_n,

  // Host side, reg_clk
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Register file side, core_clk
  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // Four levels cross, each through its own synchronizer: req_level and
  // ready_hold to core_clk, core_ack and core_ready to reg_clk. The held
  // request fields and acc_rdata are sampled only on a synchronized level,
  // and are stable long before it rises.
  //
  // core_ready falls in a core reset and rises again only once ready_hold is
  // seen low, which the reg side allows only after it has seen core_ready low
  // and while it forwards no request. A core reset of any width is therefore
  // seen by the reg side, and a request forwarded before it never reaches the
  // core after it.
  //
  // reg_seen_rst_n is reg_rst_n taken into core_clk. While it is low the core
  // side issues nothing, so at power-up no request reaches the core before
  // the reg side has been reset. core_ready is left alone, because the reg
  // side would take its fall for a core reset and complete an open request
  // with data 0.

  typedef enum logic [1:0] {
    IDLE,
    FORWARD,
    ACKED,
    RELEASE
  } reg_state_t;

  reg_state_t  reg_state;
  logic        req_sample;
  logic        req_level;
  logic        req_dropped;
  logic        ready_hold;
  logic        forward;
  logic        complete;
  logic        finish;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_synced;
  logic        ready_synced;

  logic        req_synced;
  logic        hold_synced;
  logic        core_ready;
  logic        core_ack;
  logic        issue;

  // Sample the host request
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_sample <= 1'b0;
    end else begin
      req_sample <= reg_req;
    end
  end

  // Reg side handshake. A request waits in IDLE while the core is not seen
  // ready. RELEASE is also the reset state, so nothing is forwarded after a
  // reg reset until the core has dropped its acknowledge. A request is
  // forwarded only while reg_req is still 1, so the held fields are the
  // request's own.
  assign forward = (reg_state == IDLE) & req_sample & reg_req & ready_synced;
  assign complete = (reg_state == FORWARD) & (~ready_synced | ack_synced);
  assign finish = (reg_state == RELEASE) & ~ack_synced;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_state <= RELEASE;
      req_level <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (reg_state)
        IDLE: begin
          if (forward) begin
            reg_state <= FORWARD;
            req_level <= 1'b1;
          end
        end
        FORWARD: begin
          if (!ready_synced) begin
            reg_state <= ACKED;
            reg_rdata <= '0;
          end else if (ack_synced) begin
            reg_state <= ACKED;
            reg_rdata <= acc_rdata;
          end
        end
        ACKED: begin
          if (!req_sample || req_dropped) begin
            reg_state <= RELEASE;
            req_level <= 1'b0;
          end
        end
        RELEASE: begin
          if (finish) begin
            reg_state <= IDLE;
          end
        end
      endcase
    end
  end

  // Mark a forwarded request that the host drops before its acknowledge.
  // A host does so only in a reg reset, and may raise its next request at
  // once, so the old completion must not acknowledge the new request.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_dropped <= 1'b0;
    end else if (forward) begin
      req_dropped <= 1'b0;
    end else if ((reg_state == FORWARD) && !reg_req) begin
      req_dropped <= 1'b1;
    end
  end

  // Drive the acknowledge from its own register, which a reg reset clears
  // one edge ahead of the handshake. It rises only for a request still up.
  always_ff @(posedge reg_clk) begin
    if (!reg_port_rst_n) begin
      reg_ack <= 1'b0;
    end else if (complete && reg_req && !req_dropped) begin
      reg_ack <= 1'b1;
    end else if (finish) begin
      reg_ack <= 1'b0;
    end
  end

  // Hold the core out of ready until the reg side has seen it not ready and
  // forwards nothing. ready_hold is 0 only while req_level is 0, and
  // req_level rises again only after core_ready is seen high. The reg reset
  // clears both, so the loop through core_ready starts known at power-up.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ready_hold <= 1'b0;
    end else begin
      ready_hold <= ready_synced | req_level;
    end
  end

  // Hold the request fields for the core
  always_ff @(posedge reg_clk) begin
    if (forward) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Synchronize the levels. These stages have no reset, so the first cycle
  // after a reset of either side already sees the true levels.
  iltx_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_synced)
  );

  iltx_sync u_ready_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_synced)
  );

  iltx_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (req_level),
    .q     (req_synced)
  );

  iltx_sync u_hold_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ready_hold),
    .q     (hold_synced)
  );

  // Core side handshake. The acknowledge rises only while the request is
  // still seen, and falls when it is seen low.
  assign issue = core_ready & req_synced & ~acc_valid & ~core_ack & reg_seen_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acc_valid <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      acc_valid <= issue;
      core_ack <= req_synced & (acc_valid | core_ack);
    end
  end

  // Become ready once the reg side releases the hold with no request up
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else if (!hold_synced && !req_synced) begin
      core_ready <= 1'b1;
    end
  end

  // Capture the request fields on the synchronized request
  always_ff @(posedge core_clk) begin
    if (issue) begin
      acc_write <= hold_write;
      acc_addr <= hold_addr;
      acc_wdata <= hold_wdata;
    end
  end

endmodule
