// GMP slot mapper of one port: frame count, Cm ramp and the data or stuff decision per strobe.
module gmp_mapper (
  input  logic       clk,
  input  logic       reset,
  input  logic       tx_strobe,
  input  logic [6:0] cfg_p,
  input  logic [6:0] cfg_ramp,
  input  logic [6:0] cm_target,
  output logic [6:0] cm,
  output logic [6:0] frame_pos,
  output logic       slot_valid,      // strobe registered, decision in this cycle
  output logic       slot_data,       // the slot carries data
  output logic       event_strobe_error
);

  logic [2:0] warm_count;
  logic       strobe_live;
  logic       strobe_q;
  logic       strobe_error_q;

  logic [6:0] acc;
  logic [6:0] frame_p;
  logic       frame_start;            // next strobe opens a frame
  logic [7:0] cm_minus_p;             // two's complement, constant within a frame

  logic [6:0] next_cm;
  logic [6:0] next_p;
  logic       next_first_data;

  // STROBE INPUT
  // Strobes are ignored for the first four cycles out of reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      warm_count <= 3'd0;
    end else if (!warm_count[2]) begin
      warm_count <= warm_count + 3'd1;
    end
  end

  assign strobe_live = warm_count[2];

  // A strobe right after an accepted one breaks the spacing rule and gets no answer.
  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_q <= 1'b0;
      strobe_error_q <= 1'b0;
    end else begin
      strobe_q <= tx_strobe && strobe_live && !strobe_q;
      strobe_error_q <= tx_strobe && strobe_q;
    end
  end

  assign event_strobe_error = strobe_error_q;

  // NEXT FRAME VALUES
  // Cm, P and the first decision of the next frame are prepared one cycle ahead from the
  // registered Cm, target and FRAME fields, so the boundary costs the loop a single mux. Two
  // boundaries are at least two cycles apart, so Cm is never stale; a new target or FRAME
  // value applies from the first boundary two or more cycles after it is registered.
  logic [7:0] rise;
  logic [6:0] fall;
  logic [7:0] climb;
  logic [7:0] drop;
  logic       rising;
  logic       reach;
  logic [6:0] step_cm;
  logic       step_first_data;

  assign rise = {1'b0, cm_target} - {1'b0, cm};
  assign fall = cm - cm_target;
  assign climb = {1'b0, cm} + {1'b0, cfg_ramp};
  assign drop = {1'b0, cm} - {1'b0, cfg_ramp};
  assign rising = !rise[7];
  assign reach = rising ? (rise[6:0] <= cfg_ramp) : (fall <= cfg_ramp);

  assign step_cm = reach ? cm_target
                 : rising ? climb[6:0]
                 : drop[6:0];
  assign step_first_data = reach ? (cm_target >= cfg_p)
                         : rising ? (climb >= {1'b0, cfg_p})
                         : (drop >= {1'b0, cfg_p});

  always_ff @(posedge clk) begin
    if (reset) begin
      next_cm <= 7'd0;
      next_p <= 7'd81;
      next_first_data <= 1'b0;
      cm_minus_p <= 8'd0;
    end else begin
      next_cm <= step_cm;
      next_p <= cfg_p;
      next_first_data <= step_first_data;
      cm_minus_p <= {1'b0, cm} - {1'b0, frame_p};
    end
  end

  // SLOT DECISION
  // Both sums are formed in parallel and the sign of the second one selects.
  logic [6:0] acc_keep;
  logic [7:0] acc_wrap;
  logic       wrap_data;
  logic [6:0] acc_next;

  assign acc_keep = acc + cm;
  assign acc_wrap = {1'b0, acc} + cm_minus_p;
  assign wrap_data = !acc_wrap[7];

  assign slot_data = frame_start ? next_first_data : wrap_data;
  assign acc_next = frame_start ? (next_first_data ? 7'd0 : next_cm)
                  : wrap_data ? acc_wrap[6:0]
                  : acc_keep;

  assign slot_valid = strobe_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      acc <= 7'd0;
    end else if (strobe_q) begin
      acc <= acc_next;
    end
  end

  // FRAME POSITION
  logic [6:0] pos_next;
  logic [6:0] pos_limit;

  assign pos_next = frame_start ? 7'd1 : frame_pos + 7'd1;
  assign pos_limit = frame_start ? next_p : frame_p;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_pos <= 7'd0;
      frame_start <= 1'b1;
    end else if (strobe_q) begin
      if (pos_next == pos_limit) begin
        frame_pos <= 7'd0;
        frame_start <= 1'b1;
      end else begin
        frame_pos <= pos_next;
        frame_start <= 1'b0;
      end
    end
  end

  // FRAME BOUNDARY
  always_ff @(posedge clk) begin
    if (reset) begin
      cm <= 7'd0;
      frame_p <= 7'd81;
    end else if (strobe_q && frame_start) begin
      cm <= next_cm;
      frame_p <= next_p;
    end
  end

endmodule
