// Memory BIST of the partition's nine macros. A start holds off new requests and waits for the
// partition to go idle, then runs March C- over every word, first on the four banks together, then
// on the four tag ways together, then on the buffer memory. Each read is checked one cycle later
// against a solid background, a wrong word sets that memory's fail bit, and the end asks for a tag
// sweep because the test leaves the tag memories full of ones and zeros.
module ccu_mbist (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic core_idle,
  output logic hold,
  output logic bist_en,
  output logic busy,
  output logic done,
  output logic fail,
  output logic [8:0] fail_map,
  output logic sweep_req,

  output logic [3:0] bank_ce,
  output logic [3:0] bank_we,
  output logic [7:0] bank_addr,
  output logic [127:0] bank_wdata,
  input  logic [511:0] bank_rdata,

  output logic [3:0] tag_ren,
  output logic [5:0] tag_raddr,
  output logic [3:0] tag_wen,
  output logic [5:0] tag_waddr,
  output logic [63:0] tag_wdata,
  input  logic [255:0] tag_rdata,

  output logic wcb_ren,
  output logic [6:0] wcb_raddr,
  output logic wcb_wen,
  output logic [6:0] wcb_waddr,
  output logic [63:0] wcb_wdata,
  input  logic [63:0] wcb_rdata
);

  localparam logic [1:0] GROUP_BANK = 2'd0;
  localparam logic [1:0] GROUP_TAG = 2'd1;
  localparam logic [1:0] GROUP_BUFFER = 2'd2;

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_MARCH,
    BIST_FLUSH
  } bist_state_t;

  bist_state_t state;
  logic [1:0] group;
  logic [2:0] element;
  logic second;
  logic [7:0] address;
  logic check_valid;
  logic [1:0] check_group;
  logic check_expect;
  logic sweep_pulse;
  logic done_flag;
  logic [8:0] fail_bits;

  // Gate
  logic bist_clk;
  logic gate_enable;

  assign gate_enable = ~rst_n | start | (state != BIST_IDLE) | sweep_pulse;

  ccu_clock_gate u_gate (
    .clk(clk),
    .en(gate_enable),
    .test_en(scan_en),
    .gclk(bist_clk)
  );

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  logic marching;
  logic write_op;
  logic two_ops;
  logic data_bit;
  logic descending;
  logic [7:0] last_address;
  logic at_end;

  assign marching = (state == BIST_MARCH);
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign write_op = (element == 3'd0) | (two_ops & second);
  assign descending = (element == 3'd3) | (element == 3'd4);

  always_comb begin
    case (element)
      3'd1: data_bit = second;
      3'd2: data_bit = ~second;
      3'd3: data_bit = second;
      3'd4: data_bit = ~second;
      default: data_bit = 1'b0;
    endcase
  end

  always_comb begin
    case (group)
      GROUP_BANK: last_address = 8'd255;
      GROUP_TAG: last_address = 8'd63;
      default: last_address = 8'd127;
    endcase
  end

  assign at_end = descending ? (address == 8'd0) : (address == last_address);

  // Sequencer
  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      group <= GROUP_BANK;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      sweep_pulse <= 1'b0;
      done_flag <= 1'b0;
    end else begin
      sweep_pulse <= 1'b0;
      case (state)
        BIST_IDLE: begin
          if (start) begin
            done_flag <= 1'b0;
            state <= BIST_DRAIN;
          end
        end
        BIST_DRAIN: begin
          if (core_idle) begin
            group <= GROUP_BANK;
            element <= '0;
            second <= 1'b0;
            address <= '0;
            state <= BIST_MARCH;
          end
        end
        BIST_MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!at_end) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? last_address : 8'd0;
            end else if (group != GROUP_BUFFER) begin
              group <= group + 2'd1;
              element <= '0;
              address <= '0;
            end else begin
              state <= BIST_FLUSH;
            end
          end
        end
        BIST_FLUSH: begin
          done_flag <= 1'b1;
          sweep_pulse <= 1'b1;
          state <= BIST_IDLE;
        end
        default: state <= BIST_IDLE;
      endcase
    end
  end

  // Read check, one cycle behind the read
  logic [3:0] bank_wrong;
  logic [3:0] tag_wrong;
  logic wcb_wrong;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_wrong[b] = check_expect ? ~&bank_rdata[128*b +: 128] : |bank_rdata[128*b +: 128];
      tag_wrong[b] = check_expect ? ~&tag_rdata[64*b +: 64] : |tag_rdata[64*b +: 64];
    end
    wcb_wrong = check_expect ? ~&wcb_rdata : |wcb_rdata;
  end

  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_group <= GROUP_BANK;
      check_expect <= 1'b0;
      fail_bits <= '0;
    end else begin
      check_valid <= marching & ~write_op;
      check_group <= group;
      check_expect <= data_bit;
      if (state == BIST_IDLE && start) begin
        fail_bits <= '0;
      end else if (check_valid) begin
        if (check_group == GROUP_BANK) begin
          fail_bits[3:0] <= fail_bits[3:0] | bank_wrong;
        end
        if (check_group == GROUP_TAG) begin
          fail_bits[7:4] <= fail_bits[7:4] | tag_wrong;
        end
        if (check_group == GROUP_BUFFER) begin
          fail_bits[8] <= fail_bits[8] | wcb_wrong;
        end
      end
    end
  end

  // Memory ports
  logic bank_access;
  logic tag_access;
  logic wcb_access;

  assign bank_access = marching & (group == GROUP_BANK);
  assign tag_access = marching & (group == GROUP_TAG);
  assign wcb_access = marching & (group == GROUP_BUFFER);

  assign bank_ce = {4{bank_access}};
  assign bank_we = {4{bank_access & write_op}};
  assign bank_addr = address;
  assign bank_wdata = {128{data_bit}};

  assign tag_ren = {4{tag_access & ~write_op}};
  assign tag_wen = {4{tag_access & write_op}};
  assign tag_raddr = address[5:0];
  assign tag_waddr = address[5:0];
  assign tag_wdata = {64{data_bit}};

  assign wcb_ren = wcb_access & ~write_op;
  assign wcb_wen = wcb_access & write_op;
  assign wcb_raddr = address[6:0];
  assign wcb_waddr = address[6:0];
  assign wcb_wdata = {64{data_bit}};

  // Status
  assign busy = (state != BIST_IDLE);
  // The fence unit registers the sweep request, so the hold lasts through the
  // pulse and the sweep's own hold takes over without a gap.
  assign hold = busy | sweep_pulse;
  assign bist_en = marching | (state == BIST_FLUSH);
  assign done = done_flag;
  assign fail_map = fail_bits;
  assign fail = |fail_bits;
  assign sweep_req = sweep_pulse;

endmodule
