// Timed array of SLOTS columns, each a pair of two-port macros (low and high half of the op)
module iq_array #(
  parameter int SLOTS = 12
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic [SLOTS-1:0]     wr_en,
  input  logic [SLOTS*6-1:0]   wr_row,
  input  logic [SLOTS*128-1:0] wr_data,

  input  logic [5:0]           head_row,
  input  logic                 head_advance,

  output logic [SLOTS*128-1:0] rd_data
);

  // Read address
  logic [5:0] read_row;
  logic       read_en;

  // The advance of this cycle picks between two precomputed rows at the macro pins, so that the
  // data returned next cycle is always the new H + 2. Reads stop during reset, while the head
  // row is not yet defined.
  assign read_row = head_advance ? head_row + 6'd3 : head_row + 6'd2;
  assign read_en = ~reset;

  // Columns 0 to 5, present at every size
  iq_sram_2p u_col0_lo (
    .clk   (clk),
    .ren   (read_en),
    .wen   (wr_en[0]),
    .raddr (read_row),
    .waddr (wr_row[6*0 +: 6]),
    .wdata (wr_data[128*0 +: 64]),
    .rdata (rd_data[128*0 +: 64])
  );

  iq_sram_2p u_col0_hi (
    .clk   (clk),
    .ren   (read_en),
    .wen   (wr_en[0]),
    .raddr (read_row),
    .waddr (wr_row[6*0 +: 6]),
    .wdata (wr_data[128*0+64 +: 64]),
    .rdata (rd_data[128*0+64 +: 64])
  );

  iq_sram_2p u_col1_lo (
    .clk   (clk),
    .ren   (read_en),
    .wen   (wr_en[1]),
    .raddr (read_row),
    .waddr (wr_row[6*1 +: 6]),
    .wdata (wr_data[128*1 +: 64]),
    .rdata (rd_data[128*1 +: 64])
  );

  iq_sram_2p u_col1_hi (
    .clk   (clk),
    .ren   (read_en),
    .wen   (wr_en[1]),
    .raddr (read_row),
    .waddr (wr_row[6*1 +: 6]),
    .wdata (wr_data[128*1+64 +: 64]),
    .rdata (rd_data[128*1+64 +: 64])
  );

  iq_sram_2p u_col2_lo (
    .clk   (clk),
    .ren   (read_en),
    .wen   (wr_en[2]),
    .raddr (read_row),
    .waddr (wr_row[6*2 +: 6]),
    .wdata (wr_data[128*2 +: 64]),
    .rdata (rd_data[128*2 +: 64])
  );

  iq_sram_2p u_col2_hi (
    .clk   (clk),
    .ren   (read_en),
    .wen   (wr_en[2]),
    .raddr (read_row),
    .waddr (wr_row[6*2 +: 6]),
    .wdata (wr_data[128*2+64 +: 64]),
    .rdata (rd_data[128*2+64 +: 64])
  );

  iq_sram_2p u_col3_lo (
    .clk   (clk),
    .ren   (read_en),
    .wen   (wr_en[3]),
    .raddr (read_row),
    .waddr (wr_row[6*3 +: 6]),
    .wdata (wr_data[128*3 +: 64]),
    .rdata (rd_data[128*3 +: 64])
  );

  iq_sram_2p u_col3_hi (
    .clk   (clk),
    .ren   (read_en),
    .wen   (wr_en[3]),
    .raddr (read_row),
    .waddr (wr_row[6*3 +: 6]),
    .wdata (wr_data[128*3+64 +: 64]),
    .rdata (rd_data[128*3+64 +: 64])
  );

  iq_sram_2p u_col4_lo (
    .clk   (clk),
    .ren   (read_en),
    .wen   (wr_en[4]),
    .raddr (read_row),
    .waddr (wr_row[6*4 +: 6]),
    .wdata (wr_data[128*4 +: 64]),
    .rdata (rd_data[128*4 +: 64])
  );

  iq_sram_2p u_col4_hi (
    .clk   (clk),
    .ren   (read_en),
    .wen   (wr_en[4]),
    .raddr (read_row),
    .waddr (wr_row[6*4 +: 6]),
    .wdata (wr_data[128*4+64 +: 64]),
    .rdata (rd_data[128*4+64 +: 64])
  );

  iq_sram_2p u_col5_lo (
    .clk   (clk),
    .ren   (read_en),
    .wen   (wr_en[5]),
    .raddr (read_row),
    .waddr (wr_row[6*5 +: 6]),
    .wdata (wr_data[128*5 +: 64]),
    .rdata (rd_data[128*5 +: 64])
  );

  iq_sram_2p u_col5_hi (
    .clk   (clk),
    .ren   (read_en),
    .wen   (wr_en[5]),
    .raddr (read_row),
    .waddr (wr_row[6*5 +: 6]),
    .wdata (wr_data[128*5+64 +: 64]),
    .rdata (rd_data[128*5+64 +: 64])
  );

  // Columns 6 to 15
  if (SLOTS > 6) begin : g_col6
    iq_sram_2p u_col6_lo (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[6]),
      .raddr (read_row),
      .waddr (wr_row[6*6 +: 6]),
      .wdata (wr_data[128*6 +: 64]),
      .rdata (rd_data[128*6 +: 64])
    );

    iq_sram_2p u_col6_hi (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[6]),
      .raddr (read_row),
      .waddr (wr_row[6*6 +: 6]),
      .wdata (wr_data[128*6+64 +: 64]),
      .rdata (rd_data[128*6+64 +: 64])
    );
  end

  if (SLOTS > 7) begin : g_col7
    iq_sram_2p u_col7_lo (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[7]),
      .raddr (read_row),
      .waddr (wr_row[6*7 +: 6]),
      .wdata (wr_data[128*7 +: 64]),
      .rdata (rd_data[128*7 +: 64])
    );

    iq_sram_2p u_col7_hi (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[7]),
      .raddr (read_row),
      .waddr (wr_row[6*7 +: 6]),
      .wdata (wr_data[128*7+64 +: 64]),
      .rdata (rd_data[128*7+64 +: 64])
    );
  end

  if (SLOTS > 8) begin : g_col8
    iq_sram_2p u_col8_lo (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[8]),
      .raddr (read_row),
      .waddr (wr_row[6*8 +: 6]),
      .wdata (wr_data[128*8 +: 64]),
      .rdata (rd_data[128*8 +: 64])
    );

    iq_sram_2p u_col8_hi (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[8]),
      .raddr (read_row),
      .waddr (wr_row[6*8 +: 6]),
      .wdata (wr_data[128*8+64 +: 64]),
      .rdata (rd_data[128*8+64 +: 64])
    );
  end

  if (SLOTS > 9) begin : g_col9
    iq_sram_2p u_col9_lo (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[9]),
      .raddr (read_row),
      .waddr (wr_row[6*9 +: 6]),
      .wdata (wr_data[128*9 +: 64]),
      .rdata (rd_data[128*9 +: 64])
    );

    iq_sram_2p u_col9_hi (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[9]),
      .raddr (read_row),
      .waddr (wr_row[6*9 +: 6]),
      .wdata (wr_data[128*9+64 +: 64]),
      .rdata (rd_data[128*9+64 +: 64])
    );
  end

  if (SLOTS > 10) begin : g_col10
    iq_sram_2p u_col10_lo (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[10]),
      .raddr (read_row),
      .waddr (wr_row[6*10 +: 6]),
      .wdata (wr_data[128*10 +: 64]),
      .rdata (rd_data[128*10 +: 64])
    );

    iq_sram_2p u_col10_hi (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[10]),
      .raddr (read_row),
      .waddr (wr_row[6*10 +: 6]),
      .wdata (wr_data[128*10+64 +: 64]),
      .rdata (rd_data[128*10+64 +: 64])
    );
  end

  if (SLOTS > 11) begin : g_col11
    iq_sram_2p u_col11_lo (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[11]),
      .raddr (read_row),
      .waddr (wr_row[6*11 +: 6]),
      .wdata (wr_data[128*11 +: 64]),
      .rdata (rd_data[128*11 +: 64])
    );

    iq_sram_2p u_col11_hi (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[11]),
      .raddr (read_row),
      .waddr (wr_row[6*11 +: 6]),
      .wdata (wr_data[128*11+64 +: 64]),
      .rdata (rd_data[128*11+64 +: 64])
    );
  end

  if (SLOTS > 12) begin : g_col12
    iq_sram_2p u_col12_lo (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[12]),
      .raddr (read_row),
      .waddr (wr_row[6*12 +: 6]),
      .wdata (wr_data[128*12 +: 64]),
      .rdata (rd_data[128*12 +: 64])
    );

    iq_sram_2p u_col12_hi (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[12]),
      .raddr (read_row),
      .waddr (wr_row[6*12 +: 6]),
      .wdata (wr_data[128*12+64 +: 64]),
      .rdata (rd_data[128*12+64 +: 64])
    );
  end

  if (SLOTS > 13) begin : g_col13
    iq_sram_2p u_col13_lo (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[13]),
      .raddr (read_row),
      .waddr (wr_row[6*13 +: 6]),
      .wdata (wr_data[128*13 +: 64]),
      .rdata (rd_data[128*13 +: 64])
    );

    iq_sram_2p u_col13_hi (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[13]),
      .raddr (read_row),
      .waddr (wr_row[6*13 +: 6]),
      .wdata (wr_data[128*13+64 +: 64]),
      .rdata (rd_data[128*13+64 +: 64])
    );
  end

  if (SLOTS > 14) begin : g_col14
    iq_sram_2p u_col14_lo (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[14]),
      .raddr (read_row),
      .waddr (wr_row[6*14 +: 6]),
      .wdata (wr_data[128*14 +: 64]),
      .rdata (rd_data[128*14 +: 64])
    );

    iq_sram_2p u_col14_hi (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[14]),
      .raddr (read_row),
      .waddr (wr_row[6*14 +: 6]),
      .wdata (wr_data[128*14+64 +: 64]),
      .rdata (rd_data[128*14+64 +: 64])
    );
  end

  if (SLOTS > 15) begin : g_col15
    iq_sram_2p u_col15_lo (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[15]),
      .raddr (read_row),
      .waddr (wr_row[6*15 +: 6]),
      .wdata (wr_data[128*15 +: 64]),
      .rdata (rd_data[128*15 +: 64])
    );

    iq_sram_2p u_col15_hi (
      .clk   (clk),
      .ren   (read_en),
      .wen   (wr_en[15]),
      .raddr (read_row),
      .waddr (wr_row[6*15 +: 6]),
      .wdata (wr_data[128*15+64 +: 64]),
      .rdata (rd_data[128*15+64 +: 64])
    );
  end

endmodule
