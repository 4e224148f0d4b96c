// Model of the fakeram_256x128 macro with one read data bit stuck in the library macro that plusargs select.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];
  logic [127:0] stuck_mask = '0;
  logic [127:0] stuck_value = '0;

  function automatic bit contains(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // FAULT SELECTION
  // +stuck_library=M +stuck_bit=N +stuck_value=V picks library macro M by instance name.
  initial begin
    int macro;
    int bit_index;
    int value;
    string path;

    path = $sformatf("%m");
    if ($value$plusargs("stuck_library=%d", macro) && contains(path, $sformatf("g_macro[%0d]", macro))) begin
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
