// Clear-on-read event counters of one port.
module port_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [15:0] drop_count,
  input  logic        drop_counting,
  input  logic        event_sent,
  input  logic        event_stuffed,
  input  logic        event_empty,
  input  logic [1:0]  event_errors,
  input  logic [4:0]  clear,              // read of sent, stuffed, empty, drops, errors
  output logic        event_drop,
  output logic [31:0] sent,
  output logic [31:0] stuffed,
  output logic [31:0] empty_slots,
  output logic [31:0] drops,
  output logic [31:0] errors
);

  // DROP DELTA
  // The lane's count steps by one per drop. drop_counting is low while the count may be
  // restarting (rx_fifo, DROP COUNT IN CORE), and it is registered with the same lag as the
  // count, so every step but the restart is added.
  logic [15:0] drop_previous;
  logic [15:0] drop_delta;

  always_ff @(posedge clk) begin
    drop_previous <= drop_count;
  end

  always_ff @(posedge clk) begin
    if (reset || !drop_counting) begin
      drop_delta <= '0;
    end else begin
      drop_delta <= drop_count - drop_previous;
    end
  end

  assign event_drop = (drop_delta != 16'd0);

  // COUNTERS
  logic [4:0][31:0] increment;
  logic [4:0][31:0] value;

  assign increment[0] = {31'd0, event_sent};
  assign increment[1] = {31'd0, event_stuffed};
  assign increment[2] = {31'd0, event_empty};
  assign increment[3] = {16'd0, drop_delta};
  assign increment[4] = {30'd0, event_errors};

  for (genvar c = 0; c < 5; c++) begin : g_counter
    logic counter_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(reset || clear[c] || (increment[c] != 32'd0)),
      .scan_en(scan_en),
      .gated_clk(counter_clk)
    );

    logic [31:0] count;

    // A read returns the old value, and the event of the read cycle starts the new count.
    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= '0;
      end else if (clear[c]) begin
        count <= increment[c];
      end else begin
        count <= count + increment[c];
      end
    end

    assign value[c] = count;
  end

  assign sent = value[0];
  assign stuffed = value[1];
  assign empty_slots = value[2];
  assign drops = value[3];
  assign errors = value[4];

endmodule
