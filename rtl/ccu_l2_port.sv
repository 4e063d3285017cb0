// L2 link registers: the response input register on the ungated clock, and
// the request output register shared by SYNC, GET/RENEW and WRITE beats.
module ccu_l2_port
  import ccu_pkg::*;
(
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         started,
  input  logic [31:0]  pts,
  input  logic [31:0]  bts,

  // L2 request port
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [1:0]   l2_req_op,
  output logic [4:0]   l2_req_id,
  output logic [39:6]  l2_req_addr,
  output logic         l2_req_beat,
  output logic         l2_req_last,
  output logic [255:0] l2_req_data,
  output logic [31:0]  l2_req_strb,
  output logic [31:0]  l2_req_ts,
  output logic [31:0]  l2_req_wts,

  // L2 response port
  input  logic         l2_rsp_valid,
  input  logic [1:0]   l2_rsp_op,
  input  logic [4:0]   l2_rsp_id,
  input  logic         l2_rsp_beat,
  input  logic [255:0] l2_rsp_data,
  input  logic [31:0]  l2_rsp_wts,
  input  logic [31:0]  l2_rsp_rts,

  // registered response
  output logic         in_valid,
  output logic [1:0]   in_op,
  output logic [4:0]   in_id,
  output logic         in_beat,
  output logic [255:0] in_data,
  output logic [31:0]  in_wts,
  output logic [31:0]  in_rts,

  // request sources
  input  logic         sync_valid,
  input  logic         sync_slice,
  output logic         sync_taken,
  input  logic         get_valid,
  input  logic [1:0]   get_op,
  input  logic [4:0]   get_id,
  input  logic [33:0]  get_line,
  input  logic [15:0]  get_wts_off,
  output logic         get_taken,
  input  logic         beat_valid,
  input  logic [33:0]  beat_line,
  input  logic [3:0]   beat_id,
  input  logic         beat_half,
  input  logic         beat_last,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_strb,
  output logic         beat_taken,

  output logic         busy
);

  logic        take;
  logic        accept;
  logic        in_clk;
  logic        in_en;
  logic        out_clk;
  logic        out_en;
  logic        data_clk;
  logic        data_en;
  logic        field_clk;
  logic        field_en;
  logic        load;
  logic        prefer_write;
  logic        mid_write;

  // ------------------------------------------------------------------
  // Response input register. Beats other than TIME are dropped until the
  // start-up has finished, because they belong to traffic lost in a reset.
  assign accept = l2_rsp_valid & (started | (l2_rsp_op == L2_TIME));
  assign in_en = accept | ~rst_n;

  ccu_clock_gate u_in_gate (
    .clk(clk),
    .en(in_en),
    .test_en(scan_en),
    .gclk(in_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge in_clk) begin
    if (!rst_n) begin
      in_op <= '0;
      in_id <= '0;
      in_beat <= 1'b0;
      in_data <= '0;
      in_wts <= '0;
      in_rts <= '0;
    end else begin
      in_op <= l2_rsp_op;
      in_id <= l2_rsp_id;
      in_beat <= l2_rsp_beat;
      in_data <= l2_rsp_data;
      in_wts <= l2_rsp_wts;
      in_rts <= l2_rsp_rts;
    end
  end

  // ------------------------------------------------------------------
  // Request arbitration: SYNC first, then GET/RENEW and WRITE by turns.
  // Between the two beats of one WRITE the port waits for the second beat,
  // which the buffer builds from four word reads, and sends nothing else.
  assign take = ~l2_req_valid | l2_req_ready;

  always_comb begin
    sync_taken = 1'b0;
    get_taken = 1'b0;
    beat_taken = 1'b0;
    if (take) begin
      if (mid_write) begin
        beat_taken = beat_valid;
      end else if (sync_valid) begin
        sync_taken = 1'b1;
      end else if (beat_valid && (prefer_write || !get_valid)) begin
        beat_taken = 1'b1;
      end else if (get_valid) begin
        get_taken = 1'b1;
      end
    end
  end

  assign load = sync_taken | get_taken | beat_taken;
  assign out_en = load | l2_req_valid | ~rst_n;
  assign field_en = load | ~rst_n;
  assign data_en = beat_taken | ~rst_n;

  ccu_clock_gate u_out_gate (
    .clk(gclk),
    .en(out_en),
    .test_en(scan_en),
    .gclk(out_clk)
  );

  ccu_clock_gate u_field_gate (
    .clk(gclk),
    .en(field_en),
    .test_en(scan_en),
    .gclk(field_clk)
  );

  ccu_clock_gate u_data_gate (
    .clk(gclk),
    .en(data_en),
    .test_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      prefer_write <= 1'b0;
      mid_write <= 1'b0;
    end else if (take) begin
      l2_req_valid <= load;
      if (beat_taken) begin
        mid_write <= ~beat_last;
        prefer_write <= 1'b0;
      end else if (get_taken) begin
        prefer_write <= 1'b1;
      end
    end
  end

  // request fields, clocked only when a beat is loaded
  always_ff @(posedge field_clk) begin
    if (!rst_n) begin
      l2_req_op <= '0;
      l2_req_id <= '0;
      l2_req_addr <= '0;
      l2_req_beat <= 1'b0;
      l2_req_last <= 1'b0;
      l2_req_wts <= '0;
    end else if (sync_taken) begin
      l2_req_op <= L2_SYNC;
      l2_req_id <= '0;
      l2_req_addr <= {33'd0, sync_slice};
      l2_req_beat <= 1'b0;
      l2_req_last <= 1'b1;
      l2_req_wts <= '0;
    end else if (beat_taken) begin
      l2_req_op <= L2_WRITE;
      l2_req_id <= {1'b0, beat_id};
      l2_req_addr <= beat_line;
      l2_req_beat <= beat_half;
      l2_req_last <= beat_last;
      l2_req_wts <= '0;
    end else begin
      l2_req_op <= get_op;
      l2_req_id <= get_id;
      l2_req_addr <= get_line;
      l2_req_beat <= 1'b0;
      l2_req_last <= 1'b1;
      l2_req_wts <= bts + {16'h0000, get_wts_off};
    end
  end

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      l2_req_data <= '0;
      l2_req_strb <= '0;
    end else begin
      l2_req_data <= beat_data;
      l2_req_strb <= beat_strb;
    end
  end

  // The beat carries pts from the cycle in which it is loaded, and keeps it
  // until the transfer like every other field. A stale ts only shortens a
  // lease or gives a write an earlier lower bound, both of which are safe.
  always_ff @(posedge field_clk) begin
    if (!rst_n) begin
      l2_req_ts <= '0;
    end else begin
      l2_req_ts <= pts;
    end
  end

  assign busy = l2_req_valid | in_valid;

  a_fields_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (l2_req_valid && !l2_req_ready) |=> $stable({l2_req_op, l2_req_id, l2_req_addr, l2_req_beat, l2_req_last,
                                                 l2_req_data, l2_req_strb, l2_req_ts, l2_req_wts}));

endmodule
