// Single-port 256x32 predictor macro, on either clock edge
module iq_sram_sp #(
  parameter bit FALLING = 0
) (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic macro_clk;

  if (FALLING) begin : g_falling
    assign macro_clk = ~clk;
  end else begin : g_rising
    assign macro_clk = clk;
  end

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
