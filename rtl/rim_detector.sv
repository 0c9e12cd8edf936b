// Interferer detector that marks guarded spans from the slope correlators.
module rim_detector #(
  parameter int NUM_SLOPES = rim_pkg::NUM_SLOPES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic [15:0]             in_hp,
  input  logic                    in_abort,
  input  logic [15:0]             threshold,
  input  logic [3:0]              guard,
  input  logic [NUM_SLOPES*16-1:0] slope_cos,
  input  logic [NUM_SLOPES*16-1:0] slope_sin,
  output logic                    mark_valid,
  output logic                    mark
);

  // SAMPLE WINDOW
  // Bits 16i+15:16i hold y[n-i]. The first sample of a chirp clears the
  // taps of the earlier chirp, so window_sum is the sum of the window and a
  // correlator needs no mask of the taps in use.
  logic               window_clock;
  logic [255:0]       window;
  logic signed [19:0] window_sum;
  logic signed [15:0] y;
  logic signed [15:0] oldest;

  assign y = in_hp;
  assign oldest = window[255:240];

  // Every clock gate in this unit also opens while rst_n is low, so its
  // registers take the reset on a clock edge even in a simulation where
  // rst_n starts low and never falls.
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      window_sum <= '0;
    end else begin
      window <= {in_first ? 240'd0 : window[239:0], in_hp};
      window_sum <= in_first ? 20'(y) : window_sum + 20'(y) - 20'(oldest);
    end
  end

  // PAIR SUMS
  logic [135:0] pair_sums;     // y[n-2k] + y[n-2k-1] in bits 17k+16:17k

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pair_sums[17*k +: 17] = 17'(signed'(window[32*k +: 16])) + 17'(signed'(window[32*k+16 +: 16]));
    end
  end

  // CHIRP SETTINGS
  // Threshold and guard are copied again when the chirp's first sample
  // reaches the stage that uses them, because the last samples of the
  // previous chirp are still in the pipeline after the next in_first.
  logic        load;
  logic        settings_clock;
  logic [15:0] threshold_latched;
  logic [3:0]  guard_latched;

  assign load = in_valid && in_first;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      threshold_latched <= '0;
      guard_latched <= '0;
    end else begin
      threshold_latched <= threshold;
      guard_latched <= guard;
    end
  end

  // CHIRP TRACKING
  // Each stage carries the parity of its chirp, so an abort drops only the
  // samples of the chirp in progress and not the tail of the one before.
  logic       epoch;
  logic       sample_epoch;
  logic       in_progress;
  logic [4:1] stage_valid;
  logic [4:1] stage_alive;
  logic [4:1] stage_first;
  logic [4:1] stage_last;
  logic [4:1] stage_epoch;

  assign sample_epoch = in_first ? !epoch : epoch;

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      stage_alive[k] = stage_valid[k] && !(in_abort && in_progress && stage_epoch[k] == epoch);
    end
  end

  // The chirp flags are clocked on samples and aborts, and while a flag or
  // an epoch change is still moving through the stages.
  logic tracking_clock;

  clock_gate u_tracking_gate (
    .clk         (clk),
    .enable      (in_valid || in_abort || in_first || in_last || stage_first != '0 || stage_last != '0
                  || {stage_epoch[3:1], sample_epoch} != stage_epoch || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (tracking_clock)
  );

  always_ff @(posedge tracking_clock or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      in_progress <= 1'b0;
    end else if (in_valid) begin
      epoch <= sample_epoch;
      in_progress <= !in_last;
    end else if (in_abort) begin
      in_progress <= 1'b0;
    end
  end

  always_ff @(posedge tracking_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= '0;
      stage_last <= '0;
      stage_epoch <= '0;
    end else begin
      stage_first <= {stage_first[3:1], in_first};
      stage_last <= {stage_last[3:1], in_last};
      stage_epoch <= {stage_epoch[3:1], sample_epoch};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_alive[3:1], in_valid};
    end
  end

  // ACTIVE SETTINGS
  logic        threshold_clock;
  logic        guard_clock;
  logic [15:0] threshold_active;
  logic [3:0]  guard_active;

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      ((stage_alive[2] && stage_first[2]) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (threshold_clock)
  );

  always_ff @(posedge threshold_clock or negedge rst_n) begin
    if (!rst_n) begin
      threshold_active <= '0;
    end else begin
      threshold_active <= threshold_latched;
    end
  end

  clock_gate u_guard_gate (
    .clk         (clk),
    .enable      ((stage_alive[3] && stage_first[3]) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (guard_clock)
  );

  always_ff @(posedge guard_clock or negedge rst_n) begin
    if (!rst_n) begin
      guard_active <= '0;
    end else begin
      guard_active <= guard_latched;
    end
  end

  // CORRELATORS
  // Stage 1 sums the cosine halves and stage 2 the sine halves of the same
  // window, so the hit of a sample is ready in stage 3.
  logic [NUM_SLOPES-1:0] slope_hit;
  logic                  hit;

  for (genvar s = 0; s < NUM_SLOPES; s++) begin : g_slope
    rim_correlator u_correlator (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .sample_valid (in_valid),
      .load         (load),
      .cos_template (slope_cos[16*s +: 16]),
      .sin_template (slope_sin[16*s +: 16]),
      .cosine_phase (stage_valid[1]),
      .sine_phase   (stage_valid[2]),
      .window       (window),
      .pair_sums    (pair_sums),
      .window_sum   (window_sum),
      .threshold    (threshold_active),
      .hit          (slope_hit[s])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= |slope_hit;
    end
  end

  // SPAN MARKING
  // gap counts samples since the chirp's last hit and stops at 63, which
  // stands for none. Sample n sends the mark of sample n - lookahead.
  logic [5:0] gap;
  logic [4:0] count;
  logic [5:0] gap_start;
  logic [5:0] gap_next;
  logic [4:0] count_start;
  logic [4:0] lookahead;       // 15 + G
  logic [5:0] limit;           // 15 + 2G
  logic       sample_emit;
  logic       sample_mark;
  logic       span_clock;

  assign lookahead = 5'd15 + 5'(guard_active);
  assign limit = 6'd15 + 6'({guard_active, 1'b0});
  assign gap_start = stage_first[4] ? 6'd63 : gap;
  assign gap_next = hit ? 6'd0 : (gap_start == 6'd63 ? 6'd63 : gap_start + 6'd1);
  assign count_start = stage_first[4] ? 5'd0 : count;
  assign sample_emit = stage_alive[4] && count_start >= lookahead;
  assign sample_mark = gap_next <= limit;

  clock_gate u_span_gate (
    .clk         (clk),
    .enable      (stage_alive[4] || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (span_clock)
  );

  always_ff @(posedge span_clock or negedge rst_n) begin
    if (!rst_n) begin
      gap <= '0;
      count <= '0;
    end else begin
      gap <= gap_next;
      count <= count_start == 5'd31 ? 5'd31 : count_start + 5'd1;
    end
  end

  // TAIL
  // After the last sample, the remaining lookahead marks follow at one per
  // cycle. They form a run of ones, then zeros.
  logic [4:0] tail_left;
  logic [5:0] tail_ones;
  logic       tail_start;
  logic       tail_active;
  logic       tail_clock;

  assign tail_start = stage_alive[4] && stage_last[4];
  assign tail_active = tail_left != 5'd0;

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_start || tail_active || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge tail_clock or negedge rst_n) begin
    if (!rst_n) begin
      tail_left <= '0;
      tail_ones <= '0;
    end else if (tail_start) begin
      tail_left <= lookahead;
      tail_ones <= limit > gap_next ? limit - gap_next : 6'd0;
    end else begin
      tail_left <= tail_left - 5'd1;
      tail_ones <= tail_ones == 6'd0 ? 6'd0 : tail_ones - 6'd1;
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
      mark <= 1'b0;
    end else begin
      mark_valid <= sample_emit || tail_active;
      mark <= sample_emit ? sample_mark : tail_ones != 6'd0;
    end
  end

  // INPUT RULES
  sample_spacing : assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && stage_valid[1]))
    else $error("rim_detector: samples in consecutive cycles");
  abort_alone : assert property (@(posedge clk) disable iff (!rst_n) !(in_abort && in_valid))
    else $error("rim_detector: abort with a sample");
  chirp_length : assert property (@(posedge clk) disable iff (!rst_n) !(tail_start && !sample_emit))
    else $error("rim_detector: chirp no longer than its lookahead");
  mark_order : assert property (@(posedge clk) disable iff (!rst_n) !(sample_emit && tail_active))
    else $error("rim_detector: next chirp's marks meet the tail");

endmodule
