module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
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

  // +fault=u_pipe3.u_stat_bytes names one macro by its partition and memory,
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

  // read port, data held until the next read
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in))
      rdata_out <= stored(decoded(raddr_in));
    else if (ren_in !== 1'b0)
      rdata_out <= 'x;
  end

  // write port
  // An unknown enable leaves the masked bits of the addressed word unknown, and an
  // unknown address with a possible write leaves every word unknown, because the
  // macro could have written any of them.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in))
      memory[decoded(waddr_in)] <= (wdata_in & wmask_in) | (memory[decoded(waddr_in)] & ~wmask_in);
    else if (wen_in !== 1'b0 && !$isunknown(waddr_in))
      memory[decoded(waddr_in)] <= (memory[decoded(waddr_in)] & ~wmask_in) | ({64{1'bx}} & wmask_in);
    else if (wen_in !== 1'b0)
      for (int word = 0; word < 128; word++)
        memory[word] <= 'x;
  end

endmodule
