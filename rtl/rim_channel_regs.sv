// Shadow and active register sets of one channel.
module rim_channel_regs #(
  parameter int NUM_SLOPES = rim_pkg::NUM_SLOPES
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [3:0]               cfg_addr,
  input  logic [15:0]              cfg_wdata,
  input  logic                     cfg_commit,
  output logic [15:0]              cfg_rdata,
  input  logic                     chirp_start,
  output logic [14:0]              gain_sum,
  output logic [13:0]              beta,
  output logic [13:0]              smooth_gain,
  output logic [15:0]              threshold,
  output logic [3:0]               guard,
  output logic                     output_select,
  output logic [NUM_SLOPES*16-1:0] slope_cos,
  output logic [NUM_SLOPES*16-1:0] slope_sin
);

  // REGISTER MAP
  // Registers 6 + 2s and 7 + 2s are the slope templates, present for
  // s below NUM_SLOPES.
  function automatic int register_width(input int index);
    if (index < 3) begin
      return 14;
    end else if (index == 3) begin
      return 16;
    end else if (index == 4) begin
      return 4;
    end else if (index == 5) begin
      return 1;
    end else if ((index - 6) / 2 < NUM_SLOPES) begin
      return 16;
    end
    return 0;
  endfunction

  function automatic logic [15:0] register_reset(input int index);
    case (index)
      0:       return 16'd4096;
      1:       return 16'd1024;
      2:       return 16'd8192;
      3:       return 16'h2000;
      4:       return 16'd4;
      5:       return 16'd0;
      6:       return 16'h700E;
      7:       return 16'hC003;
      8:       return 16'h581A;
      9:       return 16'hB00D;
      10:      return 16'hAC35;
      11:      return 16'hD81B;
      12:      return 16'hD42B;
      13:      return 16'hE817;
      14:      return 16'hF42F;
      default: return 16'h1818;
    endcase
  endfunction

  // PORT REGISTERS
  // Clocked only where a port differs from its register, a commit is waiting
  // on the chirp start, or rst_n is low (for a simulation that starts in
  // reset). The commit flag shares the gate.
  logic        access_valid;
  logic        access_write;
  logic [3:0]  access_address;
  logic [15:0] access_data;
  logic        commit_request;
  logic        pending;
  logic        port_change;
  logic        port_clock;

  assign port_change = {cfg_valid, cfg_write, cfg_addr, cfg_wdata, cfg_commit}
                    != {access_valid, access_write, access_address, access_data, commit_request};

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_change || commit_request || chirp_start || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
      commit_request <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
      access_write <= cfg_write;
      access_address <= cfg_addr;
      access_data <= cfg_wdata;
      commit_request <= cfg_commit;
    end
  end

  // RESET HOLD
  // Both banks also load their reset values through the gates until the first
  // cycle after reset. A reset that a simulator starts low has no falling edge
  // for the gated flops to see, and their reset values are read.
  logic reset_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  // COMMIT
  logic copy;
  logic active_clock;

  assign copy = pending && chirp_start;

  always_ff @(posedge port_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= commit_request || (pending && !chirp_start);
    end
  end

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (copy || reset_hold),
    .test_enable (test_mode),
    .gated_clk   (active_clock)
  );

  // SHADOW AND ACTIVE SETS
  logic [15:0] shadow_value [16];
  logic [15:0] active_value [16];

  for (genvar index = 0; index < 16; index++) begin : g_register
    localparam int WIDTH = register_width(index);
    localparam logic [15:0] RESET = register_reset(index);

    if (WIDTH == 0) begin : g_reserved
      assign shadow_value[index] = '0;
      assign active_value[index] = '0;
    end else begin : g_present
      logic             write_hit;
      logic             write_clock;
      logic [WIDTH-1:0] written;
      logic [WIDTH-1:0] shadow;
      logic [WIDTH-1:0] active;

      assign write_hit = access_valid && access_write && access_address == 4'(index);

      if (index < 3) begin : g_clamped
        assign written = access_data[15:14] != 2'd0 ? {WIDTH{1'b1}} : access_data[WIDTH-1:0];
      end else begin : g_plain
        assign written = access_data[WIDTH-1:0];
      end

      clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (write_hit || reset_hold),
        .test_enable (test_mode),
        .gated_clk   (write_clock)
      );

      always_ff @(posedge write_clock or negedge rst_n) begin
        if (!rst_n) begin
          shadow <= RESET[WIDTH-1:0];
        end else begin
          shadow <= reset_hold ? RESET[WIDTH-1:0] : written;
        end
      end

      if (index == 0) begin : g_sum_only
        assign active = '0;      // held in gain_sum
      end else begin : g_active
        always_ff @(posedge active_clock or negedge rst_n) begin
          if (!rst_n) begin
            active <= RESET[WIDTH-1:0];
          end else begin
            active <= shadow;
          end
        end
      end

      assign shadow_value[index] = 16'(shadow);
      assign active_value[index] = 16'(active);
    end
  end

  // ALPHA PLUS BETA
  // The forward filter needs alpha + beta at a chirp's first sample, and an
  // adder there would lie inside its loop. The sum is therefore loaded with
  // the active set, and the active alpha is kept only in this form.
  localparam logic [14:0] GAIN_SUM_RESET = 15'(register_reset(0)) + 15'(register_reset(1));

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      gain_sum <= GAIN_SUM_RESET;
    end else begin
      gain_sum <= 15'(shadow_value[0][13:0]) + 15'(shadow_value[1][13:0]);
    end
  end

  // ACTIVE OUTPUTS
  assign beta = active_value[1][13:0];
  assign smooth_gain = active_value[2][13:0];
  assign threshold = active_value[3];
  assign guard = active_value[4][3:0];
  assign output_select = active_value[5][0];

  for (genvar slope = 0; slope < NUM_SLOPES; slope++) begin : g_slope
    assign slope_cos[16*slope +: 16] = active_value[6+2*slope];
    assign slope_sin[16*slope +: 16] = active_value[7+2*slope];
  end

  // READ DATA
  // Valid from the second cycle after cfg_valid at the port and held until
  // the next read.
  logic read_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_valid && !access_write),
    .test_enable (test_mode),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= shadow_value[access_address];
    end
  end

endmodule
