// Per-cycle trace of the top's ports and of each port's taken superblocks.
module compare_ports_probe #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] ports
);

  // Sampled mid-cycle, when every register of the cycle has settled.
  longint unsigned cycle = 0;
  logic [WIDTH-1:0] last;
  bit started = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (!started || ports !== last) begin
      $display("TRACE %0d ports %h", cycle, ports);
    end
    last <= ports;
    started <= 1;
  end

endmodule

module compare_taken_probe (
  input logic clk,
  input logic sb_valid,
  input logic sb_ready
);

  longint unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (sb_valid && sb_ready) begin
      $display("TRACE %0d taken %m", cycle);
    end
  end

endmodule
