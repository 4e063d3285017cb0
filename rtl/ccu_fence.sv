// Fence unit and timestamps. It holds pts, bts and max_seen, and once a
// RELEASE or ACQUIRE has seen its older traffic done it moves pts up to
// max_seen before it completes. It runs the 64-set tag sweep for an ACQUIRE,
// a rollover, BIST and the start-up after a core reset, which also sends
// SYNC on both links and takes pts from the replies.
module ccu_fence
  import ccu_pkg::*;
(
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  advance_period,
  output logic         tick,

  // fences from the decision stage
  input  logic         fence_valid,
  input  logic         fence_acquire,
  input  logic [4:0]   fence_id,
  input  logic         loads_done,
  input  logic         stores_done,
  output logic         release_drain,
  output logic         rsp_valid,
  output logic [1:0]   rsp_op,
  output logic [4:0]   rsp_id,
  input  logic         rsp_taken,

  // L2 responses
  input  logic         l2_valid,
  input  logic [1:0]   l2_op,
  input  logic [31:0]  l2_wts,

  // timestamps
  output logic [31:0]  pts,
  output logic [31:0]  bts,
  output logic [31:0]  max_seen,
  output logic [16:0]  pts_off,
  output logic         rebase,
  output logic         started,

  // sweep
  input  logic         bist_sweep,
  input  logic         tag_idle,
  output logic         sweep_hold,
  output logic         sweep_running,
  output logic         sweep_ren,
  output logic [5:0]   sweep_set,
  input  logic [255:0] tag_rdata,
  output logic         sweep_wr,
  output logic [3:0]   sweep_ways,
  output logic [5:0]   sweep_wr_set,

  // start-up
  output logic         sync_valid,
  output logic         sync_slice,
  input  logic         sync_taken,

  output logic         busy
);

  // advance timer
  logic [15:0] timer;

  // fence
  logic        f_valid;
  logic        f_acquire;
  logic [4:0]  f_id;
  logic        f_advance;
  logic        f_sweep;
  logic        f_respond;

  // sweep
  logic        pend_start;
  logic        pend_bist;
  logic        pend_acquire;
  logic        roll_need;
  logic        sw_active;
  logic        sw_all;
  logic [5:0]  sw_count;
  logic        sw_cmp;
  logic        sw_cmp_all;
  logic [5:0]  sw_cmp_set;
  logic        sw_served_start;
  logic        sw_served_bist;
  logic        sw_served_acquire;
  logic        sw_go;
  logic        sw_end;
  logic [3:0]  lease_clear;

  // start-up
  logic [1:0]  sync_sent;
  logic [1:0]  time_got;
  logic [31:0] time_val;
  logic        finish;

  // timestamp update
  logic        wack;
  logic        seen;
  logic        apply_fence;
  logic        wts_above;
  logic        seen_above;
  logic        seen_above_wts;
  logic        take_wts;
  logic        take_seen;
  logic [31:0] pts_base;
  logic [31:0] pts_next;
  logic [31:0] seen_next;
  logic [31:0] seen_cand;
  logic [31:0] seen_cand_next;
  logic [16:0] gap_wts;
  logic [16:0] gap_seen;
  logic [16:0] gap;
  logic [16:0] gap_next;
  logic [1:0]  ts_dirty;

  logic        ctl_clk;
  logic        ctl_en;
  logic        ts_clk;
  logic        ts_en;

  // difference of two timestamps, with bit 16 set at 0x10000 and beyond
  function automatic logic [16:0] clip_gap(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return {diff[31:16] != 16'h0000, diff[15:0]};
  endfunction

  // ------------------------------------------------------------------
  // The timer runs on the ungated clock and wakes the partition for each
  // advance of pts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      tick <= 1'b0;
    end else if (!started || advance_period == 16'd0) begin
      timer <= '0;
      tick <= 1'b0;
    end else if (timer >= advance_period - 16'd1) begin
      timer <= '0;
      tick <= 1'b1;
    end else begin
      timer <= timer + 16'd1;
      tick <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // timestamps
  assign wack = l2_valid & (l2_op == L2_WACK);
  assign seen = l2_valid & (l2_op != L2_TIME);

  // The fence advance is applied in the cycle it is due, in the same update
  // as a WACK and a timer tick: pts = max(pts + tick, wts, max_seen). Its wait
  // is therefore one cycle, whatever the WACKs and the timer period do
  // (design review PR-2: with ADVANCE_PERIOD 1 a tick comes every cycle, and an
  // advance that waited for a cycle without one never came). The three
  // candidates are compared pairwise side by side, so still only one
  // comparison sits in front of the register.
  assign apply_fence = f_advance;
  assign pts_base = tick ? pts + 32'd1 : pts;
  assign wts_above = wack & ts_older(pts_base, l2_wts);
  assign seen_above = apply_fence & ts_older(pts_base, max_seen);
  assign seen_above_wts = ts_older(l2_wts, max_seen);
  assign take_seen = seen_above & (~wts_above | seen_above_wts);
  assign take_wts = wts_above & ~take_seen;

  always_comb begin
    pts_next = pts_base;
    if (take_wts) begin
      pts_next = l2_wts;
    end
    if (take_seen) begin
      pts_next = max_seen;
    end
    if (finish) begin
      pts_next = time_val;
    end
  end

  // The gap pts - bts, clipped to 17 bits, moves with pts: it counts up with
  // each tick and is taken afresh from the source whenever pts is set to a
  // received wts or max_seen, so pts_off never waits on a subtraction from
  // pts. A rebase measures from the old pts, which becomes the new bts. Both
  // differences are formed and the rebase picks one, to keep it off the
  // subtractors.
  assign gap_wts = rebase ? clip_gap(l2_wts, pts) : clip_gap(l2_wts, bts);
  assign gap_seen = rebase ? clip_gap(max_seen, pts) : clip_gap(max_seen, bts);

  always_comb begin
    gap_next = rebase ? 17'd0 : gap;
    if (tick && !gap_next[16]) begin
      gap_next = gap_next + 17'd1;
    end
    if (take_wts) begin
      gap_next = gap_wts;
    end
    if (take_seen) begin
      gap_next = gap_seen;
    end
    if (finish) begin
      gap_next = '0;
    end
  end

  // max_seen follows pts and the received wts two cycles late, one compare
  // a cycle
  always_comb begin
    seen_cand_next = pts;
    if (seen) begin
      seen_cand_next = ts_max(pts, l2_wts);
    end
    seen_next = ts_max(max_seen, seen_cand);
    if (finish) begin
      seen_cand_next = time_val;
      seen_next = time_val;
    end
  end

  // A rollover moves the base in the cycle its sweep starts, when no lookup
  // is in flight and no completion may write, so every fill or grant that
  // completes from then on is judged against the new base.
  assign rebase = sw_go & roll_need;
  assign roll_need = started & pts_off[16];

  assign ts_en = tick | l2_valid | apply_fence | finish | rebase | (|ts_dirty) | ~rst_n;

  ccu_clock_gate u_ts_gate (
    .clk(gclk),
    .en(ts_en),
    .test_en(scan_en),
    .gclk(ts_clk)
  );

  always_ff @(posedge ts_clk) begin
    if (!rst_n) begin
      pts <= '0;
      bts <= '0;
      max_seen <= '0;
      seen_cand <= '0;
      pts_off <= '0;
      gap <= '0;
      ts_dirty <= '0;
    end else begin
      pts <= pts_next;
      gap <= gap_next;
      seen_cand <= seen_cand_next;
      max_seen <= seen_next;
      ts_dirty <= {ts_dirty[0], tick | l2_valid | apply_fence | rebase | finish};
      if (rebase) begin
        bts <= pts;
        pts_off <= '0;
      end else if (finish) begin
        bts <= time_val;
        pts_off <= '0;
      end else begin
        pts_off <= gap;
      end
    end
  end

  // ------------------------------------------------------------------
  // sweep
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      lease_clear[w] = tag_rdata[64*w + TAG_VALID]
                     & (pts_off[16] | (tag_rdata[64*w + RTS_LO +: 16] < pts_off[15:0]));
    end
  end

  assign sw_go = (pend_start | pend_bist | pend_acquire | roll_need) & ~sw_active & ~sw_cmp & tag_idle;
  assign sw_end = sw_cmp & (sw_cmp_set == 6'd63);
  assign sweep_ren = sw_active;
  assign sweep_set = sw_count;
  assign sweep_wr = sw_cmp & (sw_cmp_all | (lease_clear != 4'b0000));
  assign sweep_ways = sw_cmp_all ? 4'b1111 : lease_clear;
  assign sweep_wr_set = sw_cmp_set;
  assign sweep_running = sw_active | sw_cmp;
  assign sweep_hold = pend_start | pend_bist | pend_acquire | roll_need | sw_active | sw_cmp;

  // ------------------------------------------------------------------
  // fences and start-up
  assign release_drain = f_valid & ~f_acquire;
  assign finish = ~started & (time_got == 2'd2) & ~pend_start & ~sw_active & ~sw_cmp;
  assign sync_valid = ~started & (sync_sent != 2'b11);
  assign sync_slice = sync_sent[0];
  assign rsp_valid = f_respond;
  assign rsp_op = f_acquire ? CL_ACQUIRE : CL_RELEASE;
  assign rsp_id = f_id;

  assign ctl_en = fence_valid | f_valid | bist_sweep | sweep_hold | ~started | ~rst_n;

  ccu_clock_gate u_ctl_gate (
    .clk(gclk),
    .en(ctl_en),
    .test_en(scan_en),
    .gclk(ctl_clk)
  );

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_acquire <= 1'b0;
      f_id <= '0;
      f_advance <= 1'b0;
      f_sweep <= 1'b0;
      f_respond <= 1'b0;
      pend_start <= 1'b1;
      pend_bist <= 1'b0;
      pend_acquire <= 1'b0;
      sw_active <= 1'b0;
      sw_all <= 1'b0;
      sw_count <= '0;
      sw_cmp <= 1'b0;
      sw_cmp_all <= 1'b0;
      sw_cmp_set <= '0;
      sw_served_start <= 1'b0;
      sw_served_bist <= 1'b0;
      sw_served_acquire <= 1'b0;
      sync_sent <= '0;
      time_got <= '0;
      time_val <= '0;
      started <= 1'b0;
    end else begin
      // fence sequence
      if (fence_valid) begin
        f_valid <= 1'b1;
        f_acquire <= fence_acquire;
        f_id <= fence_id;
      end
      if (f_valid && !f_advance && !f_sweep && !f_respond && loads_done && (f_acquire || stores_done)) begin
        f_advance <= 1'b1;
      end
      if (apply_fence) begin
        f_advance <= 1'b0;
      end
      if (apply_fence && f_acquire) begin
        f_sweep <= 1'b1;
        pend_acquire <= 1'b1;
      end
      if (apply_fence && !f_acquire) begin
        f_respond <= 1'b1;
      end
      if (f_sweep && sw_end && sw_served_acquire) begin
        f_sweep <= 1'b0;
        f_respond <= 1'b1;
      end
      if (rsp_taken) begin
        f_valid <= 1'b0;
        f_respond <= 1'b0;
      end

      // sweep: a write-only clear of all ways, or a lease compare of each set
      if (bist_sweep) begin
        pend_bist <= 1'b1;
      end
      if (sw_go) begin
        sw_active <= 1'b1;
        sw_count <= '0;
        sw_all <= pend_start | pend_bist | roll_need;
        sw_served_start <= pend_start;
        sw_served_bist <= pend_bist;
        sw_served_acquire <= pend_acquire;
      end else if (sw_active) begin
        sw_count <= sw_count + 6'd1;
        if (sw_count == 6'd63) begin
          sw_active <= 1'b0;
        end
      end
      sw_cmp <= sw_active;
      sw_cmp_all <= sw_all;
      sw_cmp_set <= sw_count;
      if (sw_end) begin
        if (sw_served_start) begin
          pend_start <= 1'b0;
        end
        if (sw_served_bist && !bist_sweep) begin
          pend_bist <= 1'b0;
        end
        if (sw_served_acquire && !apply_fence) begin
          pend_acquire <= 1'b0;
        end
      end

      // start-up: SYNC on both links, the younger TIME reply wins
      if (sync_taken) begin
        sync_sent[sync_slice] <= 1'b1;
      end
      if (!started && l2_valid && l2_op == L2_TIME) begin
        time_got <= time_got + 2'd1;
        time_val <= (time_got == 2'd0) ? l2_wts : ts_max(time_val, l2_wts);
      end
      if (finish) begin
        started <= 1'b1;
      end
    end
  end

  assign busy = ctl_en | (|ts_dirty) | f_advance;

  // A RELEASE answers only after its advance, and the base moves only with
  // the pipeline and tag port idle.
  a_release_after_advance : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($rose(f_respond) && !f_acquire) |-> $past(apply_fence));
  a_fence_covers_seen : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    apply_fence |=> !ts_older(pts, $past(max_seen)));
  a_advance_one_cycle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    f_advance |=> !f_advance);
  a_rebase_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rebase |-> (tag_idle && !sweep_running));

  // An ACQUIRE answers at the end of a sweep that started after its advance,
  // its own or a rollover's.
  a_acquire_after_sweep : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($rose(f_respond) && f_acquire) |-> $past(sw_end && sw_served_acquire));

endmodule
