// One receive lane: capture bank and receive FIFO into the core clock.
module rx_lane #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic         rx_clk,
  input  logic         rx_reset,
  input  logic [131:0] rx_data,
  input  logic         rx_valid,
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         lane_reset,
  input  logic         fifo_take,
  input  logic         scan_en,
  output logic         fifo_valid,
  output logic [131:0] fifo_data,
  output logic         lane_ready,
  output logic [15:0]  drop_count,
  output logic         drop_counting
);

  logic [131:0] capture_data;
  logic         capture_valid;

  rx_capture u_capture (
    .clk(rx_clk),
    .reset(rx_reset),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .data(capture_data),
    .valid(capture_valid)
  );

  rx_fifo #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_fifo (
    .rx_clk(rx_clk),
    .rx_reset(rx_reset),
    .write_valid(capture_valid),
    .write_data(capture_data),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .lane_reset(lane_reset),
    .fifo_take(fifo_take),
    .scan_en(scan_en),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .lane_ready(lane_ready),
    .drop_count(drop_count),
    .drop_counting(drop_counting)
  );

endmodule
