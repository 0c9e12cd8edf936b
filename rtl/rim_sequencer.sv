// Chirp sequencer between the capture FIFO and the four channels.
module rim_sequencer
  import rim_pkg::*;
#(
  parameter int MAX_CHIRP = rim_pkg::CHIRP_DEPTH,
  localparam int LENGTH_BITS = $clog2(MAX_CHIRP + 1)
) (
  input  logic                   clk_core,
  input  logic                   core_reset_n,
  input  logic                   adc_alive_core,
  input  logic                   test_mode,
  input  logic                   run,
  input  logic [LENGTH_BITS-1:0] chirp_length,
  input  logic                   flush,  // BIST pass running
  input  logic                   fifo_empty,
  input  logic [65:0]            fifo_word,
  output logic                   fifo_read,
  input  logic                   word_taken,
  output logic                   smp_valid,
  output logic                   smp_first,
  output logic [63:0]            smp_data,
  output logic                   seq_last,
  output logic                   seq_abort,
  output logic                   chirp_start,
  output logic                   chirp_cut,
  output logic                   overrun,
  output logic                   phase   // high in the cycle that decides a word
);

  localparam int RING_WORDS = 3 * MAX_CHIRP;         // line-buffer ring of a channel
  localparam int COUNT_BITS = $clog2(RING_WORDS + 1);

  // SAMPLE PERIOD
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // FETCH AND HOLD
  // A word is judged two cycles after it left the FIFO, so that an ADC reset
  // that cleared the storage during the read is seen before the word is used.
  logic        fetched_valid;
  logic [65:0] fetched_word;
  logic        held_valid;
  logic [65:0] held_word;
  logic        discard_all;
  logic        consume;
  logic        take;
  logic        advance;
  logic        fetch_clock;
  logic        hold_clock;

  assign discard_all = flush || !run || !adc_alive_core;
  assign take = !phase && run && !fifo_empty && (!fetched_valid || !held_valid);
  assign advance = !discard_all && !phase && !held_valid;
  assign fifo_read = take;

  clock_gate u_fetch_gate (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (fetch_clock)
  );

  clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (advance),
    .test_enable (test_mode),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge fetch_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fetched_word <= '0;
    end else begin
      fetched_word <= fifo_word;
    end
  end

  always_ff @(posedge hold_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      held_word <= '0;
    end else begin
      held_word <= fetched_word;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fetched_valid <= 1'b0;
      held_valid <= 1'b0;
    end else if (discard_all) begin
      fetched_valid <= 1'b0;
      held_valid <= 1'b0;
    end else if (!phase) begin
      if (!held_valid) begin
        held_valid <= fetched_valid;
      end
      if (take) begin
        fetched_valid <= 1'b1;
      end else if (!held_valid) begin
        fetched_valid <= 1'b0;
      end
    end else if (consume) begin
      held_valid <= 1'b0;
    end
  end

  // DECISION
  logic                   in_chirp;
  logic [LENGTH_BITS-1:0] chirp_count;
  logic [LENGTH_BITS-1:0] active_length;
  logic [COUNT_BITS-1:0]  ring_count;
  logic                   ring_full;
  logic                   word_first;
  logic                   word_gap;
  logic                   last_sample;
  logic                   dispatch;
  logic                   abort;

  assign ring_full = ring_count >= COUNT_BITS'(RING_WORDS);
  assign word_first = held_word[64];
  assign word_gap = held_word[65];
  assign last_sample = chirp_count == active_length - LENGTH_BITS'(1);

  always_comb begin
    consume = 1'b0;
    dispatch = 1'b0;
    abort = 1'b0;
    chirp_start = 1'b0;
    chirp_cut = 1'b0;
    overrun = 1'b0;
    if (phase && !flush) begin
      if (!run || !adc_alive_core) begin
        abort = in_chirp;
        chirp_cut = in_chirp;
      end else if (held_valid) begin
        if (in_chirp) begin
          if (word_first || word_gap) begin
            abort = 1'b1;
            chirp_cut = 1'b1;
          end else if (ring_full) begin
            consume = 1'b1;
            abort = 1'b1;
            overrun = 1'b1;
          end else begin
            consume = 1'b1;
            dispatch = 1'b1;
          end
        end else if (!word_first) begin
          consume = 1'b1;
        end else if (ring_full) begin
          consume = 1'b1;
          overrun = 1'b1;
        end else begin
          consume = 1'b1;
          dispatch = 1'b1;
          chirp_start = 1'b1;
        end
      end
    end
  end

  // CHIRP CLOCKS
  // The chirp and length gates also open while the reset is low,
  // because a reset that a simulator starts low has no falling edge for the
  // gated flops to see. The chirp bank keeps its dispatch condition, so that
  // the edge on which the reset ends cannot load a count.
  logic chirp_clock;
  logic length_clock;

  clock_gate u_chirp_gate (
    .clk         (clk_core),
    .enable      (flush || abort || dispatch || !core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (chirp_clock)
  );

  clock_gate u_length_gate (
    .clk         (clk_core),
    .enable      (chirp_start || !core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (length_clock)
  );

  always_ff @(posedge chirp_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      in_chirp <= 1'b0;
      chirp_count <= '0;
    end else if (flush || abort) begin
      in_chirp <= 1'b0;
      chirp_count <= '0;
    end else if (chirp_start) begin
      in_chirp <= 1'b1;
      chirp_count <= LENGTH_BITS'(1);
    end else if (dispatch) begin
      in_chirp <= !last_sample;
      chirp_count <= chirp_count + LENGTH_BITS'(1);
    end
  end

  always_ff @(posedge length_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      active_length <= LENGTH_BITS'(MAX_CHIRP);
    end else begin
      active_length <= chirp_length;
    end
  end

  // RING COUNT
  logic [COUNT_BITS-1:0] ring_released;

  assign ring_released = abort ? COUNT_BITS'(chirp_count) : COUNT_BITS'(0);

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ring_count <= '0;
    end else if (flush) begin
      ring_count <= '0;
    end else begin
      ring_count <= ring_count + COUNT_BITS'(dispatch) - COUNT_BITS'(word_taken) - ring_released;
    end
  end

  // DISPATCH REGISTERS
  logic sample_clock;

  clock_gate u_sample_gate (
    .clk         (clk_core),
    .enable      (dispatch),
    .test_enable (test_mode),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
      seq_last <= 1'b0;
      seq_abort <= 1'b0;
    end else begin
      smp_valid <= dispatch;
      smp_first <= chirp_start;
      seq_last <= dispatch && !chirp_start && last_sample;
      seq_abort <= abort;
    end
  end

  always_ff @(posedge sample_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      smp_data <= '0;
    end else begin
      smp_data <= held_word[63:0];
    end
  end

  // DISPATCH CHECKS
  assert property (@(posedge clk_core) disable iff (!core_reset_n) !(smp_valid && seq_abort))
    else $error("seq_abort sent with a sample");

  assert property (@(posedge clk_core) disable iff (!core_reset_n) smp_valid |=> !smp_valid)
    else $error("samples dispatched in consecutive cycles");

  assert property (@(posedge clk_core) disable iff (!core_reset_n) ring_count <= COUNT_BITS'(RING_WORDS))
    else $error("ring count above the ring size");

  assert property (@(posedge clk_core) disable iff (!core_reset_n) flush || ring_count + COUNT_BITS'(dispatch) >= COUNT_BITS'(word_taken) + ring_released)
    else $error("ring count below zero");

endmodule
