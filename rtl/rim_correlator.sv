// Sign-template correlator of one slope, with one adder tree for cosine and sine.
module rim_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               sample_valid,
  input  logic               load,
  input  logic [15:0]        cos_template,
  input  logic [15:0]        sin_template,
  input  logic               cosine_phase,
  input  logic               sine_phase,
  input  logic [255:0]       window,
  input  logic [135:0]       pair_sums,
  input  logic signed [19:0] window_sum,
  input  logic [15:0]        threshold,
  output logic               hit
);

  // TEMPLATES
  // Both templates are held from the chirp's first sample, and a phase bit
  // picks the cosine taps from a sample to its cosine phase and the sine taps
  // from there to the next sample. Every sample and every cosine phase turns
  // the phase, which relies on the detector's sample spacing never letting a
  // sample meet a cosine phase. The selects pass one multiplexer beside the
  // pair sums' adders, so the adder tree starts no later, and the templates
  // are clocked once a chirp instead of twice a sample.
  logic        template_clock;
  logic        phase_clock;
  logic [15:0] cos_taps;
  logic [15:0] sin_taps;
  logic        use_sine;
  logic [15:0] phase_taps;
  logic [7:0]  take_low;       // only tap 2k of pair k
  logic [7:0]  take_high;      // only tap 2k+1 of pair k
  logic [7:0]  take_pair;      // both taps of pair k

  // Every clock gate in this unit also opens while rst_n is low, so its
  // registers take the reset on a clock edge even in a simulation where
  // rst_n starts low and never falls.
  clock_gate u_template_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (template_clock)
  );

  always_ff @(posedge template_clock or negedge rst_n) begin
    if (!rst_n) begin
      cos_taps <= '0;
      sin_taps <= '0;
    end else begin
      cos_taps <= cos_template;
      sin_taps <= sin_template;
    end
  end

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (sample_valid || cosine_phase || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (phase_clock)
  );

  always_ff @(posedge phase_clock or negedge rst_n) begin
    if (!rst_n) begin
      use_sine <= 1'b0;
    end else begin
      use_sine <= !load && !use_sine;
    end
  end

  assign phase_taps = use_sine ? sin_taps : cos_taps;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      take_low[k] = phase_taps[2*k] && !phase_taps[2*k+1];
      take_high[k] = !phase_taps[2*k] && phase_taps[2*k+1];
      take_pair[k] = phase_taps[2*k] && phase_taps[2*k+1];
    end
  end

  // NEGATED TAPS, TWO HALVES
  // The sum over a window is the plain window sum minus twice the taps
  // whose template bit is set. Taps come in pairs, and a pair with both
  // bits set takes the shared pair sum, so each half adds four terms. Taps
  // that the chirp has not reached yet are zero in the window. Neither
  // half wraps, as each is a signed sum of at most 16 taps, and the sign
  // tests below rely on that.
  logic [16:0]        pair_term [8];
  logic signed [18:0] low_taps;
  logic signed [18:0] high_taps;
  logic signed [20:0] half_low;
  logic signed [18:0] half_high;
  logic               half_clock;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pair_term[k] = ({17{take_low[k]}} & 17'(signed'(window[32*k +: 16])))
                   | ({17{take_high[k]}} & 17'(signed'(window[32*k+16 +: 16])))
                   | ({17{take_pair[k]}} & pair_sums[17*k +: 17]);
    end
    low_taps = '0;
    high_taps = '0;
    for (int k = 0; k < 4; k++) begin
      low_taps = low_taps + 19'(signed'(pair_term[k]));
      high_taps = high_taps + 19'(signed'(pair_term[k+4]));
    end
  end

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (cosine_phase || sine_phase || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (half_clock)
  );

  always_ff @(posedge half_clock or negedge rst_n) begin
    if (!rst_n) begin
      half_low <= '0;
      half_high <= '0;
    end else begin
      half_low <= 21'(window_sum) - (21'(low_taps) <<< 1);
      half_high <= high_taps;
    end
  end

  // COSINE MAGNITUDE
  // The cosine result is taken in the sine phase as its negated magnitude.
  // The sign of a correlation comes from a comparison of the halves, which
  // needs a carry chain alone, and it picks between both differences of
  // the halves. These are kept apart, because synthesis would otherwise
  // share one adder behind a select on the sign, which waits for the sign.
  logic                          negative;
  (* keep *) logic signed [20:0] correlation;
  (* keep *) logic signed [20:0] negated_correlation;
  logic signed [20:0]            cos_negated;     // -|cosine|
  logic                          cosine_clock;

  assign negative = 22'(half_low) < (22'(half_high) <<< 1);
  assign correlation = half_low - (21'(half_high) <<< 1);
  assign negated_correlation = (21'(half_high) <<< 1) - half_low;

  clock_gate u_cosine_gate (
    .clk         (clk),
    .enable      (sine_phase || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (cosine_clock)
  );

  always_ff @(posedge cosine_clock or negedge rst_n) begin
    if (!rst_n) begin
      cos_negated <= '0;
    end else begin
      cos_negated <= negative ? correlation : negated_correlation;
    end
  end

  // THRESHOLD
  // A hit is |sine| - cos_negated > threshold * 16, so it is a sum of
  // |sine| - cos_negated - threshold * 16 - 1 that is not negative. The sum
  // is taken from the halves for both signs of the sine at once, and the
  // sign of the correlation picks one, as for the cosine. The sums fit
  // their 22 bits because no correlation of 16 taps exceeds 2**19 in
  // magnitude.
  logic signed [21:0] scaled_threshold;
  logic signed [21:0] positive_test;
  logic signed [21:0] negative_test;
  (* keep *) logic    hit_if_positive;
  (* keep *) logic    hit_if_negative;

  assign scaled_threshold = {2'b00, threshold, 4'd0};
  assign positive_test = 22'(half_low) - (22'(half_high) <<< 1) - 22'(cos_negated) - scaled_threshold - 22'sd1;
  assign negative_test = (22'(half_high) <<< 1) - 22'(half_low) - 22'(cos_negated) - scaled_threshold - 22'sd1;
  assign hit_if_positive = !positive_test[21];
  assign hit_if_negative = !negative_test[21];
  assign hit = negative ? hit_if_negative : hit_if_positive;

endmodule
