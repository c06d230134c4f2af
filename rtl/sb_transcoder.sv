// 64b/66b to 257b transcoder of one port, pairing two receive entries into one superblock.
module sb_transcoder (
  input  logic         clk,
  input  logic         reset,
  input  logic         lane_reset,
  input  logic         scan_en,
  input  logic         fifo_valid,
  input  logic [131:0] fifo_data,
  output logic         fifo_take,
  input  logic [1:0]   mode,
  output logic         sb_valid,
  output logic [256:0] sb_data,
  output logic [20:0]  sb_side,
  input  logic         sb_ready,
  output logic [1:0]   event_errors
);

  localparam logic [63:0] ERROR_PAYLOAD = {{8{7'h1E}}, 8'h1E};

  logic         flush;
  logic         entry_valid;
  logic [131:0] entry;
  logic         low_valid;            // older entry of a pair is decoded
  logic [127:0] low_payload;
  logic [1:0]   low_is_data;
  logic [127:0] high_payload;
  logic [1:0]   high_is_data;
  logic [17:0]  seq;

  logic move;
  logic low_load;
  logic high_load;
  logic entry_gclk;
  logic low_gclk;
  logic high_gclk;

  // A lane reset drops the unpaired entry; a complete pair is already a built superblock
  // and is kept.
  assign flush = reset || lane_reset;

  // FLOW
  assign move = entry_valid && (!sb_valid || sb_ready);
  assign fifo_take = fifo_valid && !flush && (!entry_valid || move);
  assign low_load = move && !low_valid;
  assign high_load = move && low_valid;

  always_ff @(posedge clk) begin
    if (flush) begin
      entry_valid <= 1'b0;
      low_valid <= 1'b0;
    end else begin
      entry_valid <= fifo_take || (entry_valid && !move);
      low_valid <= low_valid ^ move;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sb_valid <= 1'b0;
    end else if (high_load && !lane_reset) begin
      sb_valid <= 1'b1;
    end else if (sb_ready) begin
      sb_valid <= 1'b0;
    end
  end

  // STAGE 1: ENTRY
  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (fifo_take),
    .scan_en   (scan_en),
    .gated_clk (entry_gclk)
  );

  always_ff @(posedge entry_gclk) begin
    entry <= fifo_data;
  end

  // STAGE 2: BLOCK CHECK AND ERROR REPLACEMENT
  logic [127:0] checked_payload;
  logic [1:0]   checked_is_data;
  logic [1:0]   replaced;

  for (genvar j = 0; j < 2; j++) begin : g_block
    logic [1:0]  header;
    logic [63:0] payload;
    logic [3:0]  type_high;
    logic [3:0]  type_low;
    logic        type_known;

    assign header = entry[66*j +: 2];
    assign payload = entry[66*j+2 +: 64];
    assign type_high = payload[7:4];
    assign type_low = payload[3:0];

    // The 15 valid types have distinct upper and distinct lower nibbles.
    always_comb begin
      case (type_high)
        4'h1: type_known = (type_low == 4'hE);
        4'h2: type_known = (type_low == 4'hD);
        4'h3: type_known = (type_low == 4'h3);
        4'h4: type_known = (type_low == 4'hB);
        4'h5: type_known = (type_low == 4'h5);
        4'h6: type_known = (type_low == 4'h6);
        4'h7: type_known = (type_low == 4'h8);
        4'h8: type_known = (type_low == 4'h7);
        4'h9: type_known = (type_low == 4'h9);
        4'hA: type_known = (type_low == 4'hA);
        4'hB: type_known = (type_low == 4'h4);
        4'hC: type_known = (type_low == 4'hC);
        4'hD: type_known = (type_low == 4'h2);
        4'hE: type_known = (type_low == 4'h1);
        4'hF: type_known = (type_low == 4'hF);
        default: type_known = 1'b0;
      endcase
    end

    assign checked_is_data[j] = (header == 2'b01);
    assign replaced[j] = !checked_is_data[j] && !((header == 2'b10) && type_known);
    assign checked_payload[64*j +: 64] = replaced[j] ? ERROR_PAYLOAD : payload;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_errors <= 2'd0;
    end else if (move && !lane_reset) begin
      event_errors <= {1'b0, replaced[0]} + {1'b0, replaced[1]};
    end else begin
      event_errors <= 2'd0;
    end
  end

  clock_gate u_low_gate (
    .clk       (clk),
    .enable    (low_load),
    .scan_en   (scan_en),
    .gated_clk (low_gclk)
  );

  clock_gate u_high_gate (
    .clk       (clk),
    .enable    (high_load),
    .scan_en   (scan_en),
    .gated_clk (high_gclk)
  );

  always_ff @(posedge low_gclk) begin
    low_payload <= checked_payload;
    low_is_data <= checked_is_data;
  end

  always_ff @(posedge high_gclk) begin
    high_payload <= checked_payload;
    high_is_data <= checked_is_data;
  end

  // SUPERBLOCK BUILD
  // IEEE 802.3, 91.5.2.5: with a control block among the four, sb[4:1] holds the data flags and
  // sb[256:5] the four payloads in order without bits [7:4] of the first control block's type
  // byte. Bits below that nibble keep their place and bits above it move down four. An all-data
  // superblock takes the moved form too, so each bit is one 2:1 mux.
  logic [255:0] payloads;
  logic [3:0]   is_data;
  logic         all_data;
  logic [2:0]   keep;               // region k lies below the first control block's nibble

  assign payloads = {high_payload, low_payload};
  assign is_data = {high_is_data, low_is_data};
  assign all_data = &is_data;
  assign keep[0] = is_data[0] && !all_data;
  assign keep[1] = &is_data[1:0] && !all_data;
  assign keep[2] = &is_data[2:0] && !all_data;

  for (genvar i = 0; i < 252; i++) begin : g_shift
    if (i < 4) begin : g_type_low
      assign sb_data[i+5] = all_data ? payloads[i+4] : payloads[i];
    end else if (i < 196) begin : g_keep
      assign sb_data[i+5] = keep[(i-4)/64] ? payloads[i] : payloads[i+4];
    end else begin : g_move
      assign sb_data[i+5] = payloads[i+4];
    end
  end

  assign sb_data[4:1] = all_data ? payloads[3:0] : is_data;
  assign sb_data[0] = all_data;

  // SEQUENCE AND SIDE WORD
  always_ff @(posedge clk) begin
    if (reset) begin
      seq <= 18'd0;
    end else if (sb_valid && sb_ready) begin
      seq <= seq + 18'd1;
    end
  end

  assign sb_side = {seq, mode, all_data};

endmodule
