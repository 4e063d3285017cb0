// Response spine: each L2 response link lands in a two-beat holding buffer at the east edge, and
// the two heads leave together when they target different partitions, or one at a time in turn
// when they target the same one. Both streams then run west in lock step, registered at the edge
// and again between columns 1 and 2, and every column hands each of its partitions the beat that
// targets it. Nothing stalls once a beat has left its holding buffer.
module ccu_rsp_spine (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0] link_valid,
  output logic [1:0] link_ready,
  input  logic [1:0][1:0] link_op,
  input  logic [1:0][4:0] link_id,
  input  logic [1:0][2:0] link_dst,
  input  logic [1:0] link_beat,
  input  logic [1:0][255:0] link_data,
  input  logic [1:0][31:0] link_wts,
  input  logic [1:0][31:0] link_rts,

  output logic [7:0] part_valid,
  output logic [7:0][1:0] part_op,
  output logic [7:0][4:0] part_id,
  output logic [7:0] part_beat,
  output logic [7:0][255:0] part_data,
  output logic [7:0][31:0] part_wts,
  output logic [7:0][31:0] part_rts
);

  localparam int WIDTH = 2 + 5 + 1 + 256 + 32 + 32;

  // Holding buffers
  logic [1:0] head_valid;
  logic [1:0][2:0] head_dst;
  logic [1:0][WIDTH-1:0] head_beat;
  logic [1:0] launch;

  for (genvar link = 0; link < 2; link++) begin : g_hold
    ccu_rsp_hold #(.WIDTH(WIDTH + 3)) u_hold (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(link_valid[link]),
      .in_ready(link_ready[link]),
      .in_beat({link_dst[link], link_op[link], link_id[link], link_beat[link], link_data[link], link_wts[link],
                link_rts[link]}),
      .head_valid(head_valid[link]),
      .head_beat({head_dst[link], head_beat[link]}),
      .pop(launch[link])
    );
  end

  // Launch, taking turns on a common target
  logic clash;
  logic turn;

  assign clash = head_valid[0] & head_valid[1] & (head_dst[0] == head_dst[1]);
  assign launch[0] = head_valid[0] & (~clash | ~turn);
  assign launch[1] = head_valid[1] & (~clash | turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (clash) begin
      turn <= ~turn;
    end
  end

  // Edge and middle registers, a one-hot target per stream
  logic [1:0][7:0] edge_target;
  logic [1:0][WIDTH-1:0] edge_beat;
  logic [1:0][7:0] middle_target;
  logic [1:0][WIDTH-1:0] middle_beat;

  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    logic edge_clk;
    logic middle_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        edge_target[stream] <= '0;
        middle_target[stream] <= '0;
      end else begin
        edge_target[stream] <= launch[stream] ? 8'(1) << head_dst[stream] : 8'd0;
        middle_target[stream] <= edge_target[stream];
      end
    end

    ccu_clock_gate u_edge_gate (
      .clk(clk),
      .en(launch[stream] | ~rst_n),
      .test_en(scan_en),
      .gclk(edge_clk)
    );

    ccu_clock_gate u_middle_gate (
      .clk(clk),
      .en((|edge_target[stream]) | ~rst_n),
      .test_en(scan_en),
      .gclk(middle_clk)
    );

    always_ff @(posedge edge_clk) begin
      if (!rst_n) begin
        edge_beat[stream] <= '0;
      end else begin
        edge_beat[stream] <= head_beat[stream];
      end
    end

    always_ff @(posedge middle_clk) begin
      if (!rst_n) begin
        middle_beat[stream] <= '0;
      end else begin
        middle_beat[stream] <= edge_beat[stream];
      end
    end
  end

  // Hand-off, columns 2 and 3 from the edge registers and columns 0 and 1 from the middle ones
  for (genvar part = 0; part < 8; part++) begin : g_part
    localparam bit EAST_HALF = (part % 4) >= 2;
    logic [1:0] target;
    logic [WIDTH-1:0] chosen;

    assign target[0] = EAST_HALF ? edge_target[0][part] : middle_target[0][part];
    assign target[1] = EAST_HALF ? edge_target[1][part] : middle_target[1][part];

    if (EAST_HALF) begin : g_edge
      assign chosen = target[1] ? edge_beat[1] : edge_beat[0];
    end else begin : g_middle
      assign chosen = target[1] ? middle_beat[1] : middle_beat[0];
    end

    assign part_valid[part] = |target;
    assign {part_op[part], part_id[part], part_beat[part], part_data[part], part_wts[part], part_rts[part]} = chosen;
  end

endmodule
