// One 1024-sample receive channel, the partition placed four times under rim_top_long.
module rim_channel_long #(
  localparam int ADDRESS_BITS = $clog2(rim_pkg::LONG_CHIRP_DEPTH)
) (
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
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

  rim_channel #(
    .MAX_CHIRP (rim_pkg::LONG_CHIRP_DEPTH)
  ) u_channel (
    .*
  );

endmodule
