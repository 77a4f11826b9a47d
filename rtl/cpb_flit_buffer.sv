module cpb_flit_buffer
  import cpb_pkg::*;
(
  input  logic                  clk,
  input  logic                  wr_en,
  input  logic [BUF_ADDR_W-1:0] wr_addr,
  input  logic [WORD_W-1:0]     wr_data,
  input  logic                  rd_en,
  input  logic [BUF_ADDR_W-1:0] rd_addr,
  output logic [WORD_W-1:0]     rd_data
);

  cpb_sram_1r1w_128x64 u_sram0 (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[63:0]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[63:0])
  );

  cpb_sram_1r1w_128x64 u_sram1 (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[127:64]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[127:64])
  );

  cpb_sram_1r1w_128x64 u_sram2 (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[191:128]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[191:128])
  );

  cpb_sram_1r1w_128x64 u_sram3 (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[255:192]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[255:192])
  );

endmodule
