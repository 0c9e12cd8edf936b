module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  // Gates held open, by parent and instance name. Each bank behind them
  // keeps its value through its own logic whenever its enable is low. The
  // other gates load their banks on every clock they pass, so they keep the
  // kit's behaviour.
  localparam int OPEN_GATES = 24;
  localparam string OPEN_GATE_NAMES [OPEN_GATES] = '{
    "u_bist.u_engine_gate",
    "u_capture.u_seen_gate",
    "u_global_regs.u_control_gate",
    "u_global_regs.u_length_gate",
    "u_packer.u_write_gate",
    "u_packer.u_read_gate",
    "u_reg_port.u_access_gate",
    "u_sequencer.u_chirp_gate",
    "u_ch0.u_sample_gate",
    "u_ch1.u_sample_gate",
    "u_ch2.u_sample_gate",
    "u_ch3.u_sample_gate",
    "u_regs.u_port_gate",
    "u_detector.u_tracking_gate",
    "u_readout.u_pointer_gate",
    "u_bist_collar.u_collar_gate",
    "u_ram.u_bist_gate",
    "u_buffer_ctrl.u_flag_gate",
    "u_buffer_ctrl.u_received_gate",
    "u_buffer_ctrl.u_mark_write_gate",
    "u_buffer_ctrl.u_drain_gate",
    "u_buffer_ctrl.u_forward_valid_gate",
    "u_buffer_ctrl.u_queue_gate",
    "u_buffer_ctrl.u_backward_valid_gate"
  };

  logic enable;
  bit held_open = 1'b0;
  string path;

  function automatic bit ends_with(string text, string tail);
    return text.len() > tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // No variable is declared in the block, because Verilator would then add
  // the block's own name to the path.
  initial begin
    path = $sformatf("%m");
    foreach (OPEN_GATE_NAMES[i]) held_open |= ends_with(path, {".", OPEN_GATE_NAMES[i], ".u_icg"});
    if (held_open) $display("note: clock gate held open: %s", path);
  end

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & (enable | held_open);

endmodule
