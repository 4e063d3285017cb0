// Ring master: takes one host access at a time, sends it around the ring with the hop count of
// the partition's place, and returns the response to the host. Places follow the ring order
// p0, p1, p2, p3, p7, p6, p5, p4, so partition 4 to 7 sit at places 7 down to 4.
module ccu_ring_master (
  input  logic clk_ring,
  input  logic rst_n,

  input  logic ring_req_valid,
  output logic ring_req_ready,
  input  logic ring_req_write,
  input  logic [2:0] ring_req_part,
  input  logic [7:0] ring_req_addr,
  input  logic [31:0] ring_req_wdata,
  output logic ring_rsp_valid,
  input  logic ring_rsp_ready,
  output logic [31:0] ring_rsp_rdata,
  output logic ring_rsp_err,

  output logic ring_out_valid,
  output logic ring_out_resp,
  output logic ring_out_write,
  output logic [2:0] ring_out_hop,
  output logic [7:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  output logic ring_out_err,
  input  logic ring_in_valid,
  input  logic ring_in_resp,
  input  logic ring_in_write,
  input  logic [31:0] ring_in_data,
  input  logic ring_in_err
);

  typedef enum logic [1:0] {
    MASTER_IDLE,
    MASTER_WAIT,
    MASTER_REPLY
  } master_state_t;

  master_state_t state;
  logic accept;
  logic response;
  logic [2:0] place;

  assign accept = ring_req_valid & ring_req_ready;
  assign response = ring_in_valid & ring_in_resp & (state == MASTER_WAIT);
  assign place = {ring_req_part[2], ring_req_part[1:0] ^ {2{ring_req_part[2]}}};

  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      state <= MASTER_IDLE;
      ring_req_ready <= 1'b0;
      ring_rsp_valid <= 1'b0;
      ring_rsp_rdata <= '0;
      ring_rsp_err <= 1'b0;
    end else begin
      case (state)
        MASTER_IDLE: begin
          ring_req_ready <= ~accept;
          if (accept) begin
            state <= MASTER_WAIT;
          end
        end
        MASTER_WAIT: begin
          if (response) begin
            ring_rsp_valid <= 1'b1;
            ring_rsp_rdata <= (ring_in_write | ring_in_err) ? 32'd0 : ring_in_data;
            ring_rsp_err <= ring_in_err;
            state <= MASTER_REPLY;
          end
        end
        MASTER_REPLY: begin
          if (ring_rsp_ready) begin
            ring_rsp_valid <= 1'b0;
            ring_req_ready <= 1'b1;
            state <= MASTER_IDLE;
          end
        end
        default: state <= MASTER_IDLE;
      endcase
    end
  end

  // Request packet, one cycle on the ring
  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_resp <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_hop <= '0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
      ring_out_err <= 1'b0;
    end else begin
      ring_out_valid <= accept;
      if (accept) begin
        ring_out_resp <= 1'b0;
        ring_out_write <= ring_req_write;
        ring_out_hop <= place;
        ring_out_addr <= ring_req_addr;
        ring_out_data <= ring_req_wdata;
        ring_out_err <= 1'b0;
      end
    end
  end

endmodule
