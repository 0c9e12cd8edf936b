// Register port: clk_reg front end, handshake into the core, and the cfg bus.
module rim_reg_port (
  input  logic        clk_reg,
  input  logic        reg_reset_n,
  input  logic        core_alive_reg,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_ack,
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        reg_alive_core,
  input  logic        test_mode,
  input  logic        phase,
  output logic        access_valid,    // global register access, one cycle
  output logic        access_write,
  output logic [3:0]  access_address,
  output logic [15:0] access_wdata,
  input  logic [15:0] access_rdata,
  output logic [3:0]  cfg_valid,
  output logic        cfg_write,
  output logic [3:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic [63:0] cfg_rdata
);

  // FRONT END
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        front_clock;

  clock_gate u_front_gate (
    .clk         (clk_reg),
    .enable      (reg_req),
    .test_enable (test_mode),
    .gated_clk   (front_clock)
  );

  always_ff @(posedge clk_reg or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge front_clock or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // ANSWERED REQUEST
  // A core reset returns the access to IDLE while the host may still hold an
  // acknowledged request, so this side records the acknowledge until reg_req
  // falls. The flag falls a cycle after request, so the core sees the request
  // low before the flag clears.
  logic answered;

  always_ff @(posedge clk_reg or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      answered <= 1'b0;
    end else if (!request) begin
      answered <= 1'b0;
    end else if (reg_ack) begin
      answered <= 1'b1;
    end
  end

  // REQUEST INTO THE CORE
  logic request_seen;
  logic answered_seen;

  sync_bit #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (request),
    .q     (request_seen)
  );

  sync_bit #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_answered_sync (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (answered),
    .q     (answered_seen)
  );

  // CORE ACCESS
  typedef enum logic [1:0] {
    IDLE,
    CONFIRM,
    READ,
    DONE
  } access_state_t;

  access_state_t state;
  logic [1:0]    wait_count;
  logic          acknowledge;
  logic [15:0]   read_data;
  logic          held_write;
  logic [7:0]    held_address;
  logic [15:0]   held_data;
  logic          capture;
  logic          execute;
  logic          global_range;
  logic          channel_range;
  logic          broadcast_range;
  logic [1:0]    channel;
  logic [3:0]    channel_mask;
  logic [15:0]   channel_rdata;
  logic          held_clock;
  logic          cfg_clock;
  logic          read_clock;
  logic          read_load;

  assign capture = state == IDLE && request_seen && !answered_seen && reg_alive_core;

  // The fields cross without synchronizers, so a register-side reset may
  // have cleared them during the capture. The access therefore waits until
  // such a reset would have been seen through its two-stage synchronizer.
  // It then waits for the cycle in which the sequencer decides nothing, so
  // that cfg_commit and seq_clear never reach the channels with a chirp start
  // or a sample.
  assign execute = state == CONFIRM && reg_alive_core && wait_count == 2'd2 && !phase;

  assign global_range = held_address[7:4] == 4'h0;
  assign channel_range = held_address[7:4] >= 4'h1 && held_address[7:4] <= 4'h4;
  assign broadcast_range = held_address[7:4] == 4'h5;
  assign channel = broadcast_range ? 2'd0 : 2'(held_address[7:4] - 4'h1);

  always_comb begin
    channel_mask = '0;
    if (broadcast_range) begin
      channel_mask = '1;
    end else if (channel_range) begin
      channel_mask[channel] = 1'b1;
    end
  end

  assign channel_rdata = cfg_rdata[16*channel +: 16];

  assign access_valid = execute && global_range;
  assign access_write = held_write;
  assign access_address = held_address[3:0];
  assign access_wdata = held_data;

  clock_gate u_held_gate (
    .clk         (clk_core),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      held_write <= 1'b0;
      held_address <= '0;
      held_data <= '0;
    end else begin
      held_write <= request_write;
      held_address <= request_address;
      held_data <= request_data;
    end
  end

  // Every access register is zero in IDLE, so the FSM and the cfg_valid
  // pulse need a clock only from a capture until the return to IDLE. The gate
  // also opens while the reset is low, because a reset that a simulator
  // starts low has no falling edge for the gated flops to see.
  logic access_clock;

  clock_gate u_access_gate (
    .clk         (clk_core),
    .enable      (state != IDLE || capture || !core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      state <= IDLE;
      wait_count <= '0;
      acknowledge <= 1'b0;
    end else if (!reg_alive_core) begin
      state <= IDLE;
      wait_count <= '0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          wait_count <= '0;
          if (capture) begin
            state <= CONFIRM;
          end
        end
        CONFIRM: begin
          if (wait_count != 2'd2) begin
            wait_count <= wait_count + 2'd1;
          end
          if (execute) begin
            wait_count <= '0;
            if (!held_write && (channel_range || broadcast_range)) begin
              state <= READ;
            end else begin
              state <= DONE;
              acknowledge <= 1'b1;
            end
          end
        end
        READ: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            state <= DONE;
            acknowledge <= 1'b1;
          end
        end
        DONE: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // READ DATA
  assign read_load = execute || (state == READ && wait_count == 2'd3);

  clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (read_load),
    .test_enable (test_mode),
    .gated_clk   (read_clock)
  );

  // Channel data arrives three cycles after cfg_valid at the channel port.
  always_ff @(posedge read_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_data <= '0;
    end else if (state == READ) begin
      read_data <= channel_rdata;
    end else if (global_range && !held_write) begin
      read_data <= access_rdata;
    end else begin
      read_data <= '0;
    end
  end

  // CFG BUS
  always_ff @(posedge access_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cfg_valid <= '0;
    end else if (execute) begin
      cfg_valid <= channel_mask;
    end else begin
      cfg_valid <= '0;
    end
  end

  clock_gate u_cfg_gate (
    .clk         (clk_core),
    .enable      (execute && (channel_range || broadcast_range)),
    .test_enable (test_mode),
    .gated_clk   (cfg_clock)
  );

  always_ff @(posedge cfg_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_write <= held_write;
      cfg_addr <= held_address[3:0];
      cfg_wdata <= held_data;
    end
  end

  // ACKNOWLEDGE INTO CLK_REG
  logic        acknowledge_seen;
  logic        acknowledge_live;
  logic [1:0]  reply_count;
  logic [15:0] reply_data;
  logic        reply_clock;

  sync_bit #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (reg_reset_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign acknowledge_live = acknowledge_seen && core_alive_reg;

  clock_gate u_reply_gate (
    .clk         (clk_reg),
    .enable      (acknowledge_live && reply_count == 2'd0),
    .test_enable (test_mode),
    .gated_clk   (reply_clock)
  );

  always_ff @(posedge reply_clock or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      reply_data <= '0;
    end else begin
      reply_data <= read_data;
    end
  end

  // The read data is taken first and reg_ack follows three cycles later, so
  // a core reset during the take is seen before the host gets the word.
  always_ff @(posedge clk_reg or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      reply_count <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (!acknowledge_live) begin
      reply_count <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (reply_count != 2'd3) begin
      reply_count <= reply_count + 2'd1;
    end else if (!reg_ack) begin
      reg_ack <= 1'b1;
      reg_rdata <= reply_data;
    end
  end

endmodule
