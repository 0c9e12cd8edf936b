// Output packer: four lane FIFOs joined into 64-bit words behind a skid buffer.
module rim_packer (
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic        flush,           // BIST pass running
  input  logic [3:0]  rdo_valid,
  input  logic [3:0]  rdo_last,
  input  logic [63:0] rdo_data,
  output logic        rdo_ready,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready,
  output logic        word_taken
);

  localparam int LANES = 4;
  localparam int DEPTH = 8;
  localparam int READY_LIMIT = 3;     // words held when rdo_ready may stay high

  logic [LANES-1:0]    lane_write;
  logic [LANES-1:0]    lane_ready;
  logic [LANES-1:0]    lane_filled;
  logic [LANES-1:0]    lane_last;
  logic [16*LANES-1:0] lane_data;
  logic                take;
  logic                skid_valid;

  assign take = (&lane_filled) && !skid_valid && !flush;
  assign word_taken = take;

  // POINTER CLOCKS
  // The lanes share one gate for their write pointers and one for their read
  // pointers. Both also open while the reset is low, because a reset that a
  // simulator starts low has no falling edge for the gated flops to see. Each
  // pointer adds its own write or take rather than one, so that a lane that
  // does not write holds, and the edge on which the reset ends moves nothing.
  logic write_clock;
  logic read_clock;

  clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      ((|lane_write) || flush || !core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (write_clock)
  );

  clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (take || flush || !core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (read_clock)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // INPUT REGISTERS
    logic        input_valid;
    logic        input_last;
    logic [15:0] input_data;
    logic        input_clock;

    clock_gate u_input_gate (
      .clk         (clk_core),
      .enable      (rdo_valid[lane]),
      .test_enable (test_mode),
      .gated_clk   (input_clock)
    );

    always_ff @(posedge clk_core or negedge core_reset_n) begin
      if (!core_reset_n) begin
        input_valid <= 1'b0;
      end else begin
        input_valid <= rdo_valid[lane];
      end
    end

    always_ff @(posedge input_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        input_last <= 1'b0;
        input_data <= '0;
      end else begin
        input_last <= rdo_last[lane];
        input_data <= rdo_data[16*lane +: 16];
      end
    end

    // LANE FIFO
    logic [3:0]       write_pointer;
    logic [3:0]       read_pointer;
    logic [3:0]       used;
    logic             write;
    logic [DEPTH-1:0] entry_load;
    logic [16:0]      storage [DEPTH];

    assign write = input_valid && !flush;
    assign used = write_pointer - read_pointer;
    assign lane_write[lane] = write;

    always_ff @(posedge write_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= flush ? 4'd0 : write_pointer + 4'(write);
      end
    end

    always_ff @(posedge read_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        read_pointer <= '0;
      end else begin
        read_pointer <= flush ? 4'd0 : read_pointer + 4'(take);
      end
    end

    always_comb begin
      entry_load = '0;
      if (write) begin
        entry_load[write_pointer[2:0]] = 1'b1;
      end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic        entry_clock;
      logic [16:0] entry_word;

      clock_gate u_gate (
        .clk         (clk_core),
        .enable      (entry_load[entry]),
        .test_enable (test_mode),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
          entry_word <= '0;
        end else begin
          entry_word <= {input_last, input_data};
        end
      end

      assign storage[entry] = entry_word;
    end

    // The word in the input register counts as held: with one sample per two
    // cycles and four more after rdo_ready falls, eight entries then suffice.
    assign lane_ready[lane] = 4'(used) + 4'(input_valid) <= 4'(READY_LIMIT);
    assign lane_filled[lane] = used != 4'd0;
    assign lane_last[lane] = storage[read_pointer[2:0]][16];
    assign lane_data[16*lane +: 16] = storage[read_pointer[2:0]][15:0];

    assert property (@(posedge clk_core) disable iff (!core_reset_n) write |-> used < 4'(DEPTH))
      else $error("lane FIFO written while full");

  end

  // READY
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rdo_ready <= 1'b1;
    end else begin
      rdo_ready <= &lane_ready;
    end
  end

  // SKID BUFFER
  // The stream carries at most one word every two cycles, so the offered word
  // drops for one cycle after each transfer and the next one waits in the skid.
  logic        transfer;
  logic        main_load;
  logic        skid_load;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        main_clock;
  logic        skid_clock;

  assign transfer = out_valid && out_ready;
  assign main_load = !flush && !out_valid && (skid_valid || take);
  assign skid_load = out_valid && take;

  clock_gate u_main_gate (
    .clk         (clk_core),
    .enable      (main_load),
    .test_enable (test_mode),
    .gated_clk   (main_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk_core),
    .enable      (skid_load),
    .test_enable (test_mode),
    .gated_clk   (skid_clock)
  );

  // BIST start keeps only the word on offer, so the skid entry is dropped.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (flush) begin
      out_valid <= out_valid && !transfer;
      skid_valid <= 1'b0;
    end else if (!out_valid) begin
      out_valid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= !transfer;
      if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge main_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      out_last <= 1'b0;
      out_data <= '0;
    end else if (skid_valid) begin
      out_last <= skid_last;
      out_data <= skid_data;
    end else begin
      out_last <= lane_last[0];
      out_data <= lane_data;
    end
  end

  always_ff @(posedge skid_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      skid_last <= 1'b0;
      skid_data <= '0;
    end else begin
      skid_last <= lane_last[0];
      skid_data <= lane_data;
    end
  end

  // LANE CHECKS
  assert property (@(posedge clk_core) disable iff (!core_reset_n) take |-> (lane_last == '0 || lane_last == '1))
    else $error("lanes disagree on rdo_last");

  assert property (@(posedge clk_core) disable iff (!core_reset_n) out_valid && !out_ready |=> out_valid && $stable(out_data) && $stable(out_last))
    else $error("offered word changed before it was taken");

  assert property (@(posedge clk_core) disable iff (!core_reset_n) transfer |=> !transfer)
    else $error("words transferred in consecutive cycles");

endmodule
