// Issue registers at the east edge, one per port.
module iq_issue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [5:0]   sel_valid,
  input  logic [767:0] sel_uop,

  output logic [5:0]   iss_valid,
  output logic [767:0] iss_uop
);

  always_ff @(posedge clk) begin
    if (reset) begin
      iss_valid <= '0;
    end else begin
      iss_valid <= sel_valid;
    end
  end

  for (genvar p = 0; p < 6; p++) begin : g_port
    logic         port_clock;
    logic [127:0] uop_q;

    iq_icg u_gate (
      .clk     (clk),
      .en      (sel_valid[p]),
      .test_en (scan_en),
      .gclk    (port_clock)
    );

    always_ff @(posedge port_clock) begin
      uop_q <= sel_uop[128*p +: 128];
    end

    assign iss_uop[128*p +: 128] = uop_q;
  end

endmodule
