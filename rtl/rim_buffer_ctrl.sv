// Ring addresses, engine schedule and port schedule of one channel's memories.
module rim_buffer_ctrl
  import rim_pkg::*;
#(
  parameter int MAX_CHIRP = rim_pkg::CHIRP_DEPTH,
  localparam int ADDRESS_BITS = $clog2(MAX_CHIRP),       // word of one macro
  localparam int LENGTH_BITS = $clog2(MAX_CHIRP + 1),    // sample index and chirp length
  localparam int LB_WORDS = 3 * MAX_CHIRP,               // line-buffer ring, three macros
  localparam int RING_BITS = $clog2(LB_WORDS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    phase_one,
  input  logic                    clear,
  input  logic                    sample_valid,
  input  logic                    sample_first,
  input  logic                    sample_last,
  input  logic                    sample_abort,
  input  logic                    highpass_valid,
  input  logic [15:0]             highpass_sample,
  input  logic [15:0]             raw_sample,
  input  logic [13:0]             smooth_gain,
  input  logic                    output_select,
  output logic                    detector_valid,
  output logic                    detector_first,
  output logic                    detector_last,
  output logic                    detector_abort,
  input  logic                    mark_valid,
  input  logic                    mark,
  output logic                    forward_valid,
  output logic                    forward_first,
  output logic [15:0]             forward_sample,
  output logic                    forward_mark,
  input  logic                    forward_out_valid,
  input  logic [15:0]             forward_xf,
  input  logic [15:0]             forward_vf,
  input  logic                    forward_out_mark,
  output logic                    smoother_valid,
  output logic                    smoother_first,
  output logic [15:0]             smoother_xf,
  output logic [15:0]             smoother_vf,
  output logic                    smoother_mark,
  output logic [13:0]             smoother_gain,
  input  logic                    smoother_out_valid,
  input  logic [15:0]             smoother_xs,
  input  logic                    smoother_out_mark,
  output logic                    chirp_ready,
  output logic [LENGTH_BITS-1:0]  ready_length,
  output logic                    ready_output_select,
  input  logic                    readout_read,
  input  logic [RING_BITS-1:0]    readout_address,
  output logic [2:0]              line_write_enable,
  output logic [ADDRESS_BITS-1:0] line_write_address,
  output logic [31:0]             line_write_data,
  output logic [31:0]             line_write_mask,
  output logic [2:0]              line_read_enable,
  output logic [ADDRESS_BITS-1:0] line_read_address,
  input  logic [47:0]             line_read_highpass,  // bits 15:0 of each line buffer's read register
  output logic [1:0]              store_enable,
  output logic                    store_write,
  output logic [ADDRESS_BITS-1:0] store_address,
  output logic [63:0]             store_write_data,
  input  logic [127:0]            store_read_data
);

  // SIZES
  localparam int FS_WORDS = 2 * MAX_CHIRP;               // forward-store ring, two macros
  localparam int STORE_BITS = $clog2(FS_WORDS);
  localparam int QUEUE_DEPTH = MAX_CHIRP / MIN_CHIRP;    // chirps waiting for the smoother

  // RING ARITHMETIC
  // The line-buffer ring is not a power of two.
  function automatic logic [RING_BITS-1:0] line_next(input logic [RING_BITS-1:0] address);
    return address == RING_BITS'(LB_WORDS - 1) ? RING_BITS'(0) : address + RING_BITS'(1);
  endfunction

  function automatic logic [RING_BITS-1:0] line_add(input logic [RING_BITS-1:0] address,
                                                    input logic [LENGTH_BITS-1:0] offset);
    logic [RING_BITS:0] sum;
    sum = {1'b0, address} + (RING_BITS + 1)'(offset);
    return sum >= (RING_BITS + 1)'(LB_WORDS) ? RING_BITS'(sum - (RING_BITS + 1)'(LB_WORDS)) : sum[RING_BITS-1:0];
  endfunction

  // HIGHPASS ALIGNMENT
  // The chirp flags and aborts travel beside the highpass, so the fill sees
  // them with the filtered sample.
  logic [HP_LATENCY-1:0] delay_valid;
  logic [HP_LATENCY-1:0] delay_first;
  logic [HP_LATENCY-1:0] delay_last;
  logic [HP_LATENCY-1:0] delay_abort;
  logic                  flag_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else if (clear) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[HP_LATENCY-2:0], sample_valid};
    end
  end

  // Every gate in this unit also opens while rst_n is low, so that its
  // registers take the reset on a clock edge even where a simulation starts
  // in reset. A flag delay can only change while a flag is set in it or at
  // its input.
  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (sample_first || sample_last || sample_abort
                  || delay_first != '0 || delay_last != '0 || delay_abort != '0 || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (flag_clock)
  );

  always_ff @(posedge flag_clock or negedge rst_n) begin
    if (!rst_n) begin
      delay_first <= '0;
      delay_last <= '0;
      delay_abort <= '0;
    end else if (clear) begin
      delay_first <= '0;
      delay_last <= '0;
      delay_abort <= '0;
    end else begin
      delay_first <= {delay_first[HP_LATENCY-2:0], sample_first};
      delay_last <= {delay_last[HP_LATENCY-2:0], sample_last};
      delay_abort <= {delay_abort[HP_LATENCY-2:0], sample_abort};
    end
  end

  // FILL
  logic                   fill_active;
  logic [RING_BITS-1:0]   fill_address;
  logic [RING_BITS-1:0]   fill_start_address;
  logic [LENGTH_BITS-1:0] fill_index;  // index of the next sample
  logic                   fill_valid;
  logic                   fill_begin;
  logic                   fill_sample;
  logic                   fill_end;
  logic                   fill_abort;
  logic [LENGTH_BITS-1:0] sample_index;
  logic                   fill_clock;
  logic                   fill_start_clock;

  assign fill_valid = delay_valid[HP_LATENCY-1] && !clear;
  assign fill_begin = fill_valid && delay_first[HP_LATENCY-1];
  assign fill_sample = fill_valid && (fill_active || delay_first[HP_LATENCY-1]);
  assign fill_end = fill_sample && delay_last[HP_LATENCY-1];
  assign fill_abort = delay_abort[HP_LATENCY-1] && fill_active && !clear;
  assign sample_index = fill_begin ? LENGTH_BITS'(0) : fill_index;

  // Past clear and abort, an open fill gate means a fill sample.
  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (clear || fill_abort || fill_sample || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_address <= '0;
      fill_index <= '0;
    end else if (clear) begin
      fill_active <= 1'b0;
      fill_address <= '0;
      fill_index <= '0;
    end else if (fill_abort) begin
      fill_active <= 1'b0;
      fill_address <= fill_start_address;
    end else begin
      fill_active <= !delay_last[HP_LATENCY-1];
      fill_address <= line_next(fill_address);
      fill_index <= sample_index + LENGTH_BITS'(1);
    end
  end

  clock_gate u_fill_start_gate (
    .clk         (clk),
    .enable      (clear || (fill_begin && !fill_abort) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (fill_start_clock)
  );

  always_ff @(posedge fill_start_clock or negedge rst_n) begin
    if (!rst_n) begin
      fill_start_address <= '0;
    end else if (clear) begin
      fill_start_address <= '0;
    end else begin
      fill_start_address <= fill_address;
    end
  end

  assign detector_valid = fill_sample;
  assign detector_first = fill_begin;
  assign detector_last = fill_end;
  assign detector_abort = fill_active && (delay_abort[HP_LATENCY-1] || clear);

  // MARK ACCOUNTING
  // Marks arrive in sample order. While the chirp that last ended still owes
  // marks, a mark is its own; otherwise it belongs to the chirp being filled.
  // A clear lets the owed marks run out unstored.
  logic [5:0]             marks_owed;
  logic [LENGTH_BITS-1:0] marks_received;
  logic                   owed_dropped;
  logic                   mark_for_owed;
  logic                   mark_for_filling;
  logic [LENGTH_BITS-1:0] received_now;
  logic [LENGTH_BITS-1:0] owed_at_end;
  logic                   push;
  logic                   owed_clock;
  logic                   received_clock;

  assign mark_for_owed = mark_valid && marks_owed != 6'd0;
  assign mark_for_filling = mark_valid && marks_owed == 6'd0;
  assign received_now = marks_received + LENGTH_BITS'(mark_for_filling);
  assign owed_at_end = sample_index + LENGTH_BITS'(1) - received_now;
  assign push = !clear && (mark_for_owed ? !owed_dropped : mark_for_filling && !fill_abort);

  clock_gate u_owed_gate (
    .clk         (clk),
    .enable      (fill_end || mark_for_owed || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (owed_clock)
  );

  always_ff @(posedge owed_clock or negedge rst_n) begin
    if (!rst_n) begin
      marks_owed <= '0;
    end else if (fill_end) begin
      marks_owed <= owed_at_end[5:0];
    end else begin
      marks_owed <= marks_owed - 6'd1;
    end
  end

  clock_gate u_received_gate (
    .clk         (clk),
    .enable      (clear || fill_abort || fill_end || mark_for_filling || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (received_clock)
  );

  always_ff @(posedge received_clock or negedge rst_n) begin
    if (!rst_n) begin
      marks_received <= '0;
      owed_dropped <= 1'b0;
    end else begin
      if (clear || fill_abort || fill_end) begin
        marks_received <= '0;
      end else begin
        marks_received <= received_now;
      end

      if (clear) begin
        owed_dropped <= 1'b1;
      end else if (fill_end) begin
        owed_dropped <= 1'b0;
      end
    end
  end

  // MARK FIFO
  // An abort takes the write pointer back to the aborted chirp's first mark,
  // and the read pointer too when the forward filter was already reading it.
  logic        forward_following;
  logic [5:0]  mark_write;
  logic [5:0]  mark_read;
  logic [5:0]  mark_chirp_start;
  logic [63:0] mark_storage;
  logic        mark_write_clock;
  logic        mark_read_clock;
  logic        mark_head;

  assign mark_chirp_start = mark_write - marks_received[5:0];

  // The head register shares the write pointer's gate, which then also opens
  // where the head would change. The pointer holds on those extra edges.
  clock_gate u_mark_write_gate (
    .clk         (clk),
    .enable      (clear || fill_abort || push || mark_storage[mark_read] != mark_head || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (mark_write_clock)
  );

  always_ff @(posedge mark_write_clock or negedge rst_n) begin
    if (!rst_n) begin
      mark_write <= '0;
    end else if (clear) begin
      mark_write <= '0;
    end else begin
      mark_write <= (fill_abort ? mark_chirp_start : mark_write) + 6'(push);
    end
  end

  clock_gate u_mark_read_gate (
    .clk         (clk),
    .enable      (clear || (fill_abort && forward_following) || forward_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (mark_read_clock)
  );

  always_ff @(posedge mark_read_clock or negedge rst_n) begin
    if (!rst_n) begin
      mark_read <= '0;
    end else if (clear) begin
      mark_read <= '0;
    end else if (fill_abort && forward_following) begin
      mark_read <= mark_chirp_start;
    end else begin
      mark_read <= mark_read + 6'd1;
    end
  end

  // Each row of eight marks has a gate of its own, so a push clocks only the
  // row that it writes.
  for (genvar row = 0; row < 8; row++) begin : g_mark_row
    logic       row_clock;
    logic [7:0] row_marks;

    clock_gate u_mark_gate (
      .clk         (clk),
      .enable      (push && mark_write[5:3] == 3'(row)),
      .test_enable (test_mode),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock or negedge rst_n) begin
      if (!rst_n) begin
        row_marks <= '0;
      end else begin
        row_marks[mark_write[2:0]] <= mark;
      end
    end

    assign mark_storage[8*row +: 8] = row_marks;
  end

  // The head is registered a cycle before its pop, because the forward filter
  // multiplies right behind in_mark.
  always_ff @(posedge mark_write_clock or negedge rst_n) begin
    if (!rst_n) begin
      mark_head <= 1'b0;
    end else begin
      mark_head <= mark_storage[mark_read];
    end
  end

  // FORWARD SCHEDULE
  // Sample j is read while the fill writes sample j + D. After the chirp's
  // last sample the remaining D samples are read at one per period.
  logic                  forward_draining;
  logic [5:0]            drain_left;
  logic [RING_BITS-1:0]  forward_address;  // next line-buffer word to read
  logic [STORE_BITS-1:0] forward_store;    // next forward-store word to write
  logic [STORE_BITS-1:0] forward_store_start;
  logic                  forward_begin;
  logic                  follow_issue;
  logic                  drain_issue;
  logic                  forward_issue;
  logic                  forward_final;
  logic [RING_BITS-1:0]  forward_read_address;
  logic                  forward_address_clock;
  logic                  forward_store_clock;
  logic                  forward_start_clock;
  logic                  drain_clock;

  assign forward_begin = fill_sample && sample_index == LENGTH_BITS'(FWD_DELAY);
  assign follow_issue = fill_sample && sample_index >= LENGTH_BITS'(FWD_DELAY);
  assign drain_issue = forward_draining && !phase_one && !clear;
  assign forward_issue = follow_issue || drain_issue;
  assign forward_final = drain_issue && drain_left == 6'd1;
  assign forward_read_address = forward_begin ? fill_start_address : forward_address;

  clock_gate u_forward_address_gate (
    .clk         (clk),
    .enable      (clear || forward_issue || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (forward_address_clock)
  );

  always_ff @(posedge forward_address_clock or negedge rst_n) begin
    if (!rst_n) begin
      forward_address <= '0;
    end else if (clear) begin
      forward_address <= '0;
    end else begin
      forward_address <= line_next(forward_read_address);
    end
  end

  clock_gate u_forward_store_gate (
    .clk         (clk),
    .enable      (clear || (fill_abort && forward_following) || forward_issue || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (forward_store_clock)
  );

  always_ff @(posedge forward_store_clock or negedge rst_n) begin
    if (!rst_n) begin
      forward_store <= '0;
    end else if (clear) begin
      forward_store <= '0;
    end else if (fill_abort && forward_following) begin
      forward_store <= forward_store_start;
    end else begin
      forward_store <= forward_store + STORE_BITS'(1);
    end
  end

  clock_gate u_forward_start_gate (
    .clk         (clk),
    .enable      (clear || forward_begin || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (forward_start_clock)
  );

  always_ff @(posedge forward_start_clock or negedge rst_n) begin
    if (!rst_n) begin
      forward_store_start <= '0;
    end else if (clear) begin
      forward_store_start <= '0;
    end else begin
      forward_store_start <= forward_store;
    end
  end

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (clear || forward_begin || fill_abort || fill_end || drain_issue || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (drain_clock)
  );

  always_ff @(posedge drain_clock or negedge rst_n) begin
    if (!rst_n) begin
      forward_following <= 1'b0;
      forward_draining <= 1'b0;
      drain_left <= '0;
    end else if (clear) begin
      forward_following <= 1'b0;
      forward_draining <= 1'b0;
      drain_left <= '0;
    end else begin
      if (forward_begin) begin
        forward_following <= 1'b1;
      end else if (fill_abort || fill_end) begin
        forward_following <= 1'b0;
      end

      if (fill_end) begin
        forward_draining <= 1'b1;
        drain_left <= 6'(FWD_DELAY);
      end else if (drain_issue) begin
        forward_draining <= drain_left != 6'd1;
        drain_left <= drain_left - 6'd1;
      end
    end
  end

  // FORWARD PIPELINE
  // One stage per sample period, loaded in phase 0: the line-buffer word is
  // in its read register in stage 1, the state leaves the filter in stage 3
  // and is written there, f = 3 periods after the read.
  logic                  forward_stage_clock;
  logic                  forward_valid_clock;
  logic                  forward1_valid;
  logic                  forward1_first;
  logic                  forward1_last;
  logic [1:0]            forward1_macro;
  logic [STORE_BITS-1:0] forward1_store;
  logic                  forward2_valid;
  logic                  forward2_last;
  logic [STORE_BITS-1:0] forward2_store;
  logic                  forward3_valid;
  logic                  forward3_last;
  logic [STORE_BITS-1:0] forward3_store;

  clock_gate u_forward_stage_gate (
    .clk         (clk),
    .enable      (!phase_one && (forward_issue || forward1_valid || forward2_valid)),
    .test_enable (test_mode),
    .gated_clk   (forward_stage_clock)
  );

  always_ff @(posedge forward_stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      forward1_first <= 1'b0;
      forward1_last <= 1'b0;
      forward1_macro <= '0;
      forward1_store <= '0;
      forward2_last <= 1'b0;
      forward2_store <= '0;
      forward3_last <= 1'b0;
      forward3_store <= '0;
    end else begin
      forward1_first <= forward_begin;
      forward1_last <= forward_final;
      forward1_macro <= forward_read_address[ADDRESS_BITS +: 2];
      forward1_store <= forward_store;
      forward2_last <= forward1_last;
      forward2_store <= forward1_store;
      forward3_last <= forward2_last;
      forward3_store <= forward2_store;
    end
  end

  clock_gate u_forward_valid_gate (
    .clk         (clk),
    .enable      ((clear || !phase_one) && (forward_issue || forward1_valid || forward2_valid || forward3_valid)
                  || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (forward_valid_clock)
  );

  always_ff @(posedge forward_valid_clock or negedge rst_n) begin
    if (!rst_n) begin
      forward1_valid <= 1'b0;
      forward2_valid <= 1'b0;
      forward3_valid <= 1'b0;
    end else if (clear) begin
      forward1_valid <= 1'b0;
      forward2_valid <= 1'b0;
      forward3_valid <= 1'b0;
    end else if (!phase_one) begin
      forward1_valid <= forward_issue;
      forward2_valid <= forward1_valid;
      forward3_valid <= forward2_valid;
    end
  end

  assign forward_valid = forward1_valid && !phase_one && !clear;
  assign forward_first = forward1_first;

  always_comb begin
    case (forward1_macro)
      2'd0:    forward_sample = line_read_highpass[15:0];
      2'd1:    forward_sample = line_read_highpass[31:16];
      default: forward_sample = line_read_highpass[47:32];
    endcase
  end

  assign forward_mark = mark_head;

  // FORWARD STATE
  logic        state_clock;
  logic [32:0] state_word;             // mark, vf, xf
  logic        forward_write;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (forward_out_valid),
    .test_enable (test_mode),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      state_word <= '0;
    end else begin
      state_word <= {forward_out_mark, forward_vf, forward_xf};
    end
  end

  assign forward_write = forward3_valid && !phase_one && !clear;

  // CHIRP QUEUE ENTRY
  // Gain and OUTPUT_SELECT are taken with the chirp's last sample at the
  // port, before the next chirp start can commit new values.
  localparam int ENTRY_WIDTH = LENGTH_BITS + 15;         // length, gain, select

  logic                   hold_settings_clock;
  logic                   hold_length_clock;
  logic [13:0]            hold_gain;
  logic                   hold_select;
  logic [LENGTH_BITS-1:0] hold_length;

  clock_gate u_hold_settings_gate (
    .clk         (clk),
    .enable      (sample_valid && sample_last && !clear),
    .test_enable (test_mode),
    .gated_clk   (hold_settings_clock)
  );

  clock_gate u_hold_length_gate (
    .clk         (clk),
    .enable      (fill_end),
    .test_enable (test_mode),
    .gated_clk   (hold_length_clock)
  );

  always_ff @(posedge hold_settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      hold_gain <= '0;
      hold_select <= 1'b0;
    end else begin
      hold_gain <= smooth_gain;
      hold_select <= output_select;
    end
  end

  always_ff @(posedge hold_length_clock or negedge rst_n) begin
    if (!rst_n) begin
      hold_length <= '0;
    end else begin
      hold_length <= sample_index + LENGTH_BITS'(1);
    end
  end

  // CHIRP QUEUE
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  logic [ENTRY_WIDTH-1:0] queue_entry [QUEUE_DEPTH];
  logic [ENTRY_WIDTH-1:0] queue_head;
  logic [QUEUE_BITS-1:0]  queue_write;
  logic [QUEUE_BITS-1:0]  queue_read;
  logic [QUEUE_BITS:0]    queue_count;
  logic                   queue_push;
  logic                   smoother_begin;
  logic                   queue_clock;

  assign queue_push = forward_write && forward3_last;
  assign queue_head = queue_entry[queue_read];

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic slot_clock;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (queue_push && queue_write == QUEUE_BITS'(slot)),
      .test_enable (test_mode),
      .gated_clk   (slot_clock)
    );

    logic [ENTRY_WIDTH-1:0] entry;

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {hold_length, hold_gain, hold_select};
      end
    end

    assign queue_entry[slot] = entry;
  end

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (clear || queue_push || smoother_begin || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else if (clear) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + QUEUE_BITS'(queue_push);
      queue_read <= queue_read + QUEUE_BITS'(smoother_begin);
      queue_count <= queue_count + (QUEUE_BITS + 1)'(queue_push) - (QUEUE_BITS + 1)'(smoother_begin);
    end
  end

  // SMOOTHER SCHEDULE
  // A queued chirp starts in phase 0, so its first read comes at least one
  // period after its last forward write. Reads run from the chirp's last
  // sample down to its first, one per period in phase 1.
  logic                   smoother_active;
  logic                   smoother_fresh;
  logic [LENGTH_BITS-1:0] smoother_index;
  logic [STORE_BITS-1:0]  smoother_store_base;
  logic [RING_BITS-1:0]   smoother_line_base;
  logic                   smoother_issue;
  logic                   smoother_final;
  logic [STORE_BITS-1:0]  smoother_read_address;
  logic [RING_BITS-1:0]   smoother_line_address;
  logic                   context_clock;
  logic [LENGTH_BITS-1:0] smoother_length;
  logic                   smoother_select;
  logic                   smoother_clock;
  logic                   base_clock;

  assign smoother_begin = !phase_one && !smoother_active && queue_count != '0 && !clear;
  assign smoother_issue = phase_one && smoother_active && !clear;
  assign smoother_final = smoother_issue && smoother_index == LENGTH_BITS'(0);
  assign smoother_read_address = smoother_store_base + smoother_index;
  assign smoother_line_address = line_add(smoother_line_base, smoother_index);

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (smoother_begin),
    .test_enable (test_mode),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock or negedge rst_n) begin
    if (!rst_n) begin
      smoother_length <= '0;
      smoother_gain <= '0;
      smoother_select <= 1'b0;
    end else begin
      {smoother_length, smoother_gain, smoother_select} <= queue_head;
    end
  end

  // Past clear and begin, an open smoother gate means an issue.
  clock_gate u_smoother_gate (
    .clk         (clk),
    .enable      (clear || smoother_begin || smoother_issue || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (smoother_clock)
  );

  always_ff @(posedge smoother_clock or negedge rst_n) begin
    if (!rst_n) begin
      smoother_active <= 1'b0;
      smoother_fresh <= 1'b0;
      smoother_index <= '0;
    end else if (clear) begin
      smoother_active <= 1'b0;
      smoother_fresh <= 1'b0;
      smoother_index <= '0;
    end else if (smoother_begin) begin
      smoother_active <= 1'b1;
      smoother_fresh <= 1'b1;
      smoother_index <= queue_head[ENTRY_WIDTH-1 -: LENGTH_BITS] - LENGTH_BITS'(1);
    end else begin
      smoother_active <= !smoother_final;
      smoother_fresh <= 1'b0;
      smoother_index <= smoother_index - LENGTH_BITS'(1);
    end
  end

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (clear || smoother_final || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (base_clock)
  );

  always_ff @(posedge base_clock or negedge rst_n) begin
    if (!rst_n) begin
      smoother_store_base <= '0;
      smoother_line_base <= '0;
    end else if (clear) begin
      smoother_store_base <= '0;
      smoother_line_base <= '0;
    end else begin
      smoother_store_base <= smoother_store_base + smoother_length;
      smoother_line_base <= line_add(smoother_line_base, smoother_length);
    end
  end

  // READOUT HANDOFF
  logic ready_clock;

  clock_gate u_ready_gate (
    .clk         (clk),
    .enable      (smoother_final),
    .test_enable (test_mode),
    .gated_clk   (ready_clock)
  );

  always_ff @(posedge ready_clock or negedge rst_n) begin
    if (!rst_n) begin
      ready_length <= '0;
      ready_output_select <= 1'b0;
    end else begin
      ready_length <= smoother_length;
      ready_output_select <= smoother_select;
    end
  end

  // SMOOTHER PIPELINE
  // One stage per sample period, loaded in phase 1: the stored state is in
  // its read register in stage 1, xs leaves the smoother in stage 3 and is
  // written in stage 4, s = 4 periods after the read.
  logic                 smoother_stage_clock;
  logic                 backward_valid_clock;
  logic                 backward1_valid;
  logic                 backward1_first;
  logic                 backward1_last;
  logic                 backward1_macro;
  logic [RING_BITS-1:0] backward1_line;
  logic                 backward2_valid;
  logic                 backward2_last;
  logic [RING_BITS-1:0] backward2_line;
  logic                 backward3_valid;
  logic                 backward3_last;
  logic [RING_BITS-1:0] backward3_line;
  logic                 backward4_valid;
  logic                 backward4_last;
  logic [RING_BITS-1:0] backward4_line;

  clock_gate u_smoother_stage_gate (
    .clk         (clk),
    .enable      (phase_one && (smoother_issue || backward1_valid || backward2_valid || backward3_valid)),
    .test_enable (test_mode),
    .gated_clk   (smoother_stage_clock)
  );

  always_ff @(posedge smoother_stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      backward1_first <= 1'b0;
      backward1_last <= 1'b0;
      backward1_macro <= 1'b0;
      backward1_line <= '0;
      backward2_last <= 1'b0;
      backward2_line <= '0;
      backward3_last <= 1'b0;
      backward3_line <= '0;
      backward4_last <= 1'b0;
      backward4_line <= '0;
    end else begin
      backward1_first <= smoother_fresh;
      backward1_last <= smoother_final;
      backward1_macro <= smoother_read_address[ADDRESS_BITS];
      backward1_line <= smoother_line_address;
      backward2_last <= backward1_last;
      backward2_line <= backward1_line;
      backward3_last <= backward2_last;
      backward3_line <= backward2_line;
      backward4_last <= backward3_last;
      backward4_line <= backward3_line;
    end
  end

  clock_gate u_backward_valid_gate (
    .clk         (clk),
    .enable      ((clear || phase_one)
                  && (smoother_issue || backward1_valid || backward2_valid || backward3_valid || backward4_valid)
                  || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (backward_valid_clock)
  );

  always_ff @(posedge backward_valid_clock or negedge rst_n) begin
    if (!rst_n) begin
      backward1_valid <= 1'b0;
      backward2_valid <= 1'b0;
      backward3_valid <= 1'b0;
      backward4_valid <= 1'b0;
    end else if (clear) begin
      backward1_valid <= 1'b0;
      backward2_valid <= 1'b0;
      backward3_valid <= 1'b0;
      backward4_valid <= 1'b0;
    end else if (phase_one) begin
      backward1_valid <= smoother_issue;
      backward2_valid <= backward1_valid;
      backward3_valid <= backward2_valid;
      backward4_valid <= backward3_valid;
    end
  end

  logic [32:0] store_word;

  assign store_word = store_read_data[64*backward1_macro +: 33];
  assign smoother_valid = backward1_valid && phase_one && !clear;
  assign smoother_first = backward1_first;
  assign smoother_xf = store_word[15:0];
  assign smoother_vf = store_word[31:16];
  assign smoother_mark = store_word[32];

  // REPLACEMENT
  logic        replace_clock;
  logic [15:0] replace_sample;
  logic        replace_mark;
  logic        smoother_write;

  clock_gate u_replace_gate (
    .clk         (clk),
    .enable      (smoother_out_valid),
    .test_enable (test_mode),
    .gated_clk   (replace_clock)
  );

  always_ff @(posedge replace_clock or negedge rst_n) begin
    if (!rst_n) begin
      replace_sample <= '0;
      replace_mark <= 1'b0;
    end else begin
      replace_sample <= smoother_xs;
      replace_mark <= smoother_out_mark;
    end
  end

  assign smoother_write = backward4_valid && replace_mark && phase_one && !clear;
  assign chirp_ready = backward4_valid && backward4_last && phase_one && !clear;

  // PORT SCHEDULE
  // Line buffer A: fill write in phase 0, smoother write of the highpassed
  // half in phase 1. Line buffer B: forward read in phase 0, readout read in
  // phase 1. Forward store: forward write in phase 0, smoother read in phase 1.
  logic [RING_BITS-1:0]  line_write_ring;
  logic                  line_write_valid;
  logic [RING_BITS-1:0]  line_read_ring;
  logic                  line_read_valid;
  logic [STORE_BITS-1:0] store_ring;
  logic                  store_valid;

  assign line_write_ring = phase_one ? backward4_line : fill_address;
  assign line_write_valid = phase_one ? smoother_write : fill_sample;
  assign line_write_address = line_write_ring[ADDRESS_BITS-1:0];
  assign line_write_data = {raw_sample, phase_one ? replace_sample : highpass_sample};
  assign line_write_mask = {{16{!phase_one}}, 16'hFFFF};

  assign line_read_ring = phase_one ? readout_address : forward_read_address;
  assign line_read_valid = phase_one ? readout_read : forward_issue;
  assign line_read_address = line_read_ring[ADDRESS_BITS-1:0];

  for (genvar macro = 0; macro < 3; macro++) begin : g_line_enable
    assign line_write_enable[macro] = line_write_valid && line_write_ring[ADDRESS_BITS +: 2] == 2'(macro);
    assign line_read_enable[macro] = line_read_valid && line_read_ring[ADDRESS_BITS +: 2] == 2'(macro);
  end

  assign store_ring = phase_one ? smoother_read_address : forward3_store;
  assign store_valid = phase_one ? smoother_issue : forward_write;
  assign store_enable = {store_valid && store_ring[ADDRESS_BITS], store_valid && !store_ring[ADDRESS_BITS]};
  assign store_write = !phase_one;
  assign store_address = store_ring[ADDRESS_BITS-1:0];
  assign store_write_data = {31'd0, state_word};

  // SCHEDULE RULES
  highpass_latency : assert property (@(posedge clk) disable iff (!rst_n) !delay_valid[HP_LATENCY-1] || highpass_valid)
    else $error("rim_buffer_ctrl: highpass output missing");
  fill_in_phase_zero : assert property (@(posedge clk) disable iff (!rst_n) !(fill_valid && phase_one))
    else $error("rim_buffer_ctrl: filtered sample in phase 1, samples not an even number of cycles apart");
  sample_in_chirp : assert property (@(posedge clk) disable iff (!rst_n) !(fill_valid && !fill_active && !delay_first[HP_LATENCY-1]))
    else $error("rim_buffer_ctrl: sample outside a chirp");
  first_in_chirp : assert property (@(posedge clk) disable iff (!rst_n) !(fill_begin && fill_active))
    else $error("rim_buffer_ctrl: chirp start inside a chirp");
  chirp_length : assert property (@(posedge clk) disable iff (!rst_n) !(fill_end && !forward_following))
    else $error("rim_buffer_ctrl: chirp not longer than the forward delay");
  marks_complete : assert property (@(posedge clk) disable iff (!rst_n) !(fill_end && marks_owed != 6'd0))
    else $error("rim_buffer_ctrl: previous chirp still owes marks at the chirp's end");
  owed_range : assert property (@(posedge clk) disable iff (!rst_n) !(fill_end && owed_at_end > LENGTH_BITS'(63)))
    else $error("rim_buffer_ctrl: more than 63 marks owed at the chirp's end");
  mark_owner : assert property (@(posedge clk) disable iff (!rst_n) !(mark_for_filling && !fill_active && !clear))
    else $error("rim_buffer_ctrl: mark with no chirp to own it");
  mark_fifo_full : assert property (@(posedge clk) disable iff (!rst_n) !(push && mark_write + 6'd1 == mark_read))
    else $error("rim_buffer_ctrl: mark FIFO overflow");
  mark_fifo_empty : assert property (@(posedge clk) disable iff (!rst_n) !(forward1_valid && phase_one && !clear && mark_write == mark_read))
    else $error("rim_buffer_ctrl: forward filter ahead of the marks");
  drain_before_next : assert property (@(posedge clk) disable iff (!rst_n) !(forward_begin && forward_draining))
    else $error("rim_buffer_ctrl: next chirp reaches sample D before the drain ended");
  forward_latency : assert property (@(posedge clk) disable iff (!rst_n) !(forward3_valid && phase_one && !clear) || forward_out_valid)
    else $error("rim_buffer_ctrl: forward state missing");
  smoother_latency : assert property (@(posedge clk) disable iff (!rst_n) !(backward3_valid && phase_one && !clear) || smoother_out_valid)
    else $error("rim_buffer_ctrl: smoothed sample missing");
  queue_room : assert property (@(posedge clk) disable iff (!rst_n) !(queue_push && queue_count == (QUEUE_BITS + 1)'(QUEUE_DEPTH)))
    else $error("rim_buffer_ctrl: chirp queue overflow");
  // R7: the forward write never reaches the lowest store word that the
  // smoother still has to read, which is the base of its chirp or of
  // the oldest queued one.
  store_reuse : assert property (@(posedge clk) disable iff (!rst_n) !(forward_write && (smoother_active || queue_count != '0) && forward3_store == smoother_store_base))
    else $error("rim_buffer_ctrl: forward write reuses a store word before the smoother read it");

endmodule
