// Capture FIFO of ADC words, written on clk_adc and read on clk_core.
module rim_capture (
  input  logic        clk_adc,
  input  logic        adc_reset_n,
  input  logic        core_alive_adc,
  input  logic [63:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_first,
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        adc_alive_core,
  input  logic        read,
  output logic [65:0] word,          // gap, first, four lanes
  output logic        empty,
  output logic [7:0]  drop_count,
  output logic        drop_event,
  input  logic        test_mode
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] pointer_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] pointer_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  function automatic logic [7:0] count_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // ADC PORT REGISTERS
  logic        port_valid;
  logic        port_first;
  logic [63:0] port_data;
  logic        port_clock;

  clock_gate u_port_gate (
    .clk         (clk_adc),
    .enable      (adc_valid),
    .test_enable (test_mode),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge clk_adc or negedge adc_reset_n) begin
    if (!adc_reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= adc_valid;
    end
  end

  always_ff @(posedge port_clock or negedge adc_reset_n) begin
    if (!adc_reset_n) begin
      port_first <= 1'b0;
      port_data <= '0;
    end else begin
      port_first <= adc_first;
      port_data <= adc_data;
    end
  end

  // WRITE POINTER
  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] write_next;
  logic [4:0] read_gray_adc;
  logic [4:0] read_binary_adc;
  logic       full;
  logic       accept;
  logic       drop;

  assign read_binary_adc = pointer_binary(read_gray_adc);
  assign full = (write_binary[4] != read_binary_adc[4]) && (write_binary[3:0] == read_binary_adc[3:0]);
  assign accept = port_valid && core_alive_adc && !full;
  assign drop = port_valid && !accept;
  assign write_next = write_binary + 5'd1;

  // The core clears its read pointer while it sees this side in reset, so
  // this side restarts from zero for as long as it sees the core in reset.
  always_ff @(posedge clk_adc or negedge adc_reset_n) begin
    if (!adc_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (!core_alive_adc) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (accept) begin
      write_binary <= write_next;
      write_gray <= pointer_gray(write_next);
    end
  end

  // GAP FLAG
  logic gap;

  always_ff @(posedge clk_adc or negedge adc_reset_n) begin
    if (!adc_reset_n) begin
      gap <= 1'b0;
    end else if (drop) begin
      gap <= 1'b1;
    end else if (accept) begin
      gap <= 1'b0;
    end
  end

  // STORAGE
  logic [DEPTH-1:0] entry_load;
  logic [65:0]      storage [DEPTH];

  always_comb begin
    entry_load = '0;
    if (accept) begin
      entry_load[write_binary[3:0]] = 1'b1;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clock;
    logic [65:0] entry_word;

    clock_gate u_gate (
      .clk         (clk_adc),
      .enable      (entry_load[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge adc_reset_n) begin
      if (!adc_reset_n) begin
        entry_word <= '0;
      end else begin
        entry_word <= {gap, port_first, port_data};
      end
    end

    assign storage[entry] = entry_word;
  end

  // DROP COUNT
  logic [7:0] drop_binary;
  logic [7:0] drop_gray;
  logic [7:0] drop_next;
  logic       alive_before;
  logic       blocked_drop;

  assign drop_next = drop_binary + 8'd1;

  always_ff @(posedge clk_adc or negedge adc_reset_n) begin
    if (!adc_reset_n) begin
      drop_binary <= '0;
      drop_gray <= '0;
    end else if (drop && !(&drop_binary)) begin
      drop_binary <= drop_next;
      drop_gray <= drop_next ^ (drop_next >> 1);
    end
  end

  // Words dropped while the core is in reset must still reach CAPTURE_DROP,
  // although the core forgets the count that it saw before its reset.
  always_ff @(posedge clk_adc or negedge adc_reset_n) begin
    if (!adc_reset_n) begin
      alive_before <= 1'b0;
      blocked_drop <= 1'b0;
    end else begin
      alive_before <= core_alive_adc;
      if (!core_alive_adc && alive_before) begin
        blocked_drop <= drop;
      end else if (drop) begin
        blocked_drop <= 1'b1;
      end
    end
  end

  // READ POINTER
  logic [4:0] read_binary;
  logic [4:0] read_gray;
  logic [4:0] read_next;
  logic [4:0] write_gray_core;

  assign read_next = read_binary + 5'd1;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_sync
    sync_bit #(
      .STAGES      (3),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk_core),
      .rst_n (core_reset_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_core[bit_index])
    );
  end

  // The read pointer and the core's drop registers sit behind gates that also
  // open while the reset is low, because a reset that a simulator starts low
  // has no falling edge for the gated flops to see.
  logic read_clock;

  clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (read || !adc_alive_core || !core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (!adc_alive_core) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_next;
      read_gray <= pointer_gray(read_next);
    end
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_sync
    sync_bit #(
      .STAGES      (3),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk_adc),
      .rst_n (adc_reset_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_adc[bit_index])
    );
  end

  assign empty = !adc_alive_core || (read_gray == write_gray_core);
  assign word = storage[read_binary[3:0]];

  // DROP COUNT IN THE CORE
  logic [7:0] drop_gray_core;
  logic [7:0] drop_seen;
  logic       blocked_drop_core;
  logic       blocked_drop_seen;
  logic [1:0] prime_count;
  logic       drop_primed;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_drop_sync
    sync_bit #(
      .STAGES      (3),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk_core),
      .rst_n (core_reset_n),
      .d     (drop_gray[bit_index]),
      .q     (drop_gray_core[bit_index])
    );
  end

  sync_bit #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_blocked_drop_sync (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (blocked_drop),
    .q     (blocked_drop_core)
  );

  // After either reset the count is taken as it stands, without an event,
  // until the three-stage synchronizers carry the ADC side's value again.
  // Words lost meanwhile are told by the blocked-drop flag alone.
  assign drop_primed = prime_count == 2'd2;

  logic seen_clock;

  clock_gate u_seen_gate (
    .clk         (clk_core),
    .enable      (!adc_alive_core || !drop_primed || drop_gray_core != drop_seen
                  || blocked_drop_core != blocked_drop_seen || !core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (seen_clock)
  );

  always_ff @(posedge seen_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      drop_seen <= '0;
      blocked_drop_seen <= 1'b0;
      prime_count <= '0;
    end else if (!adc_alive_core) begin
      drop_seen <= '0;
      blocked_drop_seen <= 1'b0;
      prime_count <= '0;
    end else begin
      drop_seen <= drop_gray_core;
      blocked_drop_seen <= blocked_drop_core;
      if (!drop_primed) begin
        prime_count <= prime_count + 2'd1;
      end
    end
  end

  assign drop_event = adc_alive_core && ((drop_primed && drop_gray_core != drop_seen) || (blocked_drop_core && !blocked_drop_seen));
  assign drop_count = count_binary(drop_seen);

  // POINTER CHECKS
  assert property (@(posedge clk_adc) disable iff (!adc_reset_n) $past(core_alive_adc) |-> $countones(write_gray ^ $past(write_gray)) <= 1)
    else $error("capture write pointer moved by more than one Gray step");

  assert property (@(posedge clk_core) disable iff (!core_reset_n) $past(adc_alive_core) |-> $countones(read_gray ^ $past(read_gray)) <= 1)
    else $error("capture read pointer moved by more than one Gray step");

  assert property (@(posedge clk_core) disable iff (!core_reset_n) read |-> !empty)
    else $error("capture FIFO read while empty");

endmodule
