// Model of the fakeram7_128x64 macro with one read data bit stuck in the banks that plusargs select.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:127];
  logic [63:0] stuck_mask = '0;
  logic [63:0] stuck_value = '0;

  function automatic bit contains(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // FAULT SELECTION
  // +stuck_lane=L +stuck_bank=B +stuck_bit=N +stuck_value=V picks one bank of one lane by instance name.
  initial begin
    int lane;
    int bank;
    int bit_index;
    int value;
    string path;

    path = $sformatf("%m");
    if ($value$plusargs("stuck_lane=%d", lane) && $value$plusargs("stuck_bank=%d", bank)
        && contains(path, $sformatf("u_lane%0d", lane)) && contains(path, $sformatf("g_bank[%0d]", bank))) begin
      if (!$value$plusargs("stuck_bit=%d", bit_index))
        bit_index = 0;
      if (!$value$plusargs("stuck_value=%d", value))
        value = 0;
      stuck_mask[bit_index] = 1'b1;
      stuck_value[bit_index] = value[0];
      $display("FAULT %s: read bit %0d stuck at %0d", path, bit_index, value[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= (mem[addr_in] & ~stuck_mask) | (stuck_value & stuck_mask);
    end
  end

endmodule
