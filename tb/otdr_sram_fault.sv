`timescale 1ns/1ps

module otdr_sram_fault #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_WIDTH = 9,
  parameter int COPIES = 4,      // instances under g_macro[k], or 1 for a single macro
  parameter int FIRST_INDEX = 0  // MBIST_RESULT bit of the first copy
) (
  input  logic                     bist_clock,
  input  logic                     bist_enable,
  input  logic                     bist_select,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [ADDRESS_WIDTH-1:0] bist_address,
  input  logic [WIDTH-1:0]         core_data,
  output logic [WIDTH-1:0]         read_data
);

  // Session 10 of macro 8 (trace macro 3) inverts the fault bit in the last BIST read of the top
  // word alone. March C- reads every word five times, and that fifth read is the last of the run.
  localparam int LAST_READ_SESSION = 10;
  localparam int LAST_READ_INDEX = 8;
  localparam int MARCH_READS = 5;

  int               index = -1;  // MBIST_RESULT bit of this macro, -1 without +mbist_fault
  int               sessions = 0;
  int               fault_bit = 0;
  logic             stuck_level = 1'b0;
  logic [WIDTH-1:0] fault_mask = '0;
  bit               fault_on = 1'b0;      // bit held for the whole session
  bit               last_read_on = 1'b0;  // last read of the top word inverted in this session
  bit               inverting = 1'b0;     // the read data is that last read
  bit               inverted_seen = 1'b0;
  bit               read_taken = 1'b0;
  int               top_reads = 0;
  int               reads_after = 0;      // BIST reads after the inverted one
  int               reads_changed = 0;    // BIST reads that the held bit changed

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

  function automatic void give_up(input string text);
    $display("BENCH FAIL SRAM model %0d: %s (%m)", index, text);
    $finish;
  endfunction

  // FAULT CHOICE
  // The bit moves across the word from macro to macro, and the stuck level changes every second
  // macro, so that both expected values of the compare are exercised in every macro type. Averager
  // macros 1 and 3 take a bit in 63:48, which functional writes never change but MBIST must test.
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
      fault_bit = WIDTH == 64 && copy % 2 == 1 ? 48 + 5 * copy : (37 * index + 11) % WIDTH;
      stuck_level = 1'((index / 2) % 2);
      fault_mask[fault_bit] = 1'b1;
    end
  end

  // SESSION COUNT
  // Every MBIST run raises A_BIST_EN once. The bit is held in run index + 1 alone, so nine runs
  // visit each macro once. An edge at time 0 is not counted, because a netlist that settles from a
  // random start can make one there.
  always @(posedge bist_enable) begin
    if ($realtime > 0.0) begin
      sessions++;
      fault_on = index >= 0 && sessions == index + 1;
      last_read_on = index == LAST_READ_INDEX && sessions == LAST_READ_SESSION;
      inverting = 1'b0;
      inverted_seen = 1'b0;
      top_reads = 0;
      reads_after = 0;
      reads_changed = 0;
      if (fault_on) begin
        $display("MBIST session %0d at %0.1f ns: read data bit %0d of macro %0d held at %b (%m)", sessions, $realtime, fault_bit, index, stuck_level);
      end
      if (last_read_on) begin
        $display("MBIST session %0d at %0.1f ns: read data bit %0d of macro %0d inverted in the last read of word %0d (%m)",
                 sessions, $realtime, fault_bit, index, (1 << ADDRESS_WIDTH) - 1);
      end
    end
  end

  // BIST READS
  // A read with the write enable set is a write-through, which also loads the read data.
  always @(posedge bist_clock) begin
    read_taken = 1'b0;
    if (bist_enable === 1'b1 && bist_select === 1'b1 && bist_read === 1'b1) begin
      if (inverted_seen) reads_after++;
      inverting = 1'b0;
      if (bist_write !== 1'b1) begin
        read_taken = 1'b1;
        if (&bist_address) begin
          top_reads++;
          if (last_read_on && top_reads == MARCH_READS) begin
            inverting = 1'b1;
            inverted_seen = 1'b1;
          end
        end
      end
    end
  end

  always @(negedge bist_clock) begin
    if (read_taken && fault_on && core_data[fault_bit] !== stuck_level) reads_changed++;
    read_taken = 1'b0;
  end

  // A fault that no read could see would make a passing result meaningless.
  always @(negedge bist_enable) begin
    if ($realtime > 0.0 && sessions > 0) begin
      if (fault_on && reads_changed == 0) give_up($sformatf("bit %0d held at %b changed no BIST read", fault_bit, stuck_level));
      if (last_read_on && top_reads != MARCH_READS) begin
        give_up($sformatf("word %0d had %0d BIST reads, March C- makes %0d", (1 << ADDRESS_WIDTH) - 1, top_reads, MARCH_READS));
      end
      if (last_read_on && reads_after != 0) give_up($sformatf("%0d BIST reads came after the inverted one, which was meant to be the last", reads_after));
      inverting = 1'b0;
    end
  end

  // Only BIST reads are hit, because the fault is gated by A_BIST_EN itself.
  assign read_data = !(bist_enable === 1'b1) ? core_data
                   : fault_on ? (core_data & ~fault_mask) | (fault_mask & {WIDTH{stuck_level}})
                   : inverting ? core_data ^ fault_mask
                   : core_data;

endmodule
