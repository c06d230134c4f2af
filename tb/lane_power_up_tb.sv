`timescale 1ns/1ps

module lane_power_up_tb;

  // CLOCKS AND RESETS
  logic       core_clk = 0;
  logic       hclk = 0;
  logic [3:0] rx_fclk = '0;
  logic [3:0] rx_run = '0;                 // a lane's forwarded clock toggles
  logic       core_rst_n = 0;
  logic       hresetn = 0;
  logic       watch = 0;                   // the core reset has taken effect

  always #0.4705 core_clk = !core_clk;

  initial begin
    #0.3;
    forever #1.25 hclk = !hclk;
  end

  for (genvar l = 0; l < 4; l++) begin : g_rx_clock
    initial begin
      wait (rx_run[l]);
      #(0.11 * (l + 1));
      forever #0.64 rx_fclk[l] = !rx_fclk[l];
    end
  end

  // DESIGN
  logic [131:0] rx_data [4];
  logic [3:0]   rx_valid = '1;
  logic [256:0] tx_data [4];
  logic [3:0]   tx_stuff;
  logic [3:0]   tx_valid;
  logic [3:0]   tx_strobe = '0;

  logic         hsel;
  logic         hwrite;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  rate_transcoder dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_fclk0   (rx_fclk[0]),
    .rx_fclk1   (rx_fclk[1]),
    .rx_fclk2   (rx_fclk[2]),
    .rx_fclk3   (rx_fclk[3]),
    .rx_rst_n0  (1'b1),
    .rx_rst_n1  (1'b1),
    .rx_rst_n2  (1'b1),
    .rx_rst_n3  (1'b1),
    .rx_data0   (rx_data[0]),
    .rx_data1   (rx_data[1]),
    .rx_data2   (rx_data[2]),
    .rx_data3   (rx_data[3]),
    .rx_valid0  (rx_valid[0]),
    .rx_valid1  (rx_valid[1]),
    .rx_valid2  (rx_valid[2]),
    .rx_valid3  (rx_valid[3]),
    .tx_data0   (tx_data[0]),
    .tx_data1   (tx_data[1]),
    .tx_data2   (tx_data[2]),
    .tx_data3   (tx_data[3]),
    .tx_stuff0  (tx_stuff[0]),
    .tx_stuff1  (tx_stuff[1]),
    .tx_stuff2  (tx_stuff[2]),
    .tx_stuff3  (tx_stuff[3]),
    .tx_valid0  (tx_valid[0]),
    .tx_valid1  (tx_valid[1]),
    .tx_valid2  (tx_valid[2]),
    .tx_valid3  (tx_valid[3]),
    .tx_strobe0 (tx_strobe[0]),
    .tx_strobe1 (tx_strobe[1]),
    .tx_strobe2 (tx_strobe[2]),
    .tx_strobe3 (tx_strobe[3]),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .hwrite     (hwrite),
    .hready     (hreadyout),
    .haddr      (haddr),
    .htrans     (htrans),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (23'h0),
    .scan_out   ()
  );

  ahb_master u_master (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel_dut   (hsel),
    .hsel_other (),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata)
  );

  // POWER-UP LEVELS
  // Set before the first clock edge, so the flops start from these levels instead of their reset
  // values. At FIFO_DEPTH 10 the write pointer's window is codes 6 to 25, and code 6 (Gray 5) is
  // the cleared pointer, so lane 0 keeps an empty FIFO, lanes 1 and 3 start outside the window and
  // lane 2 five entries ahead of the read side. Lane 3's report alone is high.
  initial begin
    dut.g_lane[0].u_lane.u_fifo.clear_request = 1'b1;
    dut.g_lane[0].u_lane.u_fifo.write_cleared = 1'b1;
    dut.g_lane[0].u_lane.u_fifo.write_code = 5'd6;
    dut.g_lane[0].u_lane.u_fifo.write_gray = 5'd5;

    dut.g_lane[1].u_lane.u_fifo.clear_request = 1'b1;
    dut.g_lane[1].u_lane.u_fifo.write_cleared = 1'b1;
    dut.g_lane[1].u_lane.u_fifo.write_code = 5'd2;
    dut.g_lane[1].u_lane.u_fifo.write_gray = 5'd3;

    dut.g_lane[2].u_lane.u_fifo.clear_request = 1'b1;
    dut.g_lane[2].u_lane.u_fifo.write_cleared = 1'b1;
    dut.g_lane[2].u_lane.u_fifo.write_code = 5'd11;
    dut.g_lane[2].u_lane.u_fifo.write_gray = 5'd14;

    dut.g_lane[3].u_lane.u_fifo.clear_request = 1'b0;
    dut.g_lane[3].u_lane.u_fifo.write_cleared = 1'b1;
    dut.g_lane[3].u_lane.u_fifo.write_code = 5'd26;
    dut.g_lane[3].u_lane.u_fifo.write_gray = 5'd23;

    // With +stale_request_sync lane 0's request synchroniser in rx_fclk0 also powers up with 1 in
    // its first stage and 0 in its second. When the clock starts this makes a one-cycle report
    // that no request caused, which the core must not take as the answer to its request.
    if ($test$plusargs("stale_request_sync")) begin
      dut.g_lane[0].u_lane.u_fifo.u_clear_request_sync.meta = 1'b1;
      dut.g_lane[0].u_lane.u_fifo.u_clear_request_sync.q = 1'b0;
    end
  end

  // CHECK BOOKKEEPING
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("%0.3f ns: ERROR %s", $realtime, message);
  endfunction

  // RECEIVE TRAFFIC
  // Block 2k is the older half of entry k, and every payload names its lane and index.
  function automatic logic [65:0] data_block(int lane, int index);
    return {8'hC1, 8'(lane), 16'h0000, 32'(index), 2'b01};
  endfunction

  for (genvar l = 0; l < 4; l++) begin : g_traffic
    int entries = 0;

    initial rx_data[l] = {data_block(l, 1), data_block(l, 0)};

    always @(negedge rx_fclk[l]) begin
      entries <= entries + 1;
      rx_data[l] <= {data_block(l, 2 * entries + 3), data_block(l, 2 * entries + 2)};
    end
  end

  // STROBES
  logic strobe_on = 0;

  always @(negedge core_clk) begin
    if (strobe_on)
      tx_strobe <= {4{!tx_strobe[0]}};
    else
      tx_strobe <= '0;
  end

  // ANSWERS AND FIFO TAKES
  longint cycle = 0;
  int     stuff_answers [4] = '{0, 0, 0, 0};
  int     data_answers [4] = '{0, 0, 0, 0};
  int     stopped_takes [4] = '{0, 0, 0, 0};
  int     next_index [4] = '{-1, -1, -1, -1};
  int     first_index [4] = '{-1, -1, -1, -1};
  bit     ready_seen [4] = '{0, 0, 0, 0};
  realtime ready_time [4];
  realtime start_time;

  function automatic string superblock_problem(int l, logic [256:0] sb);
    logic [63:0] payload;
    int          base;
    if (sb[0] !== 1'b1)
      return $sformatf("superblock 0x%065h is not four data blocks", sb);
    base = int'(sb[32:1]);
    for (int j = 0; j < 4; j++) begin
      payload = sb[64 * j + 1 +: 64];
      if (payload !== {8'hC1, 8'(l), 16'h0000, 32'(base + j)})
        return $sformatf("block %0d of superblock 0x%065h was not presented after rx_fclk%0d started", j, sb, l);
    end
    if (base % 2 != 0)
      return $sformatf("superblock starts at block %0d, the newer half of an entry", base);
    if (next_index[l] >= 0 && base != next_index[l])
      return $sformatf("superblock starts at block %0d, expected %0d", base, next_index[l]);
    return "";
  endfunction

  always @(posedge core_clk)
    cycle <= cycle + 1;

  for (genvar l = 0; l < 4; l++) begin : g_watch
    bit ready_reported = 0;
    bit take_reported = 0;
    bit data_reported = 0;

    always @(negedge core_clk) begin
      if (watch && !rx_run[l] && dut.lane_ready[l] && !ready_reported) begin
        fail($sformatf("lane %0d: lane_ready rose while rx_fclk%0d was stopped", l, l));
        ready_reported = 1;
      end
      if (watch && rx_run[l] && dut.lane_ready[l] && !ready_seen[l]) begin
        ready_seen[l] = 1;
        ready_time[l] = $realtime;
      end
      if (watch && !rx_run[l] && dut.g_lane[l].fifo_take && dut.g_lane[l].fifo_valid) begin
        stopped_takes[l]++;
        if (!take_reported)
          fail($sformatf("lane %0d: FIFO entry taken while rx_fclk%0d was stopped", l, l));
        take_reported = 1;
      end

      if (tx_valid[l] && tx_stuff[l]) begin
        stuff_answers[l]++;
      end else if (tx_valid[l] && watch) begin
        string problem;
        data_answers[l]++;
        if (!rx_run[l]) begin
          if (!data_reported)
            fail($sformatf("port %0d: data answer 0x%065h while rx_fclk%0d was stopped", l, tx_data[l], l));
          data_reported = 1;
        end else begin
          problem = superblock_problem(l, tx_data[l]);
          if (problem != "")
            fail($sformatf("port %0d: %s", l, problem));
          if (first_index[l] < 0)
            first_index[l] = int'(tx_data[l][32:1]);
          next_index[l] = int'(tx_data[l][32:1]) + 4;
        end
      end
    end
  end

  // BUS ACCESSES
  task automatic bus_access(bit write, logic [11:0] addr, logic [31:0] wdata, output bit error,
                            output logic [31:0] rdata);
    int id;
    id = u_master.post(0, write, addr, 3'd2, wdata);
    u_master.wait_done(id);
    error = u_master.error[id];
    rdata = u_master.rdata[id];
  endtask

  function automatic logic [11:0] port_address(int p, int offset);
    return 12'(12'h100 + 12'h040 * p + offset);
  endfunction

  task automatic port_write(int p, int offset, logic [31:0] value, string name);
    bit          error;
    logic [31:0] rdata;
    bus_access(1, port_address(p, offset), value, error, rdata);
    if (error)
      fail($sformatf("port %0d: %s write 0x%08h ended with ERROR", p, name, value));
  endtask

  task automatic port_read(int p, int offset, output logic [31:0] value);
    bit error;
    bus_access(0, port_address(p, offset), 0, error, value);
    if (error)
      fail($sformatf("port %0d: read of 0x%03h ended with ERROR", p, port_address(p, offset)));
  endtask

  task automatic wait_core_ready();
    bit          error;
    logic [31:0] value;
    int          tries = 0;
    do begin
      bus_access(0, 12'h008, 0, error, value);
      tries++;
    end while (value[0] !== 1'b1 && tries < 100);
    if (value[0] !== 1'b1)
      fail("BUS_STATUS.core_ready never rose");
  endtask

  // STOPPED LANES
  task automatic check_stopped();
    logic [31:0] status;
    logic [31:0] banks;
    for (int p = 0; p < 4; p++) begin
      port_read(p, 'h08, status);
      port_read(p, 'h10, banks);
      if (status[6] !== 1'b0)
        fail($sformatf("lane %0d: STATUS 0x%08h reads lane_ready 1 while rx_fclk%0d was stopped", p, status, p));
      if (status[11] !== 1'b0)
        fail($sformatf("port %0d: STATUS 0x%08h shows sync_error while rx_fclk%0d was stopped", p, status, p));
      if (banks[14:0] !== 15'd0)
        fail($sformatf("port %0d: BANKS 0x%08h holds superblocks while rx_fclk%0d was stopped", p, banks, p));
      if (stuff_answers[p] == 0)
        fail($sformatf("port %0d: no stuff answer to the strobes", p));
    end
  endtask

  // STARTED LANES
  task automatic check_started();
    logic [31:0] status;
    for (int p = 0; p < 4; p++) begin
      if (!ready_seen[p])
        fail($sformatf("lane %0d: lane_ready did not rise after rx_fclk%0d started", p, p));
      else if (ready_time[p] - start_time > 16 * 1.28)
        fail($sformatf("lane %0d: lane_ready rose %0.3f ns after rx_fclk%0d started, later than 16 cycles", p,
                       ready_time[p] - start_time, p));
      port_read(p, 'h08, status);
      if (status[6] !== 1'b1)
        fail($sformatf("lane %0d: STATUS 0x%08h reads lane_ready 0 with rx_fclk%0d running", p, status, p));
      if (status[11:10] !== 2'b00)
        fail($sformatf("port %0d: STATUS 0x%08h shows fifo_overflow or sync_error", p, status));
      if (data_answers[p] < 500)
        fail($sformatf("port %0d: %0d data answers with rx_fclk%0d running, expected at least 500",
                       p, data_answers[p], p));
    end
  endtask

  // SEQUENCE
  // The command raises Cm at the first frame boundary, so data slots are offered while the lanes
  // are still stopped.
  initial begin
    #10.0;
    watch = 1;
    #30.0;
    core_rst_n = 1;
    hresetn = 1;
    strobe_on = 1;
    wait_core_ready();

    for (int p = 0; p < 4; p++) begin
      port_write(p, 'h04, 32'h0000_5151, "FRAME");
      port_write(p, 'h00, (70 << 8) | 2, "CMD");
    end
    repeat (2000) @(posedge core_clk);
    check_stopped();
    $display("STOPPED %0d core cycles, stuff answers %0d %0d %0d %0d, data answers %0d %0d %0d %0d",
             cycle, stuff_answers[0], stuff_answers[1], stuff_answers[2], stuff_answers[3],
             data_answers[0], data_answers[1], data_answers[2], data_answers[3]);

    for (int p = 0; p < 4; p++)
      data_answers[p] = 0;
    start_time = $realtime;
    rx_run = '1;
    repeat (3000) @(posedge core_clk);
    check_started();
    for (int p = 0; p < 4; p++)
      $display("STARTED lane %0d: lane_ready %0.3f ns after rx_fclk%0d started, %0d data answers from block %0d",
               p, ready_seen[p] ? ready_time[p] - start_time : -1.0, p, data_answers[p], first_index[p]);

    $display("RUN END after %0d core cycles, %0d failures", cycle, failures);
    $finish;
  end

  initial begin
    #20000.0;
    fail("watchdog: run did not finish");
    $display("RUN END after %0d core cycles, %0d failures", cycle, failures);
    $finish;
  end

endmodule
