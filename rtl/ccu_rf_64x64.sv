// 64x64 register file, one read and one write port, with the BIST port muxed in front
module ccu_rf_64x64 (
  input  logic clk,
  input  logic ren,
  input  logic [5:0] raddr,
  output logic [63:0] rdata,
  input  logic wen,
  input  logic [5:0] waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic bist_en,
  input  logic bist_ren,
  input  logic [5:0] bist_raddr,
  input  logic bist_wen,
  input  logic [5:0] bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic rf_ren;
  logic [5:0] rf_raddr;
  logic rf_wen;
  logic [5:0] rf_waddr;
  logic [63:0] rf_wdata;
  logic [63:0] rf_wmask;

  assign rf_ren = bist_en ? bist_ren : ren;
  assign rf_raddr = bist_en ? bist_raddr : raddr;
  assign rf_wen = bist_en ? bist_wen : wen;
  assign rf_waddr = bist_en ? bist_waddr : waddr;
  assign rf_wdata = bist_en ? bist_wdata : wdata;
  assign rf_wmask = bist_en ? '1 : wmask;

  fakeregfile_64x64 u_rf (
    .rclk(clk),
    .wclk(clk),
    .ren_in(rf_ren),
    .raddr_in(rf_raddr),
    .rdata_out(rdata),
    .wen_in(rf_wen),
    .waddr_in(rf_waddr),
    .wdata_in(rf_wdata),
    .wmask_in(rf_wmask)
  );

endmodule
