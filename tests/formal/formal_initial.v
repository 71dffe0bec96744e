// High in the first step of a proof only.
module formal_initial (
  output init
);

  assign init = $initstate;

endmodule
