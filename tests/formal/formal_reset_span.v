// A reset that rises has been low for at least four rising edges of both clocks.
module formal_reset_span (
  input            clk,
  input            hclk,
  input            reset_n,
  output reg [2:0] clk_edges = 3'd0,
  output reg [2:0] hclk_edges = 3'd0
);

  localparam EDGES = 3'd4;

  reg       reset_n_past = 1'b0;
  reg       clk_past = 1'b0;
  reg       hclk_past = 1'b0;

  // An edge in the step where the reset falls is not counted, because the flops take their data
  // from the step before it.
  always @($global_clock) begin
    reset_n_past <= reset_n;
    clk_past <= clk;
    hclk_past <= hclk;
    if (reset_n) begin
      clk_edges <= 3'd0;
      hclk_edges <= 3'd0;
    end else begin
      if (clk && !clk_past && !reset_n_past && (clk_edges != EDGES)) begin
        clk_edges <= clk_edges + 3'd1;
      end
      if (hclk && !hclk_past && !reset_n_past && (hclk_edges != EDGES)) begin
        hclk_edges <= hclk_edges + 3'd1;
      end
    end
  end

  always @* begin
    if (reset_n && !reset_n_past && !$initstate) begin
      assume (clk_edges == EDGES && hclk_edges == EDGES);
    end
  end

  // The counts stay at zero while the reset is high, so that proofs by induction may use them.
  always @* begin
    assert (clk_edges <= EDGES && hclk_edges <= EDGES);
    if (reset_n && reset_n_past) begin
      assert (clk_edges == 3'd0 && hclk_edges == 3'd0);
    end
  end

endmodule
