// Line data: bank b holds 16-byte chunk b of every line at row {set, way}
module ccu_data_array
  import ccu_pkg::*;
(
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         scan_en,

  // load read in the bank read stage, data one cycle later
  input  logic         rd_en,
  input  logic         rd_half,
  input  logic [7:0]   rd_row,
  output logic [255:0] rd_data,

  // fill beats
  input  logic         fill_valid,
  input  logic         fill_half,
  input  logic [7:0]   fill_row,
  input  logic [4:0]   fill_id,
  input  logic [255:0] fill_data,
  output logic         fill_done,
  output logic [4:0]   fill_done_id,
  output logic         fill_done_half,
  output logic         fill_waiting,
  output logic         fill_busy,

  // BIST
  input  logic         bist_en,
  input  logic [3:0]   bist_ce,
  input  logic [3:0]   bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [511:0] bist_rdata
);

  logic         wr_valid;
  logic         wr_half;
  logic [7:0]   wr_row;
  logic [255:0] wr_data;
  logic [3:0]   ce;
  logic [3:0]   we;
  logic [7:0]   addr [4];
  logic [127:0] rdata [4];
  logic         sel_half;
  logic         sel_clk;
  logic         sel_en;

  ccu_fill_buf u_fill_buf (
    .gclk(gclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(fill_valid),
    .in_half(fill_half),
    .in_row(fill_row),
    .in_id(fill_id),
    .in_data(fill_data),
    .rd_en(rd_en),
    .rd_half(rd_half),
    .wr_valid(wr_valid),
    .wr_half(wr_half),
    .wr_row(wr_row),
    .wr_id(fill_done_id),
    .wr_data(wr_data),
    .waiting(fill_waiting),
    .busy(fill_busy)
  );

  assign fill_done = wr_valid;
  assign fill_done_half = wr_half;

  // bank ports: the fill buffer never takes the pair that the load reads
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      we[b] = wr_valid & (wr_half == b[1]);
      ce[b] = (rd_en & (rd_half == b[1])) | we[b];
      addr[b] = we[b] ? wr_row : rd_row;
    end
  end

  // chunk select
  assign sel_en = rd_en | ~rst_n;

  ccu_clock_gate u_sel_gate (
    .clk(gclk),
    .en(sel_en),
    .test_en(scan_en),
    .gclk(sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    if (!rst_n) begin
      sel_half <= 1'b0;
    end else begin
      sel_half <= rd_half;
    end
  end

  assign rd_data = sel_half ? {rdata[3], rdata[2]} : {rdata[1], rdata[0]};
  assign bist_rdata = {rdata[3], rdata[2], rdata[1], rdata[0]};

  // banks
  ccu_sram_256x128 u_bank0 (
    .clk(gclk),
    .ce(ce[0]),
    .we(we[0]),
    .addr(addr[0]),
    .wdata(wr_data[127:0]),
    .rdata(rdata[0]),
    .bist_en(bist_en),
    .bist_ce(bist_ce[0]),
    .bist_we(bist_we[0]),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  ccu_sram_256x128 u_bank1 (
    .clk(gclk),
    .ce(ce[1]),
    .we(we[1]),
    .addr(addr[1]),
    .wdata(wr_data[255:128]),
    .rdata(rdata[1]),
    .bist_en(bist_en),
    .bist_ce(bist_ce[1]),
    .bist_we(bist_we[1]),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  ccu_sram_256x128 u_bank2 (
    .clk(gclk),
    .ce(ce[2]),
    .we(we[2]),
    .addr(addr[2]),
    .wdata(wr_data[127:0]),
    .rdata(rdata[2]),
    .bist_en(bist_en),
    .bist_ce(bist_ce[2]),
    .bist_we(bist_we[2]),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  ccu_sram_256x128 u_bank3 (
    .clk(gclk),
    .ce(ce[3]),
    .we(we[3]),
    .addr(addr[3]),
    .wdata(wr_data[255:128]),
    .rdata(rdata[3]),
    .bist_en(bist_en),
    .bist_ce(bist_ce[3]),
    .bist_we(bist_we[3]),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

endmodule
