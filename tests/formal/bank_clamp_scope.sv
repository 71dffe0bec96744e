// Bank 2 and its clamp, wired as in the top.
module bank_clamp_scope
  import otdr_pkg::AVG_WIDTH;
  import otdr_pkg::ACC_WIDTH;
(
  input  logic                 bank_clk,
  input  logic                 bank_rst_n,
  input  logic [AVG_WIDTH-1:0] bank_avg_a,
  input  logic [AVG_WIDTH-1:0] bank_avg_b,
  input  logic                 bank_code_a,
  input  logic                 bank_code_b,
  input  logic                 bank_first,
  input  logic                 bank_last,
  input  logic                 bank_res_shift,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic           [3:0] scan_in,
  input  logic                 clamp_open,
  output logic           [3:0] scan_out,
  output logic [ACC_WIDTH-1:0] res_data_clamped
);

  logic [ACC_WIDTH-1:0] bank_res_data;
  logic           [3:0] bank_scan_out;

  otdr_clamp #(
    .WIDTH (ACC_WIDTH + 4)
  ) u_clamp (
    .data_in  ({bank_scan_out, bank_res_data}),
    .open     (clamp_open),
    .data_out ({scan_out, res_data_clamped})
  );

  corr_bank u_bank2 (
    .clk       (bank_clk),
    .rst_n     (bank_rst_n),
    .bc_avg_a  (bank_avg_a),
    .bc_avg_b  (bank_avg_b),
    .bc_code_a (bank_code_a),
    .bc_code_b (bank_code_b),
    .bc_first  (bank_first),
    .bc_last   (bank_last),
    .res_shift (bank_res_shift),
    .res_data  (bank_res_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (bank_scan_out)
  );

endmodule
