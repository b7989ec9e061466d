// Register port bridge

module corr_reg_bridge (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_reg_pin_n,
  input  logic        rst_core_pin_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk_core,
  input  logic        rst_core_n,

  output logic        access_valid,
  output logic        access_we,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_commit,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_REQUEST,
    HOST_WITHDRAW,
    HOST_RESPOND
  } host_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  host_state_t host_state;
  core_state_t core_state;

  logic        core_reset_copy_n;
  logic        core_alive;
  logic        ack_seen;
  logic        ack_live;
  logic        launch;
  logic        rearm;
  logic        request;
  logic        core_request;
  logic        core_ack;
  logic        held_id;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;
  logic        rdata_clk;
  logic        record_reset_n;
  logic [1:0]  record;
  logic [1:0]  record_next;
  logic        repeat_access;

  // Follow the core reset in clk_reg
  // The copy resets only the live acknowledge synchronizer. Every other
  // decision reads it through a second synchronizer, so that its
  // asynchronous assertion reaches one flop at a time.
  corr_reset_sync u_core_reset_copy (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_pin_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_copy_n)
  );

  corr_sync u_core_alive_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_reset_copy_n),
    .q     (core_alive)
  );

  // Synchronize the acknowledge twice
  // ack_seen starts at 1 after a register reset, so that a request is
  // raised only once the core's acknowledge has really been seen low.
  // ack_live is cleared by the core reset itself, so that reg_ack cannot
  // rise once the core reset has asserted.
  corr_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  corr_sync u_ack_live_sync (
    .clk   (clk_reg),
    .rst_n (core_reset_copy_n),
    .d     (core_ack),
    .q     (ack_live)
  );

  // Run the host handshake
  assign launch = (host_state == HOST_IDLE) && reg_req && core_alive && !ack_seen;
  assign rearm  = (host_state == HOST_WITHDRAW) && core_alive && !ack_seen;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      host_state <= HOST_IDLE;
      request    <= 1'b0;
      held_id    <= 1'b0;
      reg_rdata  <= 32'd0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (launch) begin
            request    <= 1'b1;
            held_id    <= !held_id;
            host_state <= HOST_REQUEST;
          end
        end

        // Withdraw a request that a core reset may have cut short
        HOST_REQUEST: begin
          if (reg_ack) begin
            request    <= 1'b0;
            host_state <= HOST_RESPOND;
          end else if (!core_alive) begin
            request    <= 1'b0;
            reg_rdata  <= 32'd0;
            host_state <= HOST_WITHDRAW;
          end else if (ack_seen) begin
            reg_rdata  <= held_rdata;
          end
        end

        HOST_WITHDRAW: begin
          if (rearm) begin
            request    <= 1'b1;
            host_state <= HOST_REQUEST;
          end
        end

        HOST_RESPOND: begin
          if (!reg_req) begin
            reg_rdata  <= 32'd0;
            host_state <= HOST_IDLE;
          end
        end

        default: begin
          request    <= 1'b0;
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // Raise the acknowledge
  // This is the only flop that reads ack_live. The state follows it one edge
  // later, so a core reset at this edge cannot split the decision.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
    end else if (host_state == HOST_REQUEST) begin
      reg_ack <= reg_ack || (ack_seen && ack_live && core_alive);
    end else if ((host_state == HOST_RESPOND) && !reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // Hold the access for the core
  // These flops have no reset, so that a register reset cannot change an
  // access that the core has already taken. A request raised again after a
  // withdraw takes the access from the pins once more.
  always_ff @(posedge clk_reg) begin
    if (launch || rearm) begin
      held_we    <= reg_we;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  assign access_we    = held_we;
  assign access_addr  = held_addr;
  assign access_wdata = held_wdata;

  // Synchronize the request
  // A register reset clears the record and this synchronizer together, so a
  // request that the host has dropped cannot reach the core after its
  // record is gone.
  corr_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n && record_reset_n),
    .d     (request),
    .q     (core_request)
  );

  // Record the last access performed
  // Only a register reset clears the record. It outlives a core reset, so
  // that a request raised again after the reset is acknowledged without
  // being performed a second time. It is written at the edge at which the
  // access takes effect, and its code changes one bit at a time (none, then
  // access number 1, 0, 1 and so on), so that a core reset at that edge
  // leaves either the old or the new record.
  corr_reset_sync u_reg_reset_copy (
    .clk       (clk_core),
    .rst_in_n  (rst_reg_pin_n),
    .test_mode (test_mode),
    .rst_out_n (record_reset_n)
  );

  assign record_next   = held_id ? 2'b01 : 2'b11;
  assign repeat_access = (record == record_next);

  always_ff @(posedge clk_core or negedge record_reset_n) begin
    if (!record_reset_n) begin
      record <= 2'b00;
    end else if ((core_state == CORE_BUSY) && access_commit) begin
      record <= record_next;
    end
  end

  // Perform each request once in the core
  // An access whose request was withdrawn by a register reset completes
  // without an acknowledge.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state   <= CORE_IDLE;
      access_valid <= 1'b0;
      core_ack     <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (core_request && repeat_access) begin
            core_ack   <= 1'b1;
            core_state <= CORE_ACK;
          end else if (core_request) begin
            access_valid <= 1'b1;
            core_state   <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (access_done) begin
            if (core_request) begin
              core_ack   <= 1'b1;
              core_state <= CORE_ACK;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end

        CORE_ACK: begin
          if (!core_request) begin
            core_ack   <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_ack   <= 1'b0;
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Hold the read data for the host
  corr_clock_gate u_clock_gate (
    .clk       (clk_core),
    .enable    ((core_state == CORE_BUSY) && access_commit),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    held_rdata <= access_rdata;
  end

endmodule
