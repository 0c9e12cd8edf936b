module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [9:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [9:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // KIT CORE
  logic [31:0] core_a_data;
  logic [31:0] core_b_data;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (10)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_MEN       (A_MEN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_DOUT      (core_a_data),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK),
    .B_CLK       (B_CLK),
    .B_DLY       (B_DLY),
    .B_MEN       (B_MEN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (B_DIN),
    .B_BM        (B_BM),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_DOUT      (core_b_data),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_CLK  (B_BIST_CLK)
  );

  // MACRO NUMBER
  int number = -1;

  initial begin
    number = sram_fault_pkg::macro_number($sformatf("%m"), "g_line_buffer_long", 0, 3);
    sram_fault_pkg::enrol(number, $sformatf("%m"));
  end

  // STUCK BIT
  // The port's muxed clock, enable and address decide, as in the core, when
  // its output register loads and from which word.
  logic       a_bist;
  logic       a_clock;
  logic       a_read;
  logic [9:0] a_address;
  logic       b_bist;
  logic       b_clock;
  logic       b_read;
  logic [9:0] b_address;
  logic [31:0] a_mask = '0;
  logic [31:0] b_mask = '0;
  logic        a_value = 1'b0;
  logic        b_value = 1'b0;

  assign a_bist = A_BIST_EN == 1'b1;
  assign a_clock = a_bist ? A_BIST_CLK : A_CLK;
  assign a_read = a_bist ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN;
  assign a_address = a_bist ? A_BIST_ADDR : A_ADDR;
  assign b_bist = B_BIST_EN == 1'b1;
  assign b_clock = b_bist ? B_BIST_CLK : B_CLK;
  assign b_read = b_bist ? B_BIST_MEN && B_BIST_REN : B_MEN && B_REN;
  assign b_address = b_bist ? B_BIST_ADDR : B_ADDR;

  always @(posedge a_clock) begin
    if (a_read) begin
      a_mask <= 32'(sram_fault_pkg::stuck_mask(number, a_address));
      a_value <= sram_fault_pkg::stuck_value;
    end
  end

  always @(posedge b_clock) begin
    if (b_read) begin
      b_mask <= 32'(sram_fault_pkg::stuck_mask(number, b_address));
      b_value <= sram_fault_pkg::stuck_value;
    end
  end

  assign A_DOUT = (core_a_data & ~a_mask) | (a_mask & {32{a_value}});
  assign B_DOUT = (core_b_data & ~b_mask) | (b_mask & {32{b_value}});

endmodule
