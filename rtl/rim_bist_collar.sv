// BIST port registers of a channel, macro BIST drive and per-macro fail flags.
module rim_bist_collar #(
  parameter int MAX_CHIRP = rim_pkg::CHIRP_DEPTH,
  localparam int ADDRESS_BITS = $clog2(MAX_CHIRP)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    bist_en,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [ADDRESS_BITS-1:0] bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_clear,
  output logic [4:0]              bist_fail,
  output logic                    bist_enable,
  output logic                    memory_enable,
  output logic                    write_enable,
  output logic                    read_enable,
  output logic [ADDRESS_BITS-1:0] address,
  output logic                    pattern,
  input  logic [95:0]             line_read_data,  // port A read registers of LB0 to LB2
  input  logic [127:0]            store_read_data  // read registers of FS0 and FS1
);

  // COLLAR CLOCK
  // Every register here is clocked only while a port differs from its
  // register, a background bit or read is in flight, or rst_n is low. The
  // collar therefore runs through BIST and stops in functional operation.
  logic       clear_request;
  logic [1:0] compare_delay;
  logic [1:0] pattern_delay;
  logic       port_change;
  logic       collar_clock;

  assign port_change = {bist_en, bist_write, bist_read, bist_addr, bist_data, bist_clear}
                    != {bist_enable, write_enable, read_enable, address, pattern, clear_request};

  clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (port_change || read_enable || pattern || clear_request
                  || compare_delay != '0 || pattern_delay != '0 || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (collar_clock)
  );

  // PORT REGISTERS
  always_ff @(posedge collar_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      address <= '0;
      pattern <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      bist_enable <= bist_en;
      write_enable <= bist_write;
      read_enable <= bist_read;
      address <= bist_addr;
      pattern <= bist_data;
      clear_request <= bist_clear;
    end
  end

  assign memory_enable = write_enable || read_enable;

  // COMPARE
  // A read reaches the macro one cycle after the port and its data the read
  // registers two cycles later, so the background follows it that far.
  logic       compare;
  logic       expected;
  logic [4:0] mismatch;

  always_ff @(posedge collar_clock or negedge rst_n) begin
    if (!rst_n) begin
      compare_delay <= '0;
      pattern_delay <= '0;
    end else begin
      compare_delay <= {compare_delay[0], read_enable};
      pattern_delay <= {pattern_delay[0], pattern};
    end
  end

  assign compare = compare_delay[1];
  assign expected = pattern_delay[1];

  for (genvar line = 0; line < 3; line++) begin : g_line
    assign mismatch[line] = |(line_read_data[32*line +: 32] ^ {32{expected}});
  end

  for (genvar store = 0; store < 2; store++) begin : g_store
    assign mismatch[3+store] = |(store_read_data[64*store +: 64] ^ {64{expected}});
  end

  // FAIL FLAGS
  always_ff @(posedge collar_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (clear_request) begin
      bist_fail <= '0;
    end else if (compare) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

  // OPERATION RULE
  operation_in_bist : assert property (@(posedge clk) disable iff (!rst_n) !memory_enable || bist_enable)
    else $error("rim_bist_collar: March operation while bist_en is low");

endmodule
