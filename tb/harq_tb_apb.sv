module harq_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  timeunit 1ns;
  timeprecision 1ps;

  // access outcome
  localparam int DONE = 0;
  localparam int ABANDONED = 1;
  localparam int TIMED_OUT = 2;

  int failures;
  int timeout_cycles;
  bit reset_seen;                           // presetn low at the previous pclk edge
  bit in_access;                            // psel high, waiting for pready

  // request and response, handed over by level so that no edge race can lose them
  bit request;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  int finished;                             // accesses ended so far
  int outcome;
  logic [31:0] response_data;
  bit response_error;
  int waited;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    failures = 0;
    timeout_cycles = 400;
    reset_seen = 1'b0;
    in_access = 1'b0;
    request = 1'b0;
    finished = 0;
    outcome = DONE;
    waited = 0;
  end

  // REQUESTER
  // A presetn that falls in an access abandons it, as the requester shares the reset.
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      psel <= 1'b0;
      penable <= 1'b0;
      if (in_access || request) begin
        outcome = ABANDONED;
        in_access = 1'b0;
        request = 1'b0;
        finished++;
      end
    end else if (in_access && penable) begin
      if (pready === 1'b1) begin
        if ($isunknown(pslverr) || (!pwrite && $isunknown(prdata))) begin
          $display("BENCH FAIL apb: unknown response %h/%b from 0x%03h at %0t", prdata, pslverr, paddr, $time);
          failures++;
        end
        response_data = pwrite ? 32'h0 : prdata;
        response_error = pslverr;
        outcome = DONE;
        psel <= 1'b0;
        penable <= 1'b0;
        in_access = 1'b0;
        finished++;
      end else begin
        if ($isunknown(pready)) begin
          $display("BENCH FAIL apb: pready unknown in an access to 0x%03h at %0t", paddr, $time);
          failures++;
        end
        waited++;
        if (waited > timeout_cycles) begin
          outcome = TIMED_OUT;
          psel <= 1'b0;
          penable <= 1'b0;
          in_access = 1'b0;
          finished++;
        end
      end
    end else if (in_access) begin
      penable <= 1'b1;
    end else if (request) begin
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= request_write;
      paddr <= request_address;
      pwdata <= request_write ? request_data : 32'h0;
      request = 1'b0;
      in_access = 1'b1;
      waited = 0;
    end
  end

  // COMPLETER OUTPUTS DURING RESET
  // The completer registers clear at the first pclk edge with presetn low, so its outputs are
  // judged from the edge after that one.
  always @(posedge pclk) begin
    if (reset_seen && (pready !== 1'b0 || pslverr !== 1'b0)) begin
      $display("BENCH FAIL apb: pready %b pslverr %b during presetn at %0t", pready, pslverr, $time);
      failures++;
    end
    reset_seen <= !presetn;
  end

  // ONE ACCESS
  // The setup phase starts at the next pclk edge.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output int status);
    int previous;
    read_data = '0;
    error = 1'b0;
    if (!presetn) begin
      status = ABANDONED;
      return;
    end
    previous = finished;
    request_write = write;
    request_address = address;
    request_data = data;
    request = 1'b1;
    wait (finished != previous);
    status = outcome;
    if (outcome == DONE) begin
      read_data = response_data;
      error = response_error;
    end
  endtask

endmodule
