// Metal change of revision imm_metal_eco2: the capture unit drops a due LLR
// start in the cycle of the waiting sample's last decision beat. Inputs are
// the start netlist's register outputs (the scan flops give QN), the
// registers' present data nets and nets of the capture logic that settle
// early in the cycle.
module last_decision_patch (
  input  wire       start_due,
  input  wire       last_decision_beat,
  input  wire       restart_n,
  input  wire       reset_n,
  input  wire [1:0] slot_full_n,
  input  wire       pending_state_0_data,
  input  wire [1:0] slot_full_data,
  input  wire       llr_write_data,
  input  wire       drop_0_data,
  output wire       pending_state_0_next,
  output wire [1:0] slot_full_next,
  output wire       llr_write_next,
  output wire       drop_0_next
);

  // The old capture in the cycle that completes the waiting sample. The
  // sample completes when its 72nd decision beat comes without a restart of
  // the LLR tags, and then no drop is pending, so a free slot is one not full.
  wire slot_free = slot_full_n[0] | slot_full_n[1];
  wire late_start = reset_n & last_decision_beat & restart_n & start_due & slot_free;

  // The drop counter sits far from the rest of the capture state
  wire late_drop;

  BUFx4f_ASAP7_75t_L u_drop_buffer (
    .A(late_start),
    .Y(late_drop)
  );

  // The waiting sample completes, and the start is dropped. Only bit 0 of
  // the state differs, because the capture's state is 1 and the other 0.
  assign pending_state_0_next = pending_state_0_data & ~late_start;

  // The free slot stays free: slot 0 when slot 0 is empty, else slot 1
  assign slot_full_next[0] = slot_full_data[0] & ~(late_start & slot_full_n[0]);
  assign slot_full_next[1] = slot_full_data[1] & ~(late_start & ~slot_full_n[0]);

  // No LLR write, and the drop is counted
  assign llr_write_next = llr_write_data & ~late_start;
  assign drop_0_next = drop_0_data | late_drop;

endmodule
