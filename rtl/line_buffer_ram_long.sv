// One 1024-word line-buffer macro of RIM-L, written on port A and read on port B.
module line_buffer_ram_long (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_enable,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_address,
  input  logic [31:0] bist_data,
  output logic [31:0] bist_read_data
);

  // BIST_EN AND MEN GUARD
  // Functional MEN stays low from the cycle before BIST_EN changes until the
  // cycle after it has changed, in both directions, as the macro requires.
  // The BIST registers are clocked only while BIST_EN is high or still
  // travelling, and while rst_n is low, so that they take the reset on a
  // clock edge even where a simulation starts in reset.
  logic macro_bist_enable;
  logic bist_enable_one_back;
  logic bist_enable_two_back;
  logic bist_read_pending;
  logic guard;
  logic bist_clock;
  logic port_a_enable;
  logic port_b_enable;

  assign guard = bist_enable || macro_bist_enable || bist_enable_one_back || bist_enable_two_back;

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (guard || bist_read || bist_read_pending || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (bist_clock)
  );

  always_ff @(posedge bist_clock or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_enable <= 1'b0;
      bist_enable_one_back <= 1'b0;
      bist_enable_two_back <= 1'b0;
      bist_read_pending <= 1'b0;
    end else begin
      macro_bist_enable <= bist_enable;
      bist_enable_one_back <= macro_bist_enable;
      bist_enable_two_back <= bist_enable_one_back;
      bist_read_pending <= bist_read;
    end
  end
  assign port_a_enable = write_enable && !guard;
  assign port_b_enable = read_enable && !guard;

  // MACRO
  logic [31:0] port_a_data;
  logic [31:0] port_b_data;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (port_a_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (port_b_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (macro_bist_enable),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // READ REGISTERS
  // Each output register loads in the cycle after its port was read, taking
  // the macro pins directly.
  logic read_pending;
  logic read_clock;
  logic bist_read_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= port_b_enable;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_mode),
    .gated_clk   (read_clock)
  );

  clock_gate u_bist_read_gate (
    .clk         (clk),
    .enable      (bist_read_pending),
    .test_enable (test_mode),
    .gated_clk   (bist_read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= port_b_data;
    end
  end

  always_ff @(posedge bist_read_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_data <= '0;
    end else begin
      bist_read_data <= port_a_data;
    end
  end

  // MEN RULE
  // BIST_EN changes after this cycle, in it, or changed in the one before.
  logic functional_enable;
  logic change_near;

  assign functional_enable = port_a_enable || port_b_enable;
  assign change_near = bist_enable != macro_bist_enable
                    || macro_bist_enable != bist_enable_one_back
                    || bist_enable_one_back != bist_enable_two_back;

  quiet_near_bist_change : assert property (@(posedge clk) disable iff (!rst_n) !(change_near && functional_enable))
    else $error("%m: functional MEN high next to a BIST_EN change");

endmodule
