package ccu_pkg;

  // sizing
  localparam int ORT_ENTRIES = 16;
  localparam int WCB_ENTRIES = 16;
  localparam int SETS = 64;
  localparam int WAYS = 4;

  // cluster ops
  localparam logic [1:0] CL_LOAD = 2'd0;
  localparam logic [1:0] CL_STORE = 2'd1;
  localparam logic [1:0] CL_RELEASE = 2'd2;
  localparam logic [1:0] CL_ACQUIRE = 2'd3;

  // L2 request ops
  localparam logic [1:0] L2_GET = 2'd0;
  localparam logic [1:0] L2_RENEW = 2'd1;
  localparam logic [1:0] L2_WRITE = 2'd2;
  localparam logic [1:0] L2_SYNC = 2'd3;

  // L2 response ops
  localparam logic [1:0] L2_FILL = 2'd0;
  localparam logic [1:0] L2_GRANT = 2'd1;
  localparam logic [1:0] L2_WACK = 2'd2;
  localparam logic [1:0] L2_TIME = 2'd3;

  // ring registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_BIST_FAIL = 8'h03;
  localparam logic [7:0] REG_ADVANCE_PERIOD = 8'h04;
  localparam logic [7:0] REG_DRAIN_LIMIT = 8'h05;
  localparam logic [7:0] REG_PTS = 8'h06;
  localparam logic [7:0] REG_BTS = 8'h07;
  localparam logic [7:0] REG_MAX_SEEN = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h0CC0_0001;

  // Serial-number order of 32-bit timestamps: a is older than b when a - b is
  // negative. The borrow into bit 31 is a compare of the low 31 bits, built
  // as a tree of 4-bit groups, because a plain subtraction maps to a ripple
  // chain that sets the pts and max_seen paths.
  function automatic logic ts_older(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] low_a;
    logic [31:0] low_b;
    logic [7:0]  less;
    logic [7:0]  same;
    low_a = {1'b0, a[30:0]};
    low_b = {1'b0, b[30:0]};
    for (int g = 0; g < 8; g++) begin
      less[g] = low_a[4*g +: 4] < low_b[4*g +: 4];
      same[g] = low_a[4*g +: 4] == low_b[4*g +: 4];
    end
    for (int step = 1; step < 8; step = step * 2) begin
      for (int g = 0; g + step < 8; g = g + 2 * step) begin
        less[g] = less[g + step] | (same[g + step] & less[g]);
        same[g] = same[g + step] & same[g];
      end
    end
    return a[31] ^ b[31] ^ less[0];
  endfunction

  function automatic logic [31:0] ts_max(input logic [31:0] a, input logic [31:0] b);
    return ts_older(a, b) ? b : a;
  endfunction

  // tag word fields
  localparam int TAG_VALID = 63;
  localparam int TAG_HI = 62;
  localparam int TAG_LO = 35;
  localparam int WTS_HI = 31;
  localparam int WTS_LO = 16;
  localparam int RTS_HI = 15;
  localparam int RTS_LO = 0;

  // partition queues
  localparam int LOAD_SLOTS = 32;
  localparam int RSP_QUEUE = 4;
  localparam int STORE_QUEUE = 4;
  localparam int FILL_QUEUE = 4;
  localparam int ORT_IDX_W = $clog2(ORT_ENTRIES);

  // offset of a timestamp from the base, clipped to 0..0xFFFF
  function automatic logic [15:0] ts_offset(input logic [31:0] ts, input logic [31:0] base);
    logic [31:0] diff;
    diff = ts - base;
    if (diff[31]) begin
      return 16'h0000;
    end
    if (diff[30:16] != 15'd0) begin
      return 16'hFFFF;
    end
    return diff[15:0];
  endfunction

endpackage
