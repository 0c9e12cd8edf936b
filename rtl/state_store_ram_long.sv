// One 1024-word forward-store macro of RIM-L, written and read on its single port.
module state_store_ram_long (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_address,
  input  logic [63:0] bist_data
);

  // BIST_EN AND MEN GUARD
  // Functional MEN stays low from the cycle before BIST_EN changes until the
  // cycle after it has changed, in both directions, as the macro requires.
  // The BIST_EN stages are clocked only while BIST_EN is high or still
  // travelling, and while rst_n is low, so that they take the reset on a
  // clock edge even where a simulation starts in reset.
  logic macro_bist_enable;
  logic bist_enable_one_back;
  logic bist_enable_two_back;
  logic guard;
  logic bist_clock;
  logic functional_enable;

  assign guard = bist_enable || macro_bist_enable || bist_enable_one_back || bist_enable_two_back;

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (guard || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (bist_clock)
  );

  always_ff @(posedge bist_clock or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_enable <= 1'b0;
      bist_enable_one_back <= 1'b0;
      bist_enable_two_back <= 1'b0;
    end else begin
      macro_bist_enable <= bist_enable;
      bist_enable_one_back <= macro_bist_enable;
      bist_enable_two_back <= bist_enable_one_back;
    end
  end

  assign functional_enable = enable && !guard;

  // MACRO
  logic [63:0] macro_data;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (functional_enable),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ REGISTER
  // Loads in the cycle after a functional or BIST read, straight from the pins.
  logic read_pending;
  logic read_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (functional_enable && !write) || bist_read;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_mode),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

  // MEN RULE
  // BIST_EN changes after this cycle, in it, or changed in the one before.
  logic change_near;

  assign change_near = bist_enable != macro_bist_enable
                    || macro_bist_enable != bist_enable_one_back
                    || bist_enable_one_back != bist_enable_two_back;

  quiet_near_bist_change : assert property (@(posedge clk) disable iff (!rst_n) !(change_near && functional_enable))
    else $error("%m: functional MEN high next to a BIST_EN change");

endmodule
