// Partition: the cache, write-combining buffer, request table and fence unit
// of one cluster, with its ring node and memory BIST. A root clock gate
// stops the whole tree when there is no work. A small ungated branch keeps
// the input registers, the ready logic, the reset synchronizer, the advance
// timer and the core side of the ring handshake, and each of them opens
// the root gate when it has something for the rest.
module ccu_part
  import ccu_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out,

  // cluster request
  input  logic         cl_req_valid,
  output logic         cl_req_ready,
  input  logic [1:0]   cl_req_op,
  input  logic [4:0]   cl_req_id,
  input  logic [39:0]  cl_req_addr,
  input  logic [255:0] cl_req_wdata,
  input  logic [31:0]  cl_req_wstrb,

  // cluster response
  output logic         cl_rsp_valid,
  input  logic         cl_rsp_ready,
  output logic [1:0]   cl_rsp_op,
  output logic [4:0]   cl_rsp_id,
  output logic [255:0] cl_rsp_data,

  // L2 request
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

  // L2 response
  input  logic         l2_rsp_valid,
  input  logic [1:0]   l2_rsp_op,
  input  logic [4:0]   l2_rsp_id,
  input  logic         l2_rsp_beat,
  input  logic [255:0] l2_rsp_data,
  input  logic [31:0]  l2_rsp_wts,
  input  logic [31:0]  l2_rsp_rts,

  // ring
  input  logic         ring_in_valid,
  input  logic         ring_in_resp,
  input  logic         ring_in_write,
  input  logic [2:0]   ring_in_hop,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_err,
  output logic         ring_out_valid,
  output logic         ring_out_resp,
  output logic         ring_out_write,
  output logic [2:0]   ring_out_hop,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_err
);

  // clocks and resets
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         gclk;
  logic         root_en;

  // tags
  logic         pipe_tag_ren;
  logic [5:0]   pipe_tag_set;
  logic [255:0] tag_rdata;
  logic         alloc_wr;
  logic [1:0]   alloc_way;
  logic [5:0]   alloc_set;
  logic         tag_write_busy;
  logic         cpl_grant;

  // banks
  logic         rd_en;
  logic         rd_half;
  logic [7:0]   rd_row;
  logic [255:0] rd_data;
  logic         fill_in;
  logic         fill_done;
  logic [4:0]   fill_done_id;
  logic         fill_done_half;
  logic         fill_waiting;
  logic         fill_busy;

  // request table
  logic [33:0]            ort_look_line;
  logic [ORT_ENTRIES-1:0] ort_look_match;
  logic [ORT_ENTRIES-1:0] ort_live;
  logic [ORT_ENTRIES-1:0] ort_done;
  logic [ORT_IDX_W-1:0]   ort_way_idx;
  logic [1:0]             ort_way_of_idx;
  logic                   ort_free_any;
  logic [ORT_IDX_W-1:0]   ort_free_idx;
  logic [5:0]             ort_busy_set;
  logic [3:0]             ort_busy_ways;
  logic                   ort_alloc;
  logic [33:0]            ort_alloc_line;
  logic [1:0]             ort_alloc_way;
  logic                   ort_alloc_renew;
  logic [15:0]            ort_alloc_wts;
  logic                   ort_attach;
  logic                   ort_serve;
  logic [ORT_IDX_W-1:0]   ort_waiter_idx;
  logic                   send_valid;
  logic [1:0]             send_op;
  logic [4:0]             send_id;
  logic [33:0]            send_line;
  logic [15:0]            send_wts_off;
  logic                   send_taken;
  logic                   ort_rsp;
  logic [7:0]             ort_rsp_row;
  logic                   cpl_req;
  logic [1:0]             cpl_way;
  logic [5:0]             cpl_set;
  logic [63:0]            cpl_word;
  logic [ORT_IDX_W-1:0]   cpl_idx;
  logic                   ort_free_event;
  logic                   ort_empty;
  logic                   ort_busy;

  // write-combining buffer
  logic                   wcb_push;
  logic [33:0]            wcb_push_line;
  logic                   wcb_push_half;
  logic [255:0]           wcb_push_data;
  logic [31:0]            wcb_push_strb;
  logic                   wcb_ctl;
  logic [LOAD_SLOTS-1:0]  wcb_ctl_block;
  logic [LOAD_SLOTS-1:0]  load_freed;
  logic [33:0]            wcb_look_line;
  logic                   wcb_look_replay;
  logic [4:0]             wcb_look_id;
  logic [WCB_ENTRIES-1:0] wcb_look_entry;
  logic                   wcb_look_queue;
  logic [WCB_ENTRIES-1:0] wcb_force_drain;
  logic [WCB_ENTRIES-1:0] wcb_entry_valid;
  logic                   wack;
  logic [2:0]             sq_count;
  logic                   sq_pop;
  logic                   sq_blocked;
  logic                   sq_empty;
  logic                   wcb_empty;
  logic                   wcb_busy;
  logic                   beat_valid;
  logic [33:0]            beat_line;
  logic [3:0]             beat_id;
  logic                   beat_half;
  logic                   beat_last;
  logic [255:0]           beat_data;
  logic [31:0]            beat_strb;
  logic                   beat_taken;

  // fence unit
  logic                   fence_valid;
  logic                   fence_acquire;
  logic [4:0]             fence_id;
  logic                   fence_rsp_valid;
  logic [1:0]             fence_rsp_op;
  logic [4:0]             fence_rsp_id;
  logic                   fence_rsp_taken;
  logic                   release_drain;
  logic [31:0]            pts;
  logic [31:0]            bts;
  logic [31:0]            max_seen;
  logic [16:0]            pts_off;
  logic                   rebase;
  logic                   started;
  logic                   sweep_hold;
  logic                   sweep_running;
  logic                   sweep_ren;
  logic [5:0]             sweep_set;
  logic                   sweep_wr;
  logic [3:0]             sweep_ways;
  logic [5:0]             sweep_wr_set;
  logic                   sync_valid;
  logic                   sync_slice;
  logic                   sync_taken;
  logic                   tick;
  logic                   fence_busy;
  logic                   tag_idle;
  logic                   pipe_tag_idle;
  logic                   loads_done;
  logic                   pipe_busy;

  // L2 input register
  logic                   in_valid;
  logic [1:0]             in_op;
  logic [4:0]             in_id;
  logic                   in_beat;
  logic [255:0]           in_data;
  logic [31:0]            in_wts;
  logic [31:0]            in_rts;
  logic                   l2_busy;

  // ring node and BIST
  logic                   core_wake;
  logic                   bist_start;
  logic [15:0]            advance_period;
  logic [7:0]             drain_limit;
  logic                   bist_hold;
  logic                   bist_en;
  logic                   bist_busy;
  logic                   bist_done;
  logic                   bist_fail;
  logic [8:0]             bist_fail_map;
  logic                   bist_sweep;
  logic                   core_idle;
  logic [3:0]             bist_bank_ce;
  logic [3:0]             bist_bank_we;
  logic [7:0]             bist_bank_addr;
  logic [127:0]           bist_bank_wdata;
  logic [511:0]           bist_bank_rdata;
  logic [3:0]             bist_tag_ren;
  logic [5:0]             bist_tag_raddr;
  logic [3:0]             bist_tag_wen;
  logic [5:0]             bist_tag_waddr;
  logic [63:0]            bist_tag_wdata;
  logic                   bist_wcb_ren;
  logic [6:0]             bist_wcb_raddr;
  logic                   bist_wcb_wen;
  logic [6:0]             bist_wcb_waddr;
  logic [63:0]            bist_wcb_wdata;
  logic [63:0]            bist_wcb_rdata;

  // Scan chains are stitched in the layout database
  assign scan_out = 5'b00000;

  // ------------------------------------------------------------------
  // resets and the root clock gate
  ccu_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  ccu_reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_in_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_out_n(ring_rst_n)
  );

  assign root_en = ~core_rst_n | pipe_busy | ort_busy | wcb_busy | fence_busy | fill_busy | tag_write_busy
                 | l2_busy | tick | core_wake | bist_start | bist_busy | bist_hold;

  ccu_clock_gate u_root_gate (
    .clk(clk_core),
    .en(root_en),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // ------------------------------------------------------------------
  // L2 link
  ccu_l2_port u_l2_port (
    .clk(clk_core),
    .gclk(gclk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .started(started),
    .pts(pts),
    .bts(bts),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_op(l2_req_op),
    .l2_req_id(l2_req_id),
    .l2_req_addr(l2_req_addr),
    .l2_req_beat(l2_req_beat),
    .l2_req_last(l2_req_last),
    .l2_req_data(l2_req_data),
    .l2_req_strb(l2_req_strb),
    .l2_req_ts(l2_req_ts),
    .l2_req_wts(l2_req_wts),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_op(l2_rsp_op),
    .l2_rsp_id(l2_rsp_id),
    .l2_rsp_beat(l2_rsp_beat),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_wts(l2_rsp_wts),
    .l2_rsp_rts(l2_rsp_rts),
    .in_valid(in_valid),
    .in_op(in_op),
    .in_id(in_id),
    .in_beat(in_beat),
    .in_data(in_data),
    .in_wts(in_wts),
    .in_rts(in_rts),
    .sync_valid(sync_valid),
    .sync_slice(sync_slice),
    .sync_taken(sync_taken),
    .get_valid(send_valid),
    .get_op(send_op),
    .get_id(send_id),
    .get_line(send_line),
    .get_wts_off(send_wts_off),
    .get_taken(send_taken),
    .beat_valid(beat_valid),
    .beat_line(beat_line),
    .beat_id(beat_id),
    .beat_half(beat_half),
    .beat_last(beat_last),
    .beat_data(beat_data),
    .beat_strb(beat_strb),
    .beat_taken(beat_taken),
    .busy(l2_busy)
  );

  assign wack = in_valid & (in_op == L2_WACK);
  assign ort_rsp = in_valid & ((in_op == L2_FILL) | (in_op == L2_GRANT));
  assign fill_in = in_valid & (in_op == L2_FILL);

  // ------------------------------------------------------------------
  // request pipeline
  ccu_req_pipe u_req_pipe (
    .clk(clk_core),
    .gclk(gclk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cl_req_valid(cl_req_valid),
    .cl_req_ready(cl_req_ready),
    .cl_req_op(cl_req_op),
    .cl_req_id(cl_req_id),
    .cl_req_addr(cl_req_addr),
    .cl_req_wdata(cl_req_wdata),
    .cl_req_wstrb(cl_req_wstrb),
    .cl_rsp_valid(cl_rsp_valid),
    .cl_rsp_ready(cl_rsp_ready),
    .cl_rsp_op(cl_rsp_op),
    .cl_rsp_id(cl_rsp_id),
    .cl_rsp_data(cl_rsp_data),
    .tag_ren(pipe_tag_ren),
    .tag_set(pipe_tag_set),
    .tag_rdata(tag_rdata),
    .alloc_wr(alloc_wr),
    .alloc_way(alloc_way),
    .alloc_set(alloc_set),
    .rd_en(rd_en),
    .rd_half(rd_half),
    .rd_row(rd_row),
    .rd_data(rd_data),
    .fill_waiting(fill_waiting),
    .ort_look_line(ort_look_line),
    .ort_look_match(ort_look_match),
    .ort_live(ort_live),
    .ort_done(ort_done),
    .ort_way_idx(ort_way_idx),
    .ort_way_of_idx(ort_way_of_idx),
    .ort_free_any(ort_free_any),
    .ort_free_idx(ort_free_idx),
    .ort_busy_set(ort_busy_set),
    .ort_busy_ways(ort_busy_ways),
    .ort_alloc(ort_alloc),
    .ort_alloc_line(ort_alloc_line),
    .ort_alloc_way(ort_alloc_way),
    .ort_alloc_renew(ort_alloc_renew),
    .ort_alloc_wts(ort_alloc_wts),
    .ort_attach(ort_attach),
    .ort_serve(ort_serve),
    .ort_waiter_idx(ort_waiter_idx),
    .ort_cpl_event(cpl_grant),
    .ort_cpl_idx(cpl_idx),
    .ort_cpl_way(cpl_way),
    .ort_free_event(ort_free_event),
    .wcb_push(wcb_push),
    .wcb_push_line(wcb_push_line),
    .wcb_push_half(wcb_push_half),
    .wcb_push_data(wcb_push_data),
    .wcb_push_strb(wcb_push_strb),
    .wcb_ctl(wcb_ctl),
    .wcb_ctl_block(wcb_ctl_block),
    .load_freed(load_freed),
    .wcb_look_line(wcb_look_line),
    .wcb_look_replay(wcb_look_replay),
    .wcb_look_id(wcb_look_id),
    .wcb_look_entry(wcb_look_entry),
    .wcb_look_queue(wcb_look_queue),
    .wcb_force_drain(wcb_force_drain),
    .wcb_entry_valid(wcb_entry_valid),
    .wack_event(wack),
    .wack_id(in_id[3:0]),
    .sq_count(sq_count),
    .sq_pop(sq_pop),
    .sq_blocked(sq_blocked),
    .fence_valid(fence_valid),
    .fence_acquire(fence_acquire),
    .fence_id(fence_id),
    .fence_rsp_valid(fence_rsp_valid),
    .fence_rsp_op(fence_rsp_op),
    .fence_rsp_id(fence_rsp_id),
    .fence_rsp_taken(fence_rsp_taken),
    .pts_off(pts_off),
    .started(started),
    .sweep_hold(sweep_hold),
    .bist_hold(bist_hold),
    .tag_idle(pipe_tag_idle),
    .loads_done(loads_done),
    .busy(pipe_busy)
  );

  // ------------------------------------------------------------------
  // tags and data
  ccu_tag_array u_tag_array (
    .clk(clk_core),
    .gclk(gclk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pipe_ren(pipe_tag_ren),
    .pipe_set(pipe_tag_set),
    .sweep_ren(sweep_ren),
    .sweep_set(sweep_set),
    .rdata(tag_rdata),
    .sweep_wr(sweep_wr),
    .sweep_ways(sweep_ways),
    .sweep_wr_set(sweep_wr_set),
    .alloc_wr(alloc_wr),
    .alloc_way(alloc_way),
    .alloc_set(alloc_set),
    .fill_wr(cpl_req),
    .fill_way(cpl_way),
    .fill_set(cpl_set),
    .fill_word(cpl_word),
    .fill_grant(cpl_grant),
    .write_busy(tag_write_busy),
    .bist_en(bist_en),
    .bist_ren(bist_tag_ren),
    .bist_raddr(bist_tag_raddr),
    .bist_wen(bist_tag_wen),
    .bist_waddr(bist_tag_waddr),
    .bist_wdata(bist_tag_wdata)
  );

  ccu_data_array u_data_array (
    .gclk(gclk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rd_en(rd_en),
    .rd_half(rd_half),
    .rd_row(rd_row),
    .rd_data(rd_data),
    .fill_valid(fill_in),
    .fill_half(in_beat),
    .fill_row(ort_rsp_row),
    .fill_id(in_id),
    .fill_data(in_data),
    .fill_done(fill_done),
    .fill_done_id(fill_done_id),
    .fill_done_half(fill_done_half),
    .fill_waiting(fill_waiting),
    .fill_busy(fill_busy),
    .bist_en(bist_en),
    .bist_ce(bist_bank_ce),
    .bist_we(bist_bank_we),
    .bist_addr(bist_bank_addr),
    .bist_wdata(bist_bank_wdata),
    .bist_rdata(bist_bank_rdata)
  );

  // ------------------------------------------------------------------
  // request table
  ccu_ort u_ort (
    .gclk(gclk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .look_line(ort_look_line),
    .look_match(ort_look_match),
    .live(ort_live),
    .done(ort_done),
    .way_idx(ort_way_idx),
    .way_of_idx(ort_way_of_idx),
    .free_any(ort_free_any),
    .free_idx(ort_free_idx),
    .busy_set(ort_busy_set),
    .busy_ways(ort_busy_ways),
    .alloc(ort_alloc),
    .alloc_line(ort_alloc_line),
    .alloc_way(ort_alloc_way),
    .alloc_renew(ort_alloc_renew),
    .alloc_wts(ort_alloc_wts),
    .attach(ort_attach),
    .serve(ort_serve),
    .waiter_idx(ort_waiter_idx),
    .send_valid(send_valid),
    .send_op(send_op),
    .send_id(send_id),
    .send_line(send_line),
    .send_wts_off(send_wts_off),
    .send_taken(send_taken),
    .bts(bts),
    .rsp_valid(ort_rsp),
    .rsp_grant(in_op == L2_GRANT),
    .rsp_id(in_id),
    .rsp_wts(in_wts),
    .rsp_rts(in_rts),
    .rsp_row(ort_rsp_row),
    .beat_done(fill_done),
    .beat_done_id(fill_done_id),
    .beat_done_half(fill_done_half),
    .pts_off(pts_off),
    .cpl_hold(sweep_hold),
    .cpl_req(cpl_req),
    .cpl_way(cpl_way),
    .cpl_set(cpl_set),
    .cpl_word(cpl_word),
    .cpl_grant(cpl_grant),
    .cpl_idx(cpl_idx),
    .free_event(ort_free_event),
    .rebase(rebase),
    .empty(ort_empty),
    .busy(ort_busy)
  );

  // ------------------------------------------------------------------
  // write-combining buffer
  ccu_wcb u_wcb (
    .gclk(gclk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .drain_limit(drain_limit),
    .release_drain(release_drain),
    .push(wcb_push),
    .push_line(wcb_push_line),
    .push_half(wcb_push_half),
    .push_data(wcb_push_data),
    .push_strb(wcb_push_strb),
    .ctl(wcb_ctl),
    .ctl_block(wcb_ctl_block),
    .load_freed(load_freed),
    .look_line(wcb_look_line),
    .look_replay(wcb_look_replay),
    .look_id(wcb_look_id),
    .look_entry(wcb_look_entry),
    .look_queue(wcb_look_queue),
    .force_drain(wcb_force_drain),
    .entry_valid(wcb_entry_valid),
    .wack(wack),
    .wack_id(in_id[3:0]),
    .beat_valid(beat_valid),
    .beat_line(beat_line),
    .beat_id(beat_id),
    .beat_half(beat_half),
    .beat_last(beat_last),
    .beat_data(beat_data),
    .beat_strb(beat_strb),
    .beat_taken(beat_taken),
    .sq_count(sq_count),
    .sq_pop(sq_pop),
    .head_blocked(sq_blocked),
    .sq_empty(sq_empty),
    .wcb_empty(wcb_empty),
    .busy(wcb_busy),
    .bist_en(bist_en),
    .bist_ren(bist_wcb_ren),
    .bist_raddr(bist_wcb_raddr),
    .bist_wen(bist_wcb_wen),
    .bist_waddr(bist_wcb_waddr),
    .bist_wdata(bist_wcb_wdata),
    .bist_rdata(bist_wcb_rdata)
  );

  // ------------------------------------------------------------------
  // fence unit and timestamps
  assign tag_idle = pipe_tag_idle & ~tag_write_busy;

  ccu_fence u_fence (
    .clk(clk_core),
    .gclk(gclk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .advance_period(advance_period),
    .tick(tick),
    .fence_valid(fence_valid),
    .fence_acquire(fence_acquire),
    .fence_id(fence_id),
    .loads_done(loads_done),
    .stores_done(sq_empty & wcb_empty),
    .release_drain(release_drain),
    .rsp_valid(fence_rsp_valid),
    .rsp_op(fence_rsp_op),
    .rsp_id(fence_rsp_id),
    .rsp_taken(fence_rsp_taken),
    .l2_valid(in_valid),
    .l2_op(in_op),
    .l2_wts(in_wts),
    .pts(pts),
    .bts(bts),
    .max_seen(max_seen),
    .pts_off(pts_off),
    .rebase(rebase),
    .started(started),
    .bist_sweep(bist_sweep),
    .tag_idle(tag_idle),
    .sweep_hold(sweep_hold),
    .sweep_running(sweep_running),
    .sweep_ren(sweep_ren),
    .sweep_set(sweep_set),
    .tag_rdata(tag_rdata),
    .sweep_wr(sweep_wr),
    .sweep_ways(sweep_ways),
    .sweep_wr_set(sweep_wr_set),
    .sync_valid(sync_valid),
    .sync_slice(sync_slice),
    .sync_taken(sync_taken),
    .busy(fence_busy)
  );

  // ------------------------------------------------------------------
  // ring node and BIST
  ccu_ring_node u_ring_node (
    .clk_ring(clk_ring),
    .ring_rst_n(ring_rst_n),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_resp(ring_in_resp),
    .ring_in_write(ring_in_write),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_in_err(ring_in_err),
    .ring_out_valid(ring_out_valid),
    .ring_out_resp(ring_out_resp),
    .ring_out_write(ring_out_write),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .ring_out_err(ring_out_err),
    .core_wake(core_wake),
    .bist_start(bist_start),
    .advance_period(advance_period),
    .drain_limit(drain_limit),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_map(bist_fail_map),
    .sweep_busy(sweep_running),
    .taking_requests(cl_req_ready),
    .wcb_empty(sq_empty & wcb_empty),
    .ort_empty(ort_empty),
    .pts(pts),
    .bts(bts),
    .max_seen(max_seen)
  );

  assign core_idle = sq_empty & wcb_empty & ort_empty & ~pipe_busy & ~fill_busy;

  // Tags hold offsets from the old base until the rollover sweep has cleared them
  a_no_lookup_in_sweep : assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
    !(pipe_tag_ren && sweep_running));

  ccu_mbist u_mbist (
    .clk(gclk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(bist_start),
    .core_idle(core_idle),
    .hold(bist_hold),
    .bist_en(bist_en),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .fail_map(bist_fail_map),
    .sweep_req(bist_sweep),
    .bank_ce(bist_bank_ce),
    .bank_we(bist_bank_we),
    .bank_addr(bist_bank_addr),
    .bank_wdata(bist_bank_wdata),
    .bank_rdata(bist_bank_rdata),
    .tag_ren(bist_tag_ren),
    .tag_raddr(bist_tag_raddr),
    .tag_wen(bist_tag_wen),
    .tag_waddr(bist_tag_waddr),
    .tag_wdata(bist_tag_wdata),
    .tag_rdata(tag_rdata),
    .wcb_ren(bist_wcb_ren),
    .wcb_raddr(bist_wcb_raddr),
    .wcb_wen(bist_wcb_wen),
    .wcb_waddr(bist_wcb_waddr),
    .wcb_wdata(bist_wcb_wdata),
    .wcb_rdata(bist_wcb_rdata)
  );

endmodule
