// Request spine stage: one beat register filled from four partitions in round-robin order. A
// partition is granted one cycle ahead, so its ready comes straight from a register, and only when
// the register is sure to be empty in the granted cycle.
module ccu_req_stage #(
  parameter int WIDTH = 398
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] source_valid,
  input  logic [3:0][WIDTH-1:0] source_beat,
  output logic [3:0] grant,
  input  logic drain,
  output logic valid,
  output logic [WIDTH-1:0] beat
);

  logic load;
  logic free_next;
  logic [1:0] last;
  logic [3:0] pick;
  logic [1:0] pick_index;

  assign load = |grant;
  assign free_next = ~load & (~valid | drain);

  // Round robin from the source after the last one granted
  always_comb begin
    pick = '0;
    pick_index = last;
    for (int offset = 4; offset >= 1; offset--) begin
      if (source_valid[2'(last + offset)]) begin
        pick = '0;
        pick[2'(last + offset)] = 1'b1;
        pick_index = 2'(last + offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      last <= 2'd3;
      valid <= 1'b0;
    end else begin
      grant <= free_next ? pick : 4'd0;
      if (free_next && |pick) begin
        last <= pick_index;
      end
      valid <= load | (valid & ~drain);
    end
  end

  // Beat register
  logic beat_clk;
  logic [WIDTH-1:0] selected;

  ccu_clock_gate u_gate (
    .clk(clk),
    .en(load | ~rst_n),
    .test_en(scan_en),
    .gclk(beat_clk)
  );

  always_comb begin
    selected = '0;
    for (int source = 0; source < 4; source++) begin
      selected = selected | (source_beat[source] & {WIDTH{grant[source]}});
    end
  end

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else begin
      beat <= selected;
    end
  end

endmodule
