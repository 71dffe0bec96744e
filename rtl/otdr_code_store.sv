// Code store: both probe codes in one 256x16 SRAM, served to the host, the probe and the correlation stream.
module otdr_code_store
  import otdr_pkg::CODE_STREAM_LATENCY;
(
  input  logic        clk,
  input  logic        rst_n,

  // host port
  input  logic        cs_req,
  input  logic        cs_write,
  input  logic  [7:0] cs_address,
  input  logic [15:0] cs_wdata,
  output logic        cs_done,
  output logic [15:0] cs_rdata,

  // probe word fetch
  input  logic        fetch_req,
  input  logic  [7:0] fetch_address,
  output logic        fetch_valid,
  output logic [15:0] fetch_data,

  // correlation code stream
  input  logic        code_start,
  input  logic [10:0] code_start_chip,
  input  logic        code_stop,
  output logic        code_a,
  output logic        code_b,

  // memory BIST
  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic  [7:0] bist_address,
  input  logic        bist_data,
  input  logic        bist_expected,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int READ_STAGES = 3;                // issue to capture register
  localparam int RUN_DELAY = CODE_STREAM_LATENCY - 2;

  // STREAM PREFETCH
  // Two words of each code are buffered. A pair of reads (A, then B) is issued whenever a buffer
  // pair is free, so the next words are in place long before the current ones run out.
  logic        stream_on_q;
  logic        run_q;
  logic  [2:0] run_delay_q;
  logic  [6:0] fetch_word_q;
  logic  [1:0] credit_q;
  logic        issue_b_q;
  logic  [3:0] bit_q;
  logic        head_q;
  logic        write_slot_q;
  logic [15:0] buffer_a_q [2];
  logic [15:0] buffer_b_q [2];
  logic        issue_a;
  logic        pop;

  assign issue_a = stream_on_q && !issue_b_q && (credit_q != 2'd0);
  assign pop = run_q && (bit_q == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_on_q <= 1'b0;
      run_q <= 1'b0;
      run_delay_q <= '0;
      fetch_word_q <= '0;
      credit_q <= '0;
      issue_b_q <= 1'b0;
      bit_q <= '0;
      head_q <= 1'b0;
    end else if (code_stop) begin
      stream_on_q <= 1'b0;
      run_q <= 1'b0;
      run_delay_q <= '0;
      issue_b_q <= 1'b0;
    end else if (code_start) begin
      stream_on_q <= 1'b1;
      run_q <= 1'b0;
      run_delay_q <= 3'(RUN_DELAY);
      fetch_word_q <= code_start_chip[10:4];
      credit_q <= 2'd2;
      issue_b_q <= 1'b0;
      bit_q <= code_start_chip[3:0];
      head_q <= 1'b0;
    end else begin
      issue_b_q <= issue_a;
      if (issue_b_q) begin
        fetch_word_q <= fetch_word_q + 1'b1;
      end
      credit_q <= credit_q - 2'(issue_a) + 2'(pop);
      if (run_delay_q != '0) begin
        run_delay_q <= run_delay_q - 1'b1;
        run_q <= (run_delay_q == 3'd1);
      end
      if (run_q) begin
        bit_q <= bit_q + 1'b1;
      end
      if (pop) begin
        head_q <= !head_q;
      end
    end
  end

  // PORT ARBITRATION
  // The stream and the probe never run together, and the host only reaches the store while both
  // are idle, so a host request waits here at most for a stream read already under way.
  logic        host_pending_q;
  logic        host_write_q;
  logic  [7:0] host_address_q;
  logic [15:0] host_wdata_q;
  logic        stream_read;
  logic        host_issue;

  assign stream_read = issue_a || issue_b_q;
  assign host_issue = host_pending_q && !stream_read && !fetch_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending_q <= 1'b0;
    end else if (cs_req) begin
      host_pending_q <= 1'b1;
    end else if (host_issue) begin
      host_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cs_req) begin
      host_write_q <= cs_write;
      host_address_q <= cs_address;
      host_wdata_q <= cs_wdata;
    end
  end

  // PIN REGISTERS
  logic        mem_enable_q;
  logic        write_enable_q;
  logic        read_enable_q;
  logic  [7:0] address_q;
  logic [15:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
    end else begin
      mem_enable_q <= stream_read || fetch_req || host_issue;
      write_enable_q <= host_issue && host_write_q;
      read_enable_q <= stream_read || fetch_req || (host_issue && !host_write_q);
    end
  end

  always_ff @(posedge clk) begin
    if (stream_read) begin
      address_q <= {issue_b_q, fetch_word_q};
    end else if (fetch_req) begin
      address_q <= fetch_address;
    end else if (host_issue) begin
      address_q <= host_address_q;
    end
    if (host_issue && host_write_q) begin
      write_data_q <= host_wdata_q;
    end
  end

  // READ TAGS
  logic [READ_STAGES-1:0] tag_host_q;
  logic [READ_STAGES-1:0] tag_fetch_q;
  logic [READ_STAGES-1:0] tag_a_q;
  logic [READ_STAGES-1:0] tag_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_host_q <= '0;
      tag_fetch_q <= '0;
    end else begin
      tag_host_q <= {tag_host_q[READ_STAGES-2:0], host_issue};
      tag_fetch_q <= {tag_fetch_q[READ_STAGES-2:0], fetch_req && !stream_read};
    end
  end

  // A restart drops stream words still in flight, so they never land in the new buffers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_a_q <= '0;
      tag_b_q <= '0;
    end else if (code_stop || code_start) begin
      tag_a_q <= '0;
      tag_b_q <= '0;
    end else begin
      tag_a_q <= {tag_a_q[READ_STAGES-2:0], issue_a};
      tag_b_q <= {tag_b_q[READ_STAGES-2:0], issue_b_q};
    end
  end

  // BIST PORT REGISTERS
  logic       bist_enable_q;
  logic       bist_mem_enable_q;
  logic       bist_write_enable_q;
  logic       bist_read_enable_q;
  logic [7:0] bist_address_q;
  logic       bist_data_q;
  logic       bist_expected_q;
  logic       bist_clear_q;
  logic       bist_read_out_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      bist_mem_enable_q <= 1'b0;
      bist_write_enable_q <= 1'b0;
      bist_read_enable_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_read_out_q <= 1'b0;
    end else begin
      bist_enable_q <= bist_enable;
      bist_mem_enable_q <= bist_mem_enable;
      bist_write_enable_q <= bist_write_enable;
      bist_read_enable_q <= bist_read_enable;
      bist_clear_q <= bist_clear;
      bist_read_out_q <= bist_enable_q && bist_mem_enable_q && bist_read_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    bist_address_q <= bist_address;
    bist_data_q <= bist_data;
    bist_expected_q <= bist_expected;
  end

  // MACRO
  logic [15:0] read_data;
  logic [15:0] capture_q;
  logic        read_out_q;

  otdr_sram_256x16 u_sram (
    .clk               (clk),
    .mem_enable        (mem_enable_q),
    .write_enable      (write_enable_q),
    .read_enable       (read_enable_q),
    .address           (address_q),
    .write_data        (write_data_q),
    .write_mask        ({16{1'b1}}),
    .read_data         (read_data),
    .bist_enable       (bist_enable_q),
    .bist_mem_enable   (bist_mem_enable_q),
    .bist_write_enable (bist_write_enable_q),
    .bist_read_enable  (bist_read_enable_q),
    .bist_address      (bist_address_q),
    .bist_write_data   ({16{bist_data_q}}),
    .bist_write_mask   ({16{1'b1}})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_out_q <= 1'b0;
    end else begin
      read_out_q <= mem_enable_q && read_enable_q;
    end
  end

  // Capture at the pins
  always_ff @(posedge clk) begin
    if (read_out_q || bist_read_out_q) begin
      capture_q <= read_data;
    end
  end

  // BIST COMPARE
  // Only the lower half of each element reaches this macro, and only those reads raise the
  // strobe. The expected bit follows its read to the cycle in which the word is captured, and its
  // last stage is kept apart from the other owners' equal copies.
  logic            bist_read_expected_q;
  logic            bist_check_q;
  (* keep *) logic bist_check_expected_q;
  logic            all_ones;
  logic            all_zeros;
  logic            mismatch_q;
  logic            fail_q;

  assign all_ones = &capture_q;
  assign all_zeros = !(|capture_q);

  always_ff @(posedge clk) begin
    bist_read_expected_q <= bist_expected_q;
    bist_check_expected_q <= bist_read_expected_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_check_q <= 1'b0;
      mismatch_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      bist_check_q <= bist_read_out_q;
      mismatch_q <= bist_check_q && (bist_check_expected_q ? !all_ones : !all_zeros);
      if (bist_clear_q) begin
        fail_q <= 1'b0;
      end else if (mismatch_q) begin
        fail_q <= 1'b1;
      end
    end
  end

  assign bist_fail = fail_q;

  // READ RETURN
  always_ff @(posedge clk) begin
    if (tag_a_q[READ_STAGES-1]) begin
      buffer_a_q[write_slot_q] <= capture_q;
    end
    if (tag_b_q[READ_STAGES-1]) begin
      buffer_b_q[write_slot_q] <= capture_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot_q <= 1'b0;
    end else if (code_start) begin
      write_slot_q <= 1'b0;
    end else if (tag_b_q[READ_STAGES-1]) begin
      write_slot_q <= !write_slot_q;
    end
  end

  assign cs_done = tag_host_q[READ_STAGES-1];
  assign cs_rdata = capture_q;
  assign fetch_valid = tag_fetch_q[READ_STAGES-1];
  assign fetch_data = capture_q;

  // CHIP OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_a <= 1'b0;
      code_b <= 1'b0;
    end else begin
      code_a <= run_q && buffer_a_q[head_q][bit_q];
      code_b <= run_q && buffer_b_q[head_q][bit_q];
    end
  end

endmodule
