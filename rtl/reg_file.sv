// Core-domain registers of the four ports, with command checks and a two-stage read.
module reg_file (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            access_valid,
  input  logic            access_write,
  input  logic [11:0]     access_addr,
  input  logic [31:0]     access_wdata,
  output logic            response_valid,
  output logic            response_error,
  output logic [31:0]     response_rdata,
  input  logic [3:0]      busy,
  input  logic [3:0]      at_target,
  input  logic [3:0][1:0] mode,
  input  logic [3:0]      wbank,
  input  logic [3:0]      rbank,
  input  logic [3:0]      lane_ready,
  input  logic [3:0][6:0] cm,
  input  logic [3:0][6:0] cm_target,
  input  logic [3:0][6:0] frame_pos,
  input  logic [3:0][6:0] bank0_level,
  input  logic [3:0][6:0] bank1_level,
  input  logic [3:0][17:0] last_seq,
  input  logic [3:0][1:0] last_mode,
  input  logic [3:0][15:0] drop_count,
  input  logic [3:0]      drop_counting,
  input  logic [3:0]      event_sent,
  input  logic [3:0]      event_stuffed,
  input  logic [3:0]      event_empty,
  input  logic [3:0]      event_strobe_error,
  input  logic [3:0]      event_change_done,
  input  logic [3:0][1:0] event_errors,
  output logic [3:0][6:0] cfg_p,
  output logic [3:0][6:0] cfg_ramp,
  output logic [3:0]      cmd_go,
  output logic [3:0][1:0] cmd_mode,
  output logic [3:0][6:0] cmd_target
);

  localparam logic [3:0] OFFSET_CMD = 4'd0;
  localparam logic [3:0] OFFSET_FRAME = 4'd1;
  localparam logic [3:0] OFFSET_STATUS = 4'd2;
  localparam logic [3:0] OFFSET_SENT = 4'd6;
  localparam logic [3:0] OFFSET_LAST = 4'd10;
  localparam logic [6:0] P_MAX = 7'd81;

  // DECODE
  logic [1:0] port;
  logic [3:0] offset;
  logic       mapped;
  logic       read_only;

  assign port = access_addr[7:6];
  assign offset = access_addr[5:2];
  assign mapped = (access_addr[11:8] == 4'h1) && (offset <= OFFSET_LAST);
  assign read_only = (offset > OFFSET_STATUS);

  // PORT REGISTERS
  logic [3:0]       refused;
  logic [3:0][31:0] read_word;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic        hit;
    logic        write_cmd;
    logic        write_frame;
    logic        write_status;
    logic        cmd_legal;
    logic        frame_legal;
    logic [6:0]  p_new;
    logic [6:0]  ramp_new;
    logic [4:0]  clear;
    logic        event_drop;
    logic [5:0]  sticky;
    logic [5:0]  sticky_set;
    logic [5:0]  sticky_clear;
    logic [31:0] sent;
    logic [31:0] stuffed;
    logic [31:0] empty_slots;
    logic [31:0] drops;
    logic [31:0] errors;

    assign hit = access_valid && mapped && (port == 2'(p));
    assign write_cmd = hit && access_write && (offset == OFFSET_CMD);
    assign write_frame = hit && access_write && (offset == OFFSET_FRAME);
    assign write_status = hit && access_write && (offset == OFFSET_STATUS);

    // Command and frame checks
    assign cmd_legal = (access_wdata[1:0] != 2'd3) && (access_wdata[14:8] != 7'd0) && (access_wdata[14:8] <= cfg_p[p]) && !busy[p];
    assign p_new = access_wdata[6:0];
    assign ramp_new = access_wdata[14:8];
    assign frame_legal = !busy[p]
                      && (p_new != 7'd0) && (p_new <= P_MAX)
                      && (ramp_new != 7'd0) && (ramp_new <= P_MAX)
                      && (p_new >= cm_target[p]);
    assign refused[p] = (write_cmd && !cmd_legal) || (write_frame && !frame_legal);

    // The command is registered here, and the port acts one cycle later. Its busy flag cannot
    // rise in between, because only this pulse raises it.
    always_ff @(posedge clk) begin
      if (reset) begin
        cmd_go[p] <= 1'b0;
      end else begin
        cmd_go[p] <= write_cmd && cmd_legal;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        cmd_mode[p] <= 2'd0;
        cmd_target[p] <= 7'd0;
      end else if (write_cmd && cmd_legal) begin
        cmd_mode[p] <= access_wdata[1:0];
        cmd_target[p] <= access_wdata[14:8];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        cfg_p[p] <= P_MAX;
        cfg_ramp[p] <= 7'd1;
      end else if (write_frame && frame_legal) begin
        cfg_p[p] <= p_new;
        cfg_ramp[p] <= ramp_new;
      end
    end

    // Sticky status
    // An event in the cycle of a clearing write sets the bit again, so that none is lost.
    assign sticky_set = {event_empty[p],
                         event_strobe_error[p],
                         (event_errors[p] != 2'd0),
                         event_drop,
                         write_cmd && !cmd_legal,
                         event_change_done[p]};
    assign sticky_clear = write_status ? access_wdata[13:8] : 6'd0;

    always_ff @(posedge clk) begin
      if (reset) begin
        sticky <= '0;
      end else begin
        sticky <= (sticky & ~sticky_clear) | sticky_set;
      end
    end

    // Counters
    for (genvar c = 0; c < 5; c++) begin : g_clear
      assign clear[c] = hit && !access_write && (offset == OFFSET_SENT + 4'(c));
    end

    port_counters u_counters (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .drop_count(drop_count[p]),
      .drop_counting(drop_counting[p]),
      .event_sent(event_sent[p]),
      .event_stuffed(event_stuffed[p]),
      .event_empty(event_empty[p]),
      .event_errors(event_errors[p]),
      .clear(clear),
      .event_drop(event_drop),
      .sent(sent),
      .stuffed(stuffed),
      .empty_slots(empty_slots),
      .drops(drops),
      .errors(errors)
    );

    // Read stage 1, per port
    logic [31:0] word;

    always_comb begin
      case (offset)
        4'd0: word = {17'd0, cmd_target[p], 6'd0, cmd_mode[p]};
        4'd1: word = {17'd0, cfg_ramp[p], 1'b0, cfg_p[p]};
        4'd2: word = {18'd0, sticky, 1'b0, lane_ready[p], rbank[p], wbank[p], mode[p], at_target[p], busy[p]};
        4'd3: word = {9'd0, frame_pos[p], 1'b0, cm_target[p], 1'b0, cm[p]};
        4'd4: word = {17'd0, bank1_level[p], 1'b0, bank0_level[p]};
        4'd5: word = {10'd0, last_mode[p], 2'd0, last_seq[p]};
        4'd6: word = sent;
        4'd7: word = stuffed;
        4'd8: word = empty_slots;
        4'd9: word = drops;
        4'd10: word = errors;
        default: word = 32'd0;
      endcase
    end

    always_ff @(posedge clk) begin
      if (hit && !access_write) begin
        read_word[p] <= word;
      end
    end
  end

  // RESPONSE PIPELINE
  logic       stage_valid;
  logic       stage_error;
  logic [1:0] stage_port;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      stage_valid <= access_valid;
      response_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      stage_error <= !mapped || (access_write && read_only) || (|refused);
      stage_port <= port;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      response_error <= stage_error;
      response_rdata <= read_word[stage_port];
    end
  end

endmodule
