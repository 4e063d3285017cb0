// Ring node of one partition. It passes packets on toward the next node, takes the request whose
// hop count has reached zero, and serves it from the partition's register block in clk_core. The
// ring side holds the access stable and raises a request, the core side performs it and raises an
// acknowledge, and both sides see each other through two-flop synchronizers (four-phase handshake).
module ccu_ring_node
  import ccu_pkg::*;
(
  input  logic clk_ring,
  input  logic ring_rst_n,
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic ring_in_valid,
  input  logic ring_in_resp,
  input  logic ring_in_write,
  input  logic [2:0] ring_in_hop,
  input  logic [7:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  input  logic ring_in_err,
  output logic ring_out_valid,
  output logic ring_out_resp,
  output logic ring_out_write,
  output logic [2:0] ring_out_hop,
  output logic [7:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  output logic ring_out_err,

  output logic core_wake,
  output logic bist_start,
  output logic [15:0] advance_period,
  output logic [7:0] drain_limit,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_fail,
  input  logic [8:0] bist_fail_map,
  input  logic sweep_busy,
  input  logic taking_requests,
  input  logic wcb_empty,
  input  logic ort_empty,
  input  logic [31:0] pts,
  input  logic [31:0] bts,
  input  logic [31:0] max_seen
);

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_REQUEST,
    RING_RELEASE,
    RING_RESPOND
  } ring_state_t;

  ring_state_t ring_state;
  logic access_write;
  logic [7:0] access_addr;
  logic [31:0] access_data;
  logic access_err;
  logic core_request;
  logic core_ack;
  logic ack_seen;
  logic core_running;
  logic [31:0] core_rdata;
  logic core_rerr;
  logic [2:0] request_age;
  logic abort;

  // Packet decode
  logic for_this_node;
  logic pass_on;
  logic take;
  logic send;
  logic readable;
  logic writable;
  logic allowed;

  assign for_this_node = ring_in_valid & ~ring_in_resp & (ring_in_hop == 3'd0);
  assign pass_on = ring_in_valid & ~for_this_node;
  assign take = for_this_node & (ring_state == RING_IDLE);
  assign send = (ring_state == RING_RESPOND) & ~pass_on;

  always_comb begin
    readable = 1'b0;
    writable = 1'b0;
    case (ring_in_addr)
      REG_ID: readable = 1'b1;
      REG_CTRL: writable = 1'b1;
      REG_STATUS: readable = 1'b1;
      REG_BIST_FAIL: readable = 1'b1;
      REG_ADVANCE_PERIOD: begin
        readable = 1'b1;
        writable = 1'b1;
      end
      REG_DRAIN_LIMIT: begin
        readable = 1'b1;
        writable = 1'b1;
      end
      REG_PTS: readable = 1'b1;
      REG_BTS: readable = 1'b1;
      REG_MAX_SEEN: readable = 1'b1;
      default: begin
        readable = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  assign allowed = ring_in_write ? writable : readable;

  // Core state seen from the ring
  ccu_sync #(.WIDTH(1)) u_ack_sync (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .d(core_ack),
    .q(ack_seen)
  );

  ccu_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .d(core_rst_n),
    .q(core_running)
  );

  // A core reset that ended just before the request rose can still show up in the synchronizer
  // for the next two or three ring cycles, while the core has already taken the request. Aborting
  // on it would report err for an access that took effect, so a raised request is given up only
  // when the reset is still seen four cycles after it rose.
  assign abort = ~core_running & (~core_request | (request_age == 3'd4));

  // Ring side of the handshake
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      access_write <= 1'b0;
      access_addr <= '0;
      access_data <= '0;
      access_err <= 1'b0;
      core_request <= 1'b0;
      request_age <= '0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (take) begin
            access_write <= ring_in_write;
            access_addr <= ring_in_addr;
            access_data <= ring_in_data;
            access_err <= ~allowed | ~core_running;
            request_age <= '0;
            ring_state <= (allowed & core_running) ? RING_REQUEST : RING_RESPOND;
          end
        end
        RING_REQUEST: begin
          if (core_request && request_age != 3'd4) begin
            request_age <= request_age + 3'd1;
          end
          if (abort) begin
            core_request <= 1'b0;
            access_err <= 1'b1;
            ring_state <= RING_RELEASE;
          end else if (!core_request && !ack_seen) begin
            core_request <= 1'b1;
          end else if (core_request && ack_seen) begin
            core_request <= 1'b0;
            access_data <= core_rdata;
            access_err <= core_rerr;
            ring_state <= RING_RELEASE;
          end
        end
        RING_RELEASE: begin
          if (!ack_seen) begin
            ring_state <= RING_RESPOND;
          end
        end
        RING_RESPOND: begin
          if (send) begin
            ring_state <= RING_IDLE;
          end
        end
        default: ring_state <= RING_IDLE;
      endcase
    end
  end

  // Ring output register
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_resp <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_hop <= '0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
      ring_out_err <= 1'b0;
    end else if (pass_on) begin
      ring_out_valid <= 1'b1;
      ring_out_resp <= ring_in_resp;
      ring_out_write <= ring_in_write;
      ring_out_hop <= ring_in_resp ? ring_in_hop : ring_in_hop - 3'd1;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
      ring_out_err <= ring_in_err;
    end else if (send) begin
      ring_out_valid <= 1'b1;
      ring_out_resp <= 1'b1;
      ring_out_write <= access_write;
      ring_out_hop <= '0;
      ring_out_addr <= access_addr;
      ring_out_data <= access_data;
      ring_out_err <= access_err;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  // Core side of the handshake, on the ungated clock
  logic request_seen;
  logic [1:0] settle;
  logic armed;
  logic serve;
  logic perform;

  ccu_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(core_request),
    .q(request_seen)
  );

  // The synchronizer reads low for two cycles after a core reset, so settle waits those out
  // before a raised request is trusted. A request already raised then belongs to an access that
  // started before the reset, and it is answered with err and not performed.
  assign serve = settle[1] & request_seen & ~core_ack;
  assign perform = serve & armed;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      settle <= '0;
      armed <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !request_seen) begin
        armed <= 1'b1;
      end
      if (serve) begin
        core_ack <= 1'b1;
      end else if (!request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Register block
  logic block_clk;
  logic block_enable;
  logic [31:0] read_value;
  logic bist_start_pulse;

  assign block_enable = ~core_rst_n | serve | bist_start_pulse;

  ccu_clock_gate u_block_gate (
    .clk(clk_core),
    .en(block_enable),
    .test_en(scan_en),
    .gclk(block_clk)
  );

  always_comb begin
    case (access_addr)
      REG_ID: read_value = ID_VALUE;
      REG_STATUS: read_value = {25'd0, ort_empty, wcb_empty, taking_requests, sweep_busy, bist_fail, bist_done, bist_busy};
      REG_BIST_FAIL: read_value = {23'd0, bist_fail_map};
      REG_ADVANCE_PERIOD: read_value = {16'd0, advance_period};
      REG_DRAIN_LIMIT: read_value = {24'd0, drain_limit};
      REG_PTS: read_value = pts;
      REG_BTS: read_value = bts;
      REG_MAX_SEEN: read_value = max_seen;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge block_clk) begin
    if (!core_rst_n) begin
      advance_period <= 16'h0400;
      drain_limit <= 8'h40;
      bist_start_pulse <= 1'b0;
    end else begin
      bist_start_pulse <= perform & access_write & (access_addr == REG_CTRL) & access_data[0];
      if (perform && access_write && access_addr == REG_ADVANCE_PERIOD) begin
        advance_period <= access_data[15:0];
      end
      if (perform && access_write && access_addr == REG_DRAIN_LIMIT) begin
        drain_limit <= access_data[7:0];
      end
    end
  end

  // Read result
  // The ring side can still see an old acknowledge for two ring cycles after a core reset and
  // capture the pair then, so the pair is kept out of the reset. A request answered after a
  // reset only sets the error flag, which leaves the pair the old result or an error.
  always_ff @(posedge block_clk) begin
    if (serve) begin
      core_rerr <= ~armed;
      if (perform) begin
        core_rdata <= access_write ? 32'd0 : read_value;
      end
    end
  end

  assign bist_start = bist_start_pulse;
  assign core_wake = (request_seen & ~core_ack) | bist_start_pulse;

endmodule
