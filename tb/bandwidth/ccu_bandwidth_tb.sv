// Group bench with store and miss bandwidth counted while every active cluster streams
module ccu_bandwidth_tb;
  import ccu_tb_pkg::*;

  ccu_tb bench ();

  // One slice latency for the whole run. The case file's latency is overwritten
  // long before reset ends, so every request takes the new one.
  int latency;

  initial begin
    #0.1;
    if ($value$plusargs("slice_latency=%d", latency)) begin
      bench.config_words[C_LATENCY_MIN] = 32'(latency);
      bench.config_words[C_LATENCY_MAX] = 32'(latency);
    end else begin
      latency = int'(bench.config_words[C_LATENCY_MIN]);
    end
  end

  // Common window
  // Counting runs while every cluster with a window has it open. A cluster that
  // finished without opening one takes no part.
  logic streaming;
  int active;
  longint cycles;
  longint request_beats [2];
  longint write_beats [2];
  longint fill_beats [8];
  longint presented [8];
  longint taken [8];
  longint idle_unoffered [2];
  longint idle_offered [2];
  longint response_waits [2];
  longint clashes;
  longint table_live;
  longint table_full;
  longint buffer_busy;
  longint buffer_full;

  always_comb begin
    streaming = 1'b1;
    active = 0;
    for (int c = 0; c < 8; c++) begin
      if (bench.full_start_ns[c] >= 0) begin
        active++;
        streaming &= bench.full_stop_ns[c] < 0;
      end else begin
        streaming &= bench.finished[c];
      end
    end
    streaming &= active > 0;
  end

  initial begin
    cycles = 0;
    for (int s = 0; s < 2; s++) begin
      request_beats[s] = 0;
      write_beats[s] = 0;
      idle_unoffered[s] = 0;
      idle_offered[s] = 0;
      response_waits[s] = 0;
    end
    clashes = 0;
    table_live = 0;
    table_full = 0;
    buffer_busy = 0;
    buffer_full = 0;
    for (int p = 0; p < 8; p++) begin
      fill_beats[p] = 0;
      presented[p] = 0;
      taken[p] = 0;
    end
  end

  // Request beats that wait in a partition's port for each link, and the
  // occupancy of one partition's request table and write buffer
  logic [1:0] waiting;

  always_comb begin
    waiting = '0;
    for (int p = 0; p < 8; p++) begin
      if (bench.dut.u_req_spine.part_valid[p]) begin
        waiting[bench.dut.u_req_spine.part_addr[p][0]] = 1'b1;
      end
    end
  end

  always @(posedge bench.clk_core) begin
    if (streaming) begin
      cycles++;
      clashes += longint'(bench.dut.u_rsp_spine.clash);
      table_live += longint'($countones(bench.dut.u_part0.u_ort.live));
      table_full += longint'(!bench.dut.u_part0.u_ort.free_any);
      for (int e = 0; e < 16; e++) begin
        buffer_busy += longint'(bench.dut.u_part0.u_wcb.state[e] != 2'd0);
      end
      buffer_full += longint'(bench.dut.u_part0.u_wcb.stall_full);
      for (int c = 0; c < 8; c++) begin
        presented[c] += longint'(bench.cl_req_valid[c]);
        taken[c] += longint'(bench.cl_req_valid[c] && bench.cl_req_ready[c]);
      end
      for (int s = 0; s < 2; s++) begin
        if (bench.obs_req_fire[s]) begin
          request_beats[s]++;
          write_beats[s] += longint'(bench.l2_req_op[s] == 2'd2);
        end else if (waiting[s]) begin
          idle_offered[s]++;
        end else begin
          idle_unoffered[s]++;
        end
        if (bench.l2_rsp_valid[s] && !bench.l2_rsp_ready[s]) begin
          response_waits[s]++;
        end
        if (bench.obs_rsp_fire[s] && bench.l2_rsp_op[s] == 2'd0) begin
          fill_beats[bench.l2_rsp_dst[s]]++;
        end
      end
    end
  end

  // Figures, as ratios with three decimals
  function automatic string ratio(input longint count, input longint span);
    longint scaled;
    scaled = (span > 0) ? (count * 1000 + span / 2) / span : 0;
    return $sformatf("%0d.%03d", scaled / 1000, scaled % 1000);
  endfunction

  final begin
    longint offered;
    longint accepted;
    longint worst_taken;
    longint worst_presented;
    longint fewest_fills;
    longint fills;
    offered = 0;
    accepted = 0;
    worst_taken = 1;
    worst_presented = 0;
    fewest_fills = -1;
    fills = 0;
    $display("BANDWIDTH latency %0d cycles, %0d clusters, %0d cycles in the common window", latency, active, cycles);
    for (int c = 0; c < 8; c++) begin
      if (bench.full_start_ns[c] < 0) begin
        continue;
      end
      $display("BANDWIDTH cluster %0d presented %0d of %0d common cycles, %0d taken, %0d fill beats", c, presented[c],
               cycles, taken[c], fill_beats[c]);
      offered += presented[c];
      accepted += taken[c];
      if (presented[c] > 0 && taken[c] * worst_presented < worst_taken * presented[c]) begin
        worst_taken = taken[c];
        worst_presented = presented[c];
      end
      if (fewest_fills < 0 || fill_beats[c] < fewest_fills) begin
        fewest_fills = fill_beats[c];
      end
      fills += fill_beats[c];
    end
    if (active == 0 || cycles == 0) begin
      $display("BANDWIDTH none: no common window");
    end else begin
      $display("BANDWIDTH presented %0d of %0d cycles", offered, longint'(active) * cycles);
      $display("BANDWIDTH taken_share %s worst %s", ratio(accepted, offered), ratio(worst_taken, worst_presented));
      $display("BANDWIDTH link_beats %s %s writes %s %s", ratio(request_beats[0], cycles), ratio(request_beats[1], cycles),
               ratio(write_beats[0], cycles), ratio(write_beats[1], cycles));
      $display("BANDWIDTH idle_request_cycles with a beat waiting %s %s, with none %s %s",
               ratio(idle_offered[0], cycles), ratio(idle_offered[1], cycles),
               ratio(idle_unoffered[0], cycles), ratio(idle_unoffered[1], cycles));
      $display("BANDWIDTH response_wait_cycles %s %s, clash cycles %s", ratio(response_waits[0], cycles),
               ratio(response_waits[1], cycles), ratio(clashes, cycles));
      $display("BANDWIDTH partition 0 request table %s entries live, none free in %s of cycles",
               ratio(table_live, cycles), ratio(table_full, cycles));
      $display("BANDWIDTH partition 0 write buffer %s entries busy, a store held for a free entry in %s of cycles",
               ratio(buffer_busy, cycles), ratio(buffer_full, cycles));
      $display("BANDWIDTH lines_per_partition %s worst %s", ratio(fills, 2 * longint'(active) * cycles),
               ratio(fewest_fills, 2 * cycles));
    end
  end

endmodule
