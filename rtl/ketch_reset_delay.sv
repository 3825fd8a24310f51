// Synchronized reset repeated a fixed number of clock edges later, on assertion and release.
module ketch_reset_delay #(
  parameter int DELAY = 2
) (
  input  logic clk,
  input  logic rst_n,          // already synchronized to clk
  input  logic test_mode,      // bypass for scan
  output logic rst_delayed_n
);

  logic [DELAY-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[DELAY-2:0], rst_n};
  end

  assign rst_delayed_n = test_mode ? rst_n : stage[DELAY-1];

endmodule
