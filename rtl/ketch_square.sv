// Squaring unit: scaled and saturated power of one correlation, three cycles deep.
module ketch_square (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [4:0]         power_shift,
  input  logic               in_valid,
  input  logic signed [26:0] in_i,
  input  logic signed [26:0] in_q,
  input  logic [8:0]         in_delay,
  output logic               out_valid,
  output logic [31:0]        out_power,
  output logic [26:0]        out_i,
  output logic [26:0]        out_q,
  output logic [8:0]         out_delay
);

  // VALID PIPELINE
  logic input_valid;
  logic square_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid  <= 1'b0;
      square_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      input_valid  <= in_valid;
      square_valid <= input_valid;
      out_valid    <= square_valid;
    end
  end

  // INPUT REGISTERS
  // The drain bus runs between the bank macros, so it gets a cycle of its own.
  logic               input_clk;
  logic signed [26:0] input_i;
  logic signed [26:0] input_q;
  logic [8:0]         input_delay;

  ketch_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_i     <= in_i;
    input_q     <= in_q;
    input_delay <= in_delay;
  end

  // SUM OF SQUARES
  logic        square_clk;
  logic [53:0] square_sum;
  logic [26:0] square_i;
  logic [26:0] square_q;
  logic [8:0]  square_delay;

  ketch_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_sum   <= 54'(input_i * input_i) + 54'(input_q * input_q);
    square_i     <= input_i;
    square_q     <= input_q;
    square_delay <= input_delay;
  end

  // SHIFT AND SATURATE
  // The power saturates when any bit at or above 32 + power_shift is set.
  logic        output_clk;
  logic [53:0] shifted;
  logic        overflow;

  assign shifted  = square_sum >> power_shift;
  assign overflow = |shifted[53:32];

  ketch_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_power <= overflow ? '1 : shifted[31:0];
    out_i     <= square_i;
    out_q     <= square_q;
    out_delay <= square_delay;
  end

endmodule
