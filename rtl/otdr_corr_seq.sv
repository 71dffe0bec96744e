// Correlation sequencer: code chain fill, back-to-back passes over the averages, and drain requests.
module otdr_corr_seq
  import otdr_pkg::CODE_LENGTH;
  import otdr_pkg::LAGS_PER_PASS;
  import otdr_pkg::PASSES;
  import otdr_pkg::AVG_STREAM_LATENCY;
  import otdr_pkg::CODE_STREAM_LATENCY;
(
  input  logic        clk,
  input  logic        rst_n,

  // control
  input  logic        corr_start,
  input  logic        corr_abort,
  output logic        corr_busy,
  output logic        corr_done,

  // average stream
  output logic        stream_read,
  output logic [10:0] stream_phase,

  // code stream
  output logic        code_start,
  output logic [10:0] code_start_chip,
  output logic        code_stop,

  // pass markers to the broadcast
  output logic        bc_first,
  output logic        bc_last,

  // drains
  output logic        drain_start,
  output logic [10:0] drain_base,
  input  logic        drain_done
);

  localparam int PASS_WIDTH = 6;                 // up to 22 passes at 24 lanes
  localparam int WAIT_WIDTH = 9;

  // The code stream starts LAGS_PER_PASS chips before chip 0, so the whole code chain is filled
  // when the first average reaches the banks. The wait lines chip 0 at the code store's output up
  // with phase 0 at the averager's output.
  localparam int FILL_CHIP = CODE_LENGTH - LAGS_PER_PASS;
  localparam int STREAM_WAIT = CODE_STREAM_LATENCY + LAGS_PER_PASS - AVG_STREAM_LATENCY - 1;
  localparam int MARK_STAGES = AVG_STREAM_LATENCY + 1;

  // PASS COUNTERS
  logic                  busy_q;
  logic [WAIT_WIDTH-1:0] wait_q;
  logic                  streaming_q;
  logic           [10:0] step_q;
  logic           [10:0] base_q;
  logic [PASS_WIDTH-1:0] pass_q;
  logic                  final_pass;
  logic                  pass_end;
  logic                  finished;

  assign final_pass = (pass_q == PASS_WIDTH'(PASSES - 1));
  assign pass_end = streaming_q && (step_q == 11'd2047);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      wait_q <= '0;
      streaming_q <= 1'b0;
      step_q <= '0;
      base_q <= '0;
      pass_q <= '0;
    end else if (corr_abort) begin
      busy_q <= 1'b0;
      wait_q <= '0;
      streaming_q <= 1'b0;
    end else if (corr_start) begin
      busy_q <= 1'b1;
      wait_q <= WAIT_WIDTH'(STREAM_WAIT);
      streaming_q <= 1'b0;
      step_q <= '0;
      base_q <= '0;
      pass_q <= '0;
    end else begin
      if (wait_q != '0) begin
        wait_q <= wait_q - 1'b1;
      end
      if (wait_q == WAIT_WIDTH'(1)) begin
        streaming_q <= 1'b1;
      end
      if (streaming_q) begin
        step_q <= step_q + 1'b1;
      end
      if (pass_end) begin
        base_q <= base_q + 11'(LAGS_PER_PASS);
        pass_q <= pass_q + 1'b1;
        if (final_pass) begin
          streaming_q <= 1'b0;
        end
      end
      if (finished) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign corr_busy = busy_q;

  // STREAM REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_read <= 1'b0;
    end else begin
      stream_read <= streaming_q && !corr_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (streaming_q) begin
      stream_phase <= base_q + step_q;
    end
  end

  // PASS MARKERS
  // The markers are delayed by the averager's stream latency, so each meets its own average.
  logic [MARK_STAGES-1:0] first_q;
  logic [MARK_STAGES-1:0] last_q;
  logic [MARK_STAGES-1:0] final_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= '0;
      last_q <= '0;
      final_q <= '0;
    end else if (corr_abort) begin
      first_q <= '0;
      last_q <= '0;
      final_q <= '0;
    end else begin
      first_q <= {first_q[MARK_STAGES-2:0], streaming_q && (step_q == 11'd0)};
      last_q <= {last_q[MARK_STAGES-2:0], pass_end};
      final_q <= {final_q[MARK_STAGES-2:0], pass_end && final_pass};
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      drain_base <= base_q;
    end
  end

  assign bc_first = first_q[MARK_STAGES-1];
  assign bc_last = last_q[MARK_STAGES-1];
  assign drain_start = last_q[MARK_STAGES-1];

  // CODE STREAM
  // The code runs on until the last marker has left, since every lane still needs its chips
  // up to that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_start <= 1'b0;
      code_stop <= 1'b0;
    end else begin
      code_start <= corr_start && !corr_abort;
      code_stop <= corr_abort || final_q[MARK_STAGES-1];
    end
  end

  assign code_start_chip = 11'(FILL_CHIP);

  // COMPLETION
  logic final_drain_q;

  assign finished = final_drain_q && drain_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_drain_q <= 1'b0;
      corr_done <= 1'b0;
    end else if (corr_abort) begin
      final_drain_q <= 1'b0;
      corr_done <= 1'b0;
    end else begin
      if (final_q[MARK_STAGES-1]) begin
        final_drain_q <= 1'b1;
      end else if (finished) begin
        final_drain_q <= 1'b0;
      end
      corr_done <= finished;
    end
  end

endmodule
