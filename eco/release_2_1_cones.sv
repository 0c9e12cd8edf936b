// Logic of release 2.1 that the spare cells take: the OUT_CHIRPS count with
// its clear, saturation and clock-gate enable, and the read-data terms of
// OUT_CHIRPS and of ID bit 4. Each input is a net of the routed release 2.0
// top that scripts/eco_plan.py finds by its function.
module out_chirps_cones (
  input  logic       write_n,        // global register write, low active
  input  logic       read_select,    // read data taken from the global registers
  input  logic [3:0] address,
  input  logic       hold_n,         // first cycle after reset, low active
  input  logic       out_valid,
  input  logic       out_ready,
  input  logic       out_last,
  input  logic [7:0] count,
  input  logic [7:0] read_data_old,
  output logic [7:0] count_next,
  output logic       count_enable,
  output logic [7:0] read_data_new
);

  logic sent;
  logic selected;
  logic clear;
  logic hold;
  logic id_read;

  assign sent = out_valid && out_ready && out_last;
  assign selected = address == 4'd9;
  assign clear = !write_n && selected;
  assign hold = !hold_n;

  // COUNT
  assign count_enable = (sent && count != 8'hFF) || clear || hold;
  assign count_next = hold ? 8'd0 : clear ? {7'd0, sent} : count + 8'd1;

  // READ DATA
  // Address 0x09 read 0 before, so the count replaces the old term there.
  assign id_read = read_select && address == 4'd7;

  always_comb begin
    read_data_new = read_data_old;
    read_data_new[4] = read_data_old[4] || id_read;
    if (read_select && selected) begin
      read_data_new = count;
    end
  end

endmodule
