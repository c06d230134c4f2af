// Core-domain path of one port from the receive FIFO to the framer outputs.
module port_path (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         lane_reset,
  input  logic         fifo_valid,
  input  logic [131:0] fifo_data,
  output logic         fifo_take,
  input  logic         tx_strobe,
  output logic [256:0] tx_data,
  output logic         tx_stuff,
  output logic         tx_valid,
  input  logic [6:0]   cfg_p,
  input  logic [6:0]   cfg_ramp,
  input  logic         cmd_go,
  input  logic [1:0]   cmd_mode,
  input  logic [6:0]   cmd_target,
  output logic         busy,
  output logic         at_target,
  output logic [1:0]   mode,
  output logic         wbank,
  output logic         rbank,
  output logic [6:0]   cm,
  output logic [6:0]   cm_target,
  output logic [6:0]   frame_pos,
  output logic [6:0]   bank0_level,
  output logic [6:0]   bank1_level,
  output logic [17:0]  last_seq,
  output logic [1:0]   last_mode,
  output logic         event_sent,
  output logic         event_stuffed,
  output logic         event_empty,
  output logic         event_strobe_error,
  output logic         event_change_done,
  output logic [1:0]   event_errors
);

  logic         sb_valid;
  logic [256:0] sb_data;
  logic [20:0]  sb_side;
  logic         sb_ready;
  logic         read_bank;
  logic [1:0]   bank_idle;
  logic         slot_valid;
  logic         slot_data;

  sb_transcoder u_transcoder (
    .clk          (clk),
    .reset        (reset),
    .lane_reset   (lane_reset),
    .scan_en      (scan_en),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_take    (fifo_take),
    .mode         (mode),
    .sb_valid     (sb_valid),
    .sb_data      (sb_data),
    .sb_side      (sb_side),
    .sb_ready     (sb_ready),
    .event_errors (event_errors)
  );

  staging u_staging (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .sb_valid      (sb_valid),
    .sb_data       (sb_data),
    .sb_side       (sb_side),
    .sb_ready      (sb_ready),
    .wbank         (wbank),
    .read_bank     (read_bank),
    .slot_valid    (slot_valid),
    .slot_data     (slot_data),
    .bank_idle     (bank_idle),
    .bank0_level   (bank0_level),
    .bank1_level   (bank1_level),
    .tx_data       (tx_data),
    .tx_stuff      (tx_stuff),
    .tx_valid      (tx_valid),
    .last_seq      (last_seq),
    .last_mode     (last_mode),
    .event_sent    (event_sent),
    .event_stuffed (event_stuffed),
    .event_empty   (event_empty)
  );

  gmp_mapper u_mapper (
    .clk                (clk),
    .reset              (reset),
    .tx_strobe          (tx_strobe),
    .cfg_p              (cfg_p),
    .cfg_ramp           (cfg_ramp),
    .cm_target          (cm_target),
    .cm                 (cm),
    .frame_pos          (frame_pos),
    .slot_valid         (slot_valid),
    .slot_data          (slot_data),
    .event_strobe_error (event_strobe_error)
  );

  switch_sequencer u_sequencer (
    .clk               (clk),
    .reset             (reset),
    .cmd_go            (cmd_go),
    .cmd_mode          (cmd_mode),
    .cmd_target        (cmd_target),
    .cm                (cm),
    .bank_idle         (bank_idle),
    .mode              (mode),
    .cm_target         (cm_target),
    .wbank             (wbank),
    .rbank             (rbank),
    .read_bank         (read_bank),
    .busy              (busy),
    .at_target         (at_target),
    .event_change_done (event_change_done)
  );

endmodule
