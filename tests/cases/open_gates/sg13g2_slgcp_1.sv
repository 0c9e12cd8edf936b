module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  // The register port's access gate loses the first clock of every opening,
  // as if its enable lacked the term that starts an access.
  localparam string DROPPED_GATE = ".u_reg_port.u_access_gate.u_icg";

  logic enable;
  logic allow;
  logic previous = 1'b0;
  bit dropping = 1'b0;
  string path;

  initial begin
    path = $sformatf("%m");
    dropping = path.len() > DROPPED_GATE.len()
               && path.substr(path.len() - DROPPED_GATE.len(), path.len() - 1) == DROPPED_GATE;
  end

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
      allow = !dropping || previous;
    end
  end

  always @(posedge CLK) previous <= enable;

  assign GCLK = CLK & enable & allow;

endmodule
