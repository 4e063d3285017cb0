// Outstanding request table: one entry per line with a GET or RENEW in flight.
// An entry is allocated by a missing load, sends its request, collects the
// fill or grant, validates the tag and then stays until every load waiting
// on it has read its data, so its way stays busy and cannot be refilled.
module ccu_ort
  import ccu_pkg::*;
(
  input  logic                   gclk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // lookup from the tag compare stage
  input  logic [33:0]            look_line,
  output logic [ORT_ENTRIES-1:0] look_match,

  // state for the decision stage
  output logic [ORT_ENTRIES-1:0] live,
  output logic [ORT_ENTRIES-1:0] done,
  input  logic [ORT_IDX_W-1:0]   way_idx,
  output logic [1:0]             way_of_idx,
  output logic                   free_any,
  output logic [ORT_IDX_W-1:0]   free_idx,
  input  logic [5:0]             busy_set,
  output logic [3:0]             busy_ways,

  // decision stage actions
  input  logic                   alloc,
  input  logic [33:0]            alloc_line,
  input  logic [1:0]             alloc_way,
  input  logic                   alloc_renew,
  input  logic [15:0]            alloc_wts,
  input  logic                   attach,
  input  logic                   serve,
  input  logic [ORT_IDX_W-1:0]   waiter_idx,

  // L2 request
  output logic                   send_valid,
  output logic [1:0]             send_op,
  output logic [4:0]             send_id,
  output logic [33:0]            send_line,
  output logic [15:0]            send_wts_off,
  input  logic                   send_taken,

  // L2 response
  input  logic [31:0]            bts,
  input  logic                   rsp_valid,
  input  logic                   rsp_grant,
  input  logic [4:0]             rsp_id,
  input  logic [31:0]            rsp_wts,
  input  logic [31:0]            rsp_rts,
  output logic [7:0]             rsp_row,
  input  logic                   beat_done,
  input  logic [4:0]             beat_done_id,
  input  logic                   beat_done_half,

  // completion
  input  logic [16:0]            pts_off,
  input  logic                   cpl_hold,
  output logic                   cpl_req,
  output logic [1:0]             cpl_way,
  output logic [5:0]             cpl_set,
  output logic [63:0]            cpl_word,
  input  logic                   cpl_grant,
  output logic [ORT_IDX_W-1:0]   cpl_idx,
  output logic                   free_event,
  input  logic                   rebase,

  output logic                   empty,
  output logic                   busy
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] PEND = 2'd1;
  localparam logic [1:0] SENT = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  // entries
  logic [1:0]  state   [ORT_ENTRIES];
  logic [33:0] line    [ORT_ENTRIES];
  logic [1:0]  way     [ORT_ENTRIES];
  logic        renew   [ORT_ENTRIES];
  logic [15:0] wts     [ORT_ENTRIES];
  logic [15:0] rts     [ORT_ENTRIES];
  logic        dead    [ORT_ENTRIES];
  logic        stale   [ORT_ENTRIES];
  logic [1:0]  beats   [ORT_ENTRIES];
  logic        granted [ORT_ENTRIES];
  logic [5:0]  waiters [ORT_ENTRIES];
  logic [1:0]  age     [ORT_ENTRIES];

  logic [ORT_ENTRIES-1:0] pend;
  logic [ORT_ENTRIES-1:0] ready;
  logic [ORT_ENTRIES-1:0] freeable;
  logic [ORT_ENTRIES-1:0] alloc_hit;
  logic [ORT_ENTRIES-1:0] pick_hit;
  logic [ORT_ENTRIES-1:0] cpl_hit;
  logic [ORT_ENTRIES-1:0] free_hit;
  logic [ORT_ENTRIES-1:0] rsp_hit;
  logic [ORT_ENTRIES-1:0] beat_hit;
  logic [ORT_ENTRIES-1:0] waiter_hit;
  logic [ORT_ENTRIES-1:0] entry_en;
  logic [ORT_ENTRIES-1:0] static_en;
  logic [ORT_ENTRIES-1:0] entry_clk;
  logic [ORT_ENTRIES-1:0] static_clk;

  logic                   pick;
  logic [ORT_ENTRIES-1:0] send_grant;
  logic [ORT_ENTRIES-1:0] grant_rest;
  logic [ORT_ENTRIES-1:0] grant_next;
  logic [ORT_IDX_W-1:0]   pick_idx;
  logic [33:0]            pick_line;
  logic [15:0]            pick_wts;
  logic                   pick_renew;
  logic                   grant_clk;
  logic                   grant_en;
  logic                   cpl_any;
  logic                   cpl_move;
  logic [ORT_ENTRIES-1:0] cpl_sel;
  logic [ORT_ENTRIES-1:0] cpl_rest;
  logic [ORT_IDX_W-1:0]   rest_idx;
  logic [33:0]            rest_line;
  logic [1:0]             rest_way;
  logic [15:0]            rest_wts;
  logic [15:0]            rest_rts;
  logic [33:0]            cpl_line;
  logic [15:0]            cpl_wts;
  logic [15:0]            cpl_rts;
  logic                   cpl_dead;
  logic                   cpl_stale;
  logic                   cpl_clk;
  logic                   cpl_en;
  logic                   free_one;
  logic [ORT_IDX_W-1:0]   free_sel;
  logic [15:0]            rsp_wts_off;
  logic [15:0]            rsp_rts_off;
  logic                   rsp_dead;
  logic                   cpl_valid;
  logic                   send_clk;
  logic                   send_en;
  logic                   busy_clk;
  logic                   busy_en;
  logic [3:0]             busy_bits [64];

  // lookups
  always_comb begin
    for (int i = 0; i < ORT_ENTRIES; i++) begin
      live[i] = state[i] != FREE;
      done[i] = state[i] == DONE;
      pend[i] = state[i] == PEND;
      look_match[i] = live[i] & (line[i] == look_line);
      ready[i] = (state[i] == SENT) & (granted[i] | (beats[i] == 2'b11));
      freeable[i] = (state[i] == DONE) & (age[i] == 2'd3) & (waiters[i] == 6'd0) & ~(attach & (waiter_idx == ORT_IDX_W'(i)));
    end
  end

  assign empty = ~(|live);
  assign busy = ~empty | send_valid;
  assign way_of_idx = way[way_idx];
  assign busy_ways = busy_bits[busy_set];

  // Row of the answered entry. The id is five bits wide whatever the table
  // size, so it selects by compare and an id past the table gives zero.
  always_comb begin
    rsp_row = '0;
    for (int i = 0; i < ORT_ENTRIES; i++) begin
      if (rsp_id == 5'(i)) begin
        rsp_row = rsp_row | {line[i][5:0], way[i]};
      end
    end
  end

  // free entry for the next miss
  always_comb begin
    free_any = 1'b0;
    free_idx = '0;
    for (int i = ORT_ENTRIES - 1; i >= 0; i--) begin
      if (!live[i]) begin
        free_any = 1'b1;
        free_idx = ORT_IDX_W'(i);
      end
    end
  end

  // The entry to send is chosen a cycle ahead as a one-hot grant, lowest
  // pending entry first, so the send register sees only an AND-OR select. An
  // entry allocated while none waits is granted at once, so a lone miss
  // loses no cycle.
  always_comb begin
    grant_rest = alloc_hit;
    for (int i = ORT_ENTRIES - 1; i >= 0; i--) begin
      if (pend[i] && !send_grant[i]) begin
        grant_rest = ORT_ENTRIES'(1) << i;
      end
    end
  end

  assign pick = (|send_grant) & (~send_valid | send_taken);
  assign grant_next = (pick || send_grant == '0) ? grant_rest : send_grant;

  always_comb begin
    pick_idx = '0;
    pick_line = '0;
    pick_wts = '0;
    pick_renew = 1'b0;
    for (int i = 0; i < ORT_ENTRIES; i++) begin
      if (send_grant[i]) begin
        pick_idx = pick_idx | ORT_IDX_W'(i);
        pick_line = pick_line | line[i];
        pick_wts = pick_wts | wts[i];
        pick_renew = pick_renew | renew[i];
      end
    end
  end

  assign grant_en = (|pend) | (|send_grant) | alloc | ~rst_n;

  ccu_clock_gate u_grant_gate (
    .clk(gclk),
    .en(grant_en),
    .test_en(scan_en),
    .gclk(grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    if (!rst_n) begin
      send_grant <= '0;
    end else begin
      send_grant <= grant_next;
    end
  end

  // The completion is chosen a cycle ahead, lowest ready entry first, and
  // its fields are registered with the choice, so the tag word is built from
  // registers. dead and stale are read live, because a rebase can set stale
  // while the completion waits for the tag port.
  always_comb begin
    cpl_rest = '0;
    for (int i = ORT_ENTRIES - 1; i >= 0; i--) begin
      if (ready[i] && !cpl_sel[i]) begin
        cpl_rest = ORT_ENTRIES'(1) << i;
      end
    end
  end

  always_comb begin
    rest_idx = '0;
    rest_line = '0;
    rest_way = '0;
    rest_wts = '0;
    rest_rts = '0;
    for (int i = 0; i < ORT_ENTRIES; i++) begin
      if (cpl_rest[i]) begin
        rest_idx = rest_idx | ORT_IDX_W'(i);
        rest_line = rest_line | line[i];
        rest_way = rest_way | way[i];
        rest_wts = rest_wts | wts[i];
        rest_rts = rest_rts | rts[i];
      end
    end
  end

  always_comb begin
    cpl_dead = 1'b0;
    cpl_stale = 1'b0;
    for (int i = 0; i < ORT_ENTRIES; i++) begin
      if (cpl_sel[i]) begin
        cpl_dead = cpl_dead | dead[i];
        cpl_stale = cpl_stale | stale[i];
      end
    end
  end

  assign cpl_any = |cpl_sel;
  assign cpl_move = cpl_grant | ~cpl_any;
  assign cpl_en = (|ready) | ~rst_n;

  ccu_clock_gate u_cpl_gate (
    .clk(gclk),
    .en(cpl_en),
    .test_en(scan_en),
    .gclk(cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    if (!rst_n) begin
      cpl_sel <= '0;
      cpl_idx <= '0;
      cpl_line <= '0;
      cpl_way <= '0;
      cpl_wts <= '0;
      cpl_rts <= '0;
    end else if (cpl_move) begin
      cpl_sel <= cpl_rest;
      cpl_idx <= rest_idx;
      cpl_line <= rest_line;
      cpl_way <= rest_way;
      cpl_wts <= rest_wts;
      cpl_rts <= rest_rts;
    end
  end

  // A line whose lease ended before the current pts, or whose offsets were
  // taken against a base that a rollover has since replaced, serves its
  // waiting loads and is written back invalid.
  assign cpl_valid = ~cpl_dead & ~cpl_stale & ~pts_off[16] & (cpl_rts >= pts_off[15:0]);
  assign cpl_req = cpl_any & ~cpl_hold;
  assign cpl_set = cpl_line[5:0];

  always_comb begin
    cpl_word = '0;
    cpl_word[TAG_VALID] = cpl_valid;
    cpl_word[TAG_HI:TAG_LO] = cpl_line[33:6];
    cpl_word[WTS_HI:WTS_LO] = cpl_wts;
    cpl_word[RTS_HI:RTS_LO] = cpl_rts;
  end

  // One entry leaves a cycle, so one busy bit clears a cycle. An entry
  // that a load joins in this cycle stays.
  always_comb begin
    free_one = 1'b0;
    free_sel = '0;
    for (int i = ORT_ENTRIES - 1; i >= 0; i--) begin
      if (freeable[i]) begin
        free_one = 1'b1;
        free_sel = ORT_IDX_W'(i);
      end
    end
  end

  assign free_event = free_one;

  // response offsets
  assign rsp_wts_off = ts_offset(rsp_wts, bts);
  assign rsp_rts_off = ts_offset(rsp_rts, bts);
  assign rsp_dead = ts_older(rsp_rts, bts);

  // per-entry events
  always_comb begin
    for (int i = 0; i < ORT_ENTRIES; i++) begin
      alloc_hit[i] = alloc & (free_idx == ORT_IDX_W'(i));
      pick_hit[i] = pick & send_grant[i];
      cpl_hit[i] = cpl_grant & cpl_sel[i];
      free_hit[i] = free_one & (free_sel == ORT_IDX_W'(i));
      rsp_hit[i] = rsp_valid & (rsp_id == 5'(i));
      beat_hit[i] = beat_done & (beat_done_id == 5'(i));
      waiter_hit[i] = (attach | serve) & (waiter_idx == ORT_IDX_W'(i));
      static_en[i] = alloc_hit[i] | ~rst_n;
      entry_en[i] = alloc_hit[i] | pick_hit[i] | cpl_hit[i] | rsp_hit[i] | beat_hit[i] | waiter_hit[i] | done[i] | (rebase & live[i]) | ~rst_n;
    end
  end

  for (genvar g = 0; g < ORT_ENTRIES; g++) begin : g_entry
    logic [33:0] line_q;
    logic [1:0] way_q;
    logic [1:0] state_q;
    logic renew_q;
    logic [15:0] wts_q;
    logic [15:0] rts_q;
    logic dead_q;
    logic stale_q;
    logic got_ts_q;
    logic [1:0] beats_q;
    logic granted_q;
    logic [5:0] waiters_q;
    logic [1:0] age_q;

    assign line[g] = line_q;
    assign way[g] = way_q;
    assign state[g] = state_q;
    assign renew[g] = renew_q;
    assign wts[g] = wts_q;
    assign rts[g] = rts_q;
    assign dead[g] = dead_q;
    assign stale[g] = stale_q;
    assign beats[g] = beats_q;
    assign granted[g] = granted_q;
    assign waiters[g] = waiters_q;
    assign age[g] = age_q;

    ccu_clock_gate u_static_gate (
      .clk(gclk),
      .en(static_en[g]),
      .test_en(scan_en),
      .gclk(static_clk[g])
    );

    ccu_clock_gate u_entry_gate (
      .clk(gclk),
      .en(entry_en[g]),
      .test_en(scan_en),
      .gclk(entry_clk[g])
    );

    // line and way, written at allocation
    always_ff @(posedge static_clk[g]) begin
      if (!rst_n) begin
        line_q <= '0;
        way_q <= '0;
      end else begin
        line_q <= alloc_line;
        way_q <= alloc_way;
      end
    end

    // state
    always_ff @(posedge entry_clk[g]) begin
      if (!rst_n) begin
        state_q <= FREE;
        renew_q <= 1'b0;
        wts_q <= '0;
        rts_q <= '0;
        dead_q <= 1'b0;
        stale_q <= 1'b0;
        got_ts_q <= 1'b0;
        beats_q <= '0;
        granted_q <= 1'b0;
        waiters_q <= '0;
        age_q <= '0;
      end else if (alloc_hit[g]) begin
        state_q <= PEND;
        renew_q <= alloc_renew;
        wts_q <= alloc_wts;
        rts_q <= '0;
        dead_q <= 1'b0;
        stale_q <= 1'b0;
        got_ts_q <= 1'b0;
        beats_q <= '0;
        granted_q <= 1'b0;
        waiters_q <= 6'd1;
        age_q <= '0;
      end else begin
        if (pick_hit[g]) begin
          state_q <= SENT;
        end
        if (cpl_hit[g]) begin
          state_q <= DONE;
        end
        if (free_hit[g]) begin
          state_q <= FREE;
        end
        if (done[g] && age_q != 2'd3) begin
          age_q <= age_q + 2'd1;
        end

        // A rollover moves the base: offsets already taken are void, and a
        // RENEW not yet sent becomes a GET because its wts is known only
        // as an offset from the old base.
        if (rsp_hit[g]) begin
          wts_q <= rsp_wts_off;
          rts_q <= rsp_rts_off;
          dead_q <= rsp_dead;
          got_ts_q <= 1'b1;
          stale_q <= stale_q | rebase;
          granted_q <= granted_q | rsp_grant;
        end else if (rebase && got_ts_q) begin
          stale_q <= 1'b1;
        end
        if (rebase && pend[g]) begin
          renew_q <= 1'b0;
        end

        if (beat_hit[g]) begin
          beats_q[beat_done_half] <= 1'b1;
        end
        if (waiter_hit[g] && attach) begin
          waiters_q <= waiters_q + 6'd1;
        end
        if (waiter_hit[g] && serve) begin
          waiters_q <= waiters_q - 6'd1;
        end
      end
    end
  end

  // Send register. The port adds bts to the offset, so a RENEW still
  // waiting here at a rollover also becomes a GET.
  assign send_en = pick | send_taken | rebase | ~rst_n;

  ccu_clock_gate u_send_gate (
    .clk(gclk),
    .en(send_en),
    .test_en(scan_en),
    .gclk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_op <= L2_GET;
      send_id <= '0;
      send_line <= '0;
      send_wts_off <= '0;
    end else if (pick) begin
      send_valid <= 1'b1;
      send_op <= (pick_renew && !rebase) ? L2_RENEW : L2_GET;
      send_id <= 5'(pick_idx);
      send_line <= pick_line;
      send_wts_off <= pick_wts;
    end else if (send_taken) begin
      send_valid <= 1'b0;
    end else if (rebase) begin
      send_op <= L2_GET;
    end
  end

  // busy ways, one bit per set and way
  assign busy_en = alloc | free_one | ~rst_n;

  ccu_clock_gate u_busy_gate (
    .clk(gclk),
    .en(busy_en),
    .test_en(scan_en),
    .gclk(busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        busy_bits[s] <= 4'b0000;
      end
    end else begin
      if (free_one) begin
        busy_bits[line[free_sel][5:0]][way[free_sel]] <= 1'b0;
      end
      if (alloc) begin
        busy_bits[alloc_line[5:0]][alloc_way] <= 1'b1;
      end
    end
  end

  a_alloc_free : assert property (@(posedge gclk) disable iff (rst_n !== 1'b1) alloc |-> free_any);
  a_alloc_not_busy : assert property (@(posedge gclk) disable iff (rst_n !== 1'b1) alloc |-> !busy_ways[alloc_way]);
  a_renew_rebased : assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
    (rebase && (pick || (send_valid && !send_taken))) |=> (send_op == L2_GET));

endmodule
