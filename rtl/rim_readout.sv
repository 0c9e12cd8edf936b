// Readout of cleaned chirps from the line-buffer ring, one sample per period.
module rim_readout
  import rim_pkg::*;
#(
  parameter int MAX_CHIRP = rim_pkg::CHIRP_DEPTH,
  localparam int ADDRESS_BITS = $clog2(MAX_CHIRP),       // word of one macro
  localparam int LENGTH_BITS = $clog2(MAX_CHIRP + 1),    // chirp length
  localparam int LB_WORDS = 3 * MAX_CHIRP,               // line-buffer ring, three macros
  localparam int RING_BITS = $clog2(LB_WORDS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   phase_one,
  input  logic                   clear,
  input  logic                   chirp_ready,
  input  logic [LENGTH_BITS-1:0] ready_length,
  input  logic                   ready_output_select,
  output logic                   read,
  output logic [RING_BITS-1:0]   read_address,
  input  logic [95:0]            line_read_data,
  input  logic                   rdo_ready,
  output logic                   rdo_valid,
  output logic                   rdo_last,
  output logic [15:0]            rdo_data
);

  // CHIRP LIST
  // Chirps wait here from the end of their smoothing to the start of their
  // readout. Every such chirp is still held in the line-buffer ring, so the
  // list needs one entry per shortest chirp that the ring can hold.
  // The slots past the depth read as zero and are never addressed.
  localparam int LIST_DEPTH = LB_WORDS / MIN_CHIRP;
  localparam int LIST_BITS = $clog2(LIST_DEPTH);
  localparam int LIST_SLOTS = 2 ** LIST_BITS;

  logic [LENGTH_BITS:0] list_entry [LIST_SLOTS];  // length, select
  logic [LIST_BITS-1:0] list_write;
  logic [LIST_BITS-1:0] list_read;
  logic [LIST_BITS:0]   list_count;
  logic                 load;
  logic                 pointer_clock;

  for (genvar slot = LIST_DEPTH; slot < LIST_SLOTS; slot++) begin : g_unused
    assign list_entry[slot] = '0;
  end

  for (genvar slot = 0; slot < LIST_DEPTH; slot++) begin : g_list
    logic slot_clock;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (chirp_ready && list_write == LIST_BITS'(slot)),
      .test_enable (test_mode),
      .gated_clk   (slot_clock)
    );

    logic [LENGTH_BITS:0] entry;

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {ready_length, ready_output_select};
      end
    end

    assign list_entry[slot] = entry;
  end

  // The gates here also open while rst_n is low, so that their registers
  // take the reset on a clock edge even where a simulation starts in reset.
  // The registered rdo_ready shares the pointer gate, whose pointers hold
  // on the edges that it adds.
  logic ready_registered;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (clear || chirp_ready || load || rdo_ready != ready_registered || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (pointer_clock)
  );

  always_ff @(posedge pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      list_write <= '0;
      list_read <= '0;
      list_count <= '0;
    end else if (clear) begin
      list_write <= '0;
      list_read <= '0;
      list_count <= '0;
    end else begin
      if (chirp_ready) begin
        list_write <= list_write == LIST_BITS'(LIST_DEPTH - 1) ? '0 : list_write + 1'b1;
      end
      if (load) begin
        list_read <= list_read == LIST_BITS'(LIST_DEPTH - 1) ? '0 : list_read + 1'b1;
      end
      list_count <= list_count + (LIST_BITS + 1)'(chirp_ready) - (LIST_BITS + 1)'(load);
    end
  end

  // READ SCHEDULE
  // A chirp is taken in phase 0 and read in the phase-1 cycles in which the
  // registered rdo_ready is high.
  logic                   active;
  logic [LENGTH_BITS-1:0] left;        // reads after the current one
  logic                   context_clock;
  logic                   output_select;

  assign load = !phase_one && !active && list_count != '0 && !clear;
  assign read = phase_one && active && ready_registered && !clear;

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock or negedge rst_n) begin
    if (!rst_n) begin
      output_select <= 1'b0;
    end else begin
      output_select <= list_entry[list_read][0];
    end
  end

  always_ff @(posedge pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      ready_registered <= 1'b0;
    end else begin
      ready_registered <= rdo_ready;
    end
  end

  // Past clear and load, an open schedule gate means a read.
  logic schedule_clock;
  logic address_clock;

  clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (clear || load || read || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (schedule_clock)
  );

  always_ff @(posedge schedule_clock or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      left <= '0;
    end else if (clear) begin
      active <= 1'b0;
      left <= '0;
    end else if (load) begin
      active <= 1'b1;
      left <= list_entry[list_read][LENGTH_BITS:1] - LENGTH_BITS'(1);
    end else begin
      active <= left != LENGTH_BITS'(0);
      left <= left - LENGTH_BITS'(1);
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (clear || read || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
    end else if (clear) begin
      read_address <= '0;
    end else begin
      read_address <= read_address == RING_BITS'(LB_WORDS - 1) ? RING_BITS'(0) : read_address + RING_BITS'(1);
    end
  end

  // DELIVERY
  // A read issued in cycle x is delivered in x + 3. After rdo_ready falls at
  // the port in cycle r, reads can still issue in r - 2 and r, so at most
  // two samples are delivered from cycle r on.
  logic        tag_clock;
  logic        tag_valid;
  logic        tag_last;
  logic        tag_select;
  logic [1:0]  tag_macro;
  logic        deliver;
  logic [31:0] word;
  logic        output_clock;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_mode),
    .gated_clk   (tag_clock)
  );

  always_ff @(posedge tag_clock or negedge rst_n) begin
    if (!rst_n) begin
      tag_last <= 1'b0;
      tag_select <= 1'b0;
      tag_macro <= '0;
    end else begin
      tag_last <= left == LENGTH_BITS'(0);
      tag_select <= output_select;
      tag_macro <= read_address[ADDRESS_BITS +: 2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else if (clear) begin
      tag_valid <= 1'b0;
    end else if (phase_one) begin
      tag_valid <= read;
    end
  end

  assign deliver = tag_valid && phase_one && !clear;

  always_comb begin
    case (tag_macro)
      2'd0:    word = line_read_data[31:0];
      2'd1:    word = line_read_data[63:32];
      default: word = line_read_data[95:64];
    endcase
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (deliver),
    .test_enable (test_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdo_valid <= 1'b0;
    end else begin
      rdo_valid <= deliver;
    end
  end

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      rdo_last <= 1'b0;
      rdo_data <= '0;
    end else begin
      rdo_last <= tag_last;
      rdo_data <= tag_select ? word[31:16] : word[15:0];
    end
  end

  // LIST RULE
  list_room : assert property (@(posedge clk) disable iff (!rst_n) !(chirp_ready && list_count == (LIST_BITS + 1)'(LIST_DEPTH)))
    else $error("rim_readout: chirp list overflow");

endmodule
