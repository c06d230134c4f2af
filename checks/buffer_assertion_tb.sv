// Directed run of one port with strobes in every cycle, for the write buffer's assertion.
module buffer_assertion_tb;

  logic         clk = 0;
  logic         reset = 1;
  logic         cmd_go = 0;
  logic         tx_strobe = 0;
  logic [131:0] fifo_data;
  logic         fifo_take;
  logic [256:0] tx_data;
  logic         tx_stuff;
  logic         tx_valid;
  int           cycle = 0;
  int           answers = 0;

  always #0.5 clk = !clk;

  // Every entry carries two data blocks.
  assign fifo_data = {2'b01, {64{cycle[0]}}, 2'b01, {64{cycle[1]}}};

  port_path dut (
    .clk                (clk),
    .scan_en            (1'b0),
    .reset              (reset),
    .lane_reset         (1'b0),
    .fifo_valid         (1'b1),
    .fifo_data          (fifo_data),
    .fifo_take          (fifo_take),
    .tx_strobe          (tx_strobe),
    .tx_data            (tx_data),
    .tx_stuff           (tx_stuff),
    .tx_valid           (tx_valid),
    .cfg_p              (7'd20),
    .cfg_ramp           (7'd127),
    .cmd_go             (cmd_go),
    .cmd_mode           (2'd0),
    .cmd_target         (7'd20),
    .busy               (),
    .at_target          (),
    .mode               (),
    .wbank              (),
    .rbank              (),
    .cm                 (),
    .cm_target          (),
    .frame_pos          (),
    .bank0_level        (),
    .bank1_level        (),
    .last_seq           (),
    .last_mode          (),
    .event_sent         (),
    .event_stuffed      (),
    .event_empty        (),
    .event_strobe_error (),
    .event_change_done  (),
    .event_errors       ()
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tx_valid && !tx_stuff) answers <= answers + 1;
  end

  // Cm is taken to P, so every slot carries data, and the framer strobes in every cycle.
  initial begin
    repeat (5) @(posedge clk);
    reset <= 0;
    repeat (2) @(posedge clk);
    cmd_go <= 1;
    @(posedge clk);
    cmd_go <= 0;
    repeat (20) @(posedge clk);
    tx_strobe <= 1;
    repeat (2000) @(posedge clk);
    $display("RUN END after %0d cycles, %0d data answers", cycle, answers);
    $finish;
  end

endmodule
