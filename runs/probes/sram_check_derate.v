module sram_check (clk, d);
  input clk;
  input d;
  wire write_enable;

  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d), .QN(write_enable));
  fakeram7_64x256 u_macro (.clk(clk), .we_in(write_enable), .ce_in(1'b1));
endmodule
