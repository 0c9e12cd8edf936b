module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // KIT CORE
  logic [63:0] core_data;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (10)
  ) u_core (
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_DOUT      (core_data),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK)
  );

  // MACRO NUMBER
  int number = -1;

  initial begin
    number = sram_fault_pkg::macro_number($sformatf("%m"), "g_forward_store_long", 3, 2);
    sram_fault_pkg::enrol(number, $sformatf("%m"));
  end

  // STUCK BIT
  // The muxed clock, enable and address decide, as in the core, when the
  // output register loads and from which word.
  logic        bist;
  logic        clock;
  logic        read;
  logic [9:0]  address;
  logic [63:0] mask = '0;
  logic        value = 1'b0;

  assign bist = A_BIST_EN == 1'b1;
  assign clock = bist ? A_BIST_CLK : A_CLK;
  assign read = bist ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN;
  assign address = bist ? A_BIST_ADDR : A_ADDR;

  always @(posedge clock) begin
    if (read) begin
      mask <= sram_fault_pkg::stuck_mask(number, address);
      value <= sram_fault_pkg::stuck_value;
    end
  end

  assign A_DOUT = (core_data & ~mask) | (mask & {64{value}});

endmodule
