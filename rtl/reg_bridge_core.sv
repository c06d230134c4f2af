// Core half of the register handshake, executing each request once and holding its response.
module reg_bridge_core (
  input  logic        clk,
  input  logic        reset,
  input  logic        req,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        ack_error,
  output logic [31:0] ack_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  logic req_sync;
  logic armed;                  // bus level seen low since reset
  logic busy;                   // access issued, response pending
  logic execute;

  sync_cell u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  // ARMING
  // A request that was high across the reset is never executed, because the half waits for
  // the level to fall first.
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= !req_sync;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  // EXECUTION
  assign execute = !reset && armed && req_sync && !ack && !busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= execute;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (execute) begin
      busy <= 1'b1;
    end else if (response_valid) begin
      busy <= 1'b0;
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (reset) begin
      ack <= 1'b0;
    end else if (busy && response_valid) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && response_valid) begin
      ack_error <= response_error;
      ack_rdata <= response_rdata;
    end
  end

endmodule
