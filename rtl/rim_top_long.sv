// Top level of the 1024-sample canceller: four rim_channel_long partitions and the hub.
module rim_top_long (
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

  localparam int MAX_CHIRP = rim_pkg::LONG_CHIRP_DEPTH;

  // Chains are stitched in the netlist, which also gates scan_out.
  assign scan_out = '0;

  // RESETS
  logic core_reset_n;
  logic adc_reset_n;
  logic reg_reset_n;
  logic adc_alive_core;
  logic core_alive_adc;
  logic reg_alive_core;
  logic core_alive_reg;

  rim_reset_ctrl u_reset (
    .clk_core       (clk_core),
    .clk_adc        (clk_adc),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_adc_n      (rst_adc_n),
    .rst_reg_n      (rst_reg_n),
    .test_mode      (test_mode),
    .core_reset_n   (core_reset_n),
    .adc_reset_n    (adc_reset_n),
    .reg_reset_n    (reg_reset_n),
    .adc_alive_core (adc_alive_core),
    .core_alive_adc (core_alive_adc),
    .reg_alive_core (reg_alive_core),
    .core_alive_reg (core_alive_reg)
  );

  // CAPTURE
  logic        fifo_read;
  logic [65:0] fifo_word;
  logic        fifo_empty;
  logic [7:0]  drop_count;
  logic        drop_event;

  rim_capture u_capture (
    .clk_adc        (clk_adc),
    .adc_reset_n    (adc_reset_n),
    .core_alive_adc (core_alive_adc),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .adc_first      (adc_first),
    .clk_core       (clk_core),
    .core_reset_n   (core_reset_n),
    .adc_alive_core (adc_alive_core),
    .read           (fifo_read),
    .word           (fifo_word),
    .empty          (fifo_empty),
    .drop_count     (drop_count),
    .drop_event     (drop_event),
    .test_mode      (test_mode)
  );

  // SEQUENCER
  localparam int LENGTH_BITS = $clog2(MAX_CHIRP + 1);

  logic                   run;
  logic [LENGTH_BITS-1:0] chirp_length;
  logic                   seq_clear;
  logic                   word_taken;
  logic                   smp_valid;
  logic                   smp_first;
  logic [63:0]            smp_data;
  logic                   seq_last;
  logic                   seq_abort;
  logic                   chirp_start;
  logic                   chirp_cut;
  logic                   overrun;
  logic                   phase;

  rim_sequencer #(
    .MAX_CHIRP (MAX_CHIRP)
  ) u_sequencer (
    .clk_core       (clk_core),
    .core_reset_n   (core_reset_n),
    .adc_alive_core (adc_alive_core),
    .test_mode      (test_mode),
    .run            (run),
    .chirp_length   (chirp_length),
    .flush          (seq_clear),
    .fifo_empty     (fifo_empty),
    .fifo_word      (fifo_word),
    .fifo_read      (fifo_read),
    .word_taken     (word_taken),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_data       (smp_data),
    .seq_last       (seq_last),
    .seq_abort      (seq_abort),
    .chirp_start    (chirp_start),
    .chirp_cut      (chirp_cut),
    .overrun        (overrun),
    .phase          (phase)
  );

  // PACKER
  logic [3:0]  rdo_valid;
  logic [3:0]  rdo_last;
  logic [63:0] rdo_data;
  logic        rdo_ready;

  rim_packer u_packer (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .test_mode    (test_mode),
    .flush        (seq_clear),
    .rdo_valid    (rdo_valid),
    .rdo_last     (rdo_last),
    .rdo_data     (rdo_data),
    .rdo_ready    (rdo_ready),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .word_taken   (word_taken)
  );

  // REGISTER PORT
  logic        access_valid;
  logic        access_write;
  logic [3:0]  access_address;
  logic [15:0] access_wdata;
  logic [15:0] access_rdata;
  logic [3:0]  cfg_valid;
  logic        cfg_write;
  logic [3:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic [63:0] cfg_rdata;
  logic        cfg_commit;

  rim_reg_port u_reg_port (
    .clk_reg        (clk_reg),
    .reg_reset_n    (reg_reset_n),
    .core_alive_reg (core_alive_reg),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .clk_core       (clk_core),
    .core_reset_n   (core_reset_n),
    .reg_alive_core (reg_alive_core),
    .test_mode      (test_mode),
    .phase          (phase),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata)
  );

  // GLOBAL REGISTERS
  localparam int ADDRESS_BITS = $clog2(MAX_CHIRP);

  logic                    bist_start;
  logic                    bist_done;
  logic [19:0]             bist_fail_flags;
  logic [19:0]             bist_fail;
  logic                    bist_en;
  logic                    bist_write;
  logic                    bist_read;
  logic [ADDRESS_BITS-1:0] bist_addr;
  logic                    bist_data;
  logic                    bist_clear;

  rim_global_regs #(
    .MAX_CHIRP (MAX_CHIRP)
  ) u_global_regs (
    .clk_core        (clk_core),
    .core_reset_n    (core_reset_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .drop_count      (drop_count),
    .drop_event      (drop_event),
    .overrun         (overrun),
    .chirp_cut       (chirp_cut),
    .chirp_start     (chirp_start),
    .chirp_sent      (out_valid && out_ready && out_last),
    .bist_busy       (seq_clear),
    .bist_done       (bist_done),
    .bist_fail_flags (bist_fail_flags),
    .run             (run),
    .chirp_length    (chirp_length),
    .bist_start      (bist_start),
    .cfg_commit      (cfg_commit),
    .test_mode       (test_mode)
  );

  // BIST
  rim_bist_ctrl #(
    .MAX_CHIRP (MAX_CHIRP)
  ) u_bist (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .start        (bist_start),
    .bist_fail    (bist_fail),
    .done         (bist_done),
    .fail_flags   (bist_fail_flags),
    .seq_clear    (seq_clear),
    .bist_en      (bist_en),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .test_mode    (test_mode)
  );

  // CHANNELS
  rim_channel_long u_ch0 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_data    (smp_data[15:0]),
    .seq_last    (seq_last),
    .seq_abort   (seq_abort),
    .seq_clear   (seq_clear),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_commit  (cfg_commit),
    .cfg_rdata   (cfg_rdata[15:0]),
    .rdo_valid   (rdo_valid[0]),
    .rdo_last    (rdo_last[0]),
    .rdo_data    (rdo_data[15:0]),
    .rdo_ready   (rdo_ready),
    .bist_en     (bist_en),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4:0])
  );

  rim_channel_long u_ch1 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_data    (smp_data[31:16]),
    .seq_last    (seq_last),
    .seq_abort   (seq_abort),
    .seq_clear   (seq_clear),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_commit  (cfg_commit),
    .cfg_rdata   (cfg_rdata[31:16]),
    .rdo_valid   (rdo_valid[1]),
    .rdo_last    (rdo_last[1]),
    .rdo_data    (rdo_data[31:16]),
    .rdo_ready   (rdo_ready),
    .bist_en     (bist_en),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[9:5])
  );

  rim_channel_long u_ch2 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_data    (smp_data[47:32]),
    .seq_last    (seq_last),
    .seq_abort   (seq_abort),
    .seq_clear   (seq_clear),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_commit  (cfg_commit),
    .cfg_rdata   (cfg_rdata[47:32]),
    .rdo_valid   (rdo_valid[2]),
    .rdo_last    (rdo_last[2]),
    .rdo_data    (rdo_data[47:32]),
    .rdo_ready   (rdo_ready),
    .bist_en     (bist_en),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[14:10])
  );

  rim_channel_long u_ch3 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_data    (smp_data[63:48]),
    .seq_last    (seq_last),
    .seq_abort   (seq_abort),
    .seq_clear   (seq_clear),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_commit  (cfg_commit),
    .cfg_rdata   (cfg_rdata[63:48]),
    .rdo_valid   (rdo_valid[3]),
    .rdo_last    (rdo_last[3]),
    .rdo_data    (rdo_data[63:48]),
    .rdo_ready   (rdo_ready),
    .bist_en     (bist_en),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[19:15])
  );

endmodule
