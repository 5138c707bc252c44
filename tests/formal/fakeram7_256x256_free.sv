// fakeram7_256x256 with a free read word, for the bank schedule proof
//
// The proof judges only which banks are read and written in a cycle, which
// the stored words do not decide. The read word takes any value at every
// step, so a proof with this model holds for every content of the macro.

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  (* anyseq *) logic [255:0] any_word;

  assign rd_out = any_word;

endmodule
