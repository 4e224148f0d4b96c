// AHB-Lite master for single word transfers, with a protocol monitor.
module wsu_tb_ahb
  import wsu_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int protocol_errors;
  int reset_cycles;
  int last_waits;          // wait states of the last data phase
  int write_wait_misses;   // OKAY writes without exactly one wait state
  int read_wait_misses;    // OKAY reads without exactly one wait state
  int wait_limit = 2000;
  logic [2:0] transfer_size = 3'd2;   // hsize of the following transfers

  // The unit is the only slave, so its own ready closes the loop.
  assign hready = hreadyout;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    protocol_errors = 0;
    reset_cycles = 0;
    write_wait_misses = 0;
    read_wait_misses = 0;
  end

  // Inputs are driven just after the rising edge and outputs are sampled at
  // the falling edge before the edge that takes them.
  task automatic wait_ready(output logic ready_seen);
    @(negedge hclk);
    ready_seen = hreadyout;
    @(posedge hclk);
  endtask

  // With at_edge set the address phase starts without waiting for an edge,
  // so the caller must have just seen a rising edge of hclk.
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output logic error, input logic at_edge = 1'b0);
    logic ready_seen;
    logic response;
    logic first_error_cycle;
    int waits;

    // ADDRESS PHASE
    if (!at_edge)
      @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = transfer_size;
    waits = 0;
    do begin
      wait_ready(ready_seen);
      waits++;
      if (waits > wait_limit) begin
        bench_error($sformatf("AHB address phase to %h stalled for %0d cycles", address, waits));
        break;
      end
    end while (!ready_seen);

    // DATA PHASE
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    if (write)
      hwdata = write_data;
    waits = 0;
    first_error_cycle = 1'b0;
    do begin
      @(negedge hclk);
      ready_seen = hreadyout;
      response = hresp;
      read_data = hrdata;
      if (response && ready_seen && !first_error_cycle) begin
        protocol_errors++;
        bench_error($sformatf("AHB error response to %h without its first wait cycle", address));
      end
      first_error_cycle = response && !ready_seen;
      @(posedge hclk);
      waits++;
      if (waits > wait_limit) begin
        bench_error($sformatf("AHB data phase to %h stalled for %0d cycles", address, waits));
        break;
      end
    end while (!ready_seen);
    error = response;
    last_waits = waits - 1;
  endtask

  // Two transfers back to back: the second address phase overlaps the first
  // data phase, as a pipelined master issues them
  task automatic transfer_pair(input logic [1:0] write, input logic [1:0][15:0] address,
                               input logic [1:0][31:0] write_data, output logic [1:0][31:0] read_data,
                               output logic [1:0] error);
    logic ready_seen;
    int waits;

    @(posedge hclk);
    for (int phase = 0; phase <= 2; phase++) begin
      #(DRIVE_DELAY);
      if (phase < 2) begin
        hsel = 1'b1;
        haddr = address[phase];
        htrans = NONSEQ;
        hwrite = write[phase];
        hsize = 3'd2;
      end else begin
        hsel = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
      end
      if (phase > 0 && write[phase-1])
        hwdata = write_data[phase-1];
      waits = 0;
      do begin
        @(negedge hclk);
        ready_seen = hreadyout;
        if (phase > 0) begin
          read_data[phase-1] = hrdata;
          error[phase-1] = hresp;
        end
        @(posedge hclk);
        waits++;
        if (waits > wait_limit) begin
          bench_error($sformatf("AHB pipelined transfer stalled in phase %0d", phase));
          break;
        end
      end while (!ready_seen);
    end
  endtask

  // One cycle or more of a pipelined master: the next address phase, or IDLE
  // when next is clear, is driven beside the write data of the transfer in
  // its data phase, and that transfer's response is returned once hreadyout
  // is high. The caller starts at an edge and keeps track of the phases.
  task automatic pipeline_step(input logic next, input logic next_write, input logic [15:0] next_address,
                               input logic [31:0] write_data, output logic [31:0] read_data, output logic error);
    logic ready_seen;
    int waits;

    #(DRIVE_DELAY);
    hsel = next;
    haddr = next_address;
    htrans = next ? NONSEQ : IDLE;
    hwrite = next && next_write;
    hsize = 3'd2;
    hwdata = write_data;
    waits = 0;
    do begin
      @(negedge hclk);
      ready_seen = hreadyout;
      read_data = hrdata;
      error = hresp;
      @(posedge hclk);
      waits++;
      if (waits > wait_limit) begin
        bench_error("AHB pipelined step stalled");
        break;
      end
    end while (!ready_seen);
  endtask

  // An IDLE or BUSY transfer to the unit: OKAY with no wait state, so
  // hreadyout stays high and hresp low in the following cycle
  task automatic idle_transfer(input logic [1:0] kind, input logic write, input logic [15:0] address,
                               output logic okay);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    haddr = address;
    htrans = kind;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    @(negedge hclk);
    okay = hreadyout && !hresp;
    @(posedge hclk);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused, error);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic error);
    transfer(1'b0, address, '0, data, error);
  endtask

  // Transfers whose address phase ends at the next edge
  task automatic write_at_edge(input logic [15:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused, error, 1'b1);
  endtask

  task automatic read_at_edge(input logic [15:0] address, output logic [31:0] data, output logic error);
    transfer(1'b0, address, '0, data, error, 1'b1);
  endtask

  // Writes and reads that must succeed
  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic error;
    write(address, data, error);
    if (error)
      bench_error($sformatf("AHB write of %h to %h got an error response", data, address));
    else if (last_waits != 1)
      write_wait_misses++;
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    logic error;
    read(address, data, error);
    if (error)
      bench_error($sformatf("AHB read of %h got an error response", address));
    else if (last_waits != 1)
      read_wait_misses++;
  endtask

  // PROTOCOL MONITOR
  logic previous_error_wait;

  // The fabric side sees hresetn through its own synchronizer, so ready is
  // held to reset only from the third cycle on.
  always @(negedge hclk) begin
    if (!hresetn) begin
      previous_error_wait <= 1'b0;
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 3 && !hreadyout) begin
        protocol_errors++;
        bench_error("hreadyout low during hresetn");
      end
    end else begin
      reset_cycles <= 0;
      if (previous_error_wait && !hresp) begin
        protocol_errors++;
        bench_error("AHB error response dropped after its first cycle");
      end
      previous_error_wait <= hresp && !hreadyout;
    end
  end

  // STATUS MONITOR
  // Every STATUS read answered OKAY, by any task of any run, must never
  // show done together with busy.
  int status_reads = 0;
  logic status_phase = 1'b0;      // the data phase in progress reads STATUS

  always @(negedge hclk) begin
    if (!hresetn) begin
      status_phase <= 1'b0;
    end else if (hreadyout) begin
      if (status_phase && !hresp) begin
        status_reads++;
        if (hrdata[STATUS_BUSY] && hrdata[STATUS_DONE])
          bench_error($sformatf("STATUS read %h shows done while busy", hrdata));
      end
      status_phase <= hsel && htrans[1] && !hwrite && haddr == REG_STATUS;
    end
  end

endmodule
