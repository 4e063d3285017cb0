// Fill beat buffer: a beat whose bank pair is taken by a load read waits
// here, four beats deep, and is written in the first cycle its pair is free.
// One beat is written a cycle, the oldest waiting beat first.
module ccu_fill_buf
  import ccu_pkg::*;
(
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         scan_en,

  // arriving beat
  input  logic         in_valid,
  input  logic         in_half,
  input  logic [7:0]   in_row,
  input  logic [4:0]   in_id,
  input  logic [255:0] in_data,

  // bank pair used by the load read this cycle
  input  logic         rd_en,
  input  logic         rd_half,

  // bank write
  output logic         wr_valid,
  output logic         wr_half,
  output logic [7:0]   wr_row,
  output logic [4:0]   wr_id,
  output logic [255:0] wr_data,

  output logic         waiting,
  output logic         busy
);

  logic [FILL_QUEUE-1:0] valid;
  logic [FILL_QUEUE-1:0] half;
  logic [7:0]   row  [FILL_QUEUE];
  logic [4:0]   id   [FILL_QUEUE];
  logic [255:0] data [FILL_QUEUE];
  logic [1:0]   age  [FILL_QUEUE];

  logic [FILL_QUEUE-1:0] ready;
  logic [FILL_QUEUE-1:0] take;
  logic [FILL_QUEUE-1:0] fill;
  logic [FILL_QUEUE-1:0] slot_free;
  logic [FILL_QUEUE-1:0] data_clk;
  logic [FILL_QUEUE-1:0] data_en;
  logic        in_ready;
  logic        in_direct;
  logic        in_store;
  logic        any_take;
  logic        ctl_clk;
  logic        ctl_en;

  // a beat may go only to a pair that the load read leaves free
  always_comb begin
    for (int i = 0; i < FILL_QUEUE; i++) begin
      ready[i] = valid[i] & ~(rd_en & (rd_half == half[i]));
    end
  end

  assign in_ready = in_valid & ~(rd_en & (rd_half == in_half));

  // oldest ready beat first; age counts the beats that arrived before it
  always_comb begin
    take = '0;
    for (int i = 0; i < FILL_QUEUE; i++) begin
      if (ready[i]) begin
        take[i] = 1'b1;
        for (int j = 0; j < FILL_QUEUE; j++) begin
          if (ready[j] && age[j] > age[i]) begin
            take[i] = 1'b0;
          end
        end
      end
    end
  end

  assign any_take = |take;
  assign in_direct = in_ready & ~any_take;
  assign in_store = in_valid & ~in_direct;

  // write port
  always_comb begin
    wr_valid = any_take | in_direct;
    wr_half = in_half;
    wr_row = in_row;
    wr_id = in_id;
    wr_data = in_data;
    for (int i = 0; i < FILL_QUEUE; i++) begin
      if (take[i]) begin
        wr_half = half[i];
        wr_row = row[i];
        wr_id = id[i];
        wr_data = data[i];
      end
    end
  end

  // lowest free slot takes a waiting beat
  always_comb begin
    fill = '0;
    slot_free = ~valid | take;
    for (int i = FILL_QUEUE - 1; i >= 0; i--) begin
      if (slot_free[i]) begin
        fill = '0;
        fill[i] = in_store;
      end
    end
  end

  // control
  assign ctl_en = in_valid | (|valid) | ~rst_n;

  ccu_clock_gate u_ctl_gate (
    .clk(gclk),
    .en(ctl_en),
    .test_en(scan_en),
    .gclk(ctl_clk)
  );

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      valid <= '0;
      half <= '0;
      for (int i = 0; i < FILL_QUEUE; i++) begin
        row[i] <= '0;
        id[i] <= '0;
        age[i] <= '0;
      end
    end else begin
      for (int i = 0; i < FILL_QUEUE; i++) begin
        if (fill[i]) begin
          valid[i] <= 1'b1;
          half[i] <= in_half;
          row[i] <= in_row;
          id[i] <= in_id;
          age[i] <= '0;
        end else if (take[i]) begin
          valid[i] <= 1'b0;
        end else if (valid[i] && in_store && age[i] != 2'd3) begin
          age[i] <= age[i] + 2'd1;
        end
      end
    end
  end

  // beat data, one gate a slot
  for (genvar g = 0; g < FILL_QUEUE; g++) begin : g_slot
    logic [255:0] data_q;

    assign data[g] = data_q;

    assign data_en[g] = fill[g] | ~rst_n;

    ccu_clock_gate u_data_gate (
      .clk(gclk),
      .en(data_en[g]),
      .test_en(scan_en),
      .gclk(data_clk[g])
    );

    always_ff @(posedge data_clk[g]) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= in_data;
      end
    end
  end

  // cl_req_ready must fall as soon as one beat has to wait
  assign waiting = in_store | (|(valid & ~take));
  assign busy = |valid;

  a_no_overflow : assert property (@(posedge gclk) disable iff (rst_n !== 1'b1) !(in_store && (&(valid & ~take))));

endmodule
