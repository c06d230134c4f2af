// Reset synchroniser with a test-mode bypass, giving an active-high synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic asserted;
  logic synced;

  assign asserted = !rst_n;

  sync_cell u_sync (
    .clk(clk),
    .d(asserted),
    .q(synced)
  );

  // Scan needs the pin to control every reset directly.
  assign reset = test_mode ? asserted : synced;

endmodule
