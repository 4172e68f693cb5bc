// Reset synchronizer, both edges taken through two flops and one register.
module crp_reset_sync #(
  parameter int COPIES = 1        // equal registers, to keep handshake gating off the reset tree
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic [COPIES-1:0] rst_n_out
);

  logic rst_n_synced;

  crp_sync u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_synced)
  );

  always_ff @(posedge clk) begin
    rst_n_out <= {COPIES{rst_n_synced}};
  end

endmodule
