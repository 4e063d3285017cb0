// Two-beat holding buffer at the east end of one L2 response link, with a registered ready
module ccu_rsp_hold #(
  parameter int WIDTH = 331
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_beat,
  output logic head_valid,
  output logic [WIDTH-1:0] head_beat,
  input  logic pop
);

  logic second_valid;
  logic [WIDTH-1:0] second_beat;
  logic push;
  logic head_free;
  logic load_head;
  logic load_second;
  logic head_next;
  logic second_next;

  assign push = in_valid & in_ready;
  assign head_free = ~head_valid | pop;
  assign load_head = head_free & (second_valid | push);
  assign load_second = push & ~(head_free & ~second_valid);
  assign head_next = load_head | (head_valid & ~pop);
  assign second_next = load_second | (second_valid & ~head_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_next;
      second_valid <= second_next;
      in_ready <= ~second_next;
    end
  end

  // Beat registers
  // The gates open on the buffer's own state, a superset of the loads, so that the
  // port's valid reaches no clock gate's enable. A beat taken into a register that
  // stays empty is never read.
  logic head_clk;
  logic second_clk;
  logic head_open;
  logic second_open;

  assign head_open = head_free & (second_valid | in_ready);
  assign second_open = in_ready & ~(head_free & ~second_valid);

  ccu_clock_gate u_head_gate (
    .clk(clk),
    .en(head_open | ~rst_n),
    .test_en(scan_en),
    .gclk(head_clk)
  );

  ccu_clock_gate u_second_gate (
    .clk(clk),
    .en(second_open | ~rst_n),
    .test_en(scan_en),
    .gclk(second_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_beat <= '0;
    end else begin
      head_beat <= second_valid ? second_beat : in_beat;
    end
  end

  always_ff @(posedge second_clk) begin
    if (!rst_n) begin
      second_beat <= '0;
    end else begin
      second_beat <= in_beat;
    end
  end

endmodule
