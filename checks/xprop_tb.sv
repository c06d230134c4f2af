// Four-state check that no control output is unknown once every reset has acted.
`timescale 1ns/1ps

module xprop_tb;

  logic core_clk = 0;
  logic hclk = 0;
  logic [3:0] rx_fclk = 0;
  logic core_rst_n = 0;
  logic hresetn = 0;
  logic [3:0] rx_rst_n = 0;
  logic [3:0] tx_strobe = 0;
  logic hsel = 0;
  logic hwrite = 0;
  logic hready = 1;
  logic [11:0] haddr = 0;
  logic [1:0] htrans = 0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = 0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [256:0] tx_data [4];
  logic [3:0] tx_stuff;
  logic [3:0] tx_valid;
  logic [22:0] scan_out;
  integer cycle = 0;
  integer unknown = 0;

  // Icarus misjudges $isunknown on a concatenation, so the outputs are gathered in one vector.
  wire [32:0] control = {tx_valid, tx_stuff, hreadyout, hresp, scan_out};

  // CLOCKS
  always #0.4705 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;
  always #0.64 rx_fclk[0] = ~rx_fclk[0];
  always #0.6401 rx_fclk[1] = ~rx_fclk[1];
  always #0.6399 rx_fclk[2] = ~rx_fclk[2];
  always #0.6402 rx_fclk[3] = ~rx_fclk[3];

  rate_transcoder dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .rx_fclk0(rx_fclk[0]), .rx_fclk1(rx_fclk[1]), .rx_fclk2(rx_fclk[2]), .rx_fclk3(rx_fclk[3]),
    .rx_rst_n0(rx_rst_n[0]), .rx_rst_n1(rx_rst_n[1]), .rx_rst_n2(rx_rst_n[2]), .rx_rst_n3(rx_rst_n[3]),
    .rx_data0(132'd0), .rx_data1(132'd0), .rx_data2(132'd0), .rx_data3(132'd0),
    .rx_valid0(1'b0), .rx_valid1(1'b0), .rx_valid2(1'b0), .rx_valid3(1'b0),
    .tx_data0(tx_data[0]), .tx_data1(tx_data[1]), .tx_data2(tx_data[2]), .tx_data3(tx_data[3]),
    .tx_stuff0(tx_stuff[0]), .tx_stuff1(tx_stuff[1]), .tx_stuff2(tx_stuff[2]), .tx_stuff3(tx_stuff[3]),
    .tx_valid0(tx_valid[0]), .tx_valid1(tx_valid[1]), .tx_valid2(tx_valid[2]), .tx_valid3(tx_valid[3]),
    .tx_strobe0(tx_strobe[0]), .tx_strobe1(tx_strobe[1]), .tx_strobe2(tx_strobe[2]), .tx_strobe3(tx_strobe[3]),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hwdata(hwdata), .hready(hready), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(23'd0), .scan_out(scan_out)
  );

  // RESETS
  initial begin
    repeat (12) @(posedge hclk);
    core_rst_n = 1;
    hresetn = 1;
    rx_rst_n = 4'hf;
  end

  // STROBES AFTER RESET
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > 80) begin
      tx_strobe <= (cycle % 4 == 0) ? 4'hf : 4'h0;
    end
  end

  // CONTROL OUTPUTS
  // Judged from 20 core cycles after the last reset rises, which covers the synchroniser delay.
  always @(negedge core_clk) begin
    if (cycle > 60) begin
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        if (unknown < 10) begin
          $display("unknown control output at cycle %0d: valid %b stuff %b hreadyout %b hresp %b scan_out %b",
                   cycle, tx_valid, tx_stuff, hreadyout, hresp, scan_out);
        end
      end
    end
    if (cycle == 400) begin
      if (unknown == 0) begin
        $display("XPROP PASS");
      end else begin
        $display("XPROP FAIL: %0d cycles with an unknown control output", unknown);
      end
      $finish;
    end
  end

endmodule
