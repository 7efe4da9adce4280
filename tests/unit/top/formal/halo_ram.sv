module halo_ram (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // no storage; the proof follows beat numbers, not data
  assign read_data = '0;

endmodule
