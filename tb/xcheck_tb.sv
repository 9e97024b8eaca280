// Four-state check that no control output is unknown once the resets have acted
`timescale 1ns/1ps

module xcheck_tb;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;
  logic [5:0] disp_valid = '0;
  logic [767:0] disp_uop = '0;
  logic disp_ready;
  logic [5:0] iss_valid;
  logic [767:0] iss_uop;
  logic [5:0] wk_valid = '0;
  logic [47:0] wk_preg = '0;
  logic lm_valid = 1'b0;
  logic lm_miss = 1'b0;
  logic lm_thread = 1'b0;
  logic [7:0] lm_preg = '0;
  logic [11:0] lm_pc = '0;
  logic fl_valid = 1'b0;
  logic fl_thread = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cuatrix_iq dut (.*);

  always #0.476 clk = ~clk;
  always #5.0 pclk = ~pclk;

  int cycle = 0;
  int unknown = 0;
  bit clk_judged = 0;
  bit apb_judged = 0;

  // clk side: judged from the fourth cycle of rst_n on
  always @(negedge clk) begin
    cycle++;
    if (cycle == 4) clk_judged = 1;
    if (clk_judged && ($isunknown(disp_ready) || $isunknown(iss_valid) || $isunknown(scan_out))) begin
      unknown++;
      $error("cycle %0d: disp_ready %b, iss_valid %b, scan_out %b", cycle, disp_ready, iss_valid, scan_out);
    end
  end

  // pclk side: judged once preset_n has been low for three pclk cycles
  int pclk_cycle = 0;
  always @(negedge pclk) begin
    pclk_cycle++;
    if (pclk_cycle == 3) apb_judged = 1;
    if (apb_judged && ($isunknown(apb_pready) || $isunknown(apb_pslverr))) begin
      unknown++;
      $error("pclk cycle %0d: apb_pready %b, apb_pslverr %b", pclk_cycle, apb_pready, apb_pslverr);
    end
  end

  task automatic apb(bit write, logic [11:0] addr, logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1;
    while (apb_pready !== 1'b1) @(negedge pclk);
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  function automatic logic [127:0] op(int id, int port, int lat, bit ext, bit load, int src, int dst);
    logic [127:0] b = '0;
    b[0] = id[0];
    b[1] = src >= 0;
    b[9:2] = 8'(src);
    b[19] = dst >= 0;
    b[27:20] = 8'(dst);
    b[30:28] = 3'(port);
    b[34:31] = 4'(lat);
    b[35] = ext;
    b[36] = load;
    b[48:37] = 12'(id * 37);
    b[80:49] = id;
    return b;
  endfunction

  initial begin
    // Resets at their minimum lengths
    repeat (5) @(posedge pclk);
    #1.0 preset_n = 1;
    repeat (66) @(posedge clk);
    #0.1 rst_n = 1;
    repeat (10) @(negedge clk);

    // A little of everything: groups, a chain, a load with its outcome and tag, a flush
    for (int g = 0; g < 40; g++) begin
      @(negedge clk);
      disp_valid = 6'b111111;
      for (int k = 0; k < 6; k++) begin
        disp_uop[128*k +: 128] = op(6 * g + k, k, 1 + (g + k) % 15, k == 5, k == 5, k > 0 ? 20 + k - 1 : -1, 20 + k);
      end
      wk_valid = (g % 4 == 3) ? 6'b000001 : 6'b0;
      wk_preg = 48'(25);
      lm_valid = g % 4 == 2;
      lm_miss = g % 8 == 2;
      lm_preg = 8'(25);
      lm_pc = 12'(g * 37);
      fl_valid = g == 30;
      fl_thread = 1;
    end
    @(negedge clk);
    disp_valid = '0;
    wk_valid = '0;
    lm_valid = 0;
    fl_valid = 0;
    apb(0, 12'h000, 0);
    apb(1, 12'h000, 32'h0001_3218);
    apb(0, 12'h040, 0);
    apb(0, 12'h044, 0);
    apb(0, 12'h100, 0);
    repeat (200) @(negedge clk);
    if (unknown == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end
endmodule
