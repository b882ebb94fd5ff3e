// Single-port 2048 x 39 SRAM.
module mem_1rw_2048x39 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr_en,
  input  logic [10:0] addr,
  input  logic [38:0] wr_data,
  output logic [38:0] rd_data    // valid after the edge that takes a read
);

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
