// Behavioural model of the fakeram_256x128 macro: one port, read data
// registered, a write returns the old word on rd_out.

// Testbench hooks. Stuck read bits: the testbench names a partition and a macro
// instance (u_part3, u_bank1) for each fault, and a model whose path holds both
// names reads that bit of that word as 1 until the faults are cleared. A watch
// window: while it is open, every model counts its clock edges and the edges with
// the chip enabled.
package fakeram_256x128_bench;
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

module fakeram_256x128 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // fault state, looked up again whenever the testbench changes it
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

  always @(posedge clk) begin
    fakeram_256x128_bench::note(here, ce_in);
    if (serial_seen != fakeram_256x128_bench::serial) begin
      int fault;
      serial_seen = fakeram_256x128_bench::serial;
      fault = fakeram_256x128_bench::fault_of(here);
      stuck_word = (fault < 0) ? -1 : fakeram_256x128_bench::fault_words[fault];
      stuck_bit = (fault < 0) ? 0 : fakeram_256x128_bench::fault_bits[fault];
    end
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (int'(addr_in) == stuck_word) begin
        rd_out[stuck_bit] <= 1'b1;
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
