// Second-order highpass whose corner follows the running low-band energy.
module rim_highpass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_sample,
  output logic        out_valid,
  output logic [15:0] out_hp,
  output logic [15:0] out_raw
);

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // INPUT HISTORY
  // x_one_back is the last accepted sample of any chirp, as the energy
  // needs it, so the filter masks it at a chirp start.
  logic signed [15:0] x;
  logic signed [15:0] x_one_back;
  logic signed [15:0] x_two_back;
  logic signed [15:0] x_one_used;
  logic signed [15:0] x_two_used;

  assign x = in_sample;
  assign x_one_used = in_first ? '0 : x_one_back;
  assign x_two_used = in_first ? '0 : x_two_back;

  // CORNER CHOICE
  // Every a1 is 32768 less a small d1 and every a2 is 16384 less a small d2,
  // so -a1 * y = (y << 15) - d1 * y and -a2 * y = d2 * y - (y << 14). The
  // shifted parts join the state term and the multipliers are 13 and 12 bits.
  // The corner is held as its decoded d1 and d2, which keeps the decode out
  // of the filter loop. Their reset values are those of corner 0.
  logic [1:0]  corner_one_back;   // k(E[t-1])
  logic [1:0]  corner_two_back;   // k(E[t-2])
  logic [12:0] d1_next;
  logic [11:0] d2_next;
  logic [12:0] d1;
  logic [11:0] d2;
  logic        corner_clock;

  // Every clock gate in this unit also opens while rst_n is low, so its
  // registers take the reset on a clock edge even in a simulation where
  // rst_n starts low and never falls.
  clock_gate u_corner_gate (
    .clk         (clk),
    .enable      ((in_valid && in_first) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (corner_clock)
  );

  always_comb begin
    case (corner_two_back)
      2'd0: begin
        d1_next = 13'd569;     // a1 = -32199
        d2_next = 12'd559;     // a2 = 15825
      end
      2'd1: begin
        d1_next = 13'd1137;    // a1 = -31631
        d2_next = 12'd1099;    // a2 = 15285
      end
      2'd2: begin
        d1_next = 13'd2271;    // a1 = -30497
        d2_next = 12'd2124;    // a2 = 14260
      end
      default: begin
        d1_next = 13'd4526;    // a1 = -28242
        d2_next = 12'd3972;    // a2 = 12412
      end
    endcase
  end

  always_ff @(posedge corner_clock or negedge rst_n) begin
    if (!rst_n) begin
      d1 <= 13'd569;
      d2 <= 12'd559;
    end else begin
      d1 <= d1_next;
      d2 <= d2_next;
    end
  end

  // NUMERATOR, STATE TERM AND PRODUCTS
  // At a chirp start y[n-1] and y[n-2] are zero, so their terms are cleared
  // rather than the y registers, whose last update is still due.
  logic               sample_clock;
  logic signed [15:0] y_one_back;
  logic signed [15:0] y_two_back;
  logic signed [13:0] d1_signed;
  logic signed [12:0] d2_signed;
  logic signed [28:0] d1_times_y;
  logic signed [27:0] d2_times_y;
  logic signed [18:0] numerator_next;
  logic signed [18:0] state_next;
  logic signed [18:0] state_used;
  logic signed [18:0] numerator;
  logic signed [28:0] d1_product;
  logic signed [27:0] d2_product;
  logic signed [16:0] low_band;
  logic               first_sum;

  assign d1_signed = {1'b0, d1};
  assign d2_signed = {1'b0, d2};
  assign d1_times_y = d1_signed * y_one_back;
  assign d2_times_y = d2_signed * y_two_back;
  assign state_next = (19'(y_one_back) <<< 1) - 19'(y_two_back);
  assign state_used = in_first ? '0 : state_next;
  assign numerator_next = 19'(x) - (19'(x_one_used) <<< 1) + 19'(x_two_used) + state_used;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      x_one_back <= '0;
      x_two_back <= '0;
      numerator <= '0;
      d1_product <= '0;
      d2_product <= '0;
      low_band <= '0;
      first_sum <= 1'b0;
    end else begin
      x_one_back <= x;
      x_two_back <= x_one_used;
      numerator <= numerator_next;
      d1_product <= in_first ? '0 : d1_times_y;
      d2_product <= in_first ? '0 : d2_times_y;
      low_band <= x + x_one_back;
      first_sum <= in_first;
    end
  end

  // FILTER AND ENERGY UPDATE
  logic               valid_sum;
  logic               state_clock;
  logic signed [32:0] numerator_rounded;
  logic signed [32:0] y_sum;
  logic        [16:0] low_band_magnitude;
  logic        [16:0] energy;
  logic signed [17:0] energy_step;
  logic        [1:0]  energy_corner;

  assign numerator_rounded = {numerator, 14'd8192};
  assign y_sum = numerator_rounded - 33'(d1_product) + 33'(d2_product);
  assign low_band_magnitude = low_band[16] ? 17'(-low_band) : low_band;
  assign energy_step = signed'({1'b0, low_band_magnitude}) - signed'({1'b0, energy});
  assign energy_corner = 2'(energy >= 17'd2048) + 2'(energy >= 17'd4096) + 2'(energy >= 17'd8192);

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (valid_sum || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      y_one_back <= '0;
      y_two_back <= '0;
      energy <= '0;
      corner_one_back <= '0;
      corner_two_back <= '0;
    end else begin
      y_one_back <= saturate(19'(y_sum >>> 14));
      y_two_back <= first_sum ? '0 : y_one_back;
      energy <= energy + 17'(energy_step >>> 6);
      corner_one_back <= energy_corner;
      corner_two_back <= corner_one_back;
    end
  end

  // OUTPUT
  // Both words load two cycles after the sample, on the last edge at which
  // x_one_back still holds it, and then hold through out_valid.
  logic valid_raw;
  logic valid_output;
  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_raw || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_hp <= '0;
      out_raw <= '0;
    end else begin
      out_hp <= y_one_back;
      out_raw <= x_one_back;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_sum <= 1'b0;
      valid_raw <= 1'b0;
      valid_output <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_sum <= in_valid;
      valid_raw <= valid_sum;
      valid_output <= valid_raw;
      out_valid <= valid_output;
    end
  end

  // INPUT RULES
  sample_spacing : assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && valid_sum))
    else $error("rim_highpass: samples in consecutive cycles");

endmodule
