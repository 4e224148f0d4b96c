// Soft-bit bus source and a checker of its fixed three-cycle latency.
module wsu_tb_sbus
  import wsu_tb_pkg::*;
#(
  parameter int BITS = 960
) (
  input  logic            clk,
  output logic            in_valid,
  output logic [BITS-1:0] in_data,
  input  logic            out_valid,
  input  logic [BITS-1:0] out_data
);

  localparam int LATENCY = 3;
  localparam int WORDS = (BITS + 31) / 32;

  int load_percent;        // share of cycles with a beat, 0 stops the source
  int beats_checked;
  int mismatches;

  logic            sent_valid [LATENCY+1];
  logic [BITS-1:0] sent_data [LATENCY+1];
  logic [BITS-1:0] last_data;
  logic            last_data_known;
  int              driven_cycles;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    load_percent = 0;
    beats_checked = 0;
    mismatches = 0;
    last_data_known = 1'b0;
    driven_cycles = 0;
  end

  function automatic logic [BITS-1:0] random_beat();
    logic [WORDS*32-1:0] word;
    for (int i = 0; i < WORDS; i++)
      word[32*i +: 32] = $urandom;
    return word[BITS-1:0];
  endfunction

  // SOURCE
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (load_percent > 0 && int'($urandom_range(99, 0)) < load_percent) begin
      in_valid = 1'b1;
      in_data = random_beat();
    end else begin
      in_valid = 1'b0;
      if (load_percent > 0)
        in_data = random_beat();
    end
  end

  // CHECKER
  // The stages have no reset, so the output is judged only once three cycles
  // of known input have passed through them.
  always @(negedge clk) begin
    for (int i = LATENCY; i > 0; i--) begin
      sent_valid[i] = sent_valid[i-1];
      sent_data[i] = sent_data[i-1];
    end
    sent_valid[0] = in_valid;
    sent_data[0] = in_data;

    if (driven_cycles >= LATENCY) begin
      if (out_valid !== sent_valid[LATENCY]) begin
        mismatches++;
        bench_error($sformatf("sbus_out_valid is %b, the input three cycles earlier was %b", out_valid, sent_valid[LATENCY]));
      end else if (sent_valid[LATENCY]) begin
        beats_checked++;
        if (out_data !== sent_data[LATENCY]) begin
          mismatches++;
          bench_error("sbus_out_data differs from the beat sent three cycles earlier");
        end
      end else if (last_data_known && out_data !== last_data) begin
        mismatches++;
        bench_error("sbus_out_data did not hold its last valid beat");
      end
      if (sent_valid[LATENCY]) begin
        last_data = sent_data[LATENCY];
        last_data_known = 1'b1;
      end
    end
    driven_cycles++;
  end

endmodule
