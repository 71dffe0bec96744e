// The input keeps the value that it starts with.
module formal_steady (
  input value
);

  reg past;

  always @($global_clock) begin
    past <= value;
  end

  always @* begin
    if (!$initstate) begin
      assume (value == past);
    end
  end

endmodule
