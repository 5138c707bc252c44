// SRAM bank wrapper

module sram_256x256 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read_en,
  input  logic         write_en,
  input  logic [7:0]   read_addr,
  input  logic [7:0]   write_addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic       bank_clk;
  logic       access;
  logic [7:0] address;

  assign access = read_en | write_en;
  assign address = write_en ? write_addr : read_addr;

  // Clock the macro only on an access
  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (access | rst),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  fakeram7_256x256 u_ram (
    .clk     (bank_clk),
    .ce_in   (access),
    .we_in   (write_en),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Check the bank schedule
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(read_en && write_en))
      else $error("sram_256x256: read and write in one cycle");
    end
  end

endmodule
