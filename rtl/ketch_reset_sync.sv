// Reset synchronizer: release after two clock edges, assertion asynchronous or synchronous.
module ketch_reset_sync #(
  parameter bit SYNCHRONOUS_ASSERT = 1'b0   // also assert on a clock edge
) (
  input  logic clk,
  input  logic rst_n,        // raw reset, active low
  input  logic test_mode,    // bypass for scan
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  if (SYNCHRONOUS_ASSERT) begin : gen_sync_assert
    // No asynchronous clear, so that the registers behind this reset change only at clock edges.
    always_ff @(posedge clk) begin
      stage1 <= rst_n;
      stage2 <= stage1;
    end
  end else begin : gen_async_assert
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end

  // Scan drives the reset straight from the pin, so that the synchronizer does not hide it.
  assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule
