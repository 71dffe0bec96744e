// Register block: host registers, command acceptance, status, interrupt and memory forwarding.
module otdr_regs
  import otdr_pkg::LANES;
  import otdr_pkg::PASSES;
(
  input  logic        clk,
  input  logic        rst_n,

  // host requests from the bridge
  input  logic        reg_req,
  input  logic [13:0] reg_address,
  input  logic        reg_write,
  // No register has a writable bit above 15.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // averaging, correlation and clear
  output logic        avg_start,
  /* verilator lint_off SYMRSVDWORD */
  output logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic [10:0] avg_pairs,
  input  logic        avg_busy,
  input  logic        avg_done,
  output logic        corr_start,
  output logic        corr_abort,
  input  logic        corr_busy,
  input  logic        corr_done,
  output logic  [3:0] trace_shift,
  output logic        clear_start,
  input  logic        clear_busy,
  input  logic        clear_done,

  // canceller
  output logic        lms_adapt,
  output logic  [3:0] lms_mu,
  output logic        coef_wr,
  output logic  [3:0] coef_index,
  output logic [15:0] coef_wdata,
  output logic  [3:0] coef_rd_index,
  input  logic [15:0] coef_rdata,
  input  logic        sample_overrun,

  // code store
  output logic        cs_req,
  output logic        cs_write,
  output logic  [7:0] cs_address,
  output logic [15:0] cs_wdata,
  input  logic        cs_done,
  input  logic [15:0] cs_rdata,

  // trace store
  output logic        tr_req,
  output logic [10:0] tr_address,
  input  logic        tr_done,
  input  logic [31:0] tr_rdata,

  // bank power
  output logic        pwr_request,
  input  logic        banks_ready,
  input  logic        pwr_good,
  input  logic        power_lost,

  // memory BIST
  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic  [8:0] mbist_result,

  output logic        irq
);

  // WORD ADDRESSES
  localparam logic [3:0] ID = 4'h0;
  localparam logic [3:0] CTRL = 4'h1;
  localparam logic [3:0] CMD = 4'h2;
  localparam logic [3:0] STATUS = 4'h3;
  localparam logic [3:0] ERR = 4'h4;
  localparam logic [3:0] IRQ_EN = 4'h5;
  localparam logic [3:0] IRQ_STATUS = 4'h6;
  localparam logic [3:0] AVG_PAIRS = 4'h7;
  localparam logic [3:0] TRACE_SHIFT = 4'h8;
  localparam logic [3:0] LMS_MU = 4'h9;
  localparam logic [3:0] MBIST_RESULT = 4'hA;

  // DECODE
  logic local_hit;
  logic coef_hit;
  logic code_hit;
  logic trace_hit;
  logic local_read;
  logic local_write;
  logic local_refused;

  assign local_hit = (reg_address[13:4] == 10'h000);
  assign coef_hit = (reg_address[13:4] == 10'h001);
  assign code_hit = (reg_address[13:8] == 6'h01);
  assign trace_hit = (reg_address[13:11] == 3'b001);

  assign local_read = reg_req && local_hit && !reg_write;
  assign local_write = reg_req && local_hit && reg_write;

  always_comb begin
    case (reg_address[3:0])
      ID,
      STATUS,
      MBIST_RESULT: local_refused = reg_write;
      CTRL,
      CMD,
      ERR,
      IRQ_EN,
      IRQ_STATUS,
      AVG_PAIRS,
      TRACE_SHIFT,
      LMS_MU: local_refused = 1'b0;
      default: local_refused = 1'b1;
    endcase
  end

  // COMMANDS
  // A command is taken only when exactly one bit is set.
  logic [4:0] command;
  logic       command_write;
  logic       command_single;
  logic       any_busy;
  logic       avg_allowed;
  logic       corr_allowed;
  logic       clear_allowed;
  logic       mbist_allowed;
  logic       command_refused;
  logic       accept_avg;
  logic       accept_corr;
  logic       accept_clear;
  logic       accept_mbist;
  logic       accept_abort;
  logic       avg_valid_q;
  logic       trace_invalid_q;

  assign command = reg_wdata[4:0];
  assign command_write = local_write && (reg_address[3:0] == CMD) && (command != '0);
  assign command_single = ((command & (command - 5'd1)) == '0);

  assign any_busy = avg_busy || corr_busy || clear_busy || mbist_busy;
  assign avg_allowed = !any_busy;
  assign corr_allowed = !any_busy && banks_ready && avg_valid_q && !trace_invalid_q;
  assign clear_allowed = !corr_busy && !clear_busy && !mbist_busy;
  assign mbist_allowed = !any_busy;

  assign command_refused = command_write && (!command_single ||
                                             (command[0] && !avg_allowed) ||
                                             (command[1] && !corr_allowed) ||
                                             (command[2] && !clear_allowed) ||
                                             (command[3] && !mbist_allowed));
  assign accept_avg = command_write && command_single && command[0] && avg_allowed;
  assign accept_corr = command_write && command_single && command[1] && corr_allowed;
  assign accept_clear = command_write && command_single && command[2] && clear_allowed;
  assign accept_mbist = command_write && command_single && command[3] && mbist_allowed;
  assign accept_abort = command_write && command_single && command[4];

  // A correlation is aborted on power loss even in the cycle its start leaves, before its busy rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_start <= 1'b0;
      corr_start <= 1'b0;
      clear_start <= 1'b0;
      mbist_start <= 1'b0;
      abort <= 1'b0;
      corr_abort <= 1'b0;
    end else begin
      avg_start <= accept_avg;
      corr_start <= accept_corr;
      clear_start <= accept_clear;
      mbist_start <= accept_mbist;
      abort <= accept_abort;
      corr_abort <= (accept_abort && corr_busy) || (power_lost && (corr_busy || corr_start));
    end
  end

  // MEASUREMENT STATE
  // MBIST_DONE clears on the registered start, in the edge that sets MBIST_BUSY and clears
  // MBIST_RESULT, so STATUS never shows a mix of two runs.
  logic mbist_finished_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_valid_q <= 1'b0;
      trace_invalid_q <= 1'b1;
      mbist_finished_q <= 1'b0;
    end else begin
      if (accept_avg || accept_mbist) begin
        avg_valid_q <= 1'b0;
      end else if (avg_done) begin
        avg_valid_q <= 1'b1;
      end
      if (corr_abort || accept_mbist) begin
        trace_invalid_q <= 1'b1;
      end else if (clear_done) begin
        trace_invalid_q <= 1'b0;
      end
      if (mbist_start) begin
        mbist_finished_q <= 1'b0;
      end else if (mbist_done) begin
        mbist_finished_q <= 1'b1;
      end
    end
  end

  // CONFIGURATION REGISTERS
  logic [4:0] irq_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pwr_request <= 1'b0;
      lms_adapt <= 1'b0;
      irq_enable_q <= '0;
      avg_pairs <= '0;
      trace_shift <= '0;
      lms_mu <= '0;
    end else begin
      if (power_lost) begin
        pwr_request <= 1'b0;
      end else if (local_write && (reg_address[3:0] == CTRL)) begin
        pwr_request <= reg_wdata[0];
      end
      if (local_write && (reg_address[3:0] == CTRL)) begin
        lms_adapt <= reg_wdata[1];
      end
      if (local_write && (reg_address[3:0] == IRQ_EN)) begin
        irq_enable_q <= reg_wdata[4:0];
      end
      if (local_write && (reg_address[3:0] == AVG_PAIRS)) begin
        avg_pairs <= reg_wdata[10:0];
      end
      if (local_write && (reg_address[3:0] == TRACE_SHIFT)) begin
        trace_shift <= reg_wdata[3:0];
      end
      if (local_write && (reg_address[3:0] == LMS_MU)) begin
        lms_mu <= reg_wdata[3:0];
      end
    end
  end

  // ERRORS AND INTERRUPTS
  // A bit set in the same cycle as its write-one-to-clear stays set. IRQ_STATUS.ERROR is the
  // OR of ERR, so it is cleared through ERR and ignores writes of its own.
  logic [2:0] error_q;
  logic [2:0] error_set;
  logic [2:0] error_clear;
  logic [3:0] done_q;
  logic [3:0] done_set;
  logic [3:0] done_clear;
  logic [4:0] irq_status;

  assign error_set = {sample_overrun, power_lost, command_refused};
  assign error_clear = (local_write && (reg_address[3:0] == ERR)) ? reg_wdata[2:0] : 3'b000;
  assign done_set = {mbist_done, clear_done, corr_done, avg_done};
  assign done_clear = (local_write && (reg_address[3:0] == IRQ_STATUS)) ? reg_wdata[3:0] : 4'b0000;
  assign irq_status = {|error_q, done_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
      done_q <= '0;
      irq <= 1'b0;
    end else begin
      error_q <= (error_q & ~error_clear) | error_set;
      done_q <= (done_q & ~done_clear) | done_set;
      irq <= |(irq_status & irq_enable_q);
    end
  end

  // LOCAL READ DATA
  logic [31:0] local_rdata;
  logic [31:0] status;

  assign status = {22'd0, |mbist_result, mbist_finished_q, mbist_busy, pwr_good, banks_ready,
                   trace_invalid_q, clear_busy, corr_busy, avg_valid_q, avg_busy};

  always_comb begin
    case (reg_address[3:0])
      ID: local_rdata = {16'd0, 8'(PASSES), 8'(LANES)};
      CTRL: local_rdata = {30'd0, lms_adapt, pwr_request};
      STATUS: local_rdata = status;
      ERR: local_rdata = {29'd0, error_q};
      IRQ_EN: local_rdata = {27'd0, irq_enable_q};
      IRQ_STATUS: local_rdata = {27'd0, irq_status};
      AVG_PAIRS: local_rdata = {21'd0, avg_pairs};
      TRACE_SHIFT: local_rdata = {28'd0, trace_shift};
      LMS_MU: local_rdata = {28'd0, lms_mu};
      MBIST_RESULT: local_rdata = {23'd0, mbist_result};
      default: local_rdata = '0;
    endcase
  end

  // FORWARDED ACCESSES
  // Coefficients are read two cycles after the index is set, the code and trace stores answer
  // with their own done pulses.
  typedef enum logic [2:0] {
    READY,
    COEF_INDEX,
    COEF_READ,
    CODE_WAIT,
    TRACE_WAIT
  } access_t;

  access_t access_q;
  logic    coef_refused;
  logic    code_refused;
  logic    trace_refused;
  logic    forward_coef;
  logic    forward_code;
  logic    forward_trace;
  logic    refused;

  assign coef_refused = reg_write && avg_busy;
  assign code_refused = avg_busy || corr_busy || mbist_busy;
  assign trace_refused = reg_write || clear_busy || mbist_busy;

  assign forward_coef = reg_req && coef_hit && !reg_write;
  assign forward_code = reg_req && code_hit && !code_refused;
  assign forward_trace = reg_req && trace_hit && !trace_refused;

  assign refused = (local_hit && local_refused) ||
                   (coef_hit && coef_refused) ||
                   (code_hit && code_refused) ||
                   (trace_hit && trace_refused) ||
                   !(local_hit || coef_hit || code_hit || trace_hit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= READY;
      coef_wr <= 1'b0;
      cs_req <= 1'b0;
      tr_req <= 1'b0;
    end else begin
      coef_wr <= reg_req && coef_hit && reg_write && !coef_refused;
      cs_req <= forward_code;
      tr_req <= forward_trace;
      case (access_q)
        READY: begin
          if (forward_coef) begin
            access_q <= COEF_INDEX;
          end else if (forward_code) begin
            access_q <= CODE_WAIT;
          end else if (forward_trace) begin
            access_q <= TRACE_WAIT;
          end
        end
        COEF_INDEX: access_q <= COEF_READ;
        COEF_READ: access_q <= READY;
        CODE_WAIT: begin
          if (cs_done) begin
            access_q <= READY;
          end
        end
        TRACE_WAIT: begin
          if (tr_done) begin
            access_q <= READY;
          end
        end
        default: access_q <= READY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      coef_index <= reg_address[3:0];
      coef_wdata <= reg_wdata[15:0];
      coef_rd_index <= reg_address[3:0];
      cs_write <= reg_write;
      cs_address <= reg_address[7:0];
      cs_wdata <= reg_wdata[15:0];
      tr_address <= reg_address[10:0];
    end
  end

  // ANSWER
  logic direct_answer;

  assign direct_answer = reg_req && !forward_coef && !forward_code && !forward_trace;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= direct_answer ||
                  (access_q == COEF_READ) ||
                  ((access_q == CODE_WAIT) && cs_done) ||
                  ((access_q == TRACE_WAIT) && tr_done);
    end
  end

  always_ff @(posedge clk) begin
    if (direct_answer) begin
      reg_rdata <= local_read ? local_rdata : '0;
      reg_error <= refused;
    end else if (access_q == COEF_READ) begin
      reg_rdata <= {16'd0, coef_rdata};
      reg_error <= 1'b0;
    end else if ((access_q == CODE_WAIT) && cs_done) begin
      reg_rdata <= {16'd0, cs_rdata};
      reg_error <= 1'b0;
    end else if ((access_q == TRACE_WAIT) && tr_done) begin
      reg_rdata <= tr_rdata;
      reg_error <= 1'b0;
    end
  end

endmodule
