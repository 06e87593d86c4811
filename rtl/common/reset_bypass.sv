// Test-mode bypass of a reset synchronizer, built from the kit's cells.
module reset_bypass (
  input  logic test_mode,
  input  logic pin_n,         // the reset pin, asynchronous to the clock
  input  logic synced_n,      // the synchronizer's output
  output logic reset_n        // pin_n while test_mode is 1, else synced_n
);

  // The select stands as cells of its own. Written as logic, synthesis merged
  // it into the next-state gates behind it and added the consensus term
  // (pin_n | synced_n), which no case analysis on test_mode can cut. With
  // test_mode held at 0, input A2 of the AND-OR is now cut by A1 at 0.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (pin_n),
    .B1 (test_mode_n),
    .B2 (synced_n),
    .Y  (reset_n)
  );

endmodule
