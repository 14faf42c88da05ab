// Stand-in for the spill unit's macro wrapper in the proof: the read data is
// left undriven and made free by the proof script, since no control signal
// depends on it.
module vsf_ram_128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);
endmodule
