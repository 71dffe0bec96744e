// Four-phase request and acknowledge bridge from the fabric clock to the core clock.
module otdr_cdc_bridge (
  // fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        host_req,
  input  logic        host_abort,
  input  logic [13:0] host_address,
  input  logic        host_write,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata,
  output logic        host_error,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic [13:0] reg_address,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic        pending_q;
  logic        request_q;
  logic        acknowledge_h;
  logic [13:0] held_address_q;                   // no reset, loads as the request rises
  logic        held_write_q;
  logic [31:0] held_wdata_q;
  logic        launch;
  logic        request_c;
  logic        acknowledge_q;
  logic        busy_q;
  logic        dropped_q;
  logic        dropped;
  logic [31:0] answer_rdata_q;                   // no reset, loads only as the acknowledge rises
  logic        answer_error_q;

  // FABRIC SIDE

  // After hresetn the acknowledge synchronizer shows 1 until a real low arrives, so a request
  // still being served in the core is never taken for a new one.
  otdr_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge_q),
    .q     (acknowledge_h)
  );

  assign launch = (host_req || pending_q) && !request_q && !acknowledge_h && !host_abort;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
    end else if (host_abort) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
    end else if (launch) begin
      pending_q <= 1'b0;
      request_q <= 1'b1;
    end else begin
      if (host_req) begin
        pending_q <= 1'b1;
      end
      if (request_q && acknowledge_h) begin
        request_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      held_address_q <= host_address;
      held_write_q <= host_write;
      held_wdata_q <= host_wdata;
    end
  end

  // The answer registers of the core side are steady while the acknowledge is high.
  assign host_done = request_q && acknowledge_h;
  assign host_rdata = answer_rdata_q;
  assign host_error = answer_error_q;

  // CORE SIDE
  // The request synchronizer resets to 1 and the acknowledge to 1, so after rst_n the core side
  // first waits for the request to be seen low and never replays one from before the reset.
  otdr_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_c)
  );

  // A request withdrawn by hresetn is finished in the core but never acknowledged.
  assign dropped = dropped_q || !request_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b1;
      busy_q <= 1'b0;
      dropped_q <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      reg_req <= 1'b0;
      if (acknowledge_q) begin
        if (!request_c) begin
          acknowledge_q <= 1'b0;
        end
      end else if (busy_q) begin
        dropped_q <= dropped;
        if (reg_done) begin
          busy_q <= 1'b0;
          acknowledge_q <= !dropped;
        end
      end else if (request_c) begin
        busy_q <= 1'b1;
        dropped_q <= 1'b0;
        reg_req <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!acknowledge_q && !busy_q && request_c) begin
      reg_address <= held_address_q;
      reg_write <= held_write_q;
      reg_wdata <= held_wdata_q;
    end
  end

  always_ff @(posedge clk) begin
    if (busy_q && reg_done && !dropped) begin
      answer_rdata_q <= reg_rdata;
      answer_error_q <= reg_error;
    end
  end

endmodule
