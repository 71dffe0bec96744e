// Isolation clamp: one kit AND gate per bit, low while open is low.
module otdr_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             open,
  output logic [WIDTH-1:0] data_out
);

  // The gates are kept through synthesis because the power intent names them as the clamps.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    (* keep *)
    sg13g2_and2_1 u_and (
      .A (data_in[i]),
      .B (open),
      .X (data_out[i])
    );
  end

endmodule
