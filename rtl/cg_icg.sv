// Clock gate for one register group, opened by its enable or by reset.
module cg_icg (
  input  logic clk,
  input  logic en,
  input  logic rst,       // synchronous reset of the group, active high
  input  logic test_en,   // scan shift
  output logic gclk
);

  // A gated group must see its reset even when its enable stays low.
  logic open;
  assign open = en | rst;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
