`timescale 1ns/1ps

module lovat_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // the bus ready is the engine's, except in the data phase of a transfer to another slave
  logic other_phase = 0;
  logic other_ready = 1;
  int   protocol_errors = 0;
  logic previous_error_first = 0;

  assign hready = other_phase ? other_ready : hreadyout;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hmastlock = 0;
    hwdata = '0;
  end

  bit trace;

  initial trace = $test$plusargs("trace_ahb");

  // an ERROR response takes two cycles, the first with hreadyout low
  always @(posedge hclk) begin
    if (trace) begin
      $display("ahb %0t: resetn %b hsel %b htrans %b haddr %03h hwrite %b hready %b | hreadyout %b hresp %b hrdata %08h",
               $time, hresetn, hsel, htrans, haddr, hwrite, hready, hreadyout, hresp, hrdata);
    end
    if (hresetn) begin
      if (hresp && hreadyout && !previous_error_first && !other_phase) begin
        protocol_errors++;
        $display("BENCH FAIL: %0t: ERROR response without its first cycle", $time);
      end
      if (!hresp && previous_error_first) begin
        protocol_errors++;
        $display("BENCH FAIL: %0t: ERROR response cut after its first cycle", $time);
      end
      previous_error_first <= hresp && !hreadyout;
    end else begin
      previous_error_first <= 0;
    end
  end

  task automatic address_phase(input bit write, input logic [11:0] address, input logic [2:0] size);
    hsel <= 1;
    htrans <= NONSEQ;
    haddr <= address;
    hwrite <= write;
    hsize <= size;
  endtask

  task automatic idle_phase();
    hsel <= 0;
    htrans <= IDLE;
    hwrite <= 0;
  endtask

  // one transfer, address phase then data phase
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          input logic [2:0] size, output logic [31:0] read_data, output bit error,
                          output int waits);
    @(posedge hclk);
    address_phase(write, address, size);
    do @(posedge hclk); while (!hready);
    idle_phase();
    hwdata <= write ? write_data : 32'h0;
    waits = 0;
    @(posedge hclk);
    while (!hready) begin
      waits++;
      @(posedge hclk);
    end
    read_data = hrdata;
    error = hresp;
  endtask

  // two transfers back to back, the second's address phase in the first's data phase
  task automatic transfer_pair(input bit first_write, input logic [11:0] first_address,
                               input logic [31:0] first_data, input bit second_write,
                               input logic [11:0] second_address, input logic [31:0] second_data,
                               output logic [31:0] first_read, output bit first_error,
                               output logic [31:0] second_read, output bit second_error);
    @(posedge hclk);
    address_phase(first_write, first_address, 3'b010);
    do @(posedge hclk); while (!hready);
    address_phase(second_write, second_address, 3'b010);
    hwdata <= first_write ? first_data : 32'h0;
    do @(posedge hclk); while (!hready);
    first_read = hrdata;
    first_error = hresp;
    idle_phase();
    hwdata <= second_write ? second_data : 32'h0;
    do @(posedge hclk); while (!hready);
    second_read = hrdata;
    second_error = hresp;
  endtask

  // a transfer to another slave that inserts wait states, with ours presented behind it
  task automatic transfer_behind_other(input int other_waits, input bit write, input logic [11:0] address,
                                       input logic [31:0] write_data, output logic [31:0] read_data,
                                       output bit error);
    @(posedge hclk);
    hsel <= 0;
    htrans <= NONSEQ;
    haddr <= 12'hFF0;
    hwrite <= 1;
    @(posedge hclk);
    other_phase <= 1;
    other_ready <= (other_waits == 0);
    address_phase(write, address, 3'b010);
    hwdata <= 32'hDEAD_BEEF;
    for (int index = 0; index < other_waits; index++) begin
      @(posedge hclk);
      if (index == other_waits - 1) other_ready <= 1;
    end
    @(posedge hclk);
    other_phase <= 0;
    idle_phase();
    hwdata <= write ? write_data : 32'h0;
    do @(posedge hclk); while (!hready);
    read_data = hrdata;
    error = hresp;
  endtask

endmodule
