// Scan shift of the stitched netlist, which writes each cycle's scan inputs and outputs to a trace.
`timescale 1ns/1ps

module ketch_tsd_scan_tb;

  localparam int CHAINS = 32;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n;
  logic        pclk = 1'b0;
  logic        presetn;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tuser;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  ketch_tsd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT CLOCKS
  // Both clocks run in phase at the shift period, since a chain may sit in either domain.
  function automatic real shift_half_period();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "SCAN FAIL no +period_ns given");
    end
    return period_ns / 2.0;
  endfunction

  real half_period_ns = shift_half_period();

  always #(half_period_ns) clk = ~clk;
  always #(half_period_ns) pclk = ~pclk;

  // PATTERN
  // Every chain gets its own 32-bit Galois LFSR, so a bit slip or a swapped chain shows as a mismatch.
  logic [31:0] pattern [CHAINS];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  int cycles;
  int trace;
  string trace_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SCAN FAIL no +cycles given");
    end
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "SCAN FAIL no +trace given");
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $fatal(1, "SCAN FAIL cannot write %s", trace_name);
    end

    // Functional inputs and both resets are held inactive for the whole shift.
    rst_n = 1'b1;
    presetn = 1'b1;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      scan_in[chain] = pattern[chain][0];
    end

    // SHIFT
    // A line holds the outputs before the cycle's rising edge and the inputs that edge takes in.
    $fdisplay(trace, "period_ns %0.3f chains %0d cycles %0d", 2.0 * half_period_ns, CHAINS, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = lfsr_step(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
      end
      #1;
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
    end

    $fdisplay(trace, "end %0d", cycles);
    $fclose(trace);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
