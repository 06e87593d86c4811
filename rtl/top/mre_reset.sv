// Reset synchronizers of both domains and the core reset pipeline to the slices.
module mre_reset (
  input  logic clk_core,
  input  logic clk_apb,
  input  logic rst_core_n,
  input  logic rst_apb_n,
  input  logic test_mode,
  output logic core_stop_n,         // clears the handshake output registers
  output logic core_reset_n,        // synchronous reset of the top's core logic
  output logic slice_reset_n,       // to every slice's rst_core_n
  output logic apb_reset_n          // synchronous reset of the APB slave
);

  // CORE DOMAIN
  logic core_synced_n;
  logic core_reset_q;
  logic slice_reset_q;

  sync_2ff u_core_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_synced_n)
  );

  // The handshake output registers clear from this stage, one ahead of the
  // logic, so that ready and valid are low from the third edge after the pin.
  reset_bypass u_core_bypass (
    .test_mode (test_mode),
    .pin_n     (rst_core_n),
    .synced_n  (core_synced_n),
    .reset_n   (core_stop_n)
  );

  // The pipeline registers carry the reset itself, so they have no reset.
  always_ff @(posedge clk_core) begin
    core_reset_q  <= core_stop_n;
    slice_reset_q <= core_reset_q;
  end

  assign core_reset_n  = core_reset_q;
  assign slice_reset_n = slice_reset_q;

  // APB DOMAIN
  logic apb_synced_n;

  sync_2ff u_apb_sync (
    .clk (clk_apb),
    .d   (rst_apb_n),
    .q   (apb_synced_n)
  );

  reset_bypass u_apb_bypass (
    .test_mode (test_mode),
    .pin_n     (rst_apb_n),
    .synced_n  (apb_synced_n),
    .reset_n   (apb_reset_n)
  );

  // CHECKS
  // In test mode each reset follows its pin, whatever its synchronizer holds,
  // so nothing reads a synchronizer's first stage there. The shift-mode
  // constraints rest on this (no hold check from a reset pin to that stage).
  a_core_bypass: assert property (@(posedge clk_core) test_mode === 1'b1 |-> core_stop_n === rst_core_n);
  a_apb_bypass: assert property (@(posedge clk_apb) test_mode === 1'b1 |-> apb_reset_n === rst_apb_n);

endmodule
