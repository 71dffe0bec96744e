// Correlator bank: broadcast registers, LANES lanes on one code chain, and the result drain.
module corr_bank
  import otdr_pkg::AVG_WIDTH;
  import otdr_pkg::ACC_WIDTH;
  import otdr_pkg::LANES;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic signed [AVG_WIDTH-1:0] bc_avg_a,
  input  logic signed [AVG_WIDTH-1:0] bc_avg_b,
  input  logic                        bc_code_a,
  input  logic                        bc_code_b,
  input  logic                        bc_first,
  input  logic                        bc_last,
  input  logic                        res_shift,
  output logic signed [ACC_WIDTH-1:0] res_data,
  input  logic                        test_mode,
  // Scan is stitched by the flow, so these ports carry nothing in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic                  [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  [3:0] scan_out
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (LANES + GROUP_SIZE - 1) / GROUP_SIZE;

  // PORT REGISTERS
  logic signed [AVG_WIDTH-1:0] port_avg_a;
  logic signed [AVG_WIDTH-1:0] port_avg_b;
  logic                        port_code_a;
  logic                        port_code_b;
  logic                        port_first;
  logic                        port_last;
  logic                        port_shift;

  always_ff @(posedge clk) begin
    port_avg_a <= bc_avg_a;
    port_avg_b <= bc_avg_b;
    port_code_a <= bc_code_a;
    port_code_b <= bc_code_b;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_first <= 1'b0;
      port_last <= 1'b0;
      port_shift <= 1'b0;
    end else begin
      port_first <= bc_first;
      port_last <= bc_last;
      port_shift <= res_shift;
    end
  end

  // SUM AND DIFFERENCE
  // Formed once here for all lanes, which then only select and negate.
  logic signed [AVG_WIDTH:0] avg_sum;
  logic signed [AVG_WIDTH:0] avg_diff;

  assign avg_sum = (AVG_WIDTH + 1)'(port_avg_a) + (AVG_WIDTH + 1)'(port_avg_b);
  assign avg_diff = (AVG_WIDTH + 1)'(port_avg_a) - (AVG_WIDTH + 1)'(port_avg_b);

  // GROUP FAN-OUT
  // The group registers are equal copies, kept apart so that each drives only its own lanes.
  // Synthesis merges equal flops unless keep is copied from these nets to their drivers.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *) logic signed [AVG_WIDTH:0] sum_q;
    (* keep *) logic signed [AVG_WIDTH:0] diff_q;
    (* keep *) logic                      first_q;
    (* keep *) logic                      last_q;
    (* keep *) logic                      shift_q;

    always_ff @(posedge clk) begin
      sum_q <= avg_sum;
      diff_q <= avg_diff;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_q <= 1'b0;
        last_q <= 1'b0;
        shift_q <= 1'b0;
      end else begin
        first_q <= port_first;
        last_q <= port_last;
        shift_q <= port_shift;
      end
    end
  end

  // LANES
  // The code chain starts one flop after the port register, level with the group stage of the
  // averages, so lane i sees the code exactly i cycles after lane 0.
  logic                        chain_a [LANES+1];
  logic                        chain_b [LANES+1];
  logic signed [ACC_WIDTH-1:0] result  [LANES+1];

  assign chain_a[0] = port_code_a;
  assign chain_b[0] = port_code_b;
  assign result[LANES] = '0;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    corr_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .avg_sum    (g_group[i / GROUP_SIZE].sum_q),
      .avg_diff   (g_group[i / GROUP_SIZE].diff_q),
      .first      (g_group[i / GROUP_SIZE].first_q),
      .last       (g_group[i / GROUP_SIZE].last_q),
      .shift      (g_group[i / GROUP_SIZE].shift_q),
      .code_a_in  (chain_a[i]),
      .code_b_in  (chain_b[i]),
      .code_a_out (chain_a[i+1]),
      .code_b_out (chain_b[i+1]),
      .result_in  (result[i+1]),
      .result_out (result[i])
    );
  end

  // OUTPUTS
  assign res_data = result[0];
  assign scan_out = '0;

endmodule
