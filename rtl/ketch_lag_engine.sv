// Lag engine with its sample shift position and drain hold register.
module ketch_lag_engine (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        run,           // shift and accumulate
  input  logic        chip,          // 1 subtracts the sample
  input  logic        first,         // first product of a group
  input  logic        hold_enable,   // load or drain
  input  logic        load,          // sum into the hold register
  input  logic [31:0] sample_in,
  output logic [31:0] sample,
  input  logic [26:0] hold_in_i,
  input  logic [26:0] hold_in_q,
  output logic [26:0] hold_i,
  output logic [26:0] hold_q
);

  logic        run_clk;
  logic        hold_clk;
  logic [26:0] sum_i;
  logic [26:0] sum_q;
  logic [26:0] term_i;
  logic [26:0] term_q;
  logic [26:0] base_i;
  logic [26:0] base_q;

  // CLOCK GATES
  ketch_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  ketch_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  // SAMPLE POSITION
  always_ff @(posedge run_clk) begin
    sample <= sample_in;
  end

  // ACCUMULATOR
  // The chip inverts the sample and adds one through the carry, so that one adder serves both signs.
  assign term_i = {{11{sample[15] ^ chip}}, sample[15:0] ^ {16{chip}}};
  assign term_q = {{11{sample[31] ^ chip}}, sample[31:16] ^ {16{chip}}};
  assign base_i = first ? 27'd0 : sum_i;
  assign base_q = first ? 27'd0 : sum_q;

  always_ff @(posedge run_clk) begin
    sum_i <= base_i + term_i + 27'(chip);
    sum_q <= base_q + term_q + 27'(chip);
  end

  // HOLD REGISTER
  always_ff @(posedge hold_clk) begin
    hold_i <= load ? sum_i : hold_in_i;
    hold_q <= load ? sum_q : hold_in_q;
  end

endmodule
