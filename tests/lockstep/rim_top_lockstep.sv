`timescale 1ns/1ps

module rim_top (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic [63:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_first,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_ack,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  localparam realtime MIN_RESET_NS = 200.0;

  // EXTRA RESETS
  // +lockstep_resets=N gives each reset input N extra pulses, which are ANDed
  // with the bench's own reset into both copies. Pulses start after
  // +lockstep_reset_start_ns, are spaced by up to +lockstep_reset_gap_ns and
  // last from just above the minimum reset length up to five times it.
  int unsigned extra_resets = 0;
  int unsigned seed = 1;
  realtime reset_start = 2000.0;
  realtime reset_gap = 20000.0;
  int unsigned random_state;
  bit configured = 1'b0;

  logic core_extra_n = 1'b1;
  logic adc_extra_n = 1'b1;
  logic reg_extra_n = 1'b1;
  logic core_reset_n;
  logic adc_reset_n;
  logic reg_reset_n;

  assign core_reset_n = rst_core_n && core_extra_n;
  assign adc_reset_n = rst_adc_n && adc_extra_n;
  assign reg_reset_n = rst_reg_n && reg_extra_n;

  function automatic realtime random_time(realtime low, realtime high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return low + (high - low) * real'(random_state % 100000) / 100000.0;
  endfunction

  int unsigned pulses_done = 0;
  realtime first_extra_reset = 0.0;

  task automatic pulse(int unsigned which);
    realtime length;
    length = random_time(MIN_RESET_NS + 10.0, 5.0 * MIN_RESET_NS);
    if (pulses_done == 0) first_extra_reset = $realtime;
    pulses_done++;
    case (which)
      0: core_extra_n = 1'b0;
      1: adc_extra_n = 1'b0;
      default: reg_extra_n = 1'b0;
    endcase
    #(length);
    case (which)
      0: core_extra_n = 1'b1;
      1: adc_extra_n = 1'b1;
      default: reg_extra_n = 1'b1;
    endcase
  endtask

  initial begin
    void'($value$plusargs("lockstep_resets=%d", extra_resets));
    void'($value$plusargs("lockstep_seed=%d", seed));
    void'($value$plusargs("lockstep_reset_start_ns=%f", reset_start));
    void'($value$plusargs("lockstep_reset_gap_ns=%f", reset_gap));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (random_state == 0) random_state = 1;
    configured = 1'b1;
  end

  for (genvar which = 0; which < 3; which++) begin : g_pulses
    initial begin
      wait (configured);
      #(reset_start);
      for (int k = 0; k < int'(extra_resets); k++) begin
        #(random_time(0.0, reset_gap));
        pulse(which);
      end
    end
  end

  // RELEASE 4.0
  release4_rim_top u_release_4 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .clk_adc    (clk_adc),
    .rst_adc_n  (adc_reset_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (reg_reset_n),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .adc_first  (adc_first),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_ready  (out_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RELEASE 3.0
  logic [63:0] old_out_data;
  logic        old_out_valid;
  logic        old_out_last;
  logic [15:0] old_reg_rdata;
  logic        old_reg_ack;
  logic [20:0] old_scan_out;

  release3_rim_top u_release_3 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .clk_adc    (clk_adc),
    .rst_adc_n  (adc_reset_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (reg_reset_n),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .adc_first  (adc_first),
    .out_data   (old_out_data),
    .out_valid  (old_out_valid),
    .out_last   (old_out_last),
    .out_ready  (out_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (old_reg_rdata),
    .reg_ack    (old_reg_ack),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (old_scan_out)
  );

  // ARMING
  // Both copies start from unlike random states, so outputs are compared
  // only once every reset input has been low for the minimum reset length
  // at the same time. From then on they must agree, through any later reset.
  realtime core_fall = 0.0;
  realtime adc_fall = 0.0;
  realtime reg_fall = 0.0;
  bit armed = 1'b0;
  realtime armed_at = 0.0;

  always @(negedge core_reset_n) core_fall = $realtime;
  always @(negedge adc_reset_n) adc_fall = $realtime;
  always @(negedge reg_reset_n) reg_fall = $realtime;

  function automatic void arm();
    if (!core_reset_n && !adc_reset_n && !reg_reset_n && $realtime - core_fall >= MIN_RESET_NS
        && $realtime - adc_fall >= MIN_RESET_NS && $realtime - reg_fall >= MIN_RESET_NS) begin
      armed = 1'b1;
      armed_at = $realtime;
    end
  endfunction

  // START STATES
  // Both copies start from their own random states where the simulator is
  // asked for them. Whether that shows at the ports before the first reset
  // is reported, as a sign that the comparison starts from unlike copies.
  bit start_differs = 1'b0;

  initial begin
    #0.5;
    start_differs = {out_data, out_valid, out_last, reg_rdata, reg_ack}
                    !== {old_out_data, old_out_valid, old_out_last, old_reg_rdata, old_reg_ack};
  end

  // COMPARISON
  longint unsigned core_edges = 0;
  longint unsigned adc_edges = 0;
  longint unsigned reg_edges = 0;
  longint unsigned edges_after_extra = 0;
  bit differed = 1'b0;

  function automatic void compare(string clock_name);
    if (!armed) arm();
    if (!armed || differed) return;
    if (out_data !== old_out_data) mismatch("out_data", clock_name, out_data, old_out_data);
    if (out_valid !== old_out_valid) mismatch("out_valid", clock_name, 64'(out_valid), 64'(old_out_valid));
    if (out_last !== old_out_last) mismatch("out_last", clock_name, 64'(out_last), 64'(old_out_last));
    if (reg_rdata !== old_reg_rdata) mismatch("reg_rdata", clock_name, 64'(reg_rdata), 64'(old_reg_rdata));
    if (reg_ack !== old_reg_ack) mismatch("reg_ack", clock_name, 64'(reg_ack), 64'(old_reg_ack));
    if (scan_out !== old_scan_out) mismatch("scan_out", clock_name, 64'(scan_out), 64'(old_scan_out));
    if (pulses_done > 0) edges_after_extra++;
  endfunction

  function automatic void mismatch(string port, string clock_name, logic [63:0] new_value, logic [63:0] old_value);
    if (differed) return;
    differed = 1'b1;
    $display("LOCKSTEP FAIL at %0.3f ns on a %s edge: %s is %0h in release 4.0 and %0h in release 3.0",
             $realtime, clock_name, port, new_value, old_value);
    $error("lockstep difference at %s", port);
  endfunction

  always @(clk_core) begin
    compare("clk_core");
    if (armed) core_edges++;
  end

  always @(clk_adc) begin
    compare("clk_adc");
    if (armed) adc_edges++;
  end

  always @(clk_reg) begin
    compare("clk_reg");
    if (armed) reg_edges++;
  end

  // VERDICT
  final begin
    string start = start_differs ? "unlike" : "alike";
    if (differed) begin
      $display("LOCKSTEP FAIL");
    end else if (!armed) begin
      $display("LOCKSTEP FAIL: the resets never acted, so nothing was compared");
    end else begin
      $display("LOCKSTEP PASS from %0.3f ns: %0d clk_core, %0d clk_adc and %0d clk_reg edges compared, %0d extra resets, %0d edges after the first at %0.3f ns, start states %s at the ports",
               armed_at, core_edges, adc_edges, reg_edges, pulses_done, edges_after_extra, first_extra_reset,
               start);
    end
  end

endmodule
