// Tag store: one 64x64 register file per way, all four read together.
// Writes go through one register, granted to the sweep, then to a miss
// allocation, then to a fill or grant completion.
module ccu_tag_array
  import ccu_pkg::*;
(
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         scan_en,

  // read port
  input  logic         pipe_ren,
  input  logic [5:0]   pipe_set,
  input  logic         sweep_ren,
  input  logic [5:0]   sweep_set,
  output logic [255:0] rdata,

  // write requests
  input  logic         sweep_wr,
  input  logic [3:0]   sweep_ways,
  input  logic [5:0]   sweep_wr_set,
  input  logic         alloc_wr,
  input  logic [1:0]   alloc_way,
  input  logic [5:0]   alloc_set,
  input  logic         fill_wr,
  input  logic [1:0]   fill_way,
  input  logic [5:0]   fill_set,
  input  logic [63:0]  fill_word,
  output logic         fill_grant,
  output logic         write_busy,

  // BIST
  input  logic         bist_en,
  input  logic [3:0]   bist_ren,
  input  logic [5:0]   bist_raddr,
  input  logic [3:0]   bist_wen,
  input  logic [5:0]   bist_waddr,
  input  logic [63:0]  bist_wdata
);

  logic        ren;
  logic [5:0]  raddr;
  logic [3:0]  wr_ways;
  logic [5:0]  wr_set;
  logic [63:0] wr_word;
  logic        wr_full;
  logic [63:0] wr_mask;
  logic [3:0]  next_ways;
  logic [5:0]  next_set;
  logic [63:0] next_word;
  logic        next_full;
  logic        wr_clk;
  logic        wr_en;

  // read address
  assign ren = pipe_ren | sweep_ren;
  assign raddr = sweep_ren ? sweep_set : pipe_set;

  // write arbitration
  assign fill_grant = fill_wr & ~sweep_wr & ~alloc_wr;

  always_comb begin
    next_ways = 4'b0000;
    next_set = fill_set;
    next_word = fill_word;
    next_full = 1'b1;
    if (sweep_wr) begin
      next_ways = sweep_ways;
      next_set = sweep_wr_set;
      next_word = '0;
      next_full = 1'b0;
    end else if (alloc_wr) begin
      next_ways = 4'b0001 << alloc_way;
      next_set = alloc_set;
      next_word = '0;
      next_full = 1'b0;
    end else if (fill_wr) begin
      next_ways = 4'b0001 << fill_way;
    end
  end

  // write register
  assign wr_en = sweep_wr | alloc_wr | fill_wr | (wr_ways != 4'b0000) | ~rst_n;

  ccu_clock_gate u_wr_gate (
    .clk(gclk),
    .en(wr_en),
    .test_en(scan_en),
    .gclk(wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    if (!rst_n) begin
      wr_ways <= 4'b0000;
      wr_set <= '0;
      wr_word <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_ways <= next_ways;
      wr_set <= next_set;
      wr_word <= next_word;
      wr_full <= next_full;
    end
  end

  assign write_busy = wr_ways != 4'b0000;

  // A clear touches the valid bit alone, so the rest of the word survives
  assign wr_mask = wr_full ? '1 : (64'd1 << TAG_VALID);

  // ways
  ccu_rf_64x64 u_way0 (
    .clk(clk),
    .ren(ren),
    .raddr(raddr),
    .rdata(rdata[63:0]),
    .wen(wr_ways[0]),
    .waddr(wr_set),
    .wdata(wr_word),
    .wmask(wr_mask),
    .bist_en(bist_en),
    .bist_ren(bist_ren[0]),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen[0]),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata)
  );

  ccu_rf_64x64 u_way1 (
    .clk(clk),
    .ren(ren),
    .raddr(raddr),
    .rdata(rdata[127:64]),
    .wen(wr_ways[1]),
    .waddr(wr_set),
    .wdata(wr_word),
    .wmask(wr_mask),
    .bist_en(bist_en),
    .bist_ren(bist_ren[1]),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen[1]),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata)
  );

  ccu_rf_64x64 u_way2 (
    .clk(clk),
    .ren(ren),
    .raddr(raddr),
    .rdata(rdata[191:128]),
    .wen(wr_ways[2]),
    .waddr(wr_set),
    .wdata(wr_word),
    .wmask(wr_mask),
    .bist_en(bist_en),
    .bist_ren(bist_ren[2]),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen[2]),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata)
  );

  ccu_rf_64x64 u_way3 (
    .clk(clk),
    .ren(ren),
    .raddr(raddr),
    .rdata(rdata[255:192]),
    .wen(wr_ways[3]),
    .waddr(wr_set),
    .wdata(wr_word),
    .wmask(wr_mask),
    .bist_en(bist_en),
    .bist_ren(bist_ren[3]),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen[3]),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata)
  );

  // one writer a cycle: the sweep runs only with the pipeline empty
  a_one_writer : assert property (@(posedge gclk) disable iff (rst_n !== 1'b1) !(sweep_wr && alloc_wr));

endmodule
