// Two-flop synchroniser for one level crossing into the clock of its flops.
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
