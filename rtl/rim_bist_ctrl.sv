// March C- engine broadcast to the BIST collars of every channel.
module rim_bist_ctrl #(
  parameter int MAX_CHIRP = rim_pkg::CHIRP_DEPTH,
  localparam int ADDRESS_BITS = $clog2(MAX_CHIRP)
) (
  input  logic                    clk_core,
  input  logic                    core_reset_n,
  input  logic                    start,
  input  logic [19:0]             bist_fail,  // channel 3 down to channel 0
  output logic                    done,
  output logic [19:0]             fail_flags,
  output logic                    seq_clear,
  output logic                    bist_en,
  output logic                    bist_write,
  output logic                    bist_read,
  output logic [ADDRESS_BITS-1:0] bist_addr,
  output logic                    bist_data,
  output logic                    bist_clear,
  input  logic                    test_mode
);

  localparam int ENABLE_DELAY = 2;     // idle cycles before a bist_en change
  localparam int LEAD_CYCLES = 5;      // start to first operation, less its register
  localparam int LATCH_DELAY = 10;     // last operation to the fail latch

  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    MARCH,
    TRAIL
  } bist_state_t;

  bist_state_t state;
  logic [3:0]              delay;
  logic [2:0]              element;
  logic [ADDRESS_BITS-1:0] address;
  logic                    second;
  logic                    accepted;
  logic                    latch;
  logic                    march_end;

  assign accepted = start && state == IDLE;
  assign latch = state == TRAIL && delay == 4'(LATCH_DELAY);
  assign march_end = state == MARCH && element == 3'd5 && address == ADDRESS_BITS'(MAX_CHIRP - 1);
  assign done = latch;

  // ENGINE CLOCK
  // Every register of the engine is at rest in IDLE once delay is back at
  // zero. Both gates also open while the reset is low, so that the flops take
  // it on a clock edge where a simulator starts the reset low.
  logic engine_clock;
  logic fail_clock;

  clock_gate u_engine_gate (
    .clk         (clk_core),
    .enable      (start || state != IDLE || delay != 4'd0 || !core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (engine_clock)
  );

  clock_gate u_fail_gate (
    .clk         (clk_core),
    .enable      (latch || accepted || !core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (fail_clock)
  );

  // SEQUENCE
  always_ff @(posedge engine_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      state <= IDLE;
      delay <= '0;
      seq_clear <= 1'b0;
      bist_clear <= 1'b0;
      bist_en <= 1'b0;
    end else begin
      bist_clear <= accepted;
      case (state)
        IDLE: begin
          delay <= '0;
          if (accepted) begin
            state <= LEAD;
            seq_clear <= 1'b1;
          end
        end
        LEAD: begin
          delay <= delay + 4'd1;
          if (delay == 4'(ENABLE_DELAY)) begin
            bist_en <= 1'b1;
          end
          if (delay == 4'(LEAD_CYCLES - 1)) begin
            state <= MARCH;
            delay <= '0;
          end
        end
        MARCH: begin
          if (march_end) begin
            state <= TRAIL;
          end
        end
        TRAIL: begin
          delay <= delay + 4'd1;
          if (delay == 4'(ENABLE_DELAY)) begin
            bist_en <= 1'b0;
          end
          if (latch) begin
            state <= IDLE;
            seq_clear <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // MARCH C-
  // Elements in order: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic       two_operations;
  logic       descending;
  logic       read_value;
  logic       operation_write;
  logic       operation_data;

  assign two_operations = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_value = two_operations && !element[0];
  assign operation_write = element == 3'd0 || second;
  assign operation_data = second ? !read_value : read_value;

  always_ff @(posedge engine_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (state != MARCH) begin
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (two_operations && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      address <= address + ADDRESS_BITS'(1);
      if (address == ADDRESS_BITS'(MAX_CHIRP - 1)) begin
        element <= element + 3'd1;
      end
    end
  end

  always_ff @(posedge engine_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else if (state == MARCH) begin
      bist_write <= operation_write;
      bist_read <= !operation_write;
      bist_addr <= descending ? ~address : address;
      bist_data <= operation_data;
    end else begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
    end
  end

  // FAIL FLAGS
  always_ff @(posedge fail_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fail_flags <= '0;
    end else begin
      fail_flags <= latch ? bist_fail : '0;
    end
  end

endmodule
