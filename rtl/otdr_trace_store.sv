// Trace store: 2,048 bins in four 512x32 SRAMs, shared by the accumulator and host reads.
module otdr_trace_store
  import otdr_pkg::BIN_WIDTH;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // accumulator port
  input  logic                 acc_read,
  input  logic          [10:0] acc_read_bin,
  output logic [BIN_WIDTH-1:0] acc_rdata,
  input  logic                 acc_write,
  input  logic                 acc_write_all,
  input  logic          [10:0] acc_write_bin,
  input  logic [BIN_WIDTH-1:0] acc_wdata,

  // host port
  input  logic                 tr_req,
  input  logic          [10:0] tr_address,
  output logic                 tr_done,
  output logic [BIN_WIDTH-1:0] tr_rdata,

  // memory BIST
  input  logic                 bist_enable,
  input  logic                 bist_mem_enable,
  input  logic                 bist_write_enable,
  input  logic                 bist_read_enable,
  input  logic           [8:0] bist_address,
  input  logic                 bist_data,
  input  logic                 bist_expected,
  input  logic                 bist_clear,
  output logic           [3:0] bist_fail
);

  localparam int MACROS = 4;

  // HOST REQUEST
  logic        host_pending_q;
  logic [10:0] host_address_q;
  logic        host_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending_q <= 1'b0;
    end else if (tr_req) begin
      host_pending_q <= 1'b1;
    end else if (host_issue) begin
      host_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tr_req) begin
      host_address_q <= tr_address;
    end
  end

  // BIST PORT REGISTERS
  logic       bist_enable_q;
  logic       bist_mem_enable_q;
  logic       bist_write_enable_q;
  logic       bist_read_enable_q;
  logic [8:0] bist_address_q;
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

  // BIST COMPARE STROBE
  // Every BIST read is checked. The strobe and the expected bit follow the read through the macro
  // and reach the compare with the word in the capture registers. The last stage is kept apart
  // from the other owners' equal copies, so the compare starts from registers in its own channel.
  logic            bist_read_expected_q;
  (* keep *) logic bist_check_q;
  (* keep *) logic bist_check_expected_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_check_q <= 1'b0;
    end else begin
      bist_check_q <= bist_read_out_q;
    end
  end

  always_ff @(posedge clk) begin
    bist_read_expected_q <= bist_expected_q;
    bist_check_expected_q <= bist_read_expected_q;
  end

  // MACROS
  // A host read takes a cycle in which the accumulator leaves its macro alone. The accumulator
  // itself never reads and writes one macro in the same cycle.
  logic        [MACROS-1:0] host_hit;
  logic        [MACROS-1:0] mem_enable_q;
  logic        [MACROS-1:0] write_enable_q;
  logic        [MACROS-1:0] read_enable_q;
  logic        [MACROS-1:0] read_out_q;
  logic               [8:0] address_q    [MACROS];
  logic     [BIN_WIDTH-1:0] write_data_q [MACROS];
  logic     [BIN_WIDTH-1:0] read_data    [MACROS];
  logic     [BIN_WIDTH-1:0] capture_q    [MACROS];
  logic               [3:0] mismatch_q   [MACROS];
  logic        [MACROS-1:0] fail_q;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic read_hit;
    logic write_hit;

    assign read_hit = acc_read && (acc_read_bin[1:0] == 2'(m));
    assign write_hit = acc_write && (acc_write_all || (acc_write_bin[1:0] == 2'(m)));
    assign host_hit[m] = host_pending_q && (host_address_q[1:0] == 2'(m)) && !read_hit && !write_hit;

    // Pin registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_enable_q[m] <= 1'b0;
        write_enable_q[m] <= 1'b0;
        read_enable_q[m] <= 1'b0;
        read_out_q[m] <= 1'b0;
      end else begin
        mem_enable_q[m] <= read_hit || write_hit || host_hit[m];
        write_enable_q[m] <= write_hit;
        read_enable_q[m] <= read_hit || host_hit[m];
        read_out_q[m] <= mem_enable_q[m] && read_enable_q[m];
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit) begin
        address_q[m] <= acc_write_bin[10:2];
        write_data_q[m] <= acc_wdata;
      end else if (read_hit) begin
        address_q[m] <= acc_read_bin[10:2];
      end else if (host_hit[m]) begin
        address_q[m] <= host_address_q[10:2];
      end
    end

    otdr_sram_512x32 u_sram (
      .clk               (clk),
      .mem_enable        (mem_enable_q[m]),
      .write_enable      (write_enable_q[m]),
      .read_enable       (read_enable_q[m]),
      .address           (address_q[m]),
      .write_data        (write_data_q[m]),
      .write_mask        ({32{1'b1}}),
      .read_data         (read_data[m]),
      .bist_enable       (bist_enable_q),
      .bist_mem_enable   (bist_mem_enable_q),
      .bist_write_enable (bist_write_enable_q),
      .bist_read_enable  (bist_read_enable_q),
      .bist_address      (bist_address_q),
      .bist_write_data   ({32{bist_data_q}}),
      .bist_write_mask   ({32{1'b1}})
    );

    // Capture at the pins
    always_ff @(posedge clk) begin
      if (read_out_q[m] || bist_read_out_q) begin
        capture_q[m] <= read_data[m];
      end
    end

    // BIST compare and fail flag
    // As in the averager, each group of eight capture bits is compared in a register beside it.
    // The routed top of aff7534 missed setup by 2.127 ns into the single 32-bit mismatch
    // register of macro 0.
    for (genvar g = 0; g < 4; g++) begin : g_group
      logic group_ones;
      logic group_zeros;

      assign group_ones = &capture_q[m][8*g +: 8];
      assign group_zeros = !(|capture_q[m][8*g +: 8]);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          mismatch_q[m][g] <= 1'b0;
        end else begin
          mismatch_q[m][g] <= bist_check_q && (bist_check_expected_q ? !group_ones : !group_zeros);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_q[m] <= 1'b0;
      end else if (bist_clear_q) begin
        fail_q[m] <= 1'b0;
      end else if (|mismatch_q[m]) begin
        fail_q[m] <= 1'b1;
      end
    end
  end

  assign bist_fail = fail_q;

  assign host_issue = |host_hit;

  // READ RETURN
  // Each accumulator read carries its macro to the mux behind the capture registers. The host
  // has one read in flight at a time, so its macro stays in the held address.
  logic       acc_valid_q  [3];
  logic [1:0] acc_select_q [3];
  logic       host_valid_q [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        acc_valid_q[s] <= 1'b0;
        host_valid_q[s] <= 1'b0;
      end
      tr_done <= 1'b0;
    end else begin
      acc_valid_q[0] <= acc_read;
      host_valid_q[0] <= host_issue;
      for (int s = 1; s < 3; s++) begin
        acc_valid_q[s] <= acc_valid_q[s-1];
        host_valid_q[s] <= host_valid_q[s-1];
      end
      tr_done <= host_valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    acc_select_q[0] <= acc_read_bin[1:0];
    for (int s = 1; s < 3; s++) begin
      acc_select_q[s] <= acc_select_q[s-1];
    end
    if (acc_valid_q[2]) begin
      acc_rdata <= capture_q[acc_select_q[2]];
    end
    if (host_valid_q[2]) begin
      tr_rdata <= capture_q[host_address_q[1:0]];
    end
  end

endmodule
