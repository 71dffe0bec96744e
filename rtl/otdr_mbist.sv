// Memory BIST: March C- on all nine SRAM macros in parallel through their BIST ports.
module otdr_mbist
  import otdr_pkg::BIST_FLAG_LATENCY;
(
  input  logic       clk,
  input  logic       rst_n,

  // control
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic [8:0] result,

  // BIST ports
  output logic       bist_enable,
  output logic       bist_mem_enable,
  output logic       bist_code_mem_enable,
  output logic       bist_write_enable,
  output logic       bist_read_enable,
  output logic [8:0] bist_address,
  output logic       bist_data,
  output logic       bist_expected,
  output logic       bist_clear,

  // fail flags of the macro owners
  input  logic [3:0] avg_fail,
  input  logic       code_fail,
  input  logic [3:0] trace_fail
);

  localparam int MACROS = 9;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // MARCH SEQUENCE
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0. In the four middle
  // elements each word is read and then written in the next cycle.
  logic       running_q;
  logic [2:0] element_q;
  logic [8:0] address_q;
  logic       write_step_q;
  logic       descending;
  logic       read_only;
  logic       write_only;
  logic       expected;
  logic       is_write;
  logic       word_end;
  logic       element_end;

  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign write_only = (element_q == 3'd0);
  assign read_only = (element_q == LAST_ELEMENT);
  assign expected = (element_q == 3'd2) || (element_q == 3'd4);
  assign is_write = write_only || write_step_q;
  assign word_end = write_only || read_only || write_step_q;
  assign element_end = word_end && (address_q == (descending ? 9'd0 : 9'd511));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      element_q <= '0;
      address_q <= '0;
      write_step_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      element_q <= '0;
      address_q <= '0;
      write_step_q <= 1'b0;
    end else if (running_q) begin
      write_step_q <= !word_end;
      if (element_end) begin
        element_q <= element_q + 1'b1;
        address_q <= ((element_q == 3'd2) || (element_q == 3'd3)) ? 9'd511 : 9'd0;
        if (element_q == LAST_ELEMENT) begin
          running_q <= 1'b0;
        end
      end else if (word_end) begin
        address_q <= descending ? address_q - 1'b1 : address_q + 1'b1;
      end
    end
  end

  // PORT REGISTERS
  // The code store has 256 words, so it is left idle for the upper half of each element.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_mem_enable <= 1'b0;
      bist_code_mem_enable <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_read_enable <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_enable <= busy;
      bist_mem_enable <= running_q;
      bist_code_mem_enable <= running_q && !address_q[8];
      bist_write_enable <= running_q && is_write;
      bist_read_enable <= running_q && !is_write;
      bist_clear <= start;
    end
  end

  // Elements 1 and 3 write ones, the others zeros. Reads ignore the data and carry the expected bit.
  always_ff @(posedge clk) begin
    bist_address <= address_q;
    bist_data <= element_q[0];
    bist_expected <= expected;
  end

  // END OF RUN
  // Each owner compares its own words and returns a sticky flag per macro. The flag of the last
  // read is set BIST_FLAG_LATENCY cycles after the read leaves the port registers. done marks that
  // cycle, so the edge after it loads the final result, drops busy and sets the register block's
  // done bits together.
  logic [BIST_FLAG_LATENCY:0] last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= '0;
    end else begin
      last_q <= {last_q[BIST_FLAG_LATENCY-1:0], running_q && element_end && (element_q == LAST_ELEMENT)};
    end
  end

  assign done = last_q[BIST_FLAG_LATENCY];

  // RESULT
  // The owners clear their flags three cycles after the start. The result loads from them only at
  // done, so it reads 0 for the whole run and never shows a flag of the previous run.
  logic [MACROS-1:0] fail;

  assign fail = {trace_fail, code_fail, avg_fail};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      busy <= 1'b0;
    end else if (start) begin
      result <= '0;
      busy <= 1'b1;
    end else if (done) begin
      result <= fail;
      busy <= 1'b0;
    end
  end

endmodule
