// Request pipeline. A request is registered at accept, compared against the
// four tags, the leases and the request table in the next cycle, decided and
// sent to the banks in the third, and its data is registered for the cluster
// in the fourth. A load never stalls once taken: one that cannot return
// parks in the load table and is replayed later in a cycle in which
// cl_req_ready is held low, and cl_req_ready also falls early enough that
// the response queue, the store queue and the fill buffer never overflow.
module ccu_req_pipe
  import ccu_pkg::*;
(
  input  logic                   clk,
  input  logic                   gclk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // cluster request
  input  logic                   cl_req_valid,
  output logic                   cl_req_ready,
  input  logic [1:0]             cl_req_op,
  input  logic [4:0]             cl_req_id,
  /* verilator lint_off UNUSEDSIGNAL */
  // LOAD and STORE address a half, so bits 4:0 are not used
  input  logic [39:0]            cl_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]           cl_req_wdata,
  input  logic [31:0]            cl_req_wstrb,

  // cluster response
  output logic                   cl_rsp_valid,
  input  logic                   cl_rsp_ready,
  output logic [1:0]             cl_rsp_op,
  output logic [4:0]             cl_rsp_id,
  output logic [255:0]           cl_rsp_data,

  // tags
  output logic                   tag_ren,
  output logic [5:0]             tag_set,
  input  logic [255:0]           tag_rdata,
  output logic                   alloc_wr,
  output logic [1:0]             alloc_way,
  output logic [5:0]             alloc_set,

  // banks
  output logic                   rd_en,
  output logic                   rd_half,
  output logic [7:0]             rd_row,
  input  logic [255:0]           rd_data,
  input  logic                   fill_waiting,

  // request table
  output logic [33:0]            ort_look_line,
  input  logic [ORT_ENTRIES-1:0] ort_look_match,
  input  logic [ORT_ENTRIES-1:0] ort_live,
  input  logic [ORT_ENTRIES-1:0] ort_done,
  output logic [ORT_IDX_W-1:0]   ort_way_idx,
  input  logic [1:0]             ort_way_of_idx,
  input  logic                   ort_free_any,
  input  logic [ORT_IDX_W-1:0]   ort_free_idx,
  output logic [5:0]             ort_busy_set,
  input  logic [3:0]             ort_busy_ways,
  output logic                   ort_alloc,
  output logic [33:0]            ort_alloc_line,
  output logic [1:0]             ort_alloc_way,
  output logic                   ort_alloc_renew,
  output logic [15:0]            ort_alloc_wts,
  output logic                   ort_attach,
  output logic                   ort_serve,
  output logic [ORT_IDX_W-1:0]   ort_waiter_idx,
  input  logic                   ort_cpl_event,
  input  logic [ORT_IDX_W-1:0]   ort_cpl_idx,
  input  logic [1:0]             ort_cpl_way,
  input  logic                   ort_free_event,

  // write-combining buffer
  output logic                   wcb_push,
  output logic [33:0]            wcb_push_line,
  output logic                   wcb_push_half,
  output logic [255:0]           wcb_push_data,
  output logic [31:0]            wcb_push_strb,
  output logic                   wcb_ctl,
  output logic [LOAD_SLOTS-1:0]  wcb_ctl_block,
  output logic [LOAD_SLOTS-1:0]  load_freed,
  output logic [33:0]            wcb_look_line,
  output logic                   wcb_look_replay,
  output logic [4:0]             wcb_look_id,
  input  logic [WCB_ENTRIES-1:0] wcb_look_entry,
  input  logic                   wcb_look_queue,
  output logic [WCB_ENTRIES-1:0] wcb_force_drain,
  input  logic [WCB_ENTRIES-1:0] wcb_entry_valid,
  input  logic                   wack_event,
  input  logic [3:0]             wack_id,
  input  logic [2:0]             sq_count,
  input  logic                   sq_pop,
  input  logic                   sq_blocked,

  // fence unit
  output logic                   fence_valid,
  output logic                   fence_acquire,
  output logic [4:0]             fence_id,
  input  logic                   fence_rsp_valid,
  input  logic [1:0]             fence_rsp_op,
  input  logic [4:0]             fence_rsp_id,
  output logic                   fence_rsp_taken,
  input  logic [16:0]            pts_off,
  input  logic                   started,
  input  logic                   sweep_hold,
  input  logic                   bist_hold,

  output logic                   tag_idle,
  output logic                   loads_done,
  output logic                   busy
);

  localparam logic [2:0] WAIT_ORT = 3'd1;
  localparam logic [2:0] WAIT_WCB = 3'd2;
  localparam logic [2:0] WAIT_RETRY = 3'd3;
  localparam logic [2:0] READY = 3'd4;
  localparam logic [2:0] READY_FORCED = 3'd5;
  localparam int RSP_SLOTS = RSP_QUEUE + 1;

  // ------------------------------------------------------------------
  // signals
  logic                   accept;
  logic                   accept_load;
  logic                   accept_store;
  logic                   accept_fence;
  logic                   inject;
  logic [3:0]             store_words;
  logic [1:0]             store_hold;
  logic [1:0]             hold;
  logic [1:0]             hold_next;
  logic                   fence_block;
  logic                   fence_block_next;
  logic                   ready_next;
  logic                   rsp_room;
  logic                   fence_room;
  logic                   store_room;
  logic [3:0]             rsp_base;
  logic                   fence_cand;
  logic [2:0]             fence_room_at;
  logic [2:0]             rsp_room_at;
  logic [2:0]             store_base;
  logic                   hold_done;
  logic                   store_single;
  logic                   pick_room;
  logic                   pick_en;

  // replay register
  logic                   rp_valid;
  logic [4:0]             rp_id;
  logic [33:0]            rp_line;
  logic                   rp_half;
  logic                   rp_forced;
  logic [1:0]             rp_way;
  logic [ORT_IDX_W-1:0]   rp_dep;
  logic                   pick_valid;
  logic [4:0]             pick_id;
  logic [33:0]            pick_line;
  logic                   pick_half;
  logic                   pick_forced;
  logic [1:0]             pick_way;
  logic [ORT_IDX_W-1:0]   pick_dep;

  // tag compare stage
  logic                   s1_valid;
  logic [1:0]             s1_op;
  logic [4:0]             s1_id;
  logic [33:0]            s1_line;
  logic                   s1_half;
  logic                   s1_replay;
  logic                   s1_forced;
  logic [1:0]             s1_way;
  logic [ORT_IDX_W-1:0]   s1_dep;
  logic [255:0]           s1_wdata;
  logic [31:0]            s1_wstrb;
  logic [3:0]             s1_vbit;
  logic [3:0]             s1_match;
  logic [3:0]             s1_lease;
  logic                   s1_same_prev;
  logic                   s1_load;
  logic                   s1_store;

  // decision stage
  logic                   s2_valid;
  logic [1:0]             s2_op;
  logic [4:0]             s2_id;
  logic [33:0]            s2_line;
  logic                   s2_half;
  logic                   s2_replay;
  logic                   s2_forced;
  logic [1:0]             s2_way;
  logic [ORT_IDX_W-1:0]   s2_dep;
  logic [3:0]             s2_vbit;
  logic [3:0]             s2_match;
  logic [3:0]             s2_lease;
  logic [15:0]            s2_wts [4];
  logic [ORT_ENTRIES-1:0] s2_ort;
  logic [WCB_ENTRIES-1:0] s2_wcb;
  logic                   s2_sq;
  logic [LOAD_SLOTS-1:0]  s2_wlt;
  logic                   s2_same_prev;
  logic                   s2_load;
  logic                   s2_store;

  logic [3:0]             hit_vec;
  logic                   hit;
  logic [1:0]             hit_way;
  logic                   expired;
  logic [1:0]             match_way;
  logic [ORT_ENTRIES-1:0] ort_vec;
  logic                   ort_bypass;
  logic                   ort_hit;
  logic [ORT_IDX_W-1:0]   ort_idx;
  logic                   ort_is_done;
  logic                   wcb_hit;
  logic [3:0]             wcb_idx;
  logic                   store_conflict;
  logic [3:0]             free_ways;
  logic [3:0]             free_invalid;
  logic [1:0]             victim;
  logic [1:0]             victim_ptr;
  logic                   victim_ok;
  logic                   serve;
  logic [1:0]             serve_way;
  logic                   attach;
  logic                   want_alloc;
  logic                   alloc;
  logic                   park;
  logic [2:0]             park_state;
  logic [ORT_IDX_W-1:0]   park_dep;

  // data stage
  logic                   s3_rsp;
  logic [4:0]             s3_id;
  logic                   s3_alloc;
  logic [ORT_IDX_W-1:0]   s3_alloc_idx;
  logic                   s3_park;
  logic [4:0]             s3_park_id;

  // response register and queue
  logic                   fence_insert;
  logic                   item_valid;
  logic [1:0]             item_op;
  logic [4:0]             item_id;
  logic [255:0]           item_data;
  logic                   pop;
  logic                   r_free;
  logic                   r_load;
  logic                   oq_push;
  logic                   oq_pop;
  logic [2:0]             oq_count;
  logic [1:0]             oq_head;
  logic [1:0]             oq_tail;
  logic [1:0]             oq_op   [RSP_QUEUE];
  logic [4:0]             oq_id   [RSP_QUEUE];
  logic [255:0]           oq_data [RSP_QUEUE];

  // load table
  logic [LOAD_SLOTS-1:0]  wlt_match;
  logic [LOAD_SLOTS-1:0]  wlt_occupied;
  logic                   wlt_empty;
  logic                   retry_event;

  // clocks
  logic                   in_clk;
  logic                   in_en;
  logic                   wdata_clk;
  logic                   wdata_en;
  logic                   s2_clk;
  logic                   s2_en;
  logic                   s3_clk;
  logic                   s3_en;
  logic                   rp_clk;
  logic                   rp_en;
  logic                   r_clk;
  logic                   r_en;
  logic                   r_data_clk;
  logic                   r_data_en;
  logic                   oq_clk;
  logic                   oq_en;
  logic [RSP_QUEUE-1:0]   oq_data_clk;
  logic [RSP_QUEUE-1:0]   oq_data_en;

  // ------------------------------------------------------------------
  // accept and replay slot
  assign accept = cl_req_valid & cl_req_ready;
  assign accept_load = accept & (cl_req_op == CL_LOAD);
  assign accept_store = accept & (cl_req_op == CL_STORE);
  assign accept_fence = accept & cl_req_op[1];
  assign inject = rp_valid;

  // tag read straight from the port, or from the replay register
  assign tag_ren = accept | inject;
  assign tag_set = inject ? rp_line[5:0] : cl_req_addr[11:6];

  // words touched by a store
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      store_words[w] = |cl_req_wstrb[8*w +: 8];
    end
  end

  always_comb begin
    store_hold = 2'd0;
    case (store_words)
      4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100: store_hold = 2'd1;
      4'b0111, 4'b1011, 4'b1101, 4'b1110: store_hold = 2'd2;
      4'b1111: store_hold = 2'd3;
      default: store_hold = 2'd0;
    endcase
  end

  // ------------------------------------------------------------------
  // cl_req_ready, on the ungated clock
  assign hold_next = accept_store ? store_hold : ((hold != 2'd0) ? hold - 2'd1 : 2'd0);
  assign fence_block_next = accept_fence | (fence_block & ~fence_rsp_taken);

  // Everything that can still reach the response register must find room
  // in it or in the queue behind it. The count is formed from registers, and
  // the cluster ports (a load taken, a response popped) only choose among the
  // answers for a net change of -1, 0 and +1, to keep them off the adder.
  // inject never meets a taken load, so both count as one.
  assign rsp_base = {3'd0, cl_rsp_valid} + {1'b0, oq_count} + {3'd0, s3_rsp} + {3'd0, s2_load} + {3'd0, s1_load}
                  + {3'd0, inject};
  assign fence_cand = fence_rsp_valid & ~s3_rsp;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      fence_room_at[d] = rsp_base < 4'(RSP_SLOTS + 1 - d);
      rsp_room_at[d] = fence_cand ? (rsp_base < 4'(RSP_SLOTS - d)) : fence_room_at[d];
    end
  end

  always_comb begin
    fence_room = fence_room_at[1];
    rsp_room = rsp_room_at[1];
    if (pop && !accept_load) begin
      fence_room = fence_room_at[0];
      rsp_room = rsp_room_at[0];
    end
    if (accept_load && !pop) begin
      fence_room = fence_room_at[2];
      rsp_room = rsp_room_at[2];
    end
  end

  // The store queue count is handled the same way: sq_pop comes late from
  // the buffer's merge decision and only selects the answer.
  assign store_base = sq_count + {2'd0, s1_store};

  always_comb begin
    store_room = store_base < 3'(STORE_QUEUE);
    if (sq_pop && !accept_store) begin
      store_room = store_base < 3'(STORE_QUEUE + 1);
    end
    if (accept_store && !sq_pop) begin
      store_room = store_base < 3'(STORE_QUEUE - 1);
    end
  end

  // at most one word touched, so no hold cycles
  always_comb begin
    store_single = 1'b1;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (store_words[i] && store_words[j]) begin
          store_single = 1'b0;
        end
      end
    end
  end

  assign hold_done = accept_store ? store_single : (hold <= 2'd1);

  // A replay is picked with room for a load taken in the same cycle whenever
  // cl_req_ready is high, whether or not one comes, so the pick never waits
  // on cl_req_valid or the op. The pop stays exact, because a cluster that
  // streams hits must still leave room for replays.
  always_comb begin
    pick_room = rsp_room_at[1];
    if (pop && !cl_req_ready) begin
      pick_room = rsp_room_at[0];
    end
    if (cl_req_ready && !pop) begin
      pick_room = rsp_room_at[2];
    end
  end

  // Replays go on while BIST waits for the partition to drain, because the
  // loads parked in the table are part of what it waits for.
  assign pick_en = started & ~sweep_hold & ~fill_waiting & pick_room;

  assign ready_next = started & ~sweep_hold & ~bist_hold & ~fence_block_next & hold_done
                    & ~fill_waiting & ~pick_valid & rsp_room & store_room & ~sq_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cl_req_ready <= 1'b0;
      hold <= '0;
      fence_block <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      cl_req_ready <= ready_next;
      hold <= hold_next;
      fence_block <= fence_block_next;
      s1_valid <= accept | inject;
    end
  end

  // ------------------------------------------------------------------
  // input register
  assign in_en = accept | inject | ~rst_n;
  assign wdata_en = accept_store | ~rst_n;

  ccu_clock_gate u_in_gate (
    .clk(clk),
    .en(in_en),
    .test_en(scan_en),
    .gclk(in_clk)
  );

  ccu_clock_gate u_wdata_gate (
    .clk(clk),
    .en(wdata_en),
    .test_en(scan_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge in_clk) begin
    if (!rst_n) begin
      s1_op <= CL_LOAD;
      s1_id <= '0;
      s1_line <= '0;
      s1_half <= 1'b0;
      s1_replay <= 1'b0;
      s1_forced <= 1'b0;
      s1_way <= '0;
      s1_dep <= '0;
    end else if (inject) begin
      s1_op <= CL_LOAD;
      s1_id <= rp_id;
      s1_line <= rp_line;
      s1_half <= rp_half;
      s1_replay <= 1'b1;
      s1_forced <= rp_forced;
      s1_way <= rp_way;
      s1_dep <= rp_dep;
    end else begin
      s1_op <= cl_req_op;
      s1_id <= cl_req_id;
      s1_line <= cl_req_addr[39:6];
      s1_half <= cl_req_addr[5];
      s1_replay <= 1'b0;
      s1_forced <= 1'b0;
      s1_way <= '0;
      s1_dep <= '0;
    end
  end

  always_ff @(posedge wdata_clk) begin
    if (!rst_n) begin
      s1_wdata <= '0;
      s1_wstrb <= '0;
    end else begin
      s1_wdata <= cl_req_wdata;
      s1_wstrb <= cl_req_wstrb;
    end
  end

  // ------------------------------------------------------------------
  // tag compare stage: only the compares sit behind the tag read
  assign s1_load = s1_valid & (s1_op == CL_LOAD);
  assign s1_store = s1_valid & (s1_op == CL_STORE);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      s1_vbit[w] = tag_rdata[64*w + TAG_VALID];
      s1_match[w] = s1_vbit[w] & (tag_rdata[64*w + TAG_LO +: 28] == s1_line[33:6]);
      s1_lease[w] = ~pts_off[16] & (pts_off[15:0] <= tag_rdata[64*w + RTS_LO +: 16]);
    end
  end

  assign s1_same_prev = s2_valid & (s2_line == s1_line);
  assign ort_look_line = s1_line;
  assign wcb_look_line = s1_line;
  assign wcb_look_replay = s1_replay;
  assign wcb_look_id = s1_id;

  // stores enter the store queue here, so a later load sees them at once
  assign wcb_push = s1_store;
  assign wcb_push_line = s1_line;
  assign wcb_push_half = s1_half;
  assign wcb_push_data = s1_wdata;
  assign wcb_push_strb = s1_wstrb;

  assign s2_en = s1_valid | s2_valid | ~rst_n;

  ccu_clock_gate u_s2_gate (
    .clk(gclk),
    .en(s2_en),
    .test_en(scan_en),
    .gclk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_op <= CL_LOAD;
      s2_id <= '0;
      s2_line <= '0;
      s2_half <= 1'b0;
      s2_replay <= 1'b0;
      s2_forced <= 1'b0;
      s2_way <= '0;
      s2_dep <= '0;
      s2_vbit <= '0;
      s2_match <= '0;
      s2_lease <= '0;
      for (int w = 0; w < 4; w++) begin
        s2_wts[w] <= '0;
      end
      s2_ort <= '0;
      s2_wcb <= '0;
      s2_sq <= 1'b0;
      s2_wlt <= '0;
      s2_same_prev <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_op <= s1_op;
      s2_id <= s1_id;
      s2_line <= s1_line;
      s2_half <= s1_half;
      s2_replay <= s1_replay;
      s2_forced <= s1_forced;
      s2_way <= s1_way;
      s2_dep <= s1_dep;
      s2_vbit <= s1_vbit;
      s2_match <= s1_match;
      s2_lease <= s1_lease;
      for (int w = 0; w < 4; w++) begin
        s2_wts[w] <= tag_rdata[64*w + WTS_LO +: 16];
      end
      s2_ort <= ort_look_match;
      s2_wcb <= wcb_look_entry;
      s2_sq <= wcb_look_queue;
      s2_wlt <= wlt_match;
      s2_same_prev <= s1_same_prev;
    end
  end

  // ------------------------------------------------------------------
  // decision stage
  assign s2_load = s2_valid & (s2_op == CL_LOAD);
  assign s2_store = s2_valid & (s2_op == CL_STORE);
  assign hit_vec = s2_match & s2_lease;
  assign hit = |hit_vec;
  assign expired = (|s2_match) & ~hit;

  always_comb begin
    hit_way = 2'd0;
    match_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (hit_vec[w]) begin
        hit_way = 2'(w);
      end
      if (s2_match[w]) begin
        match_way = 2'(w);
      end
    end
  end

  // The lookup missed an entry that the load just ahead allocated for the
  // same line, so that entry is taken from the next stage.
  assign ort_vec = s2_ort & ort_live;
  assign ort_bypass = s2_same_prev & s3_alloc;
  assign ort_hit = (|ort_vec) | ort_bypass;

  always_comb begin
    ort_idx = s3_alloc_idx;
    if (!ort_bypass) begin
      ort_idx = '0;
      for (int i = ORT_ENTRIES - 1; i >= 0; i--) begin
        if (ort_vec[i]) begin
          ort_idx = ORT_IDX_W'(i);
        end
      end
    end
  end

  assign ort_is_done = ~ort_bypass & (|(ort_vec & ort_done));
  assign ort_way_idx = ort_idx;

  // An earlier store to the line, in the queue or in a buffer entry, makes
  // the load wait for its WACK. The registered match is used even if the
  // entry has gone since, because pts may not yet show that WACK.
  assign wcb_hit = |s2_wcb;
  assign store_conflict = wcb_hit | s2_sq;

  always_comb begin
    wcb_idx = '0;
    for (int e = WCB_ENTRIES - 1; e >= 0; e--) begin
      if (s2_wcb[e]) begin
        wcb_idx = 4'(e);
      end
    end
  end

  // victim: a free invalid way first, else the next free way in turn
  assign ort_busy_set = s2_line[5:0];
  assign free_ways = ~ort_busy_ways;
  assign free_invalid = free_ways & ~s2_vbit;
  assign victim_ok = |free_ways;

  always_comb begin
    victim = victim_ptr;
    if (|free_invalid) begin
      for (int w = 3; w >= 0; w--) begin
        if (free_invalid[w]) begin
          victim = 2'(w);
        end
      end
    end else begin
      for (int k = 3; k >= 0; k--) begin
        if (free_ways[2'(victim_ptr + 2'(k))]) begin
          victim = 2'(victim_ptr + 2'(k));
        end
      end
    end
  end

  // load decision
  assign serve = s2_load & (s2_forced | (~store_conflict & hit));
  assign serve_way = s2_forced ? s2_way : hit_way;
  assign attach = s2_load & ~s2_forced & ~store_conflict & ~hit & ort_hit;
  assign want_alloc = s2_load & ~s2_forced & ~store_conflict & ~hit & ~ort_hit;
  assign alloc = want_alloc & ort_free_any & (expired ? ~ort_busy_ways[match_way] : victim_ok);
  assign park = s2_load & ~serve;

  always_comb begin
    park_state = WAIT_RETRY;
    park_dep = ort_free_idx;
    if (store_conflict) begin
      park_dep = ORT_IDX_W'(wcb_idx);
      if (wcb_hit) begin
        park_state = wcb_entry_valid[wcb_idx] ? WAIT_WCB : READY;
      end
    end else if (attach) begin
      park_dep = ort_idx;
      park_state = ort_is_done ? READY_FORCED : WAIT_ORT;
    end else if (alloc) begin
      park_state = WAIT_ORT;
    end
  end

  // banks
  assign rd_en = serve;
  assign rd_half = s2_half;
  assign rd_row = {s2_line[5:0], serve_way};

  // request table and tags
  assign ort_alloc = alloc;
  assign ort_alloc_line = s2_line;
  assign ort_alloc_way = expired ? match_way : victim;
  assign ort_alloc_renew = expired;
  assign ort_alloc_wts = s2_wts[match_way];
  assign ort_attach = attach;
  assign ort_serve = serve & s2_forced;
  assign ort_waiter_idx = s2_forced ? s2_dep : ort_idx;
  assign alloc_wr = alloc;
  assign alloc_way = ort_alloc_way;
  assign alloc_set = s2_line[5:0];
  assign wcb_force_drain = (s2_load & ~s2_forced) ? s2_wcb : '0;

  // A store waits for every older load to its line: those found in the
  // table, and the load just ahead if it parked in the same cycle.
  assign wcb_ctl = s2_store;

  always_comb begin
    wcb_ctl_block = s2_wlt & wlt_occupied;
    if (s2_same_prev && s3_park) begin
      wcb_ctl_block[s3_park_id] = 1'b1;
    end
  end

  assign fence_valid = s2_valid & s2_op[1];
  assign fence_acquire = s2_op == CL_ACQUIRE;
  assign fence_id = s2_id;

  // ------------------------------------------------------------------
  // load table and replay register
  assign retry_event = ort_free_event | sq_pop | wack_event;

  ccu_load_table u_load_table (
    .gclk(gclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .park(park),
    .park_id(s2_id),
    .park_line(s2_line),
    .park_half(s2_half),
    .park_state(park_state),
    .park_dep(park_dep),
    .park_way(ort_way_of_idx),
    .serve(serve & s2_replay),
    .serve_id(s2_id),
    .cpl_event(ort_cpl_event),
    .cpl_idx(ort_cpl_idx),
    .cpl_way(ort_cpl_way),
    .wack_event(wack_event),
    .wack_id(wack_id),
    .retry_event(retry_event),
    .pick_en(pick_en),
    .pick_valid(pick_valid),
    .pick_id(pick_id),
    .pick_line(pick_line),
    .pick_half(pick_half),
    .pick_forced(pick_forced),
    .pick_way(pick_way),
    .pick_dep(pick_dep),
    .look_line(s1_line),
    .look_match(wlt_match),
    .occupied(wlt_occupied),
    .freed(load_freed),
    .empty(wlt_empty)
  );

  assign rp_en = pick_valid | rp_valid | ~rst_n;

  ccu_clock_gate u_rp_gate (
    .clk(gclk),
    .en(rp_en),
    .test_en(scan_en),
    .gclk(rp_clk)
  );

  always_ff @(posedge rp_clk) begin
    if (!rst_n) begin
      rp_valid <= 1'b0;
      rp_id <= '0;
      rp_line <= '0;
      rp_half <= 1'b0;
      rp_forced <= 1'b0;
      rp_way <= '0;
      rp_dep <= '0;
    end else begin
      rp_valid <= pick_valid;
      rp_id <= pick_id;
      rp_line <= pick_line;
      rp_half <= pick_half;
      rp_forced <= pick_forced;
      rp_way <= pick_way;
      rp_dep <= pick_dep;
    end
  end

  // ------------------------------------------------------------------
  // data stage
  assign s3_en = s2_valid | s3_rsp | s3_alloc | s3_park | ~rst_n;

  ccu_clock_gate u_s3_gate (
    .clk(gclk),
    .en(s3_en),
    .test_en(scan_en),
    .gclk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    if (!rst_n) begin
      s3_rsp <= 1'b0;
      s3_id <= '0;
      s3_alloc <= 1'b0;
      s3_alloc_idx <= '0;
      s3_park <= 1'b0;
      s3_park_id <= '0;
      victim_ptr <= '0;
    end else begin
      s3_rsp <= serve;
      s3_id <= s2_id;
      s3_alloc <= alloc;
      s3_alloc_idx <= ort_free_idx;
      s3_park <= park;
      s3_park_id <= s2_id;
      if (alloc) begin
        victim_ptr <= victim_ptr + 2'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // response register and queue; fence completions use empty slots
  assign fence_insert = fence_rsp_valid & ~s3_rsp & fence_room;
  assign fence_rsp_taken = fence_insert;
  assign item_valid = s3_rsp | fence_insert;
  assign item_op = s3_rsp ? CL_LOAD : fence_rsp_op;
  assign item_id = s3_rsp ? s3_id : fence_rsp_id;
  assign item_data = s3_rsp ? rd_data : '0;

  assign pop = cl_rsp_valid & cl_rsp_ready;
  assign r_free = ~cl_rsp_valid | pop;
  assign oq_pop = r_free & (oq_count != 3'd0);
  assign r_load = r_free & ((oq_count != 3'd0) | item_valid);
  assign oq_push = item_valid & ~(r_free & (oq_count == 3'd0));

  assign r_en = r_load | pop | ~rst_n;
  assign r_data_en = r_load | ~rst_n;

  ccu_clock_gate u_r_gate (
    .clk(gclk),
    .en(r_en),
    .test_en(scan_en),
    .gclk(r_clk)
  );

  ccu_clock_gate u_r_data_gate (
    .clk(gclk),
    .en(r_data_en),
    .test_en(scan_en),
    .gclk(r_data_clk)
  );

  always_ff @(posedge r_clk) begin
    if (!rst_n) begin
      cl_rsp_valid <= 1'b0;
    end else begin
      cl_rsp_valid <= r_load;
    end
  end

  // response fields, clocked only when a response is loaded
  always_ff @(posedge r_data_clk) begin
    if (!rst_n) begin
      cl_rsp_op <= CL_LOAD;
      cl_rsp_id <= '0;
      cl_rsp_data <= '0;
    end else if (oq_count != 3'd0) begin
      cl_rsp_op <= oq_op[oq_head];
      cl_rsp_id <= oq_id[oq_head];
      cl_rsp_data <= oq_data[oq_head];
    end else begin
      cl_rsp_op <= item_op;
      cl_rsp_id <= item_id;
      cl_rsp_data <= item_data;
    end
  end

  assign oq_en = oq_push | oq_pop | ~rst_n;

  ccu_clock_gate u_oq_gate (
    .clk(gclk),
    .en(oq_en),
    .test_en(scan_en),
    .gclk(oq_clk)
  );

  always_ff @(posedge oq_clk) begin
    if (!rst_n) begin
      oq_count <= '0;
      oq_head <= '0;
      oq_tail <= '0;
    end else begin
      oq_count <= oq_count + {2'd0, oq_push} - {2'd0, oq_pop};
      if (oq_push) begin
        oq_tail <= oq_tail + 2'd1;
      end
      if (oq_pop) begin
        oq_head <= oq_head + 2'd1;
      end
    end
  end

  for (genvar g = 0; g < RSP_QUEUE; g++) begin : g_oq
    logic [1:0] oq_op_q;
    logic [4:0] oq_id_q;
    logic [255:0] oq_data_q;

    assign oq_op[g] = oq_op_q;
    assign oq_id[g] = oq_id_q;
    assign oq_data[g] = oq_data_q;

    assign oq_data_en[g] = (oq_push & (oq_tail == 2'(g))) | ~rst_n;

    ccu_clock_gate u_oq_data_gate (
      .clk(gclk),
      .en(oq_data_en[g]),
      .test_en(scan_en),
      .gclk(oq_data_clk[g])
    );

    always_ff @(posedge oq_data_clk[g]) begin
      if (!rst_n) begin
        oq_op_q <= CL_LOAD;
        oq_id_q <= '0;
        oq_data_q <= '0;
      end else begin
        oq_op_q <= item_op;
        oq_id_q <= item_id;
        oq_data_q <= item_data;
      end
    end
  end

  // ------------------------------------------------------------------
  // status
  assign tag_idle = ~cl_req_ready & ~rp_valid & ~s1_valid & ~s2_valid;
  assign loads_done = wlt_empty;
  assign busy = s1_valid | s2_valid | s3_rsp | s3_alloc | s3_park | rp_valid | cl_rsp_valid | (oq_count != 3'd0) | ~wlt_empty;

  a_queue_room : assert property (@(posedge gclk) disable iff (rst_n !== 1'b1) !(oq_push && oq_count == 3'(RSP_QUEUE) && !oq_pop));
  a_one_source : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(accept && inject));

  // A load never joins an entry that has left, nor waits on one that has completed
  a_attach_live : assert property (@(posedge gclk) disable iff (rst_n !== 1'b1) attach |-> ort_live[ort_idx]);
  a_wait_not_done : assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
    (park && park_state == WAIT_ORT) |-> !ort_done[park_dep]);

endmodule
