// Reset synchronizer: active-low port reset to an active-high synchronous reset
module imm_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic reset_n_synced;

  // Both edges of the port reset are taken through the synchronizer, so the
  // internal reset asserts and releases on clock edges only.
  imm_sync u_sync (
    .clk     (clk),
    .data_in (reset_n),
    .data_out(reset_n_synced)
  );

  assign reset = ~reset_n_synced & ~scan_mode;

endmodule
