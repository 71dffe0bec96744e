`timescale 1ns/1ps

module otdr_sram_fault #(
  parameter int WIDTH = 64,
  parameter int COPIES = 4,      // instances under g_macro[k], or 1 for a single macro
  parameter int FIRST_INDEX = 0  // MBIST_RESULT bit of the first copy
) (
  input  logic             bist_enable,
  input  logic [WIDTH-1:0] core_data,
  output logic [WIDTH-1:0] read_data
);

  int               index = -1;  // MBIST_RESULT bit of this macro, -1 without +mbist_fault
  int               sessions = 0;
  int               fault_bit = 0;
  logic             stuck_level = 1'b0;
  logic [WIDTH-1:0] fault_mask = '0;
  bit               fault_on = 1'b0;

  // The copy number follows g_macro in the instance path. A netlist may write it as g_macro[k],
  // g_macro\[k\] or g_macro_k inside one escaped name, so brackets, backslashes and an underscore
  // are skipped.
  function automatic int copy_of(input string path);
    int at;
    int value;
    at = -1;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_macro") at = i + 7;
    end
    if (at < 0) return -1;
    while (at < path.len() && (path.getc(at) == "[" || path.getc(at) == "\\" || path.getc(at) == "_")) at++;
    if (at >= path.len() || path.getc(at) < "0" || path.getc(at) > "9") return -1;
    value = 0;
    while (at < path.len() && path.getc(at) >= "0" && path.getc(at) <= "9") begin
      value = 10 * value + int'(path.getc(at) - "0");
      at++;
    end
    return value;
  endfunction

  // FAULT CHOICE
  // The bit moves across the word from macro to macro, and the stuck level alternates, so that
  // both expected values of the compare are exercised.
  initial begin
    int copy;
    string path;
    if ($test$plusargs("mbist_fault")) begin
      path = $sformatf("%m");
      copy = COPIES == 1 ? 0 : copy_of(path);
      if (copy < 0 || copy >= COPIES) begin
        $display("BENCH FAIL SRAM model %s: no g_macro index below %0d in its instance path", path, COPIES);
        $finish;
      end
      index = FIRST_INDEX + copy;
      fault_bit = (37 * index + 11) % WIDTH;
      stuck_level = 1'(index % 2);
      fault_mask[fault_bit] = 1'b1;
    end
  end

  // SESSION COUNT
  // Every MBIST run raises A_BIST_EN once. The fault is applied in run index + 1 alone, so nine runs
  // visit each macro once and a tenth is clean. An edge at time 0 is not counted, because a netlist
  // that settles from a random start can make one there.
  always @(posedge bist_enable) begin
    if ($realtime > 0.0) begin
      sessions++;
      fault_on = index >= 0 && sessions == index + 1;
      if (fault_on) begin
        $display("MBIST session %0d at %0.1f ns: read data bit %0d of macro %0d held at %b (%m)", sessions, $realtime, fault_bit, index, stuck_level);
      end
    end
  end

  // Only BIST reads are hit, because the fault is gated by A_BIST_EN itself.
  assign read_data = (fault_on && bist_enable) ? (core_data & ~fault_mask) | (fault_mask & {WIDTH{stuck_level}}) : core_data;

endmodule
