// ----------------------------------------------------------------------------
// peqt_tap_arbiter.sv    Per-bank priority for the tap banks
// ----------------------------------------------------------------------------

module peqt_tap_arbiter (
  input  logic       init_busy,

  input  logic       previous_active,
  input  logic [1:0] previous_bank,
  input  logic       writeback_valid,
  input  logic       writeback_hold,
  input  logic [1:0] writeback_bank,
  input  logic       clear_request,
  input  logic [1:0] clear_bank,
  input  logic       tap_request,
  input  logic [1:0] tap_bank,

  output logic [3:0] bank_enable,
  output logic [3:0] bank_write,
  output logic [3:0] select_previous,
  output logic [3:0] select_writeback,
  output logic [3:0] select_clear,
  output logic [3:0] select_tap,

  output logic       writeback_grant,
  output logic       clear_grant,
  output logic       clear_preempted,
  output logic       tap_grant
);

  // ==========================================================================
  // Requests per bank
  // ==========================================================================

  logic [3:0] previous_requests;
  logic [3:0] writeback_target;
  logic [3:0] writeback_requests;
  logic [3:0] writeback_holds;
  logic [3:0] writeback_claims;
  logic [3:0] clear_requests;
  logic [3:0] tap_requests;

  for (genvar bank = 0; bank < 4; bank++) begin : g_request
    assign previous_requests[bank]  = previous_active & (previous_bank == 2'(bank));
    assign writeback_target[bank]   = writeback_bank == 2'(bank);
    assign writeback_requests[bank] = writeback_valid & writeback_target[bank];
    assign writeback_holds[bank]    = writeback_hold & writeback_target[bank];
    assign clear_requests[bank]     = clear_request & (clear_bank == 2'(bank));
    assign tap_requests[bank]       = tap_request & (tap_bank == 2'(bank));
  end

  assign writeback_claims = writeback_requests | writeback_holds;

  // ==========================================================================
  // Grants per bank
  // ==========================================================================

  logic [3:0] writeback_grants;
  logic [3:0] clear_grants;
  logic [3:0] tap_grants;

  // A previous-tap read is only taken once initialization is over, so it
  // needs no init term. The write-back grant leaves out writeback_valid so
  // that writeback_ready never depends on writeback_valid.
  assign writeback_grants = writeback_target & ~previous_requests & {4{~init_busy}};

  assign clear_grants = clear_requests
                      & ~previous_requests
                      & ~writeback_claims
                      & {4{~init_busy}};

  assign tap_grants = tap_requests
                    & ~previous_requests
                    & ~writeback_claims
                    & ~clear_requests
                    & {4{~init_busy}};

  // ==========================================================================
  // Bank enable and address select
  // ==========================================================================

  assign select_previous = previous_requests;
  assign select_clear    = clear_grants;
  assign select_tap      = tap_grants;

  // A write-back word is written while it waits on a stalled result port,
  // and again when it is accepted. This keeps result_ready off the bank pins.
  assign select_writeback = writeback_grants & writeback_requests;

  assign bank_write  = {4{init_busy}} | select_writeback | select_clear;
  assign bank_enable = bank_write | select_previous | select_tap;

  // ==========================================================================
  // Grants to the requesters
  // ==========================================================================

  assign writeback_grant = |writeback_grants;
  assign clear_grant     = |clear_grants;
  assign tap_grant       = |tap_grants;

  // The clear starts over when write-back takes its bank, so that it never
  // leaves a slot half new and half unit
  assign clear_preempted = |(clear_requests & writeback_claims);

endmodule
