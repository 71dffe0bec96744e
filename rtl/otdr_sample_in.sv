// Sample and data-pattern port registers, with the minimum sample spacing enforced.
module otdr_sample_in
  import otdr_pkg::SAMPLE_WIDTH;
  import otdr_pkg::PATTERN_WIDTH;
  import otdr_pkg::SAMPLE_SPACING;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            smp_valid,
  input  logic signed  [SAMPLE_WIDTH-1:0] smp_data,
  input  logic signed [PATTERN_WIDTH-1:0] pat_data,
  output logic                            sample_valid,
  output logic signed  [SAMPLE_WIDTH-1:0] sample_data,
  output logic signed [PATTERN_WIDTH-1:0] pattern_data,
  output logic                            sample_overrun
);

  // PORT REGISTERS
  logic port_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= smp_data;
    pattern_data <= pat_data;
  end

  // SPACING CHECK
  // A strobe is taken only when SAMPLE_SPACING cycles have passed since the last one taken.
  logic [2:0] hold_q;    // cycles still blocked
  logic       taken;

  assign taken = port_valid && (hold_q == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else if (taken) begin
      hold_q <= 3'(SAMPLE_SPACING - 1);
    end else if (hold_q != '0) begin
      hold_q <= hold_q - 1'b1;
    end
  end

  assign sample_valid = taken;
  assign sample_overrun = port_valid && !taken;

endmodule
