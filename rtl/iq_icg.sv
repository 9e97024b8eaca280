// Integrated clock gate
module iq_icg (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // The platform keeps ICG cells away from the sizer, so the drive and Vt picked
  // here are the ones in the layout.
  ICGx4_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
