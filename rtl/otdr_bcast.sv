// Broadcast pipeline from the averager strip to the four correlator banks, with the code delay line.
module otdr_bcast
  import otdr_pkg::AVG_WIDTH;
  import otdr_pkg::BANKS;
  import otdr_pkg::LANES;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // from the averager, code store, sequencer and trace accumulator
  input  logic       [AVG_WIDTH-1:0] avg_a,
  input  logic       [AVG_WIDTH-1:0] avg_b,
  input  logic                       code_a,
  input  logic                       code_b,
  input  logic                       first,
  input  logic                       last,
  input  logic           [BANKS-1:0] res_shift,

  // to the banks, bank b at [AVG_WIDTH*b +: AVG_WIDTH] and [b]
  output logic [BANKS*AVG_WIDTH-1:0] bank_avg_a,
  output logic [BANKS*AVG_WIDTH-1:0] bank_avg_b,
  output logic           [BANKS-1:0] bank_code_a,
  output logic           [BANKS-1:0] bank_code_b,
  output logic           [BANKS-1:0] bank_first,
  output logic           [BANKS-1:0] bank_last,
  output logic           [BANKS-1:0] bank_res_shift
);

  localparam int HALVES = 2;                     // banks 0 and 1 below the averagers, 2 and 3 above
  localparam int LINE_LENGTH = (BANKS - 1) * LANES;

  // STAGE 1 AT THE AVERAGER STRIP
  logic [AVG_WIDTH-1:0] avg_a_s1_q;
  logic [AVG_WIDTH-1:0] avg_b_s1_q;
  logic                 code_a_s1_q;
  logic                 code_b_s1_q;
  logic                 first_s1_q;
  logic                 last_s1_q;
  logic     [BANKS-1:0] shift_s1_q;

  always_ff @(posedge clk) begin
    avg_a_s1_q <= avg_a;
    avg_b_s1_q <= avg_b;
    code_a_s1_q <= code_a;
    code_b_s1_q <= code_b;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_s1_q <= 1'b0;
      last_s1_q <= 1'b0;
      shift_s1_q <= '0;
    end else begin
      first_s1_q <= first;
      last_s1_q <= last;
      shift_s1_q <= res_shift;
    end
  end

  // STAGE 2 IN THE SPINE, ONE COPY FOR EACH HALF
  // The copies of stages 2 and 3 are equal and are kept apart, each near the banks it feeds.
  logic [BANKS-1:0] shift_s2_q;
  logic             code_a_s2_q;
  logic             code_b_s2_q;

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    (* keep *) logic [AVG_WIDTH-1:0] avg_a_q;
    (* keep *) logic [AVG_WIDTH-1:0] avg_b_q;
    (* keep *) logic                 first_q;
    (* keep *) logic                 last_q;

    always_ff @(posedge clk) begin
      avg_a_q <= avg_a_s1_q;
      avg_b_q <= avg_b_s1_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_q <= 1'b0;
        last_q <= 1'b0;
      end else begin
        first_q <= first_s1_q;
        last_q <= last_s1_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    code_a_s2_q <= code_a_s1_q;
    code_b_s2_q <= code_b_s1_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_s2_q <= '0;
    end else begin
      shift_s2_q <= shift_s1_q;
    end
  end

  // CODE DELAY LINE
  // The line runs up the spine from bank 0, and bank b taps it after b x LANES flops, so that
  // bank b's first lane continues the chain where bank b-1's last lane ends.
  logic code_a_line_q [LINE_LENGTH];
  logic code_b_line_q [LINE_LENGTH];

  always_ff @(posedge clk) begin
    code_a_line_q[0] <= code_a_s2_q;
    code_b_line_q[0] <= code_b_s2_q;
    for (int i = 1; i < LINE_LENGTH; i++) begin
      code_a_line_q[i] <= code_a_line_q[i-1];
      code_b_line_q[i] <= code_b_line_q[i-1];
    end
  end

  // STAGE 3 AT THE BANK PINS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int HALF = b / 2;

    logic code_a_tap;
    logic code_b_tap;

    if (b == 0) begin : g_first_tap
      assign code_a_tap = code_a_s2_q;
      assign code_b_tap = code_b_s2_q;
    end else begin : g_line_tap
      assign code_a_tap = code_a_line_q[b*LANES-1];
      assign code_b_tap = code_b_line_q[b*LANES-1];
    end

    (* keep *) logic [AVG_WIDTH-1:0] avg_a_q;
    (* keep *) logic [AVG_WIDTH-1:0] avg_b_q;
    (* keep *) logic                 first_q;
    (* keep *) logic                 last_q;

    always_ff @(posedge clk) begin
      avg_a_q <= g_half[HALF].avg_a_q;
      avg_b_q <= g_half[HALF].avg_b_q;
      bank_code_a[b] <= code_a_tap;
      bank_code_b[b] <= code_b_tap;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_q <= 1'b0;
        last_q <= 1'b0;
        bank_res_shift[b] <= 1'b0;
      end else begin
        first_q <= g_half[HALF].first_q;
        last_q <= g_half[HALF].last_q;
        bank_res_shift[b] <= shift_s2_q[b];
      end
    end

    assign bank_avg_a[AVG_WIDTH*b +: AVG_WIDTH] = avg_a_q;
    assign bank_avg_b[AVG_WIDTH*b +: AVG_WIDTH] = avg_b_q;
    assign bank_first[b] = first_q;
    assign bank_last[b] = last_q;
  end

endmodule
