// Register block, correlation sequencer and code store, wired as in the top.
module code_access_scope (
  input  logic        clk,
  input  logic        rst_n,

  // bridge
  input  logic        reg_req,
  input  logic [13:0] reg_address,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        irq,

  // averaging and clear
  output logic        avg_start,
  output logic        abort,
  output logic [10:0] avg_pairs,
  input  logic        avg_busy,
  input  logic        avg_done,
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
  input  logic        bist_enable,
  input  logic        bist_code_mem_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic  [7:0] bist_address,
  input  logic        bist_data,
  input  logic        bist_expected,
  input  logic        bist_clear,
  output logic        code_bist_fail,

  // probe
  input  logic        fetch_req,
  input  logic  [7:0] fetch_address,
  output logic        fetch_valid,
  output logic [15:0] fetch_data,

  // correlation
  output logic        corr_start,
  output logic        corr_abort,
  output logic        corr_busy,
  output logic        corr_done,
  output logic        stream_read,
  output logic [10:0] stream_phase,
  output logic        code_a,
  output logic        code_b,
  output logic        pass_first,
  output logic        pass_last,
  output logic        drain_start,
  output logic [10:0] drain_base,
  input  logic        drain_done
);

  logic        cs_req;
  logic        cs_write;
  logic  [7:0] cs_address;
  logic [15:0] cs_wdata;
  logic        cs_done;
  logic [15:0] cs_rdata;
  logic        code_start;
  logic [10:0] code_start_chip;
  logic        code_stop;

  otdr_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_req        (reg_req),
    .reg_address    (reg_address),
    .reg_write      (reg_write),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .avg_start      (avg_start),
    .abort          (abort),
    .avg_pairs      (avg_pairs),
    .avg_busy       (avg_busy),
    .avg_done       (avg_done),
    .corr_start     (corr_start),
    .corr_abort     (corr_abort),
    .corr_busy      (corr_busy),
    .corr_done      (corr_done),
    .trace_shift    (trace_shift),
    .clear_start    (clear_start),
    .clear_busy     (clear_busy),
    .clear_done     (clear_done),
    .lms_adapt      (lms_adapt),
    .lms_mu         (lms_mu),
    .coef_wr        (coef_wr),
    .coef_index     (coef_index),
    .coef_wdata     (coef_wdata),
    .coef_rd_index  (coef_rd_index),
    .coef_rdata     (coef_rdata),
    .sample_overrun (sample_overrun),
    .cs_req         (cs_req),
    .cs_write       (cs_write),
    .cs_address     (cs_address),
    .cs_wdata       (cs_wdata),
    .cs_done        (cs_done),
    .cs_rdata       (cs_rdata),
    .tr_req         (tr_req),
    .tr_address     (tr_address),
    .tr_done        (tr_done),
    .tr_rdata       (tr_rdata),
    .pwr_request    (pwr_request),
    .banks_ready    (banks_ready),
    .pwr_good       (pwr_good),
    .power_lost     (power_lost),
    .mbist_start    (mbist_start),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_result   (mbist_result),
    .irq            (irq)
  );

  otdr_corr_seq u_corr_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .corr_start      (corr_start),
    .corr_abort      (corr_abort),
    .corr_busy       (corr_busy),
    .corr_done       (corr_done),
    .stream_read     (stream_read),
    .stream_phase    (stream_phase),
    .code_start      (code_start),
    .code_start_chip (code_start_chip),
    .code_stop       (code_stop),
    .bc_first        (pass_first),
    .bc_last         (pass_last),
    .drain_start     (drain_start),
    .drain_base      (drain_base),
    .drain_done      (drain_done)
  );

  otdr_code_store u_code_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .cs_req            (cs_req),
    .cs_write          (cs_write),
    .cs_address        (cs_address),
    .cs_wdata          (cs_wdata),
    .cs_done           (cs_done),
    .cs_rdata          (cs_rdata),
    .fetch_req         (fetch_req),
    .fetch_address     (fetch_address),
    .fetch_valid       (fetch_valid),
    .fetch_data        (fetch_data),
    .code_start        (code_start),
    .code_start_chip   (code_start_chip),
    .code_stop         (code_stop),
    .code_a            (code_a),
    .code_b            (code_b),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_code_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_expected     (bist_expected),
    .bist_clear        (bist_clear),
    .bist_fail         (code_bist_fail)
  );

endmodule
