`timescale 1ns/1ps

package otdr_tb_pkg;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_CMD = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_ERR = 16'h0010;
  localparam logic [15:0] REG_IRQ_EN = 16'h0014;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0018;
  localparam logic [15:0] REG_AVG_PAIRS = 16'h001C;
  localparam logic [15:0] REG_TRACE_SHIFT = 16'h0020;
  localparam logic [15:0] REG_LMS_MU = 16'h0024;
  localparam logic [15:0] REG_MBIST_RESULT = 16'h0028;
  localparam logic [15:0] REG_COEF = 16'h0040;
  localparam logic [15:0] REG_CODE = 16'h0400;
  localparam logic [15:0] REG_TRACE = 16'h2000;

  localparam logic [31:0] CTRL_PWR_REQ = 32'h1;
  localparam logic [31:0] CTRL_LMS_ADAPT = 32'h2;

  localparam logic [31:0] CMD_AVG_START = 32'h01;
  localparam logic [31:0] CMD_CORR_START = 32'h02;
  localparam logic [31:0] CMD_TRACE_CLEAR = 32'h04;
  localparam logic [31:0] CMD_MBIST_START = 32'h08;
  localparam logic [31:0] CMD_ABORT = 32'h10;

  localparam logic [31:0] ST_AVG_BUSY = 32'h001;
  localparam logic [31:0] ST_AVG_VALID = 32'h002;
  localparam logic [31:0] ST_CORR_BUSY = 32'h004;
  localparam logic [31:0] ST_CLEAR_BUSY = 32'h008;
  localparam logic [31:0] ST_TRACE_INVALID = 32'h010;
  localparam logic [31:0] ST_BANKS_READY = 32'h020;
  localparam logic [31:0] ST_PWR_GOOD = 32'h040;
  localparam logic [31:0] ST_MBIST_BUSY = 32'h080;
  localparam logic [31:0] ST_MBIST_DONE = 32'h100;
  localparam logic [31:0] ST_MBIST_FAIL = 32'h200;

  localparam logic [31:0] ERR_CMD_REFUSED = 32'h1;
  localparam logic [31:0] ERR_POWER_LOST = 32'h2;
  localparam logic [31:0] ERR_SAMPLE_OVERRUN = 32'h4;

  localparam logic [31:0] IRQ_AVG_DONE = 32'h01;
  localparam logic [31:0] IRQ_CORR_DONE = 32'h02;
  localparam logic [31:0] IRQ_CLEAR_DONE = 32'h04;
  localparam logic [31:0] IRQ_MBIST_DONE = 32'h08;
  localparam logic [31:0] IRQ_ERROR = 32'h10;

  localparam int BINS = 2048;
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int DROPPED = 2;

  // AHB-LITE MASTER
  // The master drives and looks at the bus on the falling edge of hclk, half a cycle away from the slave's edge.
  // Its tasks live in a class so that Verilator calls them rather than copying each into every caller.
  class otdr_host;

    virtual otdr_host_bus bus;
    int                   problems = 0;
    string                first_problem = "";
    string                test_name = "";
    real                  address_phase_ns = 0.0;
    real                  completion_ns = 0.0;
    real                  command_done_ns = 0.0;
    int                   transfers = 0;
    int                   next_ticket = 0;
    int                   serving = 0;

    function new(virtual otdr_host_bus bus);
      this.bus = bus;
    endfunction

    function void problem(input string text);
      problems++;
      if (problems == 1) first_problem = text;
      $display("ERROR at %0.1f ns: %s", $realtime, text);
      if (problems >= 40) begin
        $display("BENCH FAIL %s: %0d errors, first: %s", test_name, problems, first_problem);
        $finish;
      end
    endfunction

    function void give_up(input string text);
      $display("ERROR at %0.1f ns: %s", $realtime, text);
      $display("BENCH FAIL %s: %s", test_name, text);
      $finish;
    endfunction

    function void idle();
      bus.hsel = 1'b0;
      bus.htrans = 2'b00;
      bus.hwrite = 1'b0;
      bus.haddr = '0;
      bus.hsize = 3'd2;
    endfunction

    // Outcome OKAY, ERROR, or DROPPED when hresetn cut the transfer short.
    // With now set, the address phase goes on the bus at once rather than at the next falling edge.
    // Two processes of the bench may share the bus, one transfer at a time and in the order they asked.
    task transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                  input logic [2:0] size, output logic [31:0] rdata, output int outcome,
                  input bit now = 1'b0);
      int ticket;
      ticket = next_ticket++;
      while (ticket != serving) @(negedge bus.hclk);
      one_transfer(write, address, wdata, size, rdata, outcome, now);
      serving++;
    endtask

    task one_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                      input logic [2:0] size, output logic [31:0] rdata, output int outcome,
                      input bit now);
      int  waits;
      bit  error_first;
      bit  ready;
      rdata = '0;
      outcome = DROPPED;
      if (!now) @(negedge bus.hclk);
      if (bus.hresetn !== 1'b1) return;
      bus.hsel = 1'b1;
      bus.haddr = address;
      bus.htrans = 2'b10;
      bus.hwrite = write;
      bus.hsize = size;
      address_phase_ns = $realtime;
      bus.address_phases++;
      waits = 0;
      forever begin
        // hreadyout changes only on the rising edge, so its level now is the one that edge samples
        ready = bus.hreadyout === 1'b1;
        @(posedge bus.hclk);
        if (bus.hresetn !== 1'b1) begin
          idle();
          return;
        end
        if (ready) break;
        @(negedge bus.hclk);
        if (++waits > 4000) give_up($sformatf("address phase at 0x%04h never accepted", address));
      end
      @(negedge bus.hclk);
      idle();
      if (bus.hresetn !== 1'b1) return;
      bus.hwdata = write ? wdata : 32'($urandom);
      waits = 0;
      error_first = 1'b0;
      forever begin
        if (bus.hresetn !== 1'b1) return;
        if (bus.hreadyout === 1'b1) begin
          if (bus.hresp === 1'b1 && !error_first) begin
            problem($sformatf("ERROR at 0x%04h without its first cycle (hreadyout low)", address));
          end
          if (bus.hresp !== 1'b1 && error_first) begin
            problem($sformatf("ERROR at 0x%04h began but ended with OKAY", address));
          end
          outcome = bus.hresp === 1'b1 ? ERROR : OKAY;
          rdata = bus.hrdata;
          break;
        end
        if (bus.hresp === 1'b1) begin
          if (error_first) problem($sformatf("ERROR at 0x%04h held its first cycle twice", address));
          error_first = 1'b1;
        end else if (error_first) begin
          problem($sformatf("ERROR at 0x%04h: hresp fell before hreadyout rose", address));
        end
        @(negedge bus.hclk);
        if (++waits > 4000) give_up($sformatf("transfer at 0x%04h hangs in its data phase", address));
      end
      @(posedge bus.hclk);
      if (bus.hresetn !== 1'b1) begin
        outcome = DROPPED;
        return;
      end
      completion_ns = $realtime;
      transfers++;
      if (outcome == OKAY && !write && $isunknown(rdata)) begin
        problem($sformatf("read of 0x%04h returned unknown bits %h", address, rdata));
      end
    endtask

    // Two transfers pipelined as AHB-Lite allows: the second address phase is on the bus through the whole data
    // phase of the first and is taken on the edge that completes it. Both resets must stay high.
    task pipelined(input bit first_write, input logic [15:0] first_address, input logic [31:0] first_wdata,
                   input bit second_write, input logic [15:0] second_address, input logic [31:0] second_wdata,
                   output logic [31:0] first_rdata, output int first_outcome,
                   output logic [31:0] second_rdata, output int second_outcome);
      int ticket;
      int waits;
      bit ready;
      ticket = next_ticket++;
      while (ticket != serving) @(negedge bus.hclk);

      // first address phase
      @(negedge bus.hclk);
      bus.hsel = 1'b1;
      bus.haddr = first_address;
      bus.htrans = 2'b10;
      bus.hwrite = first_write;
      bus.hsize = 3'd2;
      address_phase_ns = $realtime;
      bus.address_phases++;
      waits = 0;
      forever begin
        ready = bus.hreadyout === 1'b1;
        @(posedge bus.hclk);
        if (ready) break;
        @(negedge bus.hclk);
        if (++waits > 4000) give_up($sformatf("pipelined address phase at 0x%04h never accepted", first_address));
      end

      // first data phase, second address phase
      @(negedge bus.hclk);
      bus.haddr = second_address;
      bus.hwrite = second_write;
      bus.hwdata = first_write ? first_wdata : 32'($urandom);
      bus.address_phases++;
      waits = 0;
      while (bus.hreadyout !== 1'b1) begin
        @(negedge bus.hclk);
        if (++waits > 4000) give_up($sformatf("pipelined transfer at 0x%04h hangs in its data phase", first_address));
      end
      first_outcome = bus.hresp === 1'b1 ? ERROR : OKAY;
      first_rdata = bus.hrdata;
      @(posedge bus.hclk);

      // second data phase
      @(negedge bus.hclk);
      idle();
      bus.hwdata = second_write ? second_wdata : 32'($urandom);
      waits = 0;
      while (bus.hreadyout !== 1'b1) begin
        @(negedge bus.hclk);
        if (++waits > 4000) give_up($sformatf("pipelined transfer at 0x%04h hangs in its data phase", second_address));
      end
      second_outcome = bus.hresp === 1'b1 ? ERROR : OKAY;
      second_rdata = bus.hrdata;
      @(posedge bus.hclk);
      completion_ns = $realtime;
      transfers += 2;
      if (bus.hresetn !== 1'b1) give_up("hresetn fell during a pipelined pair");
      serving++;
    endtask

    task write(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] unused;
      int          outcome;
      transfer(1'b1, address, data, 3'd2, unused, outcome);
      if (outcome != OKAY) problem($sformatf("write of %h to 0x%04h answered %s", data, address, outcome == ERROR ? "ERROR" : "nothing"));
    endtask

    task read(input logic [15:0] address, output logic [31:0] data);
      int outcome;
      transfer(1'b0, address, '0, 3'd2, data, outcome);
      if (outcome != OKAY) problem($sformatf("read of 0x%04h answered %s", address, outcome == ERROR ? "ERROR" : "nothing"));
    endtask

    task check(input logic [15:0] address, input logic [31:0] expected, input string what,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      read(address, data);
      if ((data & mask) !== (expected & mask)) begin
        problem($sformatf("%s: 0x%04h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
      end
    endtask

    task expect_error(input bit write, input logic [15:0] address, input string what,
                                input logic [2:0] size = 3'd2, input logic [31:0] wdata = 32'hA5A5_5A5A);
      logic [31:0] data;
      int          outcome;
      transfer(write, address, wdata, size, data, outcome);
      if (outcome != ERROR) problem($sformatf("%s: %s of 0x%04h (size %0d) answered OKAY, expected ERROR",
                                                 what, write ? "write" : "read", address, size));
    endtask

    task command(input logic [31:0] code);
      write(REG_CMD, code);
    endtask

    task read_status(output logic [31:0] status);
      read(REG_STATUS, status);
    endtask

    task wait_status(input logic [31:0] mask, input logic [31:0] value, input real limit_ns, input string what);
      logic [31:0] status;
      real         start;
      start = $realtime;
      forever begin
        read_status(status);
        if ((status & mask) == value) break;
        if ($realtime - start > limit_ns) begin
          give_up($sformatf("%s: STATUS %h after %0.0f ns, waited for %h under mask %h", what, status, limit_ns, value, mask));
        end
      end
    endtask

    // A refused command still completes with OKAY and only sets ERR.CMD_REFUSED.
    task expect_refused(input logic [31:0] code, input string what);
      logic [31:0] status_before;
      logic [31:0] status_after;
      logic [31:0] busy;
      write(REG_ERR, ERR_CMD_REFUSED);
      read_status(status_before);
      command(code);
      check(REG_ERR, ERR_CMD_REFUSED, $sformatf("%s refused", what), ERR_CMD_REFUSED);
      read_status(status_after);
      busy = ST_AVG_BUSY | ST_CORR_BUSY | ST_CLEAR_BUSY | ST_MBIST_BUSY;
      if ((status_after & ~status_before & busy) != 0 || (status_before & ~status_after & ST_AVG_VALID) != 0 || (status_after & ~status_before & ST_TRACE_INVALID) != 0) begin
        problem($sformatf("%s refused but STATUS moved from %h to %h", what, status_before, status_after));
      end
      write(REG_ERR, ERR_CMD_REFUSED);
    endtask

    task expect_accepted(input logic [31:0] code, input string what);
      write(REG_ERR, ERR_CMD_REFUSED);
      command(code);
      command_done_ns = completion_ns;
      check(REG_ERR, 32'h0, $sformatf("%s accepted", what), ERR_CMD_REFUSED);
    endtask

  endclass

endpackage
