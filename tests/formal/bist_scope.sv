// Memory BIST and the three macro owners, wired as in the top.
module bist_scope
  import otdr_pkg::CLEAN_WIDTH;
  import otdr_pkg::AVG_WIDTH;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // registers
  input  logic                   mbist_start,
  output logic                   mbist_busy,
  output logic                   mbist_done,
  output logic             [8:0] mbist_result,

  // averager
  input  logic                   avg_start,
  input  logic                   abort,
  input  logic            [10:0] avg_pairs,
  output logic                   avg_busy,
  output logic                   avg_done,
  input  logic                   clean_valid,
  input  logic [CLEAN_WIDTH-1:0] clean_data,
  input  logic                   stream_read,
  input  logic            [10:0] stream_phase,
  output logic   [AVG_WIDTH-1:0] stream_avg_a,
  output logic   [AVG_WIDTH-1:0] stream_avg_b,

  // code store
  input  logic                   cs_req,
  input  logic                   cs_write,
  input  logic             [7:0] cs_address,
  input  logic            [15:0] cs_wdata,
  output logic                   cs_done,
  output logic            [15:0] cs_rdata,
  input  logic                   fetch_req,
  input  logic             [7:0] fetch_address,
  output logic                   fetch_valid,
  output logic            [15:0] fetch_data,
  input  logic                   code_start,
  input  logic            [10:0] code_start_chip,
  input  logic                   code_stop,
  output logic                   code_a,
  output logic                   code_b,

  // trace store
  input  logic                   acc_read,
  input  logic            [10:0] acc_read_bin,
  output logic            [31:0] acc_rdata,
  input  logic                   acc_write,
  input  logic                   acc_write_all,
  input  logic            [10:0] acc_write_bin,
  input  logic            [31:0] acc_wdata,
  input  logic                   tr_req,
  input  logic            [10:0] tr_address,
  output logic                   tr_done,
  output logic            [31:0] tr_rdata
);

  // MEMORY BIST
  logic       bist_enable;
  logic       bist_mem_enable;
  logic       bist_code_mem_enable;
  logic       bist_write_enable;
  logic       bist_read_enable;
  logic [8:0] bist_address;
  logic       bist_data;
  logic       bist_expected;
  logic       bist_clear;
  logic [3:0] avg_bist_fail;
  logic       code_bist_fail;
  logic [3:0] trace_bist_fail;

  otdr_mbist u_mbist (
    .clk                  (clk),
    .rst_n                (rst_n),
    .start                (mbist_start),
    .busy                 (mbist_busy),
    .done                 (mbist_done),
    .result               (mbist_result),
    .bist_enable          (bist_enable),
    .bist_mem_enable      (bist_mem_enable),
    .bist_code_mem_enable (bist_code_mem_enable),
    .bist_write_enable    (bist_write_enable),
    .bist_read_enable     (bist_read_enable),
    .bist_address         (bist_address),
    .bist_data            (bist_data),
    .bist_expected        (bist_expected),
    .bist_clear           (bist_clear),
    .avg_fail             (avg_bist_fail),
    .code_fail            (code_bist_fail),
    .trace_fail           (trace_bist_fail)
  );

  // OWNERS
  otdr_averager u_averager (
    .clk               (clk),
    .rst_n             (rst_n),
    .avg_start         (avg_start),
    .abort             (abort),
    .avg_pairs         (avg_pairs),
    .avg_busy          (avg_busy),
    .avg_done          (avg_done),
    .clean_valid       (clean_valid),
    .clean_data        (clean_data),
    .stream_read       (stream_read),
    .stream_phase      (stream_phase),
    .stream_avg_a      (stream_avg_a),
    .stream_avg_b      (stream_avg_b),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_expected     (bist_expected),
    .bist_clear        (bist_clear),
    .bist_fail         (avg_bist_fail)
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
    .bist_address      (bist_address[7:0]),
    .bist_data         (bist_data),
    .bist_expected     (bist_expected),
    .bist_clear        (bist_clear),
    .bist_fail         (code_bist_fail)
  );

  otdr_trace_store u_trace_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .acc_read          (acc_read),
    .acc_read_bin      (acc_read_bin),
    .acc_rdata         (acc_rdata),
    .acc_write         (acc_write),
    .acc_write_all     (acc_write_all),
    .acc_write_bin     (acc_write_bin),
    .acc_wdata         (acc_wdata),
    .tr_req            (tr_req),
    .tr_address        (tr_address),
    .tr_done           (tr_done),
    .tr_rdata          (tr_rdata),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_expected     (bist_expected),
    .bist_clear        (bist_clear),
    .bist_fail         (trace_bist_fail)
  );

endmodule
