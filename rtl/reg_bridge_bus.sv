// Bus half of the register handshake, holding one core access while its request level is high.
module reg_bridge_bus (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        start_write,
  input  logic [11:0] start_addr,
  input  logic [31:0] start_wdata,
  output logic        core_ready,
  output logic        idle,
  output logic        done,
  output logic        done_error,
  output logic [31:0] done_rdata,
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  logic ack_sync;
  logic armed;                  // core level seen low since reset

  sync_cell u_ack_sync (
    .clk(clk),
    .d(ack),
    .q(ack_sync)
  );

  // ARMING
  // The level is watched during reset too, so that an access in the first cycle after reset
  // finds the half ready when the core half is already idle.
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= !ack_sync;
    end else if (!ack_sync) begin
      armed <= 1'b1;
    end
  end

  assign core_ready = armed && !reset;
  assign idle = core_ready && !req && !ack_sync;

  // REQUEST
  always_ff @(posedge clk) begin
    if (reset) begin
      req <= 1'b0;
    end else if (start && idle) begin
      req <= 1'b1;
    end else if (req && ack_sync) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && idle) begin
      req_write <= start_write;
      req_addr <= start_addr;
      req_wdata <= start_wdata;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= req && ack_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (req && ack_sync) begin
      done_error <= ack_error;
      done_rdata <= ack_rdata;
    end
  end

endmodule
