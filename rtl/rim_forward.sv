// Forward alpha-beta filter of one channel, in innovation form.
module rim_forward (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_z,
  input  logic        in_mark,
  input  logic [14:0] gain_sum,      // alpha + beta, registered
  input  logic [13:0] beta,
  output logic        out_valid,
  output logic [15:0] out_xf,
  output logic [15:0] out_vf,
  output logic        out_mark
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

  // CHIRP GAINS
  logic        load;
  logic        gain_clock;
  logic [14:0] gain_sum_latched;
  logic [13:0] beta_latched;

  assign load = in_valid && in_first;

  // Every clock gate in this unit also opens while rst_n is low, so its
  // registers take the reset on a clock edge even in a simulation where
  // rst_n starts low and never falls.
  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (gain_clock)
  );

  always_ff @(posedge gain_clock or negedge rst_n) begin
    if (!rst_n) begin
      gain_sum_latched <= '0;
      beta_latched <= '0;
    end else begin
      gain_sum_latched <= gain_sum;
      beta_latched <= beta;
    end
  end

  // INNOVATION PRODUCTS
  // The state is zero before sample 0, but the registers still hold the
  // last chirp's output then, so p is masked here and p + v and v in the
  // sum. Only the product bits that reach the rounded sum are kept. A marked
  // sample clears the products after the multipliers rather than the gains
  // ahead of them, which keeps in_mark out of the multiplier paths.
  logic               product_clock;
  logic signed [15:0] p;
  logic signed [15:0] v;
  logic signed [15:0] z;
  logic signed [15:0] p_used;
  logic signed [16:0] innovation;
  logic signed [15:0] position_gain;        // cz
  logic signed [14:0] velocity_gain;        // bz
  logic signed [31:0] position_times_innovation;
  logic signed [30:0] velocity_times_innovation;
  logic signed [18:0] position_product;     // bits 31:13
  logic signed [17:0] velocity_product;     // bits 30:13
  logic               first_product;
  logic               mark_product;

  assign z = in_z;
  assign p_used = in_first ? '0 : p;
  assign innovation = 17'(z) - 17'(p_used);
  assign position_gain = {1'b0, in_first ? gain_sum : gain_sum_latched};
  assign velocity_gain = {1'b0, in_first ? beta : beta_latched};
  assign position_times_innovation = position_gain * innovation;
  assign velocity_times_innovation = velocity_gain * innovation;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      position_product <= '0;
      velocity_product <= '0;
      first_product <= 1'b0;
      mark_product <= 1'b0;
    end else begin
      position_product <= in_mark ? '0 : 19'(position_times_innovation >>> 13);
      velocity_product <= in_mark ? '0 : 18'(velocity_times_innovation >>> 13);
      first_product <= in_first;
      mark_product <= in_mark;
    end
  end

  // STATE UPDATE
  logic               valid_sum;
  logic               state_clock;
  logic signed [16:0] p_plus_v;
  logic signed [16:0] p_base;
  logic signed [15:0] v_base;
  logic signed [32:0] p_sum;
  logic signed [31:0] v_sum;

  assign p_plus_v = 17'(p) + 17'(v);
  assign p_base = first_product ? '0 : p_plus_v;
  assign v_base = first_product ? '0 : v;
  assign p_sum = (33'(p_base) <<< 14) + (33'(position_product) <<< 13) + 33'sd8192;
  assign v_sum = (32'(v_base) <<< 14) + (32'(velocity_product) <<< 13) + 32'sd8192;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (valid_sum || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      p <= '0;
      v <= '0;
    end else begin
      p <= saturate(19'(p_sum >>> 14));
      v <= saturate(19'(v_sum >>> 14));
    end
  end

  // OUTPUT
  // p - v always fits 16 bits, so xf needs no clamp. Unmarked, p' - v' is
  // (1 - alpha) * p + alpha * z rounded, which clamping p' or v' cannot push
  // out of range, and marked it is sat16(p + v) - v. out_vf is the v
  // register itself, which holds until the next sample's update one cycle
  // after out_valid.
  logic               valid_output;
  logic               output_clock;
  logic signed [16:0] p_minus_v;

  assign p_minus_v = 17'(p) - 17'(v);

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_output || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_xf <= '0;
      out_mark <= 1'b0;
    end else begin
      out_xf <= p_minus_v[15:0];
      out_mark <= mark_product;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_sum <= 1'b0;
      valid_output <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_sum <= in_valid;
      valid_output <= valid_sum;
      out_valid <= valid_output;
    end
  end

  assign out_vf = v;

  // RULES
  sample_spacing : assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && valid_sum))
    else $error("rim_forward: samples in consecutive cycles");
  xf_range : assert property (@(posedge clk) disable iff (!rst_n) !valid_output || p_minus_v[16] == p_minus_v[15])
    else $error("rim_forward: p - v outside 16 bits");

endmodule
