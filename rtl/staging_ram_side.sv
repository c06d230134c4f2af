// Wrapper of the 64x21 single-port macro that holds the side word of each staged superblock.
module staging_ram_side (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata
);

  fakeram7_64x21 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
