`timescale 1ns/1ps

module rx_lane_tb #(
  parameter int FIFO_DEPTH = 8
);

  // CLOCKS
  logic rx_clk = 0;
  logic core_clk = 0;
  real  core_period = 0.941;
  real  rx_period = 1.28;
  real  rx_ppm = 0.0;
  bit   rx_stop = 0;

  initial begin
    realtime edge_time;
    edge_time = 0;
    forever begin
      edge_time += core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    realtime edge_time;
    edge_time = 0.13;
    forever begin
      edge_time += rx_period / (1.0 + rx_ppm * 1.0e-6) / 2.0;
      #(edge_time - $realtime);
      if (rx_stop && !rx_clk) begin
        wait (!rx_stop);
        edge_time = $realtime;
      end else begin
        rx_clk = ~rx_clk;
      end
    end
  end

  // DESIGN
  logic         rx_reset = 1;
  logic         core_reset = 1;
  logic         lane_reset = 1;           // rx_reset in core_clk
  logic [131:0] rx_data = '0;
  logic         rx_valid = 0;
  logic         fifo_take = 0;
  logic         fifo_valid;
  logic [131:0] fifo_data;
  logic         lane_ready;
  logic [15:0]  drop_count;
  logic         drop_counting;

  rx_lane #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) dut (
    .rx_clk(rx_clk),
    .rx_reset(rx_reset),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .lane_reset(lane_reset),
    .fifo_take(fifo_take),
    .scan_en(1'b0),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .lane_ready(lane_ready),
    .drop_count(drop_count),
    .drop_counting(drop_counting)
  );

  // CHECK BOOKKEEPING
  int      failures = 0;
  int      delivered = 0;
  realtime delivered_time [$];
  bit      came_out [int];

  function automatic void fail(string message);
    failures++;
    if (failures <= 50)
      $display("%0.3f ns: ERROR depth %0d: %s", $realtime, FIFO_DEPTH, message);
  endfunction

  // WRITER
  // Every entry presented at the pins is kept, with its sample time and whether a reset input was
  // high at that edge. Bits [31:0] carry the entry number and bits [63:32] its complement.
  localparam int WRITE_OFF = 0;
  localparam int WRITE_EVERY = 1;          // 100G, every cycle
  localparam int WRITE_QUARTER = 2;        // 25G, one cycle in four
  localparam int WRITE_BURST = 3;          // burst_left entries back to back, then off
  localparam int WRITE_BELOW_FULL = 4;     // random, never more than the depth outstanding

  int           write_mode = WRITE_OFF;
  int           burst_left = 0;
  int           presented = 0;
  logic [131:0] sent_data [$];
  realtime      sent_time [$];
  bit           sent_in_reset [$];
  int           phase_count = 0;
  int           base_presented = 0;
  int           base_delivered = 0;

  function automatic logic [131:0] make_entry(int number);
    return {$urandom, $urandom, 4'($urandom), ~32'(number), 32'(number)};
  endfunction

  // Deliveries older than six write edges are surely seen by the write side, as in the
  // specification's pointer round trip.
  function automatic int outstanding(realtime t);
    int freed;
    freed = 0;
    for (int i = delivered_time.size() - 1; i >= 0; i--)
      if (delivered_time[i] <= t) begin
        freed = i + 1;
        break;
      end
    return (presented - base_presented) - (freed - base_delivered);
  endfunction

  always @(posedge rx_clk) begin
    bit valid;
    if (rx_valid) begin
      sent_data.push_back(rx_data);
      sent_time.push_back($realtime);
      sent_in_reset.push_back(rx_reset || lane_reset || core_reset);
    end

    phase_count++;
    case (write_mode)
      WRITE_EVERY: valid = 1;
      WRITE_QUARTER: valid = (phase_count % 4) == 0;
      WRITE_BURST: valid = burst_left > 0;
      WRITE_BELOW_FULL: valid = ($urandom_range(99) < 70) &&
                                (outstanding($realtime - 6.0 * rx_period) < FIFO_DEPTH);
      default: valid = 0;
    endcase
    if (write_mode == WRITE_BURST && valid)
      burst_left--;
    rx_valid <= valid;
    if (valid) begin
      rx_data <= make_entry(presented);
      presented++;
    end else begin
      rx_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  // READER
  localparam int TAKE_NEVER = 0;
  localparam int TAKE_ALWAYS = 1;
  localparam int TAKE_RANDOM = 2;

  int      take_mode = TAKE_NEVER;
  int      take_permille = 500;
  int      last_number = -1;
  int      gaps = 0;
  realtime last_valid_time = 0;

  always @(negedge core_clk) begin
    case (take_mode)
      TAKE_ALWAYS: fifo_take <= 1;
      TAKE_RANDOM: fifo_take <= $urandom_range(999) < take_permille;
      default: fifo_take <= 0;
    endcase
  end

  always @(posedge core_clk) begin
    if (fifo_valid === 1'b1) begin
      last_valid_time = $realtime;
      if (!lane_ready)
        fail("fifo_valid high while lane_ready is low");
    end
    if (fifo_valid === 1'b1 && fifo_take) begin
      int number;
      number = int'(fifo_data[31:0]);
      if (fifo_data[63:32] !== ~fifo_data[31:0] || number < 0 || number >= sent_data.size()) begin
        fail($sformatf("entry with no valid number (0x%033h)", fifo_data));
      end else begin
        if (fifo_data !== sent_data[number])
          fail($sformatf("entry %0d delivered with wrong data", number));
        if (number <= last_number)
          fail($sformatf("entry %0d delivered after entry %0d", number, last_number));
        else
          gaps += number - last_number - 1;
        if (sent_in_reset[number])
          fail($sformatf("entry %0d was sampled while a reset input was high and still came out", number));
        last_number = number;
        came_out[number] = 1;
      end
      delivered++;
      delivered_time.push_back($realtime);
    end
  end

  // DROP COUNT
  // Steps are added as the port counters add them, in each cycle with drop_counting high, so the
  // restart to 0 must fall in cycles where it is low. A counted step is at most one, because the
  // write clock is slower than the core clock and the count crosses in Gray code.
  int          drops_seen = 0;
  logic [15:0] previous_drops = '0;

  always @(posedge core_clk) begin
    if (drop_counting === 1'b1) begin
      if (drop_count - previous_drops > 16'd1)
        fail($sformatf("drop_count stepped from %0d to %0d while counted", previous_drops, drop_count));
      else
        drops_seen += int'(drop_count - previous_drops);
    end
    previous_drops = drop_count;
  end

  // COMMON TASKS
  task automatic settle();
    repeat (24) @(posedge rx_clk);
    repeat (8) @(posedge core_clk);
  endtask

  task automatic drain();
    take_mode = TAKE_ALWAYS;
    do
      repeat (8) @(posedge core_clk);
    while ($realtime - last_valid_time < 30.0);
  endtask

  // Entries dropped at the end of a test show as a gap only at the next delivery
  task automatic flush_tail();
    take_mode = TAKE_ALWAYS;
    write_mode = WRITE_QUARTER;
    repeat (40) @(posedge rx_clk);
    write_mode = WRITE_OFF;
    settle();
    drain();
    settle();
  endtask

  // Every entry presented from the later reset release plus 16 write edges on must come out
  task automatic expect_resume(realtime released, string name);
    int first_required;
    first_required = -1;
    foreach (sent_time[i])
      if (sent_time[i] >= released + 16.0 * rx_period) begin
        first_required = i;
        break;
      end
    if (first_required < 0) begin
      fail($sformatf("%s: no entry presented 16 cycles after the release", name));
      return;
    end
    if (last_number < first_required)
      fail($sformatf("%s: entry %0d, presented 16 write cycles after the release, never came out", name, first_required));
  endtask

  // TESTS
  int expect_depth;

  task automatic test_full();
    int start_delivered;
    int start_drops;
    int start_gaps;
    int round_first;
    for (int round = 0; round < 2 * FIFO_DEPTH; round++) begin

      // move the pointers one place further than the last round left them
      write_mode = WRITE_OFF;
      take_mode = TAKE_ALWAYS;
      burst_left = FIFO_DEPTH + 1;
      write_mode = WRITE_BURST;
      wait (burst_left == 0);
      settle();
      write_mode = WRITE_OFF;
      drain();

      // fill against a stopped reader
      take_mode = TAKE_NEVER;
      settle();
      start_delivered = delivered;
      start_drops = drops_seen;
      start_gaps = gaps;
      round_first = presented;
      burst_left = FIFO_DEPTH + 2;
      write_mode = WRITE_BURST;
      wait (burst_left == 0);
      settle();
      write_mode = WRITE_OFF;
      if (drops_seen - start_drops != 2)
        fail($sformatf("full round %0d: drop_count rose by %0d, expected 2", round, drops_seen - start_drops));
      drain();
      if (delivered - start_delivered != expect_depth)
        fail($sformatf("full round %0d: %0d entries held against a stopped reader, expected %0d", round,
                       delivered - start_delivered, expect_depth));
      if (last_number != round_first + delivered - start_delivered - 1 || gaps != start_gaps)
        fail($sformatf("full round %0d: the kept entries are not the first ones of the burst", round));
    end
    flush_tail();
  endtask

  task automatic test_below_full();
    int start_drops;
    int start_gaps;
    take_mode = TAKE_RANDOM;
    take_permille = 300;
    start_drops = drops_seen;
    start_gaps = gaps;
    base_presented = presented;
    base_delivered = delivered;
    write_mode = WRITE_BELOW_FULL;
    repeat (3000) @(posedge rx_clk);
    write_mode = WRITE_OFF;
    settle();
    drain();
    if (drops_seen != start_drops || gaps != start_gaps)
      fail($sformatf("below full: %0d drops and %0d missing entries", drops_seen - start_drops, gaps - start_gaps));
    if (last_number != presented - 1)
      fail("below full: the last entry did not come out");
  endtask

  task automatic test_overflow();
    int start_drops;
    int start_gaps;
    take_mode = TAKE_RANDOM;
    take_permille = 400;
    start_drops = drops_seen;
    start_gaps = gaps;
    write_mode = WRITE_EVERY;
    repeat (3000) @(posedge rx_clk);
    flush_tail();
    $display("depth %0d: %0d entries dropped under overflow", FIFO_DEPTH, drops_seen - start_drops);
    if (drops_seen == start_drops)
      fail("overflow: no entry was dropped");
    if (drops_seen - start_drops != gaps - start_gaps)
      fail($sformatf("overflow: drop_count rose by %0d, %0d entries missing", drops_seen - start_drops, gaps - start_gaps));
    if (last_number != presented - 1)
      fail("overflow: the last entry did not come out");
  endtask

  // A lane reset holds both sides, a core reset only the read side. The lane reset reaches the
  // core through its own synchroniser, skew core cycles after it reaches the write side.
  task automatic test_reset(bit lane, int skew);
    realtime asserted;
    realtime released;
    int      first_number;
    int      before_number;
    int      start_drops;
    bit      ready_fell;
    string   name;
    name = lane ? "lane reset" : "core reset";
    take_mode = TAKE_ALWAYS;
    first_number = presented;
    write_mode = (skew % 2) ? WRITE_QUARTER : WRITE_EVERY;
    repeat (200 + 13 * skew) @(posedge rx_clk);
    start_drops = drops_seen;
    asserted = $realtime;
    before_number = presented;
    fork
      if (lane) begin
        @(negedge rx_clk);
        rx_reset = 1;
        repeat (6) @(negedge rx_clk);
        rx_reset = 0;
      end
      begin
        repeat (skew) @(negedge core_clk);
        if (lane)
          lane_reset = 1;
        else
          core_reset = 1;
        repeat (8) @(negedge core_clk);
        lane_reset = 0;
        core_reset = 0;
      end
    join
    released = $realtime;
    ready_fell = 0;
    repeat (40) begin
      @(posedge core_clk);
      if (!lane_ready)
        ready_fell = 1;
    end
    repeat (160) @(posedge rx_clk);
    write_mode = WRITE_OFF;
    settle();
    drain();
    if (!ready_fell)
      fail($sformatf("%s: lane_ready never fell", name));
    if (!lane_ready)
      fail($sformatf("%s: lane_ready did not return", name));
    if (drops_seen != start_drops)
      fail($sformatf("%s: counted as %0d drops", name, drops_seen - start_drops));
    expect_resume(released, name);
    if (last_number != presented - 1)
      fail($sformatf("%s: the last entry did not come out", name));

    // entries lost must be the FIFO's and the capture stage's, or presented during the reset
    foreach (sent_time[i])
      if (i >= first_number && i < before_number && sent_time[i] < asserted - (FIFO_DEPTH + 3) * rx_period &&
          !came_out.exists(i))
        fail($sformatf("%s: entry %0d from well before the reset never came out", name, i));
  endtask

  // A stopped write clock keeps the lane out of service after a core reset until it runs again
  task automatic test_stopped_clock();
    realtime restarted;
    take_mode = TAKE_ALWAYS;
    write_mode = WRITE_OFF;
    settle();
    drain();
    @(negedge rx_clk);
    rx_stop = 1;
    repeat (4) @(negedge core_clk);
    core_reset = 1;
    repeat (8) @(negedge core_clk);
    core_reset = 0;
    repeat (200) begin
      @(posedge core_clk);
      if (lane_ready !== 1'b0 || fifo_valid !== 1'b0)
        fail("lane ready or valid while its write clock is stopped after a core reset");
    end
    write_mode = WRITE_EVERY;
    rx_stop = 0;
    restarted = $realtime;
    repeat (300) @(posedge rx_clk);
    write_mode = WRITE_OFF;
    settle();
    drain();
    if (!lane_ready)
      fail("lane_ready did not rise after the write clock restarted");
    expect_resume(restarted, "stopped clock");
  endtask

  task automatic test_ppm();
    int start_drops;
    int start_gaps;
    int start_presented;
    rx_ppm = 100.0;
    take_mode = TAKE_ALWAYS;
    start_drops = drops_seen;
    start_gaps = gaps;
    start_presented = presented;
    write_mode = WRITE_EVERY;
    repeat (20000) @(posedge rx_clk);
    write_mode = WRITE_OFF;
    settle();
    drain();
    settle();
    $display("depth %0d: %0d entries at 100G +100 ppm, %0d dropped", FIFO_DEPTH, presented - start_presented,
             drops_seen - start_drops);
    if (drops_seen != start_drops || gaps != start_gaps)
      fail($sformatf("+100 ppm at 100G: %0d drops and %0d missing entries", drops_seen - start_drops, gaps - start_gaps));
    rx_ppm = 0.0;
  endtask

  // WATCHDOG
  initial begin
    #(400000.0);
    fail("watchdog: run did not finish");
    $display("FIFO DEPTH %0d FAIL", FIFO_DEPTH);
    $fatal(1, "watchdog");
  end

  initial begin
    realtime released;
    expect_depth = FIFO_DEPTH;
    void'($value$plusargs("expect_depth=%d", expect_depth));
    $display("depth %0d, expected depth %0d", FIFO_DEPTH, expect_depth);

    // START-UP
    repeat (6) @(negedge rx_clk);
    rx_reset = 0;
    @(negedge core_clk);
    lane_reset = 0;
    core_reset = 0;
    released = $realtime;
    write_mode = WRITE_QUARTER;
    take_mode = TAKE_ALWAYS;
    repeat (100) @(posedge rx_clk);
    write_mode = WRITE_OFF;
    settle();
    drain();
    expect_resume(released, "start-up");

    test_full();
    test_below_full();
    test_overflow();
    for (int skew = 0; skew < 4; skew++) begin
      test_reset(1, skew);
      test_reset(0, skew);
    end
    test_stopped_clock();
    test_ppm();

    $display("depth %0d: %0d entries presented, %0d delivered, %0d dropped, %0d lost in resets", FIFO_DEPTH,
             presented, delivered, drops_seen, gaps - drops_seen);
    if (failures == 0) begin
      $display("FIFO DEPTH %0d PASS", FIFO_DEPTH);
      $finish;
    end
    $display("FIFO DEPTH %0d FAIL, %0d failures", FIFO_DEPTH, failures);
    $fatal(1, "failures");
  end

endmodule
