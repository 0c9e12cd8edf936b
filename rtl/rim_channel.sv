// One receive channel, the partition placed four times under rim_top.
module rim_channel #(
  parameter int NUM_SLOPES = rim_pkg::NUM_SLOPES,
  parameter int MAX_CHIRP = rim_pkg::CHIRP_DEPTH,
  localparam int ADDRESS_BITS = $clog2(MAX_CHIRP)
) (
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]              scan_out,
  input  logic                    smp_valid,
  input  logic                    smp_first,
  input  logic [15:0]             smp_data,
  input  logic                    seq_last,
  input  logic                    seq_abort,
  input  logic                    seq_clear,
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [3:0]              cfg_addr,
  input  logic [15:0]             cfg_wdata,
  input  logic                    cfg_commit,
  output logic [15:0]             cfg_rdata,
  output logic                    rdo_valid,
  output logic                    rdo_last,
  output logic [15:0]             rdo_data,
  input  logic                    rdo_ready,
  input  logic                    bist_en,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [ADDRESS_BITS-1:0] bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_clear,
  output logic [4:0]              bist_fail
);

  // LOCAL RESET
  // The port reset is released through two local stages, so that recovery to
  // the channel's registers is timed from a register inside the partition
  // rather than from the port with its boundary budget.
  logic rst_n;

  reset_sync u_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n),
    .released  ()
  );

  // SCAN
  // The chains are stitched in the layout flow.
  assign scan_out = '0;

  // SAMPLE PORT REGISTERS
  logic        sample_valid;
  logic        sample_first;
  logic [15:0] sample_data;
  logic        sample_last;
  logic        sample_abort;
  logic        clear;
  logic        port_change;
  logic        sample_clock;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  // The rest of the sample port is clocked only where a port differs from
  // its register, and while rst_n is low, so that these registers take the
  // reset on a clock edge even where a simulation starts in reset.
  assign port_change = {smp_first, smp_data, seq_last, seq_abort, seq_clear}
                    != {sample_first, sample_data, sample_last, sample_abort, clear};

  clock_gate u_sample_gate (
    .clk         (clk_core),
    .enable      (port_change || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      sample_first <= 1'b0;
      sample_data <= '0;
      sample_last <= 1'b0;
      sample_abort <= 1'b0;
      clear <= 1'b0;
    end else begin
      sample_first <= smp_first;
      sample_data <= smp_data;
      sample_last <= seq_last;
      sample_abort <= seq_abort;
      clear <= seq_clear;
    end
  end

  // SAMPLE PERIOD
  // A registered sample always starts phase 0; between samples the toggle
  // keeps the phases alternating.
  logic toggle;
  logic phase_one;

  assign phase_one = toggle && !sample_valid;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !phase_one;
    end
  end

  // REGISTERS
  logic [14:0]              gain_sum;
  logic [13:0]              beta;
  logic [13:0]              smooth_gain;
  logic [15:0]              threshold;
  logic [3:0]               guard;
  logic                     output_select;
  logic [NUM_SLOPES*16-1:0] slope_cos;
  logic [NUM_SLOPES*16-1:0] slope_sin;

  rim_channel_regs #(
    .NUM_SLOPES (NUM_SLOPES)
  ) u_regs (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_commit    (cfg_commit),
    .cfg_rdata     (cfg_rdata),
    .chirp_start   (sample_valid && sample_first),
    .gain_sum      (gain_sum),
    .beta          (beta),
    .smooth_gain   (smooth_gain),
    .threshold     (threshold),
    .guard         (guard),
    .output_select (output_select),
    .slope_cos     (slope_cos),
    .slope_sin     (slope_sin)
  );

  // HIGHPASS
  logic        highpass_valid;
  logic [15:0] highpass_sample;
  logic [15:0] raw_sample;

  rim_highpass u_highpass (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (sample_valid),
    .in_first  (sample_first),
    .in_sample (sample_data),
    .out_valid (highpass_valid),
    .out_hp    (highpass_sample),
    .out_raw   (raw_sample)
  );

  // DETECTOR
  logic detector_valid;
  logic detector_first;
  logic detector_last;
  logic detector_abort;
  logic mark_valid;
  logic mark;

  rim_detector #(
    .NUM_SLOPES (NUM_SLOPES)
  ) u_detector (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .in_valid   (detector_valid),
    .in_first   (detector_first),
    .in_last    (detector_last),
    .in_hp      (highpass_sample),
    .in_abort   (detector_abort),
    .threshold  (threshold),
    .guard      (guard),
    .slope_cos  (slope_cos),
    .slope_sin  (slope_sin),
    .mark_valid (mark_valid),
    .mark       (mark)
  );

  // FORWARD FILTER
  logic        forward_valid;
  logic        forward_first;
  logic [15:0] forward_sample;
  logic        forward_mark;
  logic        forward_out_valid;
  logic [15:0] forward_xf;
  logic [15:0] forward_vf;
  logic        forward_out_mark;

  rim_forward u_forward (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (forward_valid),
    .in_first  (forward_first),
    .in_z      (forward_sample),
    .in_mark   (forward_mark),
    .gain_sum  (gain_sum),
    .beta      (beta),
    .out_valid (forward_out_valid),
    .out_xf    (forward_xf),
    .out_vf    (forward_vf),
    .out_mark  (forward_out_mark)
  );

  // SMOOTHER
  logic        smoother_valid;
  logic        smoother_first;
  logic [15:0] smoother_xf;
  logic [15:0] smoother_vf;
  logic        smoother_mark;
  logic [13:0] smoother_gain;
  logic        smoother_out_valid;
  logic [15:0] smoother_xs;
  logic        smoother_out_mark;

  rim_smoother u_smoother (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (smoother_valid),
    .in_first  (smoother_first),
    .in_xf     (smoother_xf),
    .in_vf     (smoother_vf),
    .in_mark   (smoother_mark),
    .gain      (smoother_gain),
    .out_valid (smoother_out_valid),
    .out_xs    (smoother_xs),
    .out_mark  (smoother_out_mark)
  );

  // BUFFER CONTROL
  localparam int LENGTH_BITS = $clog2(MAX_CHIRP + 1);
  localparam int RING_BITS = $clog2(3 * MAX_CHIRP);

  logic                    chirp_ready;
  logic [LENGTH_BITS-1:0]  ready_length;
  logic                    ready_output_select;
  logic                    readout_read;
  logic [RING_BITS-1:0]    readout_address;
  logic [2:0]              line_write_enable;
  logic [ADDRESS_BITS-1:0] line_write_address;
  logic [31:0]             line_write_data;
  logic [31:0]             line_write_mask;
  logic [2:0]              line_read_enable;
  logic [ADDRESS_BITS-1:0] line_read_address;
  logic [95:0]             line_read_data;
  logic [1:0]              store_enable;
  logic                    store_write;
  logic [ADDRESS_BITS-1:0] store_address;
  logic [63:0]             store_write_data;
  logic [127:0]            store_read_data;

  rim_buffer_ctrl #(
    .MAX_CHIRP (MAX_CHIRP)
  ) u_buffer_ctrl (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .phase_one           (phase_one),
    .clear               (clear),
    .sample_valid        (sample_valid),
    .sample_first        (sample_first),
    .sample_last         (sample_last),
    .sample_abort        (sample_abort),
    .highpass_valid      (highpass_valid),
    .highpass_sample     (highpass_sample),
    .raw_sample          (raw_sample),
    .smooth_gain         (smooth_gain),
    .output_select       (output_select),
    .detector_valid      (detector_valid),
    .detector_first      (detector_first),
    .detector_last       (detector_last),
    .detector_abort      (detector_abort),
    .mark_valid          (mark_valid),
    .mark                (mark),
    .forward_valid       (forward_valid),
    .forward_first       (forward_first),
    .forward_sample      (forward_sample),
    .forward_mark        (forward_mark),
    .forward_out_valid   (forward_out_valid),
    .forward_xf          (forward_xf),
    .forward_vf          (forward_vf),
    .forward_out_mark    (forward_out_mark),
    .smoother_valid      (smoother_valid),
    .smoother_first      (smoother_first),
    .smoother_xf         (smoother_xf),
    .smoother_vf         (smoother_vf),
    .smoother_mark       (smoother_mark),
    .smoother_gain       (smoother_gain),
    .smoother_out_valid  (smoother_out_valid),
    .smoother_xs         (smoother_xs),
    .smoother_out_mark   (smoother_out_mark),
    .chirp_ready         (chirp_ready),
    .ready_length        (ready_length),
    .ready_output_select (ready_output_select),
    .readout_read        (readout_read),
    .readout_address     (readout_address),
    .line_write_enable   (line_write_enable),
    .line_write_address  (line_write_address),
    .line_write_data     (line_write_data),
    .line_write_mask     (line_write_mask),
    .line_read_enable    (line_read_enable),
    .line_read_address   (line_read_address),
    .line_read_highpass  ({line_read_data[79:64], line_read_data[47:32], line_read_data[15:0]}),
    .store_enable        (store_enable),
    .store_write         (store_write),
    .store_address       (store_address),
    .store_write_data    (store_write_data),
    .store_read_data     (store_read_data)
  );

  // READOUT
  rim_readout #(
    .MAX_CHIRP (MAX_CHIRP)
  ) u_readout (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .phase_one           (phase_one),
    .clear               (clear),
    .chirp_ready         (chirp_ready),
    .ready_length        (ready_length),
    .ready_output_select (ready_output_select),
    .read                (readout_read),
    .read_address        (readout_address),
    .line_read_data      (line_read_data),
    .rdo_ready           (rdo_ready),
    .rdo_valid           (rdo_valid),
    .rdo_last            (rdo_last),
    .rdo_data            (rdo_data)
  );

  // BIST COLLAR
  logic                    bist_enable;
  logic                    bist_memory_enable;
  logic                    bist_write_enable;
  logic                    bist_read_enable;
  logic [ADDRESS_BITS-1:0] bist_address;
  logic                    bist_pattern;
  logic [95:0]             line_bist_data;

  rim_bist_collar #(
    .MAX_CHIRP (MAX_CHIRP)
  ) u_bist_collar (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .bist_en         (bist_en),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .bist_enable     (bist_enable),
    .memory_enable   (bist_memory_enable),
    .write_enable    (bist_write_enable),
    .read_enable     (bist_read_enable),
    .address         (bist_address),
    .pattern         (bist_pattern),
    .line_read_data  (line_bist_data),
    .store_read_data (store_read_data)
  );

  // MEMORY WRAPPERS
  // Each depth has wrappers of its own, and the loops of the other depth run
  // zero times. An if-generate would add a scope to the macro paths, on which
  // the 512-sample layouts are keyed.
  localparam bit LONG = MAX_CHIRP == rim_pkg::LONG_CHIRP_DEPTH;

  if (MAX_CHIRP != rim_pkg::CHIRP_DEPTH && !LONG) begin : g_depth_check
    $fatal(1, "no SRAM wrappers for a depth of %0d samples", MAX_CHIRP);
  end

  // LINE BUFFERS
  for (genvar macro = 0; macro < (LONG ? 0 : 3); macro++) begin : g_line_buffer
    line_buffer_ram u_ram (
      .clk                (clk_core),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .bist_enable        (bist_enable),
      .write_enable       (line_write_enable[macro]),
      .write_address      (line_write_address),
      .write_data         (line_write_data),
      .write_mask         (line_write_mask),
      .read_enable        (line_read_enable[macro]),
      .read_address       (line_read_address),
      .read_data          (line_read_data[32*macro +: 32]),
      .bist_memory_enable (bist_memory_enable),
      .bist_write         (bist_write_enable),
      .bist_read          (bist_read_enable),
      .bist_address       (bist_address),
      .bist_data          ({32{bist_pattern}}),
      .bist_read_data     (line_bist_data[32*macro +: 32])
    );
  end

  for (genvar macro = 0; macro < (LONG ? 3 : 0); macro++) begin : g_line_buffer_long
    line_buffer_ram_long u_ram (
      .clk                (clk_core),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .bist_enable        (bist_enable),
      .write_enable       (line_write_enable[macro]),
      .write_address      (line_write_address),
      .write_data         (line_write_data),
      .write_mask         (line_write_mask),
      .read_enable        (line_read_enable[macro]),
      .read_address       (line_read_address),
      .read_data          (line_read_data[32*macro +: 32]),
      .bist_memory_enable (bist_memory_enable),
      .bist_write         (bist_write_enable),
      .bist_read          (bist_read_enable),
      .bist_address       (bist_address),
      .bist_data          ({32{bist_pattern}}),
      .bist_read_data     (line_bist_data[32*macro +: 32])
    );
  end

  // FORWARD STORES
  for (genvar macro = 0; macro < (LONG ? 0 : 2); macro++) begin : g_forward_store
    state_store_ram u_ram (
      .clk                (clk_core),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .bist_enable        (bist_enable),
      .enable             (store_enable[macro]),
      .write              (store_write),
      .address            (store_address),
      .write_data         (store_write_data),
      .read_data          (store_read_data[64*macro +: 64]),
      .bist_memory_enable (bist_memory_enable),
      .bist_write         (bist_write_enable),
      .bist_read          (bist_read_enable),
      .bist_address       (bist_address),
      .bist_data          ({64{bist_pattern}})
    );
  end

  for (genvar macro = 0; macro < (LONG ? 2 : 0); macro++) begin : g_forward_store_long
    state_store_ram_long u_ram (
      .clk                (clk_core),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .bist_enable        (bist_enable),
      .enable             (store_enable[macro]),
      .write              (store_write),
      .address            (store_address),
      .write_data         (store_write_data),
      .read_data          (store_read_data[64*macro +: 64]),
      .bist_memory_enable (bist_memory_enable),
      .bist_write         (bist_write_enable),
      .bist_read          (bist_read_enable),
      .bist_address       (bist_address),
      .bist_data          ({64{bist_pattern}})
    );
  end

endmodule
