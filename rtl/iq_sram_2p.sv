// Two-port 64x64 array macro
module iq_sram_2p (
  input  logic        clk,
  input  logic        ren,
  input  logic        wen,
  input  logic [5:0]  raddr,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
