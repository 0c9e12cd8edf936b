// Global registers of the core domain.
module rim_global_regs
  import rim_pkg::*;
#(
  parameter int MAX_CHIRP = rim_pkg::CHIRP_DEPTH,
  localparam int LENGTH_BITS = $clog2(MAX_CHIRP + 1)
) (
  input  logic                   clk_core,
  input  logic                   core_reset_n,
  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic [3:0]             access_address,
  input  logic [15:0]            access_wdata,
  output logic [15:0]            access_rdata,
  input  logic [7:0]             drop_count,
  input  logic                   drop_event,
  input  logic                   overrun,
  input  logic                   chirp_cut,
  input  logic                   chirp_start,
  input  logic                   chirp_sent,
  input  logic                   bist_busy,
  input  logic                   bist_done,
  input  logic [19:0]            bist_fail_flags,
  output logic                   run,
  output logic [LENGTH_BITS-1:0] chirp_length,
  output logic                   bist_start,
  output logic                   cfg_commit,
  input  logic                   test_mode
);

  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] CHIRP_LEN = 4'd1;
  localparam logic [3:0] COMMIT = 4'd2;
  localparam logic [3:0] STATUS = 4'd3;
  localparam logic [3:0] DROP_COUNT = 4'd4;
  localparam logic [3:0] BIST_FAIL0 = 4'd5;
  localparam logic [3:0] BIST_FAIL1 = 4'd6;
  localparam logic [3:0] ID = 4'd7;
  localparam logic [3:0] DISCARD_COUNT = 4'd8;
  localparam logic [3:0] OUT_CHIRPS = 4'd9;

  // The revision field also tells the depths apart: 3 at 512 samples, 8 at 1024.
  localparam logic [3:0] REVISION = MAX_CHIRP == 1024 ? 4'd8 : 4'd3;
  localparam logic [15:0] ID_VALUE = {8'h52, REVISION, 4'(NUM_SLOPES)};

  logic write;
  logic commit_request;

  assign write = access_valid && access_write;
  assign bist_start = write && access_address == CTRL && access_wdata[1];
  assign commit_request = write && access_address == COMMIT;

  // CONTROL CLOCK
  // CTRL, COMMIT and STATUS change only on a write, a chirp start, the
  // cycle after a commit or a status event. This gate and the length gate
  // also open while the reset is low, because a reset that a simulator starts
  // low has no falling edge for the gated flops to see. Every register behind
  // them keeps its own load condition, so that the edge on which the reset
  // ends loads nothing.
  logic [3:0] sticky_events;
  logic       control_clock;

  assign sticky_events = {bist_done, chirp_cut, overrun, drop_event};

  clock_gate u_control_gate (
    .clk         (clk_core),
    .enable      (write || chirp_start || cfg_commit || (|sticky_events) || !core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (control_clock)
  );

  // CTRL
  always_ff @(posedge control_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      run <= 1'b1;
    end else if (write && access_address == CTRL) begin
      run <= access_wdata[0];
    end
  end

  // CHIRP_LEN
  logic [LENGTH_BITS-1:0] length_clamped;

  always_comb begin
    if (access_wdata < 16'(MIN_CHIRP)) begin
      length_clamped = LENGTH_BITS'(MIN_CHIRP);
    end else if (access_wdata > 16'(MAX_CHIRP)) begin
      length_clamped = LENGTH_BITS'(MAX_CHIRP);
    end else begin
      length_clamped = access_wdata[LENGTH_BITS-1:0];
    end
  end

  logic length_clock;

  clock_gate u_length_gate (
    .clk         (clk_core),
    .enable      ((write && access_address == CHIRP_LEN) || !core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (length_clock)
  );

  always_ff @(posedge length_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      chirp_length <= LENGTH_BITS'(MAX_CHIRP);
    end else if (write && access_address == CHIRP_LEN) begin
      chirp_length <= length_clamped;
    end
  end

  // COMMIT
  logic commit_pending;

  always_ff @(posedge control_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      commit_pending <= 1'b0;
      cfg_commit <= 1'b0;
    end else begin
      cfg_commit <= commit_request;
      if (commit_request) begin
        commit_pending <= 1'b1;
      end else if (chirp_start) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // STATUS
  logic [3:0] sticky;
  logic [3:0] sticky_clear;
  logic       bist_error;

  assign sticky_clear = (write && access_address == STATUS) ? {access_wdata[4], access_wdata[2:0]} : 4'b0000;
  assign bist_error = |bist_fail_flags;

  // An event in the cycle of a clearing write keeps its bit set.
  always_ff @(posedge control_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_events;
    end
  end

  // DISCARD_COUNT
  // The count sits behind a clock gate, which also opens in the first cycle
  // after reset: a reset that a simulator starts low has no falling edge for
  // the gated flops to see.
  logic       discard;
  logic       count_clear;
  logic       count_hold;
  logic       count_clock;
  logic [7:0] discard_count;

  assign discard = overrun || chirp_cut;
  assign count_clear = write && access_address == DISCARD_COUNT;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      count_hold <= 1'b1;
    end else begin
      count_hold <= 1'b0;
    end
  end

  clock_gate u_count_gate (
    .clk         (clk_core),
    .enable      (discard || count_clear || count_hold),
    .test_enable (test_mode),
    .gated_clk   (count_clock)
  );

  // A discard in the cycle of a clearing write is counted after the clear.
  always_ff @(posedge count_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      discard_count <= '0;
    end else if (count_hold) begin
      discard_count <= '0;
    end else if (count_clear) begin
      discard_count <= {7'd0, discard};
    end else if (discard_count != 8'hFF) begin
      discard_count <= discard_count + 8'd1;
    end
  end

  // OUT_CHIRPS
  // The gate stays shut at 255, so the count holds there. It shares the
  // first-cycle opening of the discard count.
  logic       chirps_clear;
  logic       chirps_clock;
  logic [7:0] out_chirps;

  assign chirps_clear = write && access_address == OUT_CHIRPS;

  clock_gate u_chirps_gate (
    .clk         (clk_core),
    .enable      ((chirp_sent && out_chirps != 8'hFF) || chirps_clear || count_hold),
    .test_enable (test_mode),
    .gated_clk   (chirps_clock)
  );

  // A chirp sent in the cycle of a clearing write is counted after the clear.
  always_ff @(posedge chirps_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      out_chirps <= '0;
    end else if (count_hold) begin
      out_chirps <= '0;
    end else if (chirps_clear) begin
      out_chirps <= {7'd0, chirp_sent};
    end else begin
      out_chirps <= out_chirps + 8'd1;
    end
  end

  // READ MUX
  always_comb begin
    case (access_address)
      CTRL:          access_rdata = {15'd0, run};
      CHIRP_LEN:     access_rdata = 16'(chirp_length);
      COMMIT:        access_rdata = {15'd0, commit_pending};
      STATUS:        access_rdata = {10'd0, bist_error, sticky[3], bist_busy, sticky[2:0]};
      DROP_COUNT:    access_rdata = {8'd0, drop_count};
      BIST_FAIL0:    access_rdata = {1'b0, bist_fail_flags[14:0]};
      BIST_FAIL1:    access_rdata = {11'd0, bist_fail_flags[19:15]};
      ID:            access_rdata = ID_VALUE;
      DISCARD_COUNT: access_rdata = {8'd0, discard_count};
      OUT_CHIRPS:    access_rdata = {8'd0, out_chirps};
      default:       access_rdata = '0;
    endcase
  end

endmodule
