// Rate-change sequencer of one port: write mode, target, bank selection and busy.
module switch_sequencer (
  input  logic       clk,
  input  logic       reset,
  input  logic       cmd_go,
  input  logic [1:0] cmd_mode,
  input  logic [6:0] cmd_target,
  input  logic [6:0] cm,
  input  logic [1:0] bank_idle,       // bank holds no written or buffered entry
  output logic [1:0] mode,
  output logic [6:0] cm_target,
  output logic       wbank,
  output logic       rbank,
  output logic       read_bank,       // bank for a slot decided in this cycle
  output logic       busy,
  output logic       at_target,
  output logic       event_change_done
);

  logic old_bank_drained;
  logic change_done;

  // READ BANK
  // The mapper leaves the old bank in the first cycle in which it is drained, and a slot of
  // that cycle already reads the new bank.
  assign old_bank_drained = (rbank != wbank) && bank_idle[rbank];
  assign read_bank = old_bank_drained ? wbank : rbank;

  always_ff @(posedge clk) begin
    if (reset) begin
      rbank <= 1'b0;
    end else begin
      rbank <= read_bank;
    end
  end

  // COMMAND
  always_ff @(posedge clk) begin
    if (reset) begin
      wbank <= 1'b0;
      mode <= 2'd0;
      cm_target <= 7'd0;
    end else if (cmd_go) begin
      wbank <= !wbank;
      mode <= cmd_mode;
      cm_target <= cmd_target;
    end
  end

  // CHANGE END
  assign at_target = (cm == cm_target);
  assign change_done = busy && at_target && (rbank == wbank);
  assign event_change_done = change_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (cmd_go) begin
      busy <= 1'b1;
    end else if (change_done) begin
      busy <= 1'b0;
    end
  end

endmodule
