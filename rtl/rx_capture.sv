// Capture bank for one lane, registering the PCS data and valid at the lane clock.
module rx_capture (
  input  logic         clk,
  input  logic         reset,
  input  logic [131:0] rx_data,
  input  logic         rx_valid,
  output logic [131:0] data,
  output logic         valid
);

  // DATA BANK
  always_ff @(posedge clk) begin
    data <= rx_data;
  end

  // VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= rx_valid;
    end
  end

endmodule
