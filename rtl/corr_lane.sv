// Correlator lane: signed term of both codes at one lag, pass accumulator and drain stage.
module corr_lane
  import otdr_pkg::AVG_WIDTH;
  import otdr_pkg::ACC_WIDTH;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic signed [AVG_WIDTH:0]   avg_sum,      // A + B
  input  logic signed [AVG_WIDTH:0]   avg_diff,     // A - B
  input  logic                        first,
  input  logic                        last,
  input  logic                        shift,
  input  logic                        code_a_in,
  input  logic                        code_b_in,
  output logic                        code_a_out,
  output logic                        code_b_out,
  input  logic signed [ACC_WIDTH-1:0] result_in,    // from the next lane up
  output logic signed [ACC_WIDTH-1:0] result_out
);

  // CODE CHAIN
  logic code_a_q;
  logic code_b_q;

  always_ff @(posedge clk) begin
    code_a_q <= code_a_in;
    code_b_q <= code_b_in;
  end

  assign code_a_out = code_a_q;
  assign code_b_out = code_b_q;

  // TERM
  // Equal chips pick A + B and unequal chips A - B, and a zero chip a negates the pick. The
  // negation is kept as a one's complement plus a carry into the accumulator, so the lane
  // needs no adder of its own before the loop.
  logic signed [AVG_WIDTH:0] pick;
  logic signed [AVG_WIDTH:0] term_q;
  logic                      term_carry_q;

  assign pick = (code_a_q ^ code_b_q) ? avg_diff : avg_sum;

  always_ff @(posedge clk) begin
    term_q <= pick ^ {(AVG_WIDTH + 1){~code_a_q}};
    term_carry_q <= ~code_a_q;
  end

  // PASS CONTROL
  // Every lane keeps its own copies to hold the load on the accumulator loop low.
  (* keep *) logic first_q;
  (* keep *) logic last_q;
  logic            capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      last_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      first_q <= first;
      last_q <= last;
      capture_q <= last_q;
    end
  end

  // ACCUMULATOR
  // The first term of a pass replaces the old sum, so passes can follow with no gap.
  logic signed [ACC_WIDTH-1:0] acc_q;
  logic signed [ACC_WIDTH-1:0] acc_base;
  logic signed [ACC_WIDTH-1:0] acc_sum;

  assign acc_base = first_q ? '0 : acc_q;
  assign acc_sum = acc_base + ACC_WIDTH'(term_q) + ACC_WIDTH'(term_carry_q);

  always_ff @(posedge clk) begin
    acc_q <= acc_sum;
  end

  // RESULT AND DRAIN
  // The result register loads only at the end of a pass and during the drain, so it runs on its
  // own gated clock rather than a hold mux. It takes the finished sum from the accumulator
  // register one cycle after the last term, which keeps its mux off the accumulator loop.
  logic                        result_clk;
  logic                        result_load;
  logic signed [ACC_WIDTH-1:0] result_q;

  assign result_load = capture_q | shift;

  otdr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_q <= capture_q ? acc_q : result_in;
  end

  assign result_out = result_q;

endmodule
