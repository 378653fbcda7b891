// ------------------------------------------------------------------
// reset_pipeline.sv   Reset synchronizer and equal-depth fan-out
// ------------------------------------------------------------------
module reset_pipeline #(
  parameter int TARGETS = 9,
  parameter int STAGES  = 2
) (
  input  logic               clk,
  input  logic               reset_in_n,
  output logic [TARGETS-1:0] reset_out_n,
  output logic [TARGETS-1:0] early_out_n
);

  logic synchronized_n;

  // The reset port is sampled as data, so both edges of the reset are
  // synchronous to clk and the clock must run while reset is held.
  sync_2ff synchronizer (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reset_in_n),
    .q     (synchronized_n)
  );

  // one register chain per target
  // Synthesis would merge the equal chains into one register that drives
  // every target across the die, so each chain is kept.
  for (genvar t = 0; t < TARGETS; t++) begin : target
    logic [STAGES-1:0] stage_n;

    (* keep *)
    always_ff @(posedge clk) begin
      stage_n[0] <= synchronized_n;
      for (int s = 1; s < STAGES; s++) begin
        stage_n[s] <= stage_n[s-1];
      end
    end

    assign reset_out_n[t] = stage_n[STAGES-1];

    // One edge ahead of the target's reset, for readies that must fall
    // before the logic behind them is reset.
    if (STAGES > 1) begin : early
      assign early_out_n[t] = stage_n[STAGES-2];
    end else begin : early
      assign early_out_n[t] = synchronized_n;
    end
  end

endmodule
