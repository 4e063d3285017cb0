// Behavioural model of the fakeregfile_128x64 macro: one read and one write
// port, read data registered, a write touches only the bits set in wmask_in.
// A read and a write of one word in the same cycle return the old word.

// Testbench hooks, as in the fakeram_256x128 model: stuck read bits in the
// instances whose path holds both names of a fault, and a watch window that counts the
// clock edges of both ports and the edges with a port enabled.
package fakeregfile_128x64_bench;
  string fault_parts [$];
  string fault_macros [$];
  int fault_words [$];
  int fault_bits [$];
  int serial = 0;

  logic watching = 1'b0;
  int edges [string];
  int selects [string];

  function automatic logic contains(input string path, input string name);
    if (name.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void add(input string part, input string macro, input int at_word, input int at_bit);
    fault_parts.push_back(part);
    fault_macros.push_back(macro);
    fault_words.push_back(at_word);
    fault_bits.push_back(at_bit);
    serial++;
  endfunction

  function automatic void clear();
    fault_parts.delete();
    fault_macros.delete();
    fault_words.delete();
    fault_bits.delete();
    serial++;
  endfunction

  // the fault whose names the path holds, or -1
  function automatic int fault_of(input string path);
    for (int i = 0; i < fault_parts.size(); i++) begin
      if (contains(path, fault_parts[i]) && contains(path, fault_macros[i])) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void watch(input logic on);
    if (on) begin
      edges.delete();
      selects.delete();
    end
    watching = on;
  endfunction

  function automatic void note(input string path, input logic selected);
    if (watching) begin
      edges[path] = (edges.exists(path) ? edges[path] : 0) + 1;
      if (selected) begin
        selects[path] = (selects.exists(path) ? selects[path] : 0) + 1;
      end
    end
  endfunction
endpackage

module fakeregfile_128x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  string here;
  int serial_seen;
  int stuck_word;
  int stuck_bit;

  initial begin
    here = $sformatf("%m");
    serial_seen = 0;
    stuck_word = -1;
    stuck_bit = 0;
  end

  always @(posedge rclk) begin
    fakeregfile_128x64_bench::note(here, ren_in);
    if (serial_seen != fakeregfile_128x64_bench::serial) begin
      int fault;
      serial_seen = fakeregfile_128x64_bench::serial;
      fault = fakeregfile_128x64_bench::fault_of(here);
      stuck_word = (fault < 0) ? -1 : fakeregfile_128x64_bench::fault_words[fault];
      stuck_bit = (fault < 0) ? 0 : fakeregfile_128x64_bench::fault_bits[fault];
    end
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (int'(raddr_in) == stuck_word) begin
        rdata_out[stuck_bit] <= 1'b1;
      end
    end
  end

  always @(posedge wclk) begin
    fakeregfile_128x64_bench::note({here, ".w"}, wen_in);
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
