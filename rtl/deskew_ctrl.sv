// ----------------------------------------------------------------------------
// deskew_ctrl.sv : group deskew start, lockstep read and restart
// ----------------------------------------------------------------------------

module deskew_ctrl
  import kavehlo_sar_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] locked,
  input  logic [LANES-1:0] marker_captured,
  input  logic [LANES-1:0] ready,
  input  logic [LANES-1:0] overflow,
  input  logic             align_error,
  output logic             restart,
  output logic             start,
  output logic             read,
  output logic             col_valid,
  output logic             col_first,
  output logic             aligned,
  output logic             align_lost
);

  // --------------------------------------------------------------------------
  // Restart conditions
  // --------------------------------------------------------------------------

  logic [LANES-1:0] locked_before;
  logic             restart_cause;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_before <= '0;
    end else begin
      locked_before <= locked;
    end
  end

  assign restart_cause = (|(locked_before & ~locked))
                      || (|overflow)
                      || align_error;

  // --------------------------------------------------------------------------
  // Start and run
  // --------------------------------------------------------------------------

  logic restart_next;
  logic start_next;
  logic read_next;
  logic first_pending;

  // Overflow stays high until the restart has cleared it, so no cause may
  // raise a second restart straight after the first.
  assign restart_next = restart_cause && !restart;
  assign start_next   = !aligned && !restart && !restart_cause && (&marker_captured);
  assign read_next    = aligned && !restart_cause && (&ready);

  // Kept apart from col_valid, which has the same next state, so that the
  // netlist holds every register of this block under its own name.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart       <= 1'b0;
      start         <= 1'b0;
      read          <= 1'b0;
      col_valid     <= 1'b0;
      col_first     <= 1'b0;
      aligned       <= 1'b0;
      align_lost    <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      restart    <= restart_next;
      start      <= start_next;
      read       <= read_next;
      col_valid  <= read_next;
      col_first  <= read_next && first_pending;
      align_lost <= restart_next && aligned;

      if (restart_next) begin
        aligned <= 1'b0;
      end else if (start_next) begin
        aligned <= 1'b1;
      end

      if (start_next) begin
        first_pending <= 1'b1;
      end else if (read_next || restart_next) begin
        first_pending <= 1'b0;
      end
    end
  end

endmodule
