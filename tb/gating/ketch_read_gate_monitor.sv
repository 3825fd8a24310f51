module ketch_read_gate_check #(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,          // reset of the register that opens the gate
  input  logic test_enable,
  input  logic gated_clk,
  input  logic macro_enable,   // A_MEN
  input  logic macro_write,    // A_WEN
  output bit   passed,
  output int   edges
);

  localparam int REPORTED = 5;

  function automatic string gate_name();
    if (INDEX < 8) return $sformatf("u_power.gen_bank[%0d].u_control.u_read_gate", INDEX);
    if (INDEX < 12) return $sformatf("u_capture.u_read_gate_%0d", INDEX - 8);
    return "u_corr.u_replica_port.u_read_gate";
  endfunction

  int reads = 0;
  int mismatches = 0;
  bit seen_reset = 1'b0;
  bit started = 1'b0;
  bit read_issued = 1'b0;      // read at the last clk edge, register out of reset
  bit result_due = 1'b0;       // the gate must pulse at this edge
  bit judge = 1'b0;
  bit test_low_before = 1'b0;  // test_enable low at the edge before
  bit test_low_between = 1'b0; // and in the low phase since
  bit pulsed = 1'b0;

  initial edges = 0;

  // EXPECTED EDGES
  // The macro takes a read at edge e when A_MEN = 1 and A_WEN = 0 before it, and its data lands in the read
  // register at edge e + 1. A reset that asserts right after edge e clears the request before e + 1. Scan and
  // test mode open every gate, so cycles around test_enable = 1 are not judged.
  always @(posedge clk) begin
    if (!rst_n) seen_reset = 1'b1;
    if (seen_reset && rst_n) started = 1'b1;
    result_due = read_issued && rst_n;
    read_issued = macro_enable && !macro_write && rst_n;
    judge = started && test_low_before && test_low_between && !test_enable;
    test_low_before = !test_enable;
  end

  always @(negedge clk) begin
    if (judge) begin
      if (result_due) reads++;
      if (pulsed) edges++;
      if (pulsed != result_due) begin
        mismatches++;
        if (mismatches <= REPORTED)
          $display("GATING FAIL %s at %0.3f ns: %s (edges %0d, reads %0d)", gate_name(), $realtime,
                   pulsed ? "gated clock pulsed with no read result due" : "read result due and no gated clock edge",
                   edges, reads);
      end
    end
    pulsed = 1'b0;
    test_low_between = !test_enable;
  end

  always @(posedge gated_clk) pulsed = 1'b1;

  // A gate that never pulsed could not be judged, so it fails as well.
  assign passed = started && edges > 0 && mismatches == 0;

  final begin
    if (!started)
      $display("GATING FAIL %s: its reset was never seen, nothing judged (edges %0d, reads %0d)", gate_name(), edges, reads);
    else if (edges == 0)
      $display("GATING FAIL %s: the gated clock never pulsed (edges 0, reads %0d)", gate_name(), reads);
    else if (mismatches != 0)
      $display("GATING FAIL %s: %0d cycles wrong (edges %0d, reads %0d)", gate_name(), mismatches, edges, reads);
  end

endmodule

module ketch_read_gate_monitor #(
  parameter int GATES = 13
) (
  input logic             clk,
  input logic             test_enable,
  input logic [GATES-1:0] rst_n,
  input logic [GATES-1:0] gated_clk,
  input logic [GATES-1:0] macro_enable,
  input logic [GATES-1:0] macro_write
);

  logic [GATES-1:0] passed;
  int               edges [GATES];

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    ketch_read_gate_check #(
      .INDEX (g)
    ) u_check (
      .clk          (clk),
      .rst_n        (rst_n[g]),
      .test_enable  (test_enable),
      .gated_clk    (gated_clk[g]),
      .macro_enable (macro_enable[g]),
      .macro_write  (macro_write[g]),
      .passed       (passed[g]),
      .edges        (edges[g])
    );
  end

  final begin
    int total_edges;
    total_edges = 0;
    for (int g = 0; g < GATES; g++) total_edges += edges[g];
    if (&passed) $display("GATING PASS %0d gates, %0d edges", GATES, total_edges);
    else $display("GATING FAIL %0d of %0d gates", GATES - $countones(passed), GATES);
  end

endmodule

// Gates 0 to 7 are the accumulator banks, 8 to 11 the capture macros and 12 the replica store, listed here from
// the top bit down.
bind ketch_tsd ketch_read_gate_monitor #(
  .GATES (13)
) u_read_gate_monitor (
  .clk          (clk),
  .test_enable  (test_enable),
  .rst_n        ({u_corr.u_replica_port.rst_n,
                  u_capture.rst_n, u_capture.rst_n, u_capture.rst_n, u_capture.rst_n,
                  u_power.gen_bank[7].u_control.rst_n, u_power.gen_bank[6].u_control.rst_n,
                  u_power.gen_bank[5].u_control.rst_n, u_power.gen_bank[4].u_control.rst_n,
                  u_power.gen_bank[3].u_control.rst_n, u_power.gen_bank[2].u_control.rst_n,
                  u_power.gen_bank[1].u_control.rst_n, u_power.gen_bank[0].u_control.rst_n}),
  .gated_clk    ({u_corr.u_replica_port.read_clk,
                  u_capture.read_clk[3], u_capture.read_clk[2], u_capture.read_clk[1], u_capture.read_clk[0],
                  u_power.gen_bank[7].u_control.read_clk, u_power.gen_bank[6].u_control.read_clk,
                  u_power.gen_bank[5].u_control.read_clk, u_power.gen_bank[4].u_control.read_clk,
                  u_power.gen_bank[3].u_control.read_clk, u_power.gen_bank[2].u_control.read_clk,
                  u_power.gen_bank[1].u_control.read_clk, u_power.gen_bank[0].u_control.read_clk}),
  .macro_enable ({u_corr.u_replica.u_macro.A_MEN,
                  u_capture.u_buf_3.u_macro.A_MEN, u_capture.u_buf_2.u_macro.A_MEN,
                  u_capture.u_buf_1.u_macro.A_MEN, u_capture.u_buf_0.u_macro.A_MEN,
                  u_power.u_bank_7.u_macro.A_MEN, u_power.u_bank_6.u_macro.A_MEN,
                  u_power.u_bank_5.u_macro.A_MEN, u_power.u_bank_4.u_macro.A_MEN,
                  u_power.u_bank_3.u_macro.A_MEN, u_power.u_bank_2.u_macro.A_MEN,
                  u_power.u_bank_1.u_macro.A_MEN, u_power.u_bank_0.u_macro.A_MEN}),
  .macro_write  ({u_corr.u_replica.u_macro.A_WEN,
                  u_capture.u_buf_3.u_macro.A_WEN, u_capture.u_buf_2.u_macro.A_WEN,
                  u_capture.u_buf_1.u_macro.A_WEN, u_capture.u_buf_0.u_macro.A_WEN,
                  u_power.u_bank_7.u_macro.A_WEN, u_power.u_bank_6.u_macro.A_WEN,
                  u_power.u_bank_5.u_macro.A_WEN, u_power.u_bank_4.u_macro.A_WEN,
                  u_power.u_bank_3.u_macro.A_WEN, u_power.u_bank_2.u_macro.A_WEN,
                  u_power.u_bank_1.u_macro.A_WEN, u_power.u_bank_0.u_macro.A_WEN})
);
