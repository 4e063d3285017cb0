// Request spine: steers each partition's L2 request beats to slice link addr[6] and merges the
// eight partitions onto each link. A partition's ready is the grant register of the link that
// its current beat targets, and a granted partition is not offered again until its next beat
// shows, so it sends at most one beat every two cycles.
module ccu_req_spine (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [7:0] part_valid,
  output logic [7:0] part_ready,
  input  logic [7:0][1:0] part_op,
  input  logic [7:0][4:0] part_id,
  input  logic [7:0][33:0] part_addr,
  input  logic [7:0] part_beat,
  input  logic [7:0] part_last,
  input  logic [7:0][255:0] part_data,
  input  logic [7:0][31:0] part_strb,
  input  logic [7:0][31:0] part_ts,
  input  logic [7:0][31:0] part_wts,

  output logic [1:0] link_valid,
  input  logic [1:0] link_ready,
  output logic [1:0][1:0] link_op,
  output logic [1:0][4:0] link_id,
  output logic [1:0][2:0] link_src,
  output logic [1:0][33:0] link_addr,
  output logic [1:0] link_beat,
  output logic [1:0] link_last,
  output logic [1:0][255:0] link_data,
  output logic [1:0][31:0] link_strb,
  output logic [1:0][31:0] link_ts,
  output logic [1:0][31:0] link_wts
);

  localparam int WIDTH = 3 + 2 + 5 + 34 + 1 + 1 + 256 + 32 + 32 + 32;

  // Partitions of each half, in column order
  localparam int WEST [4] = '{0, 4, 1, 5};
  localparam int EAST [4] = '{2, 6, 3, 7};

  logic [7:0][WIDTH-1:0] beat;

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      beat[part] = {3'(part), part_op[part], part_id[part], part_addr[part], part_beat[part], part_last[part],
                    part_data[part], part_strb[part], part_ts[part], part_wts[part]};
    end
  end

  // part_addr holds addr[39:6], so bit 0 is the line address bit 6
  logic [1:0][7:0] offered;
  logic [1:0][7:0] granted;

  assign part_ready = granted[0] | granted[1];

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      offered[0][part] = part_valid[part] & ~part_addr[part][0] & ~part_ready[part];
      offered[1][part] = part_valid[part] & part_addr[part][0] & ~part_ready[part];
    end
  end

  for (genvar link = 0; link < 2; link++) begin : g_link
    logic [3:0] west_valid;
    logic [3:0][WIDTH-1:0] west_beat;
    logic [3:0] west_grant;
    logic [3:0] east_valid;
    logic [3:0][WIDTH-1:0] east_beat;
    logic [3:0] east_grant;
    logic [WIDTH-1:0] out_beat;

    always_comb begin
      granted[link] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        west_valid[slot] = offered[link][WEST[slot]];
        west_beat[slot] = beat[WEST[slot]];
        east_valid[slot] = offered[link][EAST[slot]];
        east_beat[slot] = beat[EAST[slot]];
        granted[link][WEST[slot]] = west_grant[slot];
        granted[link][EAST[slot]] = east_grant[slot];
      end
    end

    ccu_req_link #(.WIDTH(WIDTH)) u_link (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .west_valid(west_valid),
      .west_beat(west_beat),
      .west_grant(west_grant),
      .east_valid(east_valid),
      .east_beat(east_beat),
      .east_grant(east_grant),
      .link_valid(link_valid[link]),
      .link_ready(link_ready[link]),
      .link_beat(out_beat)
    );

    assign {link_src[link], link_op[link], link_id[link], link_addr[link], link_beat[link], link_last[link],
            link_data[link], link_strb[link], link_ts[link], link_wts[link]} = out_beat;
  end

endmodule
