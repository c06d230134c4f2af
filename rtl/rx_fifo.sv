// Receive FIFO of one lane from its forwarded clock into the core clock, with the lane reset handshake.
module rx_fifo #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic         rx_clk,
  input  logic         rx_reset,
  input  logic         write_valid,
  input  logic [131:0] write_data,
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         lane_reset,             // rx_reset in core_clk
  input  logic         fifo_take,
  input  logic         scan_en,
  output logic         fifo_valid,
  output logic [131:0] fifo_data,
  output logic         lane_ready,
  output logic [15:0]  drop_count,
  output logic         drop_counting
);

  // POINTER CODE
  // Index i of 0..2*FIFO_DEPTH-1 is kept as i + OFFSET, centred in the binary range, so that
  // its Gray code changes one bit on every step including the wrap for any depth.
  localparam int POINTER_WIDTH = $clog2(2 * FIFO_DEPTH);
  localparam int ADDRESS_WIDTH = $clog2(FIFO_DEPTH);
  localparam int OFFSET = 2 ** (POINTER_WIDTH - 1) - FIFO_DEPTH;
  localparam logic [POINTER_WIDTH-1:0] CODE_FIRST = POINTER_WIDTH'(OFFSET);
  localparam logic [POINTER_WIDTH-1:0] CODE_LAST = POINTER_WIDTH'(OFFSET + 2 * FIFO_DEPTH - 1);
  localparam logic [POINTER_WIDTH-1:0] GRAY_FIRST = CODE_FIRST ^ (CODE_FIRST >> 1);
  localparam logic [ADDRESS_WIDTH-1:0] ADDRESS_LAST = ADDRESS_WIDTH'(FIFO_DEPTH - 1);
  localparam logic [POINTER_WIDTH:0] DISTANCE_FULL = (POINTER_WIDTH + 1)'(FIFO_DEPTH);

  function automatic logic [POINTER_WIDTH-1:0] next_code(input logic [POINTER_WIDTH-1:0] code);
    if (code == CODE_LAST) begin
      return CODE_FIRST;
    end
    return code + 1'b1;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] gray_from_code(input logic [POINTER_WIDTH-1:0] code);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] code_from_gray(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] code;
    for (int i = 0; i < POINTER_WIDTH; i++) begin
      code[i] = ^(gray >> i);
    end
    return code;
  endfunction

  function automatic logic [15:0] binary_from_gray16(input logic [15:0] gray);
    logic [15:0] binary;
    for (int i = 0; i < 16; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  function automatic logic [ADDRESS_WIDTH-1:0] next_address(input logic [ADDRESS_WIDTH-1:0] address);
    if (address == ADDRESS_LAST) begin
      return '0;
    end
    return address + 1'b1;
  endfunction

  logic [FIFO_DEPTH-1:0][131:0] entry;   // written in rx_clk, read in core_clk
  logic                     clear_request;          // core level, four-phase with write_cleared
  logic                     write_cleared;          // rx level
  logic                     read_hold;              // read side in reset
  logic [POINTER_WIDTH-1:0] read_code;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic [POINTER_WIDTH-1:0] write_code;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [15:0]              drop_gray;

  // CROSSINGS INTO RX
  logic                     clear_request_rx;
  logic [POINTER_WIDTH-1:0] read_gray_rx;

  sync_cell u_clear_request_sync (
    .clk(rx_clk),
    .d(clear_request),
    .q(clear_request_rx)
  );

  for (genvar b = 0; b < POINTER_WIDTH; b++) begin : g_read_pointer_sync
    sync_cell u_sync (
      .clk(rx_clk),
      .d(read_gray[b]),
      .q(read_gray_rx[b])
    );
  end

  // WRITE SIDE
  logic                     write_held;
  logic [POINTER_WIDTH-1:0] read_code_rx;
  logic [POINTER_WIDTH:0]   distance;
  logic                     full;
  logic                     write_enable;
  logic                     drop;

  assign write_held = rx_reset || clear_request_rx;
  assign read_code_rx = code_from_gray(read_gray_rx);
  assign distance = {1'b0, write_code} - {1'b0, read_code_rx};
  assign full = (distance == DISTANCE_FULL) || (distance == -DISTANCE_FULL);
  assign write_enable = write_valid && !write_held && !full;
  assign drop = write_valid && !write_held && full;

  always_ff @(posedge rx_clk) begin
    if (write_held) begin
      write_code <= CODE_FIRST;
      write_gray <= GRAY_FIRST;
      write_address <= '0;
    end else if (write_enable) begin
      write_code <= next_code(write_code);
      write_gray <= gray_from_code(next_code(write_code));
      write_address <= next_address(write_address);
    end
  end

  // The report waits one cycle after the pointer was cleared, so that the pointer is not seen
  // later than the report in the core clock.
  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      write_cleared <= 1'b0;
    end else begin
      write_cleared <= clear_request_rx && (write_gray == GRAY_FIRST);
    end
  end

  // The beat toggles in every cycle in which the write side sees the request, so the core can tell
  // a write side that is holding now from a report left by a stopped clock or by power-up.
  logic write_beat;

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      write_beat <= 1'b0;
    end else if (clear_request_rx) begin
      write_beat <= !write_beat;
    end
  end

  // DROP COUNT
  logic [15:0] drop_next;

  assign drop_next = binary_from_gray16(drop_gray) + 1'b1;

  // Every step is one drop. The count restarts two cycles after the report has risen, while the
  // request still holds the write side, so the core has seen the report and stopped counting a
  // cycle before any bit of the restart arrives (DROP COUNT IN CORE).
  logic write_cleared_previous;

  always_ff @(posedge rx_clk) begin
    write_cleared_previous <= write_cleared;
  end

  always_ff @(posedge rx_clk) begin
    if (clear_request_rx && write_cleared && write_cleared_previous) begin
      drop_gray <= '0;
    end else if (drop) begin
      drop_gray <= drop_next ^ (drop_next >> 1);
    end
  end

  // ENTRIES
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(rx_clk),
      .enable(write_enable && (write_address == ADDRESS_WIDTH'(e))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [131:0] value;

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[e] = value;
  end

  // CROSSINGS INTO CORE
  logic                     write_cleared_core;
  logic                     write_beat_core;
  logic [POINTER_WIDTH-1:0] write_gray_core;
  logic [15:0]              drop_gray_core;

  sync_cell u_write_cleared_sync (
    .clk(core_clk),
    .d(write_cleared),
    .q(write_cleared_core)
  );

  sync_cell u_write_beat_sync (
    .clk(core_clk),
    .d(write_beat),
    .q(write_beat_core)
  );

  for (genvar b = 0; b < POINTER_WIDTH; b++) begin : g_write_pointer_sync
    sync_cell u_sync (
      .clk(core_clk),
      .d(write_gray[b]),
      .q(write_gray_core[b])
    );
  end

  for (genvar b = 0; b < 16; b++) begin : g_drop_sync
    sync_cell u_sync (
      .clk(core_clk),
      .d(drop_gray[b]),
      .q(drop_gray_core[b])
    );
  end

  // LANE HANDSHAKE
  // Four-phase with write_cleared. In reset the request stays high while the write side is live
  // (its beat changed within four samples), so a long reset repeats no round. Otherwise the request
  // is the inverse of the report, which takes back a report left by a stopped clock, by power-up or
  // by an earlier round. The report counts only while the write side is live, which refreshes it
  // every cycle. The rx_clk synchronisers can show the write side a request that the core never
  // raised for two cycles after power-up, so the report must be seen for four cycles. A request
  // raised while the report was still high must be high for ten, so that a report dropped on its
  // short fall reaches the core first.
  logic       hold_reset;
  logic [2:0] beat_seen;              // the last three samples of the beat before write_beat_core
  logic       write_live;
  logic [1:0] report_cycles;          // cycles the report has been seen high, up to 3
  logic [3:0] request_cycles;         // cycles the request has been high, up to 9
  logic       raised_on_report;       // request raised while the report was seen high
  logic       request_release;

  assign hold_reset = core_reset || lane_reset;

  always_ff @(posedge core_clk) begin
    beat_seen <= {beat_seen[1:0], write_beat_core};
  end

  assign write_live = (write_beat_core != beat_seen[0]) || (beat_seen[0] != beat_seen[1])
                      || (beat_seen[1] != beat_seen[2]);

  always_ff @(posedge core_clk) begin
    if (!write_cleared_core || !write_live) begin
      report_cycles <= '0;
    end else if (report_cycles != 2'd3) begin
      report_cycles <= report_cycles + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!clear_request) begin
      request_cycles <= '0;
    end else if (request_cycles != 4'd9) begin
      request_cycles <= request_cycles + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!clear_request) begin
      raised_on_report <= write_cleared_core;
    end
  end

  assign request_release = read_hold && clear_request && write_cleared_core && (report_cycles == 2'd3)
                           && (!raised_on_report || (request_cycles == 4'd9)) && write_live && !hold_reset;

  always_ff @(posedge core_clk) begin
    if (hold_reset) begin
      clear_request <= write_live || !write_cleared_core;
    end else if (read_hold && !write_cleared_core) begin
      clear_request <= 1'b1;
    end else if (request_release) begin
      clear_request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold_reset) begin
      read_hold <= 1'b1;
    end else if (request_release) begin
      read_hold <= 1'b0;
    end
  end

  assign lane_ready = !read_hold;

  // READ SIDE
  logic read_reset;
  logic empty;
  logic read_enable;

  assign read_reset = hold_reset || read_hold;
  assign empty = (read_gray == write_gray_core);
  assign fifo_valid = !read_reset && !empty;
  assign read_enable = fifo_take && fifo_valid;

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      read_code <= CODE_FIRST;
      read_gray <= GRAY_FIRST;
      read_address <= '0;
    end else if (read_enable) begin
      read_code <= next_code(read_code);
      read_gray <= gray_from_code(next_code(read_code));
      read_address <= next_address(read_address);
    end
  end

  // Entries are stable here, because the synchronised write pointer covers the read address.
  assign fifo_data = entry[read_address];

  // DROP COUNT IN CORE
  // Counting stops when the core sees the report of a round with its request high, which is
  // after the last drop made before the write side was held and before any bit of the restart,
  // and resumes seven cycles after the read side has left reset, once the restart has crossed.
  // A lane reset therefore loses no drop made before it acts at the write side. After a core
  // reset nothing is counted until the lane's first round is over.
  logic [2:0] ready_cycles;

  always_ff @(posedge core_clk) begin
    drop_count <= binary_from_gray16(drop_gray_core);
  end

  always_ff @(posedge core_clk) begin
    if (!lane_ready) begin
      ready_cycles <= '0;
    end else if (ready_cycles != 3'd7) begin
      ready_cycles <= ready_cycles + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || (clear_request && write_cleared_core)) begin
      drop_counting <= 1'b0;
    end else if (ready_cycles == 3'd7) begin
      drop_counting <= 1'b1;
    end
  end

endmodule
