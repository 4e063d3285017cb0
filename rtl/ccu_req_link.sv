// One L2 request link. The west stage gathers partitions 0, 4, 1 and 5 near column 1 and forwards
// each beat to a landing register at the east edge when it holds the landing register's credit.
// The east stage gathers partitions 2, 6, 3 and 7 at the edge. The output register takes from the
// landing and east registers in turn, so each half gets half of a saturated link and each
// partition an eighth.
module ccu_req_link #(
  parameter int WIDTH = 398
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] west_valid,
  input  logic [3:0][WIDTH-1:0] west_beat,
  output logic [3:0] west_grant,
  input  logic [3:0] east_valid,
  input  logic [3:0][WIDTH-1:0] east_beat,
  output logic [3:0] east_grant,
  output logic link_valid,
  input  logic link_ready,
  output logic [WIDTH-1:0] link_beat
);

  logic west_stage_valid;
  logic [WIDTH-1:0] west_stage_beat;
  logic east_stage_valid;
  logic [WIDTH-1:0] east_stage_beat;
  logic landing_valid;
  logic [WIDTH-1:0] landing_beat;
  logic credit;
  logic credit_return;
  logic forward;
  logic last_landing;
  logic drain_east;

  // The credit is the one landing register. It comes back one cycle after the landing register
  // empties, and the west stage may use a returning credit at once.
  assign forward = west_stage_valid & (credit | credit_return);

  ccu_req_stage #(.WIDTH(WIDTH)) u_west (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .source_valid(west_valid),
    .source_beat(west_beat),
    .grant(west_grant),
    .drain(forward),
    .valid(west_stage_valid),
    .beat(west_stage_beat)
  );

  ccu_req_stage #(.WIDTH(WIDTH)) u_east (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .source_valid(east_valid),
    .source_beat(east_beat),
    .grant(east_grant),
    .drain(drain_east),
    .valid(east_stage_valid),
    .beat(east_stage_beat)
  );

  // Landing register at the east edge
  logic landing_clk;

  ccu_clock_gate u_landing_gate (
    .clk(clk),
    .en(forward | ~rst_n),
    .test_en(scan_en),
    .gclk(landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    if (!rst_n) begin
      landing_beat <= '0;
    end else begin
      landing_beat <= west_stage_beat;
    end
  end

  // Output register, filled from the landing and east registers in turn. Its clock gate opens
  // on the link's own state, whenever a beat waits in the landing or east register, and the
  // port's ready only chooses between a new beat and the held one at the register's input. A
  // port then reaches no clock gate's enable, whose clock leaves the branch well ahead of the
  // registers that it gates (a late ready missed setup at the gate by 28.6 ps in layout T9).
  logic out_clk;
  logic out_take;
  logic out_en;
  logic choose_landing;
  logic take_landing;
  logic take_east;
  logic [WIDTH-1:0] offered_beat;

  assign out_take = ~link_valid | link_ready;
  assign choose_landing = landing_valid & (~east_stage_valid | ~last_landing);
  assign take_landing = out_take & choose_landing;
  assign take_east = out_take & east_stage_valid & ~choose_landing;
  assign drain_east = take_east;
  assign out_en = landing_valid | east_stage_valid;
  assign offered_beat = choose_landing ? landing_beat : east_stage_beat;

  ccu_clock_gate u_out_gate (
    .clk(clk),
    .en(out_en | ~rst_n),
    .test_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      link_beat <= '0;
    end else if (out_take) begin
      link_beat <= offered_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      landing_valid <= 1'b0;
      credit <= 1'b1;
      credit_return <= 1'b0;
      last_landing <= 1'b0;
    end else begin
      link_valid <= take_landing | take_east | (link_valid & ~link_ready);
      landing_valid <= forward | (landing_valid & ~take_landing);
      credit <= (credit | credit_return) & ~forward;
      credit_return <= take_landing;
      if (take_landing || take_east) begin
        last_landing <= take_landing;
      end
    end
  end

endmodule
