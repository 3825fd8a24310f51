// Four-state reset of the final netlist from an unknown state, checking that no control output stays unknown.
`timescale 1ns/1ps

module ketch_tsd_reset_tb;

  localparam real CLK_PERIOD_NS  = 7.8125;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real RESET_MIN_NS   = 100.0;
  localparam int  CHECK_CYCLES   = 200;     // pclk cycles judged after release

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
  logic [31:0] scan_in;
  logic [31:0] scan_out;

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

  // CLOCKS
  // The clocks are unrelated, so pclk starts a quarter period late.
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PERIOD_NS / 4.0);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // CONTROL OUTPUTS
  int judged_core = 0;
  int judged_apb = 0;
  int unknown_core = 0;
  int unknown_apb = 0;
  bit judging_core = 1'b0;
  bit judging_apb = 1'b0;
  bit [4:0] reported = '0;
  int start_unknown;

  task automatic note_unknown(int index, string name, logic value);
    if ($isunknown(value) && !reported[index]) begin
      reported[index] = 1'b1;
      $display("XPROP unknown %s = %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(posedge clk) begin
    if (judging_core) begin
      judged_core++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
        unknown_core++;
      end
      note_unknown(0, "s_axis_tready", s_axis_tready);
      note_unknown(1, "m_axis_tvalid", m_axis_tvalid);
      note_unknown(2, "m_axis_tlast", m_axis_tlast);
    end
  end

  always @(posedge pclk) begin
    if (judging_apb) begin
      judged_apb++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknown_apb++;
      end
      note_unknown(3, "apb_pready", apb_pready);
      note_unknown(4, "apb_pslverr", apb_pslverr);
    end
  end

  // RESET SEQUENCE
  // The netlist runs from an unknown state with the resets released, then both resets are held low for
  // exactly their minimum length with the clocks running.
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b1;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    #(RESET_MIN_NS);

    // A run whose registers start at known values proves nothing here.
    start_unknown = $countbits({s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr, m_axis_tdata,
                                apb_prdata}, 'x, 'z);
    $display("XPROP before reset: %0d of 101 output bits unknown", start_unknown);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("XPROP resets held for %0.1f ns, released at %0.3f ns", RESET_MIN_NS, $realtime);

    judging_core = 1'b1;
    judging_apb = 1'b1;
    repeat (CHECK_CYCLES) @(posedge pclk);
    #1;

    // Data outputs may be unknown while their valid is low, so they are counted but not judged.
    $display("XPROP after release: m_axis_tdata %0d unknown bits, apb_prdata %0d unknown bits, scan_out %0d unknown bits",
             $countbits(m_axis_tdata, 'x, 'z), $countbits(apb_prdata, 'x, 'z), $countbits(scan_out, 'x, 'z));
    $display("XPROP judged %0d clk and %0d pclk cycles; unknown in %0d and %0d of them",
             judged_core, judged_apb, unknown_core, unknown_apb);
    if (start_unknown == 0) begin
      $error("XPROP FAIL no output was unknown before reset, so the netlist did not start from an unknown state");
    end else if (judged_core == 0 || judged_apb == 0) begin
      $error("XPROP FAIL no cycle was judged");
    end else if (unknown_core != 0 || unknown_apb != 0) begin
      $error("XPROP FAIL a control output is unknown after reset");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
