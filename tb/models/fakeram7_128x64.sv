module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  // faults set by plusargs
  int stuck_word;
  int stuck_bit;
  int alias_word;
  int alias_to;
  string fault_target;
  string fault_path;
  int dot;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // +fault=u_pipe6.u_profile names one macro by its partition and memory,
  // which appear in its path in the RTL and in the netlists alike.
  initial begin
    stuck_word = -1;
    stuck_bit = 0;
    alias_word = -1;
    alias_to = 0;
    fault_path = $sformatf("%m");
    if ($value$plusargs("fault=%s", fault_target)) begin
      dot = 0;
      while (dot < fault_target.len() && fault_target[dot] != ".") dot++;
      if (dot > 0 && dot < fault_target.len() - 1
          && contains(fault_path, {fault_target.substr(0, dot - 1), "."})
          && contains(fault_path, {fault_target.substr(dot + 1, fault_target.len() - 1), "."})) begin
        void'($value$plusargs("stuck_word=%d", stuck_word));
        void'($value$plusargs("stuck_bit=%d", stuck_bit));
        void'($value$plusargs("alias_word=%d", alias_word));
        void'($value$plusargs("alias_to=%d", alias_to));
        if (stuck_word >= 0)
          $display("fault in %s: word %0d bit %0d stuck at 0", fault_path, stuck_word, stuck_bit);
        if (alias_word >= 0)
          $display("fault in %s: word %0d aliased to word %0d", fault_path, alias_word, alias_to);
      end
    end
  end

  function automatic logic [6:0] decoded(logic [6:0] address);
    return (alias_word >= 0 && address == 7'(alias_word)) ? 7'(alias_to) : address;
  endfunction

  function automatic logic [63:0] stored(logic [6:0] address);
    logic [63:0] word;
    word = memory[address];
    if (stuck_word >= 0 && address == 7'(stuck_word)) word[stuck_bit] = 1'b0;
    return word;
  endfunction

  // one access per cycle, read data held through writes and idle cycles
  // An unknown enable or address corrupts what the access could have touched: the
  // read data, the addressed word, or every word when the address is unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in))
      rd_out <= stored(decoded(addr_in));
    else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in))
      memory[decoded(addr_in)] <= wd_in;
    else if (ce_in !== 1'b0) begin
      if (we_in !== 1'b1)
        rd_out <= 'x;
      if (we_in !== 1'b0 && !$isunknown(addr_in))
        memory[decoded(addr_in)] <= 'x;
      else if (we_in !== 1'b0)
        for (int word = 0; word < 128; word++)
          memory[word] <= 'x;
    end
  end

endmodule
