`timescale 1ns/1ps

module tps_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef struct {
    logic [15:0] addr;
    logic        select;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        error;
    logic        done;
    int          wait_cycles;
  } transfer_t;

  int  timeout_cycles = 4000;
  real output_delay = 1.0;
  int  protocol_errors = 0;
  int  hangs = 0;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // ADDRESS PHASE DRIVE
  // Outputs change one clock-to-output delay after the edge. A nonblocking
  // drive at the edge itself is not enough, because Verilator runs a
  // nonblocking assignment after a timing control in a task as a blocking one,
  // so the slave would sample the next transfer's signals at this edge.
  task automatic drive_address(input transfer_t t);
    hsel = t.select;
    haddr = t.addr;
    htrans = t.trans;
    hwrite = t.write;
    hsize = t.size;
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  // PIPELINED SEQUENCE
  // Every entry gets a data phase, IDLE and BUSY ones included, so their
  // zero-wait OKAY is checked like any other response. The master is not
  // reset, because the slave keeps a transfer across its own reset.
  task automatic run(ref transfer_t list[$]);
    int address_index;
    int data_index = -1;
    int waited = 0;
    bit error_first = 0;
    bit aborted = 0;

    foreach (list[i]) begin
      list[i].done = 0;
      list[i].error = 0;
      list[i].rdata = 'x;
      list[i].wait_cycles = 0;
    end
    if (list.size() == 0) return;

    @(posedge hclk);
    #(output_delay);
    drive_address(list[0]);
    address_index = 0;

    forever begin
      @(posedge hclk);

      // response checks
      if (data_index >= 0) begin
        if (hresp && !hready) begin
          if (error_first) begin
            protocol_errors++;
            $error("AHB: ERROR response held past its first cycle at 0x%04h", list[data_index].addr);
          end
          error_first = 1;
        end else if (hresp && hready && !error_first) begin
          protocol_errors++;
          $error("AHB: one-cycle ERROR response at 0x%04h", list[data_index].addr);
        end else if (!hresp && error_first) begin
          protocol_errors++;
          $error("AHB: ERROR response at 0x%04h not followed by ERROR with hready", list[data_index].addr);
        end
      end
      if (!hready) begin
        waited++;
        if (waited > timeout_cycles) begin
          hangs++;
          if (data_index >= 0)
            $error("AHB: no response after %0d cycles at 0x%04h", waited, list[data_index].addr);
          else
            $error("AHB: hready low for %0d cycles before an address phase", waited);
          aborted = 1;
          break;
        end
        continue;
      end

      // data phase complete
      if (data_index >= 0) begin
        list[data_index].rdata = hrdata;
        list[data_index].error = hresp;
        list[data_index].done = 1;
        list[data_index].wait_cycles = waited;
      end
      waited = 0;
      error_first = 0;

      // address phase taken at this edge
      data_index = address_index;
      if (data_index < 0) break;
      #(output_delay);
      hwdata = list[data_index].wdata;
      if (address_index + 1 < list.size()) begin
        address_index++;
        drive_address(list[address_index]);
      end else begin
        address_index = -1;
        drive_idle();
      end
    end

    if (aborted) begin
      #(output_delay);
      drive_idle();
    end
  endtask

  // QUEUED TRANSFERS
  transfer_t pending [$];

  task automatic clear();
    pending.delete();
  endtask

  task automatic push(input logic select, input logic [1:0] trans, input logic write,
                      input logic [2:0] size, input logic [15:0] addr, input logic [31:0] wdata);
    transfer_t t;
    t.select = select;
    t.trans = trans;
    t.write = write;
    t.size = size;
    t.addr = addr;
    t.wdata = wdata;
    pending.push_back(t);
  endtask

  // One process runs every sequence, so the sequence code exists once in
  // the compiled bench rather than at each call site.
  bit requested = 0;

  initial begin
    forever begin
      wait (requested);
      run(pending);
      requested = 0;
    end
  end

  task automatic execute();
    requested = 1;
    wait (!requested);
  endtask

  function automatic logic [31:0] result_data(input int index);
    return pending[index].rdata;
  endfunction

  function automatic logic result_error(input int index);
    return pending[index].error;
  endfunction

  function automatic logic result_done(input int index);
    return pending[index].done;
  endfunction

  function automatic int result_waits(input int index);
    return pending[index].wait_cycles;
  endfunction

  // SINGLE TRANSFERS
  task automatic transfer(input logic [15:0] addr, input logic write, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic error,
                          output logic done);
    clear();
    push(1'b1, NONSEQ, write, size, addr, wdata);
    execute();
    rdata = pending[0].rdata;
    error = pending[0].error;
    done = pending[0].done;
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata, output logic error);
    logic done;
    transfer(addr, 1'b0, 3'd2, 32'h0, rdata, error, done);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata, output logic error);
    logic [31:0] unused;
    logic done;
    transfer(addr, 1'b1, 3'd2, wdata, unused, error, done);
  endtask

endmodule
