// Waiting loads, one slot per request id. A load that cannot return at once
// parks here with the reason it waits: a request table entry, a buffer entry
// or a plain retry. When that resolves the slot is ready and the load is
// replayed through the pipeline, either as a new lookup or, after its fill,
// as a forced read of the way that the fill wrote.
module ccu_load_table
  import ccu_pkg::*;
(
  input  logic                  gclk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // park from the decision stage
  input  logic                  park,
  input  logic [4:0]            park_id,
  input  logic [33:0]           park_line,
  input  logic                  park_half,
  input  logic [2:0]            park_state,
  input  logic [ORT_IDX_W-1:0]  park_dep,
  input  logic [1:0]            park_way,

  // a replayed load that read its data
  input  logic                  serve,
  input  logic [4:0]            serve_id,

  // wake events
  input  logic                  cpl_event,
  input  logic [ORT_IDX_W-1:0]  cpl_idx,
  input  logic [1:0]            cpl_way,
  input  logic                  wack_event,
  input  logic [3:0]            wack_id,
  input  logic                  retry_event,

  // replay
  input  logic                  pick_en,
  output logic                  pick_valid,
  output logic [4:0]            pick_id,
  output logic [33:0]           pick_line,
  output logic                  pick_half,
  output logic                  pick_forced,
  output logic [1:0]            pick_way,
  output logic [ORT_IDX_W-1:0]  pick_dep,

  // lookup for stores: older loads to the same line
  input  logic [33:0]           look_line,
  output logic [LOAD_SLOTS-1:0] look_match,

  output logic [LOAD_SLOTS-1:0] occupied,
  output logic [LOAD_SLOTS-1:0] freed,
  output logic                  empty
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAIT_ORT = 3'd1;
  localparam logic [2:0] WAIT_WCB = 3'd2;
  localparam logic [2:0] WAIT_RETRY = 3'd3;
  localparam logic [2:0] READY = 3'd4;
  localparam logic [2:0] READY_FORCED = 3'd5;
  localparam logic [2:0] REPLAY = 3'd6;

  logic [2:0]           state  [LOAD_SLOTS];
  logic [33:0]          line   [LOAD_SLOTS];
  logic                 half   [LOAD_SLOTS];
  logic [ORT_IDX_W-1:0] dep    [LOAD_SLOTS];
  logic [1:0]           way    [LOAD_SLOTS];

  logic [LOAD_SLOTS-1:0] is_ready;
  logic [LOAD_SLOTS-1:0] addr_en;
  logic [LOAD_SLOTS-1:0] addr_clk;
  logic [2:0]            park_next;
  logic [1:0]            park_way_next;
  logic                  retry_last;
  logic                  pick_any;
  logic                  pick;
  logic                  ctl_clk;
  logic                  ctl_en;

  always_comb begin
    for (int i = 0; i < LOAD_SLOTS; i++) begin
      occupied[i] = state[i] != IDLE;
      is_ready[i] = (state[i] == READY) | (state[i] == READY_FORCED);
      look_match[i] = occupied[i] & (line[i] == look_line);
    end
  end

  assign empty = ~(|occupied);

  // A wake event in the cycle of the park, or in the cycle before it, came
  // after the lookup that chose to wait, so it must not be missed.
  always_comb begin
    park_next = park_state;
    park_way_next = park_way;
    if (park_state == WAIT_ORT && cpl_event && cpl_idx == park_dep) begin
      park_next = READY_FORCED;
      park_way_next = cpl_way;
    end
    if (park_state == WAIT_WCB && wack_event && wack_id == park_dep[3:0]) begin
      park_next = READY;
    end
    if (park_state == WAIT_RETRY && (retry_event || retry_last)) begin
      park_next = READY;
    end
  end

  // replay pick, lowest id first
  always_comb begin
    pick_any = 1'b0;
    pick_id = '0;
    for (int i = LOAD_SLOTS - 1; i >= 0; i--) begin
      if (is_ready[i]) begin
        pick_any = 1'b1;
        pick_id = 5'(i);
      end
    end
  end

  assign pick = pick_any & pick_en;
  assign pick_valid = pick;
  assign pick_line = line[pick_id];
  assign pick_half = half[pick_id];
  assign pick_forced = state[pick_id] == READY_FORCED;
  assign pick_way = way[pick_id];
  assign pick_dep = dep[pick_id];

  always_comb begin
    freed = '0;
    freed[serve_id] = serve;
  end

  // slot state
  assign ctl_en = park | serve | cpl_event | wack_event | retry_event | retry_last | pick | ~rst_n;

  ccu_clock_gate u_ctl_gate (
    .clk(gclk),
    .en(ctl_en),
    .test_en(scan_en),
    .gclk(ctl_clk)
  );

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      retry_last <= 1'b0;
      for (int i = 0; i < LOAD_SLOTS; i++) begin
        state[i] <= IDLE;
        dep[i] <= '0;
        way[i] <= '0;
      end
    end else begin
      retry_last <= retry_event;
      for (int i = 0; i < LOAD_SLOTS; i++) begin
        if (park && park_id == 5'(i)) begin
          state[i] <= park_next;
          dep[i] <= park_dep;
          way[i] <= park_way_next;
        end else if (serve && serve_id == 5'(i)) begin
          state[i] <= IDLE;
        end else if (pick && pick_id == 5'(i)) begin
          state[i] <= REPLAY;
        end else if (state[i] == WAIT_ORT && cpl_event && cpl_idx == dep[i]) begin
          state[i] <= READY_FORCED;
          way[i] <= cpl_way;
        end else if (state[i] == WAIT_WCB && wack_event && wack_id == dep[i][3:0]) begin
          state[i] <= READY;
        end else if (state[i] == WAIT_RETRY && retry_event) begin
          state[i] <= READY;
        end
      end
    end
  end

  // line and half, written when a load parks
  for (genvar g = 0; g < LOAD_SLOTS; g++) begin : g_slot
    logic [33:0] line_q;
    logic half_q;

    assign line[g] = line_q;
    assign half[g] = half_q;

    assign addr_en[g] = (park & (park_id == 5'(g))) | ~rst_n;

    ccu_clock_gate u_addr_gate (
      .clk(gclk),
      .en(addr_en[g]),
      .test_en(scan_en),
      .gclk(addr_clk[g])
    );

    always_ff @(posedge addr_clk[g]) begin
      if (!rst_n) begin
        line_q <= '0;
        half_q <= 1'b0;
      end else begin
        line_q <= park_line;
        half_q <= park_half;
      end
    end
  end

endmodule
