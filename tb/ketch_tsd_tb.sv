`timescale 1ns/1ps

module ketch_tsd_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_ACTIVE       = 12'h008;
  localparam logic [11:0] ADDR_PERIOD       = 12'h00C;
  localparam logic [11:0] ADDR_SHIFT        = 12'h010;
  localparam logic [11:0] ADDR_THRESHOLD    = 12'h014;
  localparam logic [11:0] ADDR_STATUS       = 12'h018;
  localparam logic [11:0] ADDR_EVENTS       = 12'h01C;
  localparam logic [11:0] ADDR_WINDOW_COUNT = 12'h020;
  localparam logic [11:0] ADDR_DROP_COUNT   = 12'h024;
  localparam logic [11:0] ADDR_PERIOD_COUNT = 12'h028;
  localparam logic [11:0] ADDR_CORE_ACTIVE  = 12'h02C;
  localparam logic [11:0] ADDR_REPLICA_ADDR = 12'h040;
  localparam logic [11:0] ADDR_REPLICA_LOW  = 12'h044;
  localparam logic [11:0] ADDR_REPLICA_HIGH = 12'h048;
  localparam logic [11:0] ADDR_ACC_ADDR     = 12'h050;
  localparam logic [11:0] ADDR_ACC_DATA     = 12'h054;
  localparam logic [11:0] ADDR_FREQ0        = 12'h080;

  localparam logic [31:0] STATUS_CORE_RESET       = 32'h1;
  localparam logic [31:0] STATUS_SETTINGS_PENDING = 32'h2;
  localparam logic [31:0] STATUS_BUSY             = 32'h4;
  localparam logic [31:0] EVENT_PERIOD_DONE       = 32'h1;
  localparam logic [31:0] EVENT_WINDOW_DROPPED    = 32'h2;
  localparam logic [31:0] EVENT_WINDOW_DONE       = 32'h4;

  localparam int WINDOW_SAMPLES = 2048;
  localparam int MAX_WINDOWS    = 32;
  localparam int MAX_SETUP      = 8192;
  localparam int MAX_BEATS      = 8192;
  localparam int MAX_ACC        = 8192;
  localparam real RESET_MIN_NS  = 100.0;
  localparam int APB_HANG_CYCLES = 2000;     // pclk cycles before a transfer counts as hung

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        pclk;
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

  // RUN SETTINGS
  string       case_list;
  string       test_name;
  string       base_case;
  string       cases_dir;
  int unsigned seed;
  real         clk_period_ns;
  real         pclk_period_ns;
  real         pclk_offset_ns;
  int unsigned timeout_us;
  bit          configured;
  int          failures;
  int unsigned random_state;
  longint      cycle;

  // DESIGN IDENTITY
  int          lag_engines;
  int          revision;

  // FAILURES

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= 25) begin
      $display("BENCH FAIL: too many failures, run stopped");
      $finish;
    end
  endtask

  bit verbose;

  task automatic note(input string message);
    if (verbose) $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endtask

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    wait (configured);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // A test can lengthen one low phase of pclk to move its edges against clk. The period may reach 23 ns.
  real     pclk_stretch_ns;
  realtime clk_rise_time;
  realtime clk_measured_ns;

  initial begin
    pclk = 1'b0;
    wait (configured);
    #(pclk_offset_ns);
    forever begin
      #(pclk_period_ns / 2.0) pclk = ~pclk;
      if (!pclk && pclk_stretch_ns > 0.0) begin
        #(pclk_stretch_ns);
        pclk_stretch_ns = 0.0;
      end
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // The simulator rounds the half period to the picosecond, so phases use the period as simulated.
  always @(posedge clk) begin
    if (clk_rise_time > 0.0) clk_measured_ns = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  // RESET TRACKING
  // Edges are counted as sampled, so "since_fall >= 3" marks the edges whose
  // pre-edge values belong to a core domain held in reset.
  int  core_since_fall;
  int  core_since_rise;
  bit  core_in_reset;
  bit  core_judged;
  int  apb_since_rise;
  bit  apb_in_reset;
  bit  apb_judged;

  // PORT RULES
  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_since_rise != 0) core_since_fall = 0;
      core_since_rise = 0;
      core_since_fall++;
    end else if (core_since_rise < 1000) begin
      core_since_rise++;
    end
    // test mode bypasses the reset synchronizer
    core_in_reset = test_mode ? !rst_n : (core_since_fall >= 3) && (core_since_rise <= 2);
    if (core_in_reset) core_judged = 1'b1;

    if (core_judged) begin
      if (core_in_reset && s_axis_tready) fail("s_axis_tready is 1 while the core domain is in reset");
      if (core_in_reset && m_axis_tvalid) fail("m_axis_tvalid is 1 while the core domain is in reset");
      if (rst_n && core_since_rise >= 4 && s_axis_tready !== 1'b1) fail("s_axis_tready is not 1 outside core reset");
      if (!core_in_reset && $isunknown({m_axis_tvalid, s_axis_tready})) fail("unknown stream control output");
      if (!core_in_reset && m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tlast})) fail("unknown report beat");
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_since_rise = 0;
    end else if (apb_since_rise < 1000) begin
      apb_since_rise++;
    end
    apb_in_reset = !presetn || (apb_since_rise <= 2);
    if (!presetn) apb_judged = 1'b1;

    if (apb_judged) begin
      if (apb_in_reset && apb_pready) fail($sformatf("apb_pready is 1 while the APB domain is in reset (presetn %b, edge %0d after its rise)", presetn, apb_since_rise));
      if (!apb_in_reset && $isunknown(apb_pready)) fail("unknown apb_pready");
    end
  end

  always @(posedge clk) begin
    if (core_judged && !core_in_reset && test_mode == 1'b0 && scan_out !== 32'h0) fail("scan_out is not 0 in functional operation");
  end

  report_held : assert property (@(posedge clk) disable iff (!rst_n || !core_judged)
    (m_axis_tvalid && !m_axis_tready) |=> (m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast)))
    else fail("report beat changed or withdrawn before it was transferred");

  pready_in_reset : assert property (@(posedge pclk) disable iff (!apb_judged)
    !presetn |-> !apb_pready)
    else fail("apb_pready during APB reset");

  // APB MASTER
  // Transfers are started at a pclk edge and end at the completing edge. A
  // transfer in flight when presetn falls is abandoned, as the host's own bus
  // would be.

  // Memory words that were never written read as unknown in four states.
  function automatic bit memory_read(input logic [11:0] address);
    return address[11:2] == ADDR_ACC_DATA[11:2] || address[11:2] == ADDR_REPLICA_LOW[11:2]
           || address[11:2] == ADDR_REPLICA_HIGH[11:2];
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit abandoned);
    int wait_cycles;
    read_data = 32'h0;
    error = 1'b0;
    abandoned = 1'b0;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write_data;
    @(posedge pclk);
    if (!presetn) begin
      abandoned = 1'b1;
    end else begin
      apb_penable <= 1'b1;
      wait_cycles = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          abandoned = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) break;
        wait_cycles++;
        if (wait_cycles == 1 && apb_pready === 1'bx) fail($sformatf("unknown apb_pready at 0x%03h", address));
        if (wait_cycles > APB_HANG_CYCLES) begin
          fail($sformatf("APB transfer at 0x%03h hangs (pready low for %0d cycles)", address, wait_cycles));
          abandoned = 1'b1;
          break;
        end
      end
    end
    if (!abandoned) begin
      read_data = apb_prdata;
      error = apb_pslverr;
      if ($isunknown(apb_pslverr)) fail($sformatf("unknown apb_pslverr at 0x%03h", address));
      if (!write && !error && !memory_read(address) && $isunknown(apb_prdata)) fail($sformatf("unknown read data at 0x%03h", address));
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit abandoned;
    apb_transfer(1'b0, address, 32'h0, data, error, abandoned);
    if (abandoned) fail($sformatf("read of 0x%03h abandoned", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit abandoned;
    apb_transfer(1'b1, address, data, unused, error, abandoned);
    if (abandoned) fail($sformatf("write of 0x%03h abandoned", address));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("read of 0x%03h refused with pslverr", address));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error) fail($sformatf("write of 0x%08h to 0x%03h refused with pslverr", data, address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_ok(address, data);
    if (data !== expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  task automatic pause_pclk(input int low, input int high);
    repeat (random_range(low, high)) @(posedge pclk);
  endtask

  // Polls a register until the masked value equals the expected one.
  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input int limit_us, input string what);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      read_ok(address, data);
      if ((data & mask) == expected) begin
        note($sformatf("%s", what));
        break;
      end
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("timed out after %0d us waiting for %s (0x%03h reads 0x%08h)", limit_us, what, address, data));
        break;
      end
      pause_pclk(0, 3);
    end
  endtask

  task automatic wait_settings();
    wait_register(ADDR_STATUS, STATUS_CORE_RESET | STATUS_SETTINGS_PENDING, 32'h0, 50, "settings to reach the core");
  endtask

  // Polls WINDOW_COUNT until it reaches minimum; it must never pass maximum.
  task automatic wait_windows_done(input int minimum, input int maximum, input int limit_us);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      read_ok(ADDR_WINDOW_COUNT, data);
      if (data[15:0] > maximum[15:0]) begin
        fail($sformatf("WINDOW_COUNT reads %0d, expected at most %0d", data[15:0], maximum));
        break;
      end
      if (data[15:0] >= minimum[15:0]) begin
        note($sformatf("WINDOW_COUNT %0d", data[15:0]));
        break;
      end
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("timed out after %0d us waiting for WINDOW_COUNT %0d (reads %0d)", limit_us, minimum, data[15:0]));
        break;
      end
      pause_pclk(0, 3);
    end
  endtask

  task automatic wait_window_count(input int expected, input int limit_us);
    wait_windows_done(expected, expected, limit_us);
  endtask

  // SAMPLE DRIVER
  logic [31:0] window_samples [0:WINDOW_SAMPLES * MAX_WINDOWS - 1];
  int          sample_gap_percent;

  task automatic send_window(input int index, input int tuser_beats = 1);
    note($sformatf("window %0d starts", index));
    @(posedge clk);
    for (int n = 0; n < WINDOW_SAMPLES; n++) begin
      s_axis_tdata  <= window_samples[index * WINDOW_SAMPLES + n];
      s_axis_tuser  <= (n < tuser_beats);
      s_axis_tvalid <= 1'b1;
      do @(posedge clk); while (s_axis_tready !== 1'b1);
      if (sample_gap_percent > 0 && random_range(0, 99) < sample_gap_percent) begin
        s_axis_tvalid <= 1'b0;
        s_axis_tuser  <= 1'b0;
        repeat (random_range(1, 3)) @(posedge clk);
      end
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tuser  <= 1'b0;
    note($sformatf("window %0d sent", index));
  endtask

  // REPORT MONITOR
  logic [63:0] expected_beats [$];
  int          beats_checked;
  int          backpressure_percent;
  bit          report_stalled;
  bit          discard_enable;
  logic [11:0] discard_number;
  bit          pick_timing_enable;
  longint      pick_cycles [$];
  bit          previous_pending;

  always @(posedge clk) begin
    logic [63:0] expected;

    if (m_axis_tvalid === 1'b1 && pick_timing_enable && !previous_pending
        && m_axis_tdata[23:21] == 3'd0 && m_axis_tdata[11:0] == 12'd0) begin
      pick_cycles.push_back(cycle);
    end
    previous_pending = (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1);

    if (core_judged && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (discard_enable && m_axis_tdata[11:0] == discard_number) begin
        // beat of a window that a core reset will cut off
      end else if (expected_beats.size() == 0) begin
        fail($sformatf("unexpected report beat 0x%016h", m_axis_tdata));
      end else begin
        expected = expected_beats.pop_front();
        beats_checked++;
        if (verbose) $display("%0.3f ns, cycle %0d: report beat %0d", $realtime, cycle, beats_checked - 1);
        if (m_axis_tdata !== expected)
          fail($sformatf("report beat %0d is 0x%016h, expected 0x%016h (power %0d, tx %0d, stage %0d, rank %0d, delay %0d, window %0d)",
                         beats_checked - 1, m_axis_tdata, expected, expected[63:32], expected[31:28], expected[27:24],
                         expected[23:21], expected[20:12], expected[11:0]));
        if (m_axis_tlast !== (expected[23:21] == 3'd7))
          fail($sformatf("m_axis_tlast is %b on report beat %0d of rank %0d", m_axis_tlast, beats_checked - 1, expected[23:21]));
      end
    end

    if (report_stalled) m_axis_tready <= 1'b0;
    else if (backpressure_percent > 0) m_axis_tready <= (random_range(0, 99) >= backpressure_percent);
    else m_axis_tready <= 1'b1;
  end

  // With every window done, 64 idle cycles mean the report buffer is empty.
  task automatic wait_report_idle();
    int idle;
    idle = 0;
    while (idle < 64) begin
      @(posedge clk);
      idle = (m_axis_tvalid === 1'b1) ? 0 : idle + 1;
    end
  endtask

  task automatic wait_beats_done(input int limit_us, input string what);
    realtime start;
    start = $realtime;
    while (expected_beats.size() > 0) begin
      @(posedge clk);
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("timed out after %0d us with %0d report beats of %s missing (next 0x%016h)",
                       limit_us, expected_beats.size(), what, expected_beats[0]));
        expected_beats.delete();
        break;
      end
    end
  endtask

  // RESETS

  // The 0.2 ns shift keeps reset edges off the clock edges that callers wait on.
  task automatic pulse_resets(input bit core, input bit apb, input real length_ns);
    #0.2;
    if (core) rst_n = 1'b0;
    if (apb) begin
      presetn = 1'b0;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
    #(length_ns);
    if (core) rst_n = 1'b1;
    if (apb) presetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    wait_register(ADDR_STATUS, STATUS_CORE_RESET, 32'h0, 20, "STATUS.CORE_RESET to clear");
    wait_settings();
  endtask

  // Both resets from an unknown start, with a random overlap.
  task automatic power_on();
    real core_length;
    real apb_length;
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_length = RESET_MIN_NS + random_range(0, 100);
    apb_length = RESET_MIN_NS + random_range(0, 100);
    fork
      begin #(core_length); rst_n = 1'b1; end
      begin #(apb_length); presetn = 1'b1; end
    join
    wait_core_ready();
  endtask

  // CASE FILES
  logic [31:0] meta [0:10];
  logic [51:0] setup_entries [0:MAX_SETUP - 1];
  logic [7:0]  window_control [0:MAX_WINDOWS - 1];
  logic [63:0] report_beats [0:MAX_BEATS - 1];
  logic [44:0] acc_entries [0:MAX_ACC - 1];
  int          setup_count;
  int          window_total;
  int          beat_total;
  int          acc_total;
  int          drop_beats;                   // beats with tuser in a dropped window, each a drop
  localparam int CAPTURE_POINT    = 64;       // tag offset of a write in a window's capture
  localparam int PROCESSING_POINT = 128;      // tag offset of a write in a window's processing
  string       case_name;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // Entries of a hex file: lines that hold a value, comments aside.
  function automatic int count_entries(input string path);
    int descriptor;
    int count;
    string line;
    count = 0;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return -1;
    while ($fgets(line, descriptor) > 0) begin
      for (int i = 0; i < line.len(); i++) begin
        if (line.getc(i) == "/") break;
        if (line.getc(i) != " " && line.getc(i) != "\t" && line.getc(i) != "\n" && line.getc(i) != "\r") begin
          count++;
          break;
        end
      end
    end
    $fclose(descriptor);
    return count;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string folder;
    string files [6];
    ok = 1'b0;
    case_name = name;
    folder = {cases_dir, "/", name};
    files = '{"meta.hex", "setup.hex", "windows.hex", "control.hex", "report.hex", "acc.hex"};
    foreach (files[i]) begin
      if (!file_exists({folder, "/", files[i]})) begin
        fail($sformatf("case %s: missing %s/%s", name, folder, files[i]));
        return;
      end
    end
    for (int i = 0; i < 11; i++) meta[i] = 32'h0;
    $readmemh({folder, "/meta.hex"}, meta, 0, 10);
    setup_count = meta[0];
    window_total = meta[1];
    beat_total = meta[2];
    acc_total = meta[3];
    drop_beats = meta[7];
    if (setup_count > MAX_SETUP || window_total > MAX_WINDOWS || window_total < 1 || beat_total > MAX_BEATS
        || acc_total > MAX_ACC || (meta[4] != 1 && meta[4] != 2) || drop_beats < 1 || drop_beats > WINDOW_SAMPLES) begin
      fail($sformatf("case %s: meta.hex out of range (%0d setup, %0d windows, %0d beats, %0d acc, revision %0d, %0d drop beats)",
                     name, setup_count, window_total, beat_total, acc_total, meta[4], drop_beats));
      return;
    end
    if (setup_count > 0) $readmemh({folder, "/setup.hex"}, setup_entries, 0, setup_count - 1);
    $readmemh({folder, "/windows.hex"}, window_samples, 0, window_total * WINDOW_SAMPLES - 1);
    $readmemh({folder, "/control.hex"}, window_control, 0, window_total - 1);
    if (beat_total > 0) $readmemh({folder, "/report.hex"}, report_beats, 0, beat_total - 1);
    if (acc_total > 0) $readmemh({folder, "/acc.hex"}, acc_entries, 0, acc_total - 1);
    if (count_entries({folder, "/setup.hex"}) != setup_count
        || count_entries({folder, "/windows.hex"}) != window_total * WINDOW_SAMPLES
        || count_entries({folder, "/control.hex"}) != window_total
        || count_entries({folder, "/report.hex"}) != beat_total
        || count_entries({folder, "/acc.hex"}) != acc_total
        || count_entries({folder, "/meta.hex"}) != 11) begin
      fail($sformatf("case %s: a file does not hold the number of entries that meta.hex gives", name));
      return;
    end
    ok = 1'b1;
  endtask

  task automatic apply_setup(input int tag, input bit skip_replica);
    logic [11:0] address;
    for (int i = 0; i < setup_count; i++) begin
      if (setup_entries[i][51:44] != tag[7:0]) continue;
      address = setup_entries[i][43:32];
      if (skip_replica && (address == ADDR_REPLICA_ADDR || address == ADDR_REPLICA_LOW || address == ADDR_REPLICA_HIGH)) continue;
      write_ok(address, setup_entries[i][31:0]);
    end
  endtask

  // Each value reaches the core before the next is written, so that the core sees a short pulse of ENABLE.
  task automatic apply_timed_setup(input int tag);
    for (int i = 0; i < setup_count; i++) begin
      if (setup_entries[i][51:44] != tag[7:0]) continue;
      write_ok(setup_entries[i][43:32], setup_entries[i][31:0]);
      wait_settings();
    end
  endtask

  function automatic int loaded_replica_address();
    for (int i = 0; i < setup_count; i++)
      if (setup_entries[i][51:44] == 8'd0 && setup_entries[i][43:32] == ADDR_REPLICA_ADDR) return setup_entries[i][8:0];
    return 0;
  endfunction

  function automatic bit has_setup(input int tag);
    for (int i = 0; i < setup_count; i++)
      if (setup_entries[i][51:44] == tag[7:0]) return 1'b1;
    return 1'b0;
  endfunction

  // The beats of the first window of the loaded case, renumbered.
  function automatic int first_window_beats();
    int count;
    count = 0;
    while (count < beat_total && report_beats[count][11:0] == 12'd0
           && !(count > 0 && report_beats[count][27:21] == 7'd0))
      count++;
    return count;
  endfunction

  task automatic expect_first_window(input int number);
    int count;
    count = first_window_beats();
    if (count == 0) fail($sformatf("case %s reports nothing for its first window", case_name));
    for (int i = 0; i < count; i++) expected_beats.push_back({report_beats[i][63:12], number[11:0]});
  endtask

  task automatic read_identity();
    logic [31:0] id;
    read_ok(ADDR_ID, id);
    lag_engines = id[15:8];
    revision = id[7:0];
    if (id[31:16] != 16'h4B54) fail($sformatf("ID reads 0x%08h, expected 0x4B54 in [31:16]", id));
    if (lag_engines != 32 && lag_engines != 64 && lag_engines != 128) fail($sformatf("ID gives LAG_ENGINES %0d", lag_engines));
    if (revision != 1 && revision != 2) fail($sformatf("ID gives revision %0d", revision));
  endtask

  function automatic int pass_cycles_expected();
    return (512 / lag_engines) * WINDOW_SAMPLES + (revision == 2 ? lag_engines : 0);
  endfunction

  task automatic check_accumulators();
    logic [31:0] data;
    int next_index;
    next_index = -1;
    for (int i = 0; i < acc_total; i++) begin
      if (acc_entries[i][44:32] != next_index[12:0] || next_index < 0)
        write_ok(ADDR_ACC_ADDR, {19'h0, acc_entries[i][44:32]});
      read_ok(ADDR_ACC_DATA, data);
      if (data !== acc_entries[i][31:0])
        fail($sformatf("ACC[%0d][%0d] reads %0d, expected %0d", acc_entries[i][44:41], acc_entries[i][40:32],
                       data, acc_entries[i][31:0]));
      next_index = (acc_entries[i][44:32] + 1) % 8192;
    end
  endtask

  // CASE RUNNER
  // Windows are numbered from the last core reset. Before each window the
  // runner waits for a free capture half, except for windows that the case
  // marks as dropped, which follow the window before at once.

  // A queued window is sent while the window before it is processed and must
  // find it still in processing after its last beat. An idle window waits for
  // every earlier one. The case tells whether the window is to be discarded or
  // ignored, and which writes go into its capture or its processing; the
  // runner checks that they arrive there.
  task automatic run_timed_window(input int w, inout int processed, inout int captured);
    logic [31:0] data;
    bit sent;

    if (window_control[w][3]) wait_windows_done(processed - 1, processed, 2000);
    else wait_window_count(processed, 2000);

    sent = 1'b0;
    fork
      begin
        send_window(w);
        sent = 1'b1;
      end
      if (has_setup(w + CAPTURE_POINT)) begin
        repeat (100) @(posedge clk);
        apply_timed_setup(w + CAPTURE_POINT);
        if (sent) fail($sformatf("settings written in the capture of window %0d arrived after its last beat", w));
      end
    join
    if (window_control[w][3]) begin
      read_ok(ADDR_WINDOW_COUNT, data);
      if (data[15:0] != processed - 1)
        fail($sformatf("queued window %0d found the window before it ended (WINDOW_COUNT %0d, expected %0d)",
                       w, data[15:0], processed - 1));
    end

    if (window_control[w][6]) begin
      repeat (300) @(posedge clk);
      expect_register(ADDR_WINDOW_COUNT, processed, $sformatf("WINDOW_COUNT after ignored window %0d", w));
      return;
    end
    captured++;

    // no period in progress once the window before has ended
    if (window_control[w][5]) begin
      wait_window_count(processed, 2000);
      wait_register(ADDR_STATUS, STATUS_BUSY, 32'h0, 20, $sformatf("STATUS.BUSY to fall with window %0d discarded", w));
      expect_register(ADDR_CORE_ACTIVE, 32'h0, $sformatf("CORE_ACTIVE with window %0d discarded", w));
      expect_register(ADDR_WINDOW_COUNT, processed, $sformatf("WINDOW_COUNT with window %0d discarded", w));
      return;
    end
    processed++;

    if (has_setup(w + PROCESSING_POINT)) begin
      wait_window_count(processed - 1, 2000);
      repeat (100) @(posedge clk);
      apply_timed_setup(w + PROCESSING_POINT);
      read_ok(ADDR_WINDOW_COUNT, data);
      if (data[15:0] != processed - 1)
        fail($sformatf("settings written in the processing of window %0d arrived after its end", w));
    end
  endtask

  task automatic run_case(input string name);
    bit ok;
    int processed;
    int captured;
    int dropped;
    longint start_cycle;
    realtime start_time;

    start_cycle = cycle;
    start_time = $realtime;
    load_case(name, ok);
    if (!ok) return;

    power_on();
    read_identity();
    if (meta[4] != revision) begin
      fail($sformatf("case %s is written for revision %s and the design is revision %s (ID[7:0] = %0d)",
                     name, meta[4] == 2 ? "B" : "A", revision == 2 ? "B" : "A", revision));
      return;
    end

    expected_beats.delete();
    beats_checked = 0;
    for (int i = 0; i < beat_total; i++) expected_beats.push_back(report_beats[i]);
    backpressure_percent = meta[5][0] ? random_range(20, 60) : 0;
    pick_cycles.delete();
    pick_timing_enable = meta[5][1];

    // A held report stream makes a later pick wait for room in the report buffer.
    if (meta[8] != 0) begin
      report_stalled = 1'b1;
      fork
        begin
          repeat (meta[8] * pass_cycles_expected() / 2) @(posedge clk);
          report_stalled = 1'b0;
        end
      join_none
    end

    apply_setup(0, 1'b0);
    wait_settings();

    processed = 0;
    captured = 0;
    dropped = 0;
    for (int w = 0; w < window_total; w++) begin
      if (window_control[w][2]) begin
        wait_windows_done(processed > 0 ? processed - 1 : 0, processed, 2000);
        pulse_resets(1'b0, 1'b1, RESET_MIN_NS + random_range(0, 60));
        wait_register(ADDR_STATUS, STATUS_SETTINGS_PENDING, 32'h0, 50, "settings after the APB reset");
      end
      if (w > 0 && has_setup(w)) begin
        wait_window_count(processed, 2000);
        apply_setup(w, 1'b0);
        wait_settings();
      end

      if (w + 1 < window_total && window_control[w + 1][1]) begin
        // this window is cut off by a core reset during its processing
        wait_window_count(processed, 2000);
        wait_report_idle();
        discard_number = captured[11:0];
        discard_enable = 1'b1;
        send_window(w);
        repeat (random_range(50, pass_cycles_expected() / 2)) @(posedge clk);
        pulse_resets(1'b1, 1'b0, RESET_MIN_NS + random_range(0, 60));
        repeat (3) @(posedge clk);
        discard_enable = 1'b0;
        wait_core_ready();
        processed = 0;
        captured = 0;
        dropped = 0;
        continue;
      end

      if (window_control[w][0]) begin
        send_window(w, drop_beats);
        dropped += drop_beats;
      end else if (window_control[w][3] || window_control[w][4]) begin
        run_timed_window(w, processed, captured);
      end else begin
        if (processed > 0) wait_windows_done(processed - 1, processed, 2000);
        send_window(w);
        processed++;
        captured++;
      end
    end

    wait_window_count(processed, 4000);
    wait_beats_done(4000, $sformatf("case %s", name));
    wait_report_idle();
    expect_register(ADDR_DROP_COUNT, dropped, "DROP_COUNT");
    expect_register(ADDR_WINDOW_COUNT, meta[9], "WINDOW_COUNT at the end of the case");
    expect_register(ADDR_PERIOD_COUNT, meta[10], "PERIOD_COUNT at the end of the case");
    check_accumulators();

    if (pick_timing_enable) report_throughput();
    $display("case %s: %0d windows, %0d report beats, %0d accumulators checked in %0d cycles (%0.1f us)",
             name, window_total, beat_total, acc_total, cycle - start_cycle, ($realtime - start_time) / 1000.0);
  endtask

  // THROUGHPUT
  // Stage s of the first window picks from n - s transmitters, so the gaps
  // between the first three picks differ by exactly one pass.
  task automatic report_throughput();
    longint first_gap;
    longint second_gap;
    longint pass_cycles;
    longint stage_gap;
    int transmitters;
    transmitters = meta[6];
    if (transmitters < 3 || pick_cycles.size() < 3) begin
      fail($sformatf("throughput needs three picks from at least three transmitters (%0d picks, %0d transmitters)",
                     pick_cycles.size(), transmitters));
      return;
    end
    first_gap = pick_cycles[1] - pick_cycles[0];
    second_gap = pick_cycles[2] - pick_cycles[1];
    pass_cycles = first_gap - second_gap;
    stage_gap = first_gap - (transmitters - 1) * pass_cycles;
    $display("FIGURE pass_cycles %0d", pass_cycles);
    $display("FIGURE stage_gap_cycles %0d", stage_gap);
    $display("picks at cycles %0d, %0d, %0d of %0d transmitters; sequence of 16: %0.3f ms",
             pick_cycles[0], pick_cycles[1], pick_cycles[2], transmitters,
             (136.0 * pass_cycles + 15.0 * stage_gap) * clk_period_ns / 1.0e6);
    if (pass_cycles != pass_cycles_expected())
      fail($sformatf("a pass takes %0d cycles, expected %0d at %0d lag engines", pass_cycles, pass_cycles_expected(), lag_engines));
    if (stage_gap < 0) fail($sformatf("negative stage gap %0d", stage_gap));
  endtask

  // BASE TRAFFIC FOR THE TESTS
  // Revision B results differ from revision A even at zero offsets, so a
  // revision B design needs a revision B base case (+base=NAME).
  task automatic start_base(input bit period_one);
    bit ok;
    load_case(base_case, ok);
    if (ok) begin
      power_on();
      read_identity();
    end
    if (!ok || meta[4] != revision) begin
      $display("BENCH FAIL: base case %s is not a case of revision %s", base_case, revision == 2 ? "B" : "A");
      $finish;
    end
    apply_setup(0, 1'b0);
    if (period_one) write_ok(ADDR_PERIOD, 32'h1);
    wait_settings();
  endtask

  task automatic clear_events();
    write_ok(ADDR_EVENTS, 32'h7);
    expect_register(ADDR_EVENTS, 32'h0, "EVENTS after clearing");
  endtask

  // A captured window would show as STATUS.BUSY soon after its last sample.
  task automatic expect_ignored_window(input int window_count, input int drop_count);
    send_window(0);
    repeat (300) @(posedge clk);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after an ignored window");
    expect_register(ADDR_WINDOW_COUNT, window_count, "WINDOW_COUNT after an ignored window");
    expect_register(ADDR_DROP_COUNT, drop_count, "DROP_COUNT after an ignored window");
    if (expected_beats.size() != 0) fail("report beats pending after an ignored window");
  endtask

  // TEST: REGISTER MAP
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] patterns [4];
    logic [11:0] read_write [7];
    logic [31:0] masks [7];
    logic [11:0] read_only [7];
    logic [11:0] unmapped [8];
    logic [63:0] words [4];
    bit error;

    power_on();
    read_identity();
    $display("ID: LAG_ENGINES %0d, revision %s", lag_engines, revision == 2 ? "B" : "A");

    // reset values
    expect_register(ADDR_CTRL, 32'h0, "CTRL");
    expect_register(ADDR_ACTIVE, 32'h0, "ACTIVE");
    expect_register(ADDR_PERIOD, 32'h1, "PERIOD");
    expect_register(ADDR_SHIFT, 32'h0, "SHIFT");
    expect_register(ADDR_THRESHOLD, 32'h0, "THRESHOLD");
    expect_register(ADDR_STATUS, 32'h0, "STATUS");
    expect_register(ADDR_EVENTS, 32'h0, "EVENTS");
    expect_register(ADDR_WINDOW_COUNT, 32'h0, "WINDOW_COUNT");
    expect_register(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT");
    expect_register(ADDR_PERIOD_COUNT, 32'h0, "PERIOD_COUNT");
    expect_register(ADDR_CORE_ACTIVE, 32'h0, "CORE_ACTIVE");
    expect_register(ADDR_REPLICA_ADDR, 32'h0, "REPLICA_ADDR");
    expect_register(ADDR_ACC_ADDR, 32'h0, "ACC_ADDR");
    for (int t = 0; t < 16; t++) expect_register(ADDR_FREQ0 + 12'(4 * t), 32'h0, $sformatf("FREQ%0d", t));
    expect_register(ADDR_REPLICA_HIGH, 32'h0, "REPLICA_DATA1 after reset");
    expect_register(ADDR_REPLICA_ADDR, 32'h1, "REPLICA_ADDR after a REPLICA_DATA1 read");
    expect_register(ADDR_ID | 12'h3, {16'h4B54, lag_engines[7:0], revision[7:0]}, "ID with paddr[1:0] = 3");

    // read-write registers and their widths
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    read_write = '{ADDR_CTRL, ADDR_ACTIVE, ADDR_PERIOD, ADDR_SHIFT, ADDR_THRESHOLD, ADDR_REPLICA_ADDR, ADDR_ACC_ADDR};
    masks = '{32'h1, 32'hFFFF, 32'hFFFF, 32'h1F, 32'hFFFF_FFFF, 32'h1FF, 32'h1FFF};
    foreach (patterns[p]) begin
      foreach (read_write[r]) write_ok(read_write[r], patterns[p]);
      foreach (read_write[r]) expect_register(read_write[r], patterns[p] & masks[r], $sformatf("register 0x%03h", read_write[r]));
      // a read must leave the register as it was
      foreach (read_write[r]) expect_register(read_write[r], patterns[p] & masks[r], $sformatf("register 0x%03h read again", read_write[r]));
      for (int t = 0; t < 16; t++) begin
        write_ok(ADDR_FREQ0 + 12'(4 * t), patterns[p] ^ t);
        expect_register(ADDR_FREQ0 + 12'(4 * t), revision == 2 ? (patterns[p] ^ t) & 32'hFF_FFFF : 32'h0, $sformatf("FREQ%0d", t));
      end
    end
    write_ok(ADDR_ACTIVE | 12'h2, 32'h1234);
    expect_register(ADDR_ACTIVE, 32'h1234, "ACTIVE written with paddr[1:0] = 2");
    write_ok(ADDR_ACTIVE, 32'h0);
    wait_settings();

    // read-only registers refuse writes
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_WINDOW_COUNT, ADDR_DROP_COUNT, ADDR_PERIOD_COUNT, ADDR_CORE_ACTIVE, ADDR_ACC_DATA};
    write_ok(ADDR_ACC_ADDR, 32'h100);
    foreach (read_only[r]) begin
      apb_write(read_only[r], 32'hFFFF_FFFF, error);
      if (!error) fail($sformatf("write to read-only 0x%03h accepted", read_only[r]));
    end
    expect_register(ADDR_ID, {16'h4B54, lag_engines[7:0], revision[7:0]}, "ID after a write");
    expect_register(ADDR_WINDOW_COUNT, 32'h0, "WINDOW_COUNT after a write");
    expect_register(ADDR_ACC_ADDR, 32'h100, "ACC_ADDR after a refused ACC_DATA write");

    // unmapped addresses
    unmapped = '{12'h030, 12'h03C, 12'h04C, 12'h058, 12'h07C, 12'h0C0, 12'h400, 12'hFFC};
    write_ok(ADDR_THRESHOLD, 32'h1357_9BDF);
    foreach (unmapped[u]) begin
      apb_read(unmapped[u], data, error);
      if (!error) fail($sformatf("read of unmapped 0x%03h without pslverr", unmapped[u]));
      if (data !== 32'h0) fail($sformatf("unmapped 0x%03h reads 0x%08h", unmapped[u], data));
      apb_write(unmapped[u], 32'hFFFF_FFFF, error);
      if (!error) fail($sformatf("write to unmapped 0x%03h without pslverr", unmapped[u]));
    end
    expect_register(ADDR_THRESHOLD, 32'h1357_9BDF, "THRESHOLD after unmapped writes");
    expect_register(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
    write_ok(ADDR_THRESHOLD, 32'h0);

    // replica write and readback with address wrap
    foreach (words[i]) words[i] = {random_word(), random_word()};
    write_ok(ADDR_REPLICA_ADDR, 32'd510);
    foreach (words[i]) begin
      write_ok(ADDR_REPLICA_LOW, words[i][31:0]);
      write_ok(ADDR_REPLICA_HIGH, words[i][63:32]);
    end
    expect_register(ADDR_REPLICA_ADDR, 32'd2, "REPLICA_ADDR after four writes from 510");
    write_ok(ADDR_REPLICA_ADDR, 32'd510);
    foreach (words[i]) begin
      expect_register(ADDR_REPLICA_LOW, words[i][31:0], $sformatf("REPLICA_DATA0 of word %0d", (510 + i) % 512));
      expect_register(ADDR_REPLICA_HIGH, words[i][63:32], $sformatf("REPLICA_DATA1 of word %0d", (510 + i) % 512));
    end
    expect_register(ADDR_REPLICA_ADDR, 32'd2, "REPLICA_ADDR after four reads from 510");
    write_ok(ADDR_REPLICA_ADDR, 32'd511);
    write_ok(ADDR_REPLICA_LOW, 32'hDEAD_BEEF);
    write_ok(ADDR_REPLICA_ADDR, 32'd511);
    expect_register(ADDR_REPLICA_LOW, words[1][31:0], "replica word 511 after a REPLICA_DATA0 write alone");

    // accumulator address increments and wraps
    write_ok(ADDR_ACC_ADDR, 32'd8191);
    read_ok(ADDR_ACC_DATA, data);
    expect_register(ADDR_ACC_ADDR, 32'd0, "ACC_ADDR after a read at 8191");

    test_register_period();
    test_replica_guard();
  endtask

  // CORE_ACTIVE, replica refusal in a period, events and counts.
  task automatic test_register_period();
    logic [63:0] word;
    logic [63:0] other;
    bit error;

    write_ok(ADDR_REPLICA_ADDR, 32'd64);
    for (int i = 0; i < 64; i++) begin
      write_ok(ADDR_REPLICA_LOW, random_word());
      write_ok(ADDR_REPLICA_HIGH, random_word());
    end
    for (int n = 0; n < 3 * WINDOW_SAMPLES; n++) window_samples[n] = random_word() & 32'h03FF_03FF;
    write_ok(ADDR_SHIFT, 32'd31);
    write_ok(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    write_ok(ADDR_PERIOD, 32'd2);
    write_ok(ADDR_ACTIVE, 32'h0004);
    write_ok(ADDR_CTRL, 32'h1);
    wait_settings();
    expect_register(ADDR_CORE_ACTIVE, 32'h0, "CORE_ACTIVE before the first window");

    // the second window waits in the other half while the first is processed, and the third is dropped
    send_window(0);
    send_window(1);
    send_window(2);
    wait_window_count(1, 1000);
    expect_register(ADDR_CORE_ACTIVE, 32'h0004, "CORE_ACTIVE in the period");
    expect_register(ADDR_STATUS, STATUS_BUSY, "STATUS in the period");
    expect_register(ADDR_PERIOD_COUNT, 32'h0, "PERIOD_COUNT in the period");
    expect_register(ADDR_DROP_COUNT, 32'h1, "DROP_COUNT");
    expect_register(ADDR_EVENTS, EVENT_WINDOW_DONE | EVENT_WINDOW_DROPPED, "EVENTS after a window and a drop");

    // a replica write to an active transmitter is refused and changes nothing
    write_ok(ADDR_REPLICA_ADDR, 32'd70);
    read_ok(ADDR_REPLICA_LOW, word[31:0]);
    read_ok(ADDR_REPLICA_HIGH, word[63:32]);
    write_ok(ADDR_REPLICA_ADDR, 32'd70);
    write_ok(ADDR_REPLICA_LOW, ~word[31:0]);
    apb_write(ADDR_REPLICA_HIGH, ~word[63:32], error);
    if (!error) fail("replica write to transmitter 2 in the working active set accepted");
    expect_register(ADDR_REPLICA_ADDR, 32'd70, "REPLICA_ADDR after a refused write");
    expect_register(ADDR_REPLICA_LOW, word[31:0], "replica word 70 after a refused write (low)");
    expect_register(ADDR_REPLICA_HIGH, word[63:32], "replica word 70 after a refused write (high)");

    other = {random_word(), random_word()};
    write_ok(ADDR_REPLICA_ADDR, 32'd100);
    write_ok(ADDR_REPLICA_LOW, other[31:0]);
    write_ok(ADDR_REPLICA_HIGH, other[63:32]);
    write_ok(ADDR_REPLICA_ADDR, 32'd100);
    expect_register(ADDR_REPLICA_LOW, other[31:0], "replica word 100 of an inactive transmitter (low)");
    expect_register(ADDR_REPLICA_HIGH, other[63:32], "replica word 100 of an inactive transmitter (high)");

    // mid-period settings wait for the next period
    write_ok(ADDR_ACTIVE, 32'h0008);
    expect_register(ADDR_ACTIVE, 32'h0008, "ACTIVE read back in mid-period");
    wait_settings();
    expect_register(ADDR_CORE_ACTIVE, 32'h0004, "CORE_ACTIVE after a mid-period write");

    // RW1C
    write_ok(ADDR_EVENTS, EVENT_PERIOD_DONE | EVENT_WINDOW_DROPPED);
    expect_register(ADDR_EVENTS, EVENT_WINDOW_DONE, "EVENTS after clearing PERIOD_DONE and WINDOW_DROPPED");
    write_ok(ADDR_EVENTS, EVENT_WINDOW_DONE);
    expect_register(ADDR_EVENTS, 32'h0, "EVENTS after clearing WINDOW_DONE");

    wait_window_count(2, 1000);
    expect_register(ADDR_PERIOD_COUNT, 32'h1, "PERIOD_COUNT after the period");
    expect_register(ADDR_EVENTS, EVENT_WINDOW_DONE | EVENT_PERIOD_DONE, "EVENTS after the period");
    expect_register(ADDR_CORE_ACTIVE, 32'h0, "CORE_ACTIVE between periods");
    expect_register(ADDR_STATUS, 32'h0, "STATUS between periods");
    write_ok(ADDR_EVENTS, EVENT_PERIOD_DONE);
    expect_register(ADDR_EVENTS, EVENT_WINDOW_DONE, "EVENTS after clearing PERIOD_DONE");
    write_ok(ADDR_REPLICA_ADDR, 32'd70);
    write_ok(ADDR_REPLICA_LOW, ~word[31:0]);
    write_ok(ADDR_REPLICA_HIGH, ~word[63:32]);
    write_ok(ADDR_REPLICA_ADDR, 32'd70);
    expect_register(ADDR_REPLICA_LOW, ~word[31:0], "replica word 70 written between periods (low)");
    expect_register(ADDR_REPLICA_HIGH, ~word[63:32], "replica word 70 written between periods (high)");

    // the next period takes up the active set written in mid-period
    send_window(2);
    wait_window_count(3, 1000);
    expect_register(ADDR_CORE_ACTIVE, 32'h0008, "CORE_ACTIVE in the next period");
    expect_register(ADDR_STATUS, STATUS_BUSY, "STATUS in the next period");
    write_ok(ADDR_CTRL, 32'h0);
    wait_register(ADDR_STATUS, STATUS_BUSY | STATUS_SETTINGS_PENDING, 32'h0, 100, "BUSY to fall after ENABLE = 0");
  endtask

  // A replica write to an active transmitter that meets the start of its
  // period. Each trial moves the window's end by two cycles against the
  // write. The write must either take place without pslverr or be refused
  // and change nothing; a core reset then cuts the pass short.
  localparam int GUARD_TRIALS = 24;
  localparam int GUARD_WRITE_PCLK = 800;     // pclk cycles from the window's start to the write

  task automatic test_replica_guard();
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] found;
    logic [31:0] unused;
    int address;
    int refused;
    int accepted;
    int accepted_run;
    bit error;
    bit abandoned;

    write_ok(ADDR_SHIFT, 32'd31);
    write_ok(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    write_ok(ADDR_PERIOD, 32'd1);
    write_ok(ADDR_ACTIVE, 32'h0004);
    write_ok(ADDR_CTRL, 32'h1);
    wait_settings();
    sample_gap_percent = 0;
    refused = 0;
    accepted = 0;
    accepted_run = 0;

    for (int k = 0; k < GUARD_TRIALS && accepted_run < 3; k++) begin
      address = 64 + k;
      write_ok(ADDR_REPLICA_ADDR, address);
      read_ok(ADDR_REPLICA_LOW, old_word[31:0]);
      read_ok(ADDR_REPLICA_HIGH, old_word[63:32]);
      new_word = ~old_word ^ {random_word(), random_word()};
      new_word[0] = ~old_word[0];
      write_ok(ADDR_REPLICA_ADDR, address);
      write_ok(ADDR_REPLICA_LOW, new_word[31:0]);

      discard_enable = 1'b1;
      discard_number = 12'd0;
      @(posedge pclk);
      fork
        begin
          repeat (2 * k) @(posedge clk);
          send_window(0);
        end
        begin
          repeat (GUARD_WRITE_PCLK) @(posedge pclk);
          apb_transfer(1'b1, ADDR_REPLICA_HIGH, new_word[63:32], unused, error, abandoned);
        end
      join
      repeat (40) @(posedge clk);
      pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
      repeat (3) @(posedge clk);
      discard_enable = 1'b0;
      wait_core_ready();
      if (abandoned) fail("replica write at a period start abandoned");

      write_ok(ADDR_REPLICA_ADDR, address);
      read_ok(ADDR_REPLICA_LOW, found[31:0]);
      read_ok(ADDR_REPLICA_HIGH, found[63:32]);
      if (error && found !== old_word)
        fail($sformatf("replica write at a period start refused, yet word %0d reads 0x%016h (old 0x%016h)", address, found, old_word));
      if (!error && found !== new_word)
        fail($sformatf("replica write at a period start answered, yet word %0d reads 0x%016h (written 0x%016h)", address, found, new_word));
      if (error) begin
        refused++;
        accepted_run = 0;
      end else begin
        accepted++;
        accepted_run++;
      end
    end

    $display("replica writes at a period start: %0d refused, %0d taken", refused, accepted);
    if (refused == 0 || accepted == 0) fail("the replica writes did not cross the period start");

    // ENABLE cleared while one window is processed and the next waits: the
    // first is finished, its period abandoned, and the second discarded.
    write_ok(ADDR_PERIOD, 32'd2);
    wait_settings();
    send_window(0);
    send_window(1);
    write_ok(ADDR_CTRL, 32'h0);
    wait_register(ADDR_STATUS, STATUS_BUSY | STATUS_SETTINGS_PENDING, 32'h0, 400, "BUSY to fall after ENABLE = 0");
    expect_register(ADDR_WINDOW_COUNT, 32'd1, "WINDOW_COUNT after a waiting window was discarded");
    expect_register(ADDR_PERIOD_COUNT, 32'd0, "PERIOD_COUNT after an abandoned period");
    expect_register(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after a waiting window was discarded");
    expect_register(ADDR_CORE_ACTIVE, 32'h0, "CORE_ACTIVE after an abandoned period");
    expect_ignored_window(1, 0);
  endtask

  // TEST: RESETS

  // Core reset alone during a pass, with a replica read waiting on the core.
  task automatic reset_core_in_processing();
    logic [31:0] data;
    logic [63:0] word;
    bit error;
    bit abandoned;
    int delay;
    int address;

    address = loaded_replica_address();
    write_ok(ADDR_REPLICA_ADDR, address);
    read_ok(ADDR_REPLICA_LOW, word[31:0]);
    read_ok(ADDR_REPLICA_HIGH, word[63:32]);
    clear_events();

    discard_enable = 1'b1;
    discard_number = 12'd0;
    send_window(0);
    delay = random_range(100, pass_cycles_expected() / 2);
    repeat (delay) @(posedge clk);
    write_ok(ADDR_REPLICA_ADDR, address);
    fork
      apb_transfer(1'b0, ADDR_REPLICA_LOW, 32'h0, data, error, abandoned);
      begin
        repeat (random_range(2, 6)) @(posedge pclk);
        pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
      end
    join
    if (abandoned) fail("replica read abandoned by a core reset");
    if (!error && data !== word[31:0]) fail($sformatf("replica read across a core reset returns 0x%08h, expected 0x%08h", data, word[31:0]));
    $display("core reset %0d cycles into a pass; waiting replica read ended with pslverr %0d", delay, error);
    repeat (3) @(posedge clk);
    discard_enable = 1'b0;
  endtask

  // Core accesses and status during a held core reset, then a sample in the
  // first cycle after rst_n rises.
  task automatic reset_core_held();
    logic [31:0] data;
    logic [31:0] threshold;
    bit error;

    clear_events();
    read_ok(ADDR_THRESHOLD, threshold);
    #0.2;
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    // SETTINGS_PENDING may already show the settings that the core lost
    read_ok(ADDR_STATUS, data);
    if ((data & ~STATUS_SETTINGS_PENDING) !== STATUS_CORE_RESET) fail($sformatf("STATUS during core reset reads 0x%08h", data));
    apb_read(ADDR_ACC_DATA, data, error);
    if (!error) fail("ACC_DATA read during core reset without pslverr");
    apb_read(ADDR_REPLICA_LOW, data, error);
    if (!error) fail("REPLICA_DATA0 read during core reset without pslverr");
    apb_read(ADDR_CORE_ACTIVE, data, error);
    if (!error) fail("CORE_ACTIVE read during core reset without pslverr");
    write_ok(ADDR_REPLICA_LOW, 32'h0);
    apb_write(ADDR_REPLICA_HIGH, 32'h0, error);
    if (!error) fail("replica write during core reset without pslverr");
    expect_register(ADDR_THRESHOLD, threshold, "THRESHOLD during core reset");
    write_ok(ADDR_THRESHOLD, threshold);
    expect_register(ADDR_STATUS, STATUS_CORE_RESET | STATUS_SETTINGS_PENDING, "STATUS after a settings write during core reset");

    s_axis_tdata = window_samples[0];
    s_axis_tuser = 1'b1;
    s_axis_tvalid = 1'b1;
    rst_n = 1'b1;
    do @(posedge clk); while (s_axis_tready !== 1'b1);
    s_axis_tvalid <= 1'b0;
    s_axis_tuser <= 1'b0;
    wait_core_ready();
    expect_register(ADDR_EVENTS, 32'h0, "EVENTS after a core reset");
    expect_register(ADDR_WINDOW_COUNT, 32'h0, "WINDOW_COUNT after a core reset");
    expect_register(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a core reset");
    expect_register(ADDR_PERIOD_COUNT, 32'h0, "PERIOD_COUNT after a core reset");
    expect_register(ADDR_CORE_ACTIVE, 32'h0, "CORE_ACTIVE after a core reset");
  endtask

  // With test_mode = 1 the core reset bypasses its synchronizer, so the
  // stream ports fall as soon as rst_n does.
  task automatic reset_core_in_test_mode();
    @(posedge clk);
    #1;
    test_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    #1;
    if (s_axis_tready !== 1'b0) fail("s_axis_tready still 1 a nanosecond after rst_n falls in test mode");
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    test_mode = 1'b0;
    wait_core_ready();
  endtask

  task automatic reset_core_in_report();
    clear_events();
    report_stalled = 1'b1;
    discard_enable = 1'b1;
    discard_number = 12'd0;
    send_window(0);
    wait (m_axis_tvalid === 1'b1);
    repeat (random_range(1, 200)) @(posedge clk);
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS + random_range(0, 40));
    repeat (3) @(posedge clk);
    discard_enable = 1'b0;
    report_stalled = 1'b0;
    wait_core_ready();
    repeat (100) @(posedge clk);
  endtask

  task automatic run_base_window(input int number);
    expect_first_window(number);
    send_window(0);
    wait_window_count(number + 1, 2000);
    wait_beats_done(500, "the base window");
  endtask

  task automatic reset_apb_in_processing();
    logic [31:0] data;
    logic [31:0] events;
    bit error;
    bit abandoned;
    int count;

    read_ok(ADDR_WINDOW_COUNT, data);
    count = data[15:0];
    clear_events();
    expect_first_window(count);
    send_window(0);
    repeat (random_range(100, pass_cycles_expected() / 2)) @(posedge clk);
    fork
      apb_transfer(1'b1, ADDR_THRESHOLD, 32'hFFFF_FFFF, data, error, abandoned);
      begin
        @(posedge pclk);
        #(random_range(1, 19));
        pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
      end
    join
    if (!abandoned) fail("transfer in flight across an APB reset was answered");

    // a transfer presented in the first pclk cycle after presetn rises
    wait (presetn === 1'b1);
    expect_register(ADDR_THRESHOLD, 32'h0, "THRESHOLD after an APB reset");
    expect_register(ADDR_CTRL, 32'h0, "CTRL after an APB reset");
    expect_register(ADDR_ACTIVE, 32'h0, "ACTIVE after an APB reset");
    expect_register(ADDR_PERIOD, 32'h1, "PERIOD after an APB reset");
    expect_register(ADDR_SHIFT, 32'h0, "SHIFT after an APB reset");
    expect_register(ADDR_REPLICA_ADDR, 32'h0, "REPLICA_ADDR after an APB reset");
    expect_register(ADDR_ACC_ADDR, 32'h0, "ACC_ADDR after an APB reset");

    wait_window_count(count + 1, 2000);
    wait_beats_done(500, "the window finished across an APB reset");
    read_ok(ADDR_EVENTS, events);
    if (!events[2]) fail("WINDOW_DONE of a window finished after the APB reset not recorded");
    wait_settings();
    clear_events();
    expect_ignored_window(count + 1, 0);
    expect_register(ADDR_EVENTS, 32'h0, "EVENTS after a window ignored with ENABLE = 0");
  endtask

  task automatic apb_first_cycle_after_reset();
    #0.2;
    presetn = 1'b0;
    #(RESET_MIN_NS + 0.2);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_SHIFT;
    apb_pwdata = 32'h15;
    presetn = 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      if (wait_cycles > APB_HANG_CYCLES) begin
        fail("transfer presented in the first pclk cycle after presetn rises hangs");
        break;
      end
    end
    if (apb_pslverr) fail("write presented in the first pclk cycle after presetn rises refused");
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    expect_register(ADDR_SHIFT, 32'h15, "SHIFT written in the first pclk cycle after presetn rises");
    write_ok(ADDR_SHIFT, 32'h0);
  endtask

  // A replica write with a reset asserted in one cycle of its handshake. The
  // addressed word must hold the old or the new value, and no other word may
  // change.
  logic [63:0] replica_known [0:511];

  task automatic check_replica_word(input int address, input string what);
    logic [31:0] low;
    logic [31:0] high;
    write_ok(ADDR_REPLICA_ADDR, address);
    read_ok(ADDR_REPLICA_LOW, low);
    read_ok(ADDR_REPLICA_HIGH, high);
    if ({high, low} !== replica_known[address])
      fail($sformatf("%s: replica word %0d reads 0x%016h, expected 0x%016h", what, address, {high, low}, replica_known[address]));
  endtask

  task automatic sweep_replica_write(input bit core, input int step, input real delay_ns, output realtime length);
    int address;
    logic [63:0] word;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] unused;
    bit error;
    bit abandoned;
    bit reset_done;
    realtime start;
    string what;

    address = 480 + (step % 32);
    word = {random_word(), random_word()};
    what = $sformatf("%s reset %0.1f ns into a replica write", core ? "core" : "APB", delay_ns);
    write_ok(ADDR_REPLICA_ADDR, address);
    write_ok(ADDR_REPLICA_LOW, word[31:0]);
    @(posedge pclk);
    start = $realtime;
    reset_done = 1'b0;
    fork
      apb_transfer(1'b1, ADDR_REPLICA_HIGH, word[63:32], unused, error, abandoned);
      if (delay_ns >= 0.0) begin
        #(delay_ns);
        pulse_resets(core, !core, RESET_MIN_NS);
        reset_done = 1'b1;
      end
    join
    length = $realtime - start;
    if (delay_ns >= 0.0) wait (reset_done);
    if (core) wait_core_ready();
    else wait_settings();

    write_ok(ADDR_REPLICA_ADDR, address);
    read_ok(ADDR_REPLICA_LOW, low);
    read_ok(ADDR_REPLICA_HIGH, high);
    if ({high, low} === word) begin
      replica_known[address] = word;
    end else if ({high, low} !== replica_known[address]) begin
      fail($sformatf("%s: word %0d reads 0x%016h, neither old 0x%016h nor new 0x%016h",
                     what, address, {high, low}, replica_known[address], word));
      replica_known[address] = {high, low};
    end
    if (!abandoned && !error && {high, low} !== word) fail($sformatf("%s: write answered without pslverr did not take place", what));
    check_replica_word(480 + ((step + 1) % 32), what);
    check_replica_word(480 + ((step + 31) % 32), what);
    check_replica_word(480 + ((step + 16) % 32), what);
    check_replica_word(address - 32, what);
  endtask

  task automatic sweep_resets_over_transfer();
    realtime length;
    int steps;
    logic [63:0] word;

    write_ok(ADDR_CTRL, 32'h0);
    wait_register(ADDR_STATUS, STATUS_BUSY | STATUS_SETTINGS_PENDING, 32'h0, 100, "the core to go idle");
    write_ok(ADDR_REPLICA_ADDR, 32'd448);
    for (int a = 448; a < 512; a++) begin
      word = {random_word(), random_word()};
      write_ok(ADDR_REPLICA_LOW, word[31:0]);
      write_ok(ADDR_REPLICA_HIGH, word[63:32]);
      replica_known[a] = word;
    end

    sweep_replica_write(1'b1, 0, -1.0, length);
    // cover the return to zero of the handshake after pready as well
    steps = int'((length + 80.0) / clk_period_ns) + 1;
    $display("replica write takes %0.1f ns; sweeping %0d reset points for each reset", length, steps);
    for (int k = 0; k < steps; k++) sweep_replica_write(1'b1, k, 0.3 + k * clk_period_ns, length);
    for (int k = 0; k < steps; k++) sweep_replica_write(1'b0, k, 0.3 + k * clk_period_ns, length);
  endtask

  // The settings crossing swept the same way: it must finish, and the core
  // must hold the values that the APB registers hold.
  task automatic sweep_resets_over_settings();
    logic [31:0] threshold;
    logic [31:0] unused;
    bit error;
    bit abandoned;
    realtime start;
    realtime length;
    int steps;

    start_base(1'b1);
    read_ok(ADDR_THRESHOLD, threshold);
    start = $realtime;
    write_ok(ADDR_THRESHOLD, threshold);
    wait_settings();
    length = $realtime - start;
    steps = int'((length + 40.0) / clk_period_ns) + 1;
    $display("settings transfer takes %0.1f ns; sweeping %0d reset points for each reset", length, steps);
    for (int k = 0; k < 2 * steps; k++) begin
      @(posedge pclk);
      fork
        apb_transfer(1'b1, ADDR_THRESHOLD, threshold, unused, error, abandoned);
        begin
          #(0.3 + (k % steps) * clk_period_ns);
          pulse_resets(k < steps, k >= steps, RESET_MIN_NS);
        end
      join
      if (k < steps && (abandoned || error)) fail("settings write refused or abandoned by a core reset");
      if (k < steps) wait_core_ready();
      else begin
        wait_settings();
        apply_setup(0, 1'b1);
        write_ok(ADDR_PERIOD, 32'h1);
        wait_settings();
      end
      expect_register(ADDR_THRESHOLD, threshold, "THRESHOLD after a reset during its transfer");
    end
  endtask

  // A core reset falls at several points of a pclk cycle with the settings idle, and a STATUS read starts in each
  // of the first pclk cycles after the fall. One of them has its select registered at the edge at which
  // STATUS.CORE_RESET rises, and none may show the core in reset with no settings pending.
  localparam int STATUS_READ_STARTS = 4;

  task automatic sweep_status_over_core_reset();
    real offsets [4];
    logic [31:0] data;
    bit error;
    int in_reset;

    offsets = '{0.3, 5.3, 10.3, 15.3};
    in_reset = 0;
    foreach (offsets[o]) begin
      for (int start = 0; start < STATUS_READ_STARTS; start++) begin
        wait_settings();
        @(posedge pclk);
        #(offsets[o]);
        rst_n = 1'b0;
        fork
          begin
            #(RESET_MIN_NS);
            rst_n = 1'b1;
          end
          begin
            repeat (start) @(posedge pclk);
            apb_read(ADDR_STATUS, data, error);
          end
        join
        if (error) fail("STATUS read across a core reset refused with pslverr");
        if ((data & STATUS_CORE_RESET) != 0) in_reset++;
        if ((data & (STATUS_CORE_RESET | STATUS_SETTINGS_PENDING)) == STATUS_CORE_RESET)
          fail($sformatf("STATUS reads 0x%08h, core in reset with no settings pending (rst_n fell %0.1f ns after a pclk edge, read started %0d pclk cycles later)",
                         data, offsets[o], start));
        wait_core_ready();
      end
    end
    $display("STATUS across a core reset: %0d reads, %0d with CORE_RESET", $size(offsets) * STATUS_READ_STARTS, in_reset);
    if (in_reset == 0) fail("no STATUS read across a core reset saw CORE_RESET");
  endtask

  task automatic test_resets();
    start_base(1'b1);

    // the window after each reset is checked by the scenario that follows
    reset_core_in_processing();
    wait_core_ready();
    expect_register(ADDR_EVENTS, 32'h0, "EVENTS after a core reset during processing");
    reset_core_held();
    run_base_window(0);
    reset_core_in_test_mode();
    run_base_window(0);
    reset_core_in_report();
    reset_apb_in_processing();
    apb_first_cycle_after_reset();

    // both resets at the minimum length, together and overlapping
    pulse_resets(1'b1, 1'b1, RESET_MIN_NS);
    wait_core_ready();
    apply_setup(0, 1'b0);
    write_ok(ADDR_PERIOD, 32'h1);
    wait_settings();
    fork
      pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
      begin #(random_range(10, 90)); pulse_resets(1'b0, 1'b1, RESET_MIN_NS); end
    join
    wait_core_ready();
    apply_setup(0, 1'b1);
    write_ok(ADDR_PERIOD, 32'h1);
    wait_settings();
    run_base_window(0);

    sweep_resets_over_transfer();
    sweep_resets_over_settings();
    run_base_window(0);
    sweep_status_over_core_reset();
  endtask

  // TEST: CORE RESET AT A PASS END
  // A core reset of the minimum length starts in each cycle of a span around the end of the base window's
  // pass. It is placed by counting clk cycles from the window's last sample, with the first report beat of an
  // uncut window as the reference. In revision A the last correlations drain 16 cycles before that beat, so the
  // span reaches from the last drain beats through the tap ranking and the pick to the first report beats.
  // Each window after a reset is cut at the next offset, so that one pass serves each reset. With PERIOD = 1
  // every window writes the same accumulator values, so after each cut they must read as the case gives (an
  // update in flight may land or not), and the beats that left before the cut must be the case's first beats
  // in order. An uncut window after the last reset must give the whole report.
  localparam int PASS_END_BEFORE = 19;   // first reset this many cycles before the first report beat
  localparam int PASS_END_AFTER  = 3;    // last reset this many cycles after it

  task automatic cut_window(input int number, input int cycles, output int beats_out);
    int expected;
    expect_first_window(number);
    expected = expected_beats.size();
    send_window(0);
    repeat (cycles) @(posedge clk);
    fork
      pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
      // from the third edge on the core domain is in reset, and every later beat is unexpected
      begin
        repeat (3) @(posedge clk);
        beats_out = expected - expected_beats.size();
        expected_beats.delete();
      end
    join
    wait_core_ready();
  endtask

  task automatic expect_uncut_window(input string what);
    send_window(0);
    expect_first_window(0);
    wait_window_count(1, 2000);
    wait_beats_done(500, what);
    wait_report_idle();
    expect_register(ADDR_PERIOD_COUNT, 32'h1, {"PERIOD_COUNT of ", what});
    expect_register(ADDR_DROP_COUNT, 32'h0, {"DROP_COUNT of ", what});
    expect_register(ADDR_STATUS, 32'h0, {"STATUS after ", what});
    expect_register(ADDR_EVENTS, EVENT_WINDOW_DONE | EVENT_PERIOD_DONE, {"EVENTS of ", what});
    check_accumulators();
  endtask

  task automatic test_pass_end_resets();
    int first_beat_cycles;
    int beats_out;
    int before_report;
    int in_report;
    string what;

    start_base(1'b1);
    sample_gap_percent = 0;
    clear_events();

    // reference timing of an uncut window
    send_window(0);
    expect_first_window(0);
    first_beat_cycles = 0;
    do begin
      @(posedge clk);
      first_beat_cycles++;
    end while (m_axis_tvalid !== 1'b1 && first_beat_cycles < 4 * pass_cycles_expected());
    if (m_axis_tvalid !== 1'b1) fail("no report beat for the reference window");
    wait_window_count(1, 2000);
    wait_beats_done(500, "the reference window");
    wait_report_idle();
    check_accumulators();
    $display("first report beat %0d cycles after the last sample", first_beat_cycles);

    before_report = 0;
    in_report = 0;
    for (int offset = -PASS_END_BEFORE; offset <= PASS_END_AFTER; offset++) begin
      what = $sformatf("a core reset %0d cycles from the first report beat", offset);
      cut_window(offset == -PASS_END_BEFORE ? 1 : 0, first_beat_cycles + offset, beats_out);
      if (beats_out == 0) before_report++;
      else in_report++;

      expect_register(ADDR_WINDOW_COUNT, 32'h0, {"WINDOW_COUNT after ", what});
      expect_register(ADDR_PERIOD_COUNT, 32'h0, {"PERIOD_COUNT after ", what});
      expect_register(ADDR_DROP_COUNT, 32'h0, {"DROP_COUNT after ", what});
      expect_register(ADDR_CORE_ACTIVE, 32'h0, {"CORE_ACTIVE after ", what});
      expect_register(ADDR_STATUS, 32'h0, {"STATUS after ", what});
      clear_events();
      check_accumulators();
      expect_register(ADDR_EVENTS, 32'h0, {"EVENTS after ", what});
    end
    expect_uncut_window("the window after the last core reset");

    $display("core resets from %0d to %0d cycles around the first report beat: %0d before the report, %0d in it",
             -PASS_END_BEFORE, PASS_END_AFTER, before_report, in_report);
    if (before_report == 0 || in_report == 0) fail("the resets did not cross the start of the report");
  endtask

  // TEST: CROSSINGS
  // Counts are polled while they step; every read must be the previous value
  // or the next, and each event must be seen exactly once.
  int poll_window_events;
  int poll_period_events;
  int poll_drop_events;
  logic [15:0] last_window_count;
  logic [15:0] last_period_count;
  logic [15:0] last_drop_count;

  task automatic poll_once();
    logic [31:0] data;
    logic [31:0] events;
    logic [11:0] addresses [3];
    addresses = '{ADDR_WINDOW_COUNT, ADDR_PERIOD_COUNT, ADDR_DROP_COUNT};
    foreach (addresses[i]) begin
      read_ok(addresses[i], data);
      case (i)
        0: begin
          if (data[15:0] != last_window_count && data[15:0] != last_window_count + 16'd1)
            fail($sformatf("WINDOW_COUNT reads %0d after %0d", data[15:0], last_window_count));
          last_window_count = data[15:0];
        end
        1: begin
          if (data[15:0] != last_period_count && data[15:0] != last_period_count + 16'd1)
            fail($sformatf("PERIOD_COUNT reads %0d after %0d", data[15:0], last_period_count));
          last_period_count = data[15:0];
        end
        default: begin
          if (data[15:0] != last_drop_count && data[15:0] != last_drop_count + 16'd1)
            fail($sformatf("DROP_COUNT reads %0d after %0d", data[15:0], last_drop_count));
          last_drop_count = data[15:0];
        end
      endcase
      pause_pclk(0, 2);
    end
    read_ok(ADDR_EVENTS, events);
    if (events != 0) begin
      write_ok(ADDR_EVENTS, events);
      if (events[0]) poll_period_events++;
      if (events[1]) poll_drop_events++;
      if (events[2]) poll_window_events++;
    end
    pause_pclk(0, 3);
  endtask

  bit traffic_done;

  task automatic poll_until_idle();
    while (!traffic_done) poll_once();
  endtask

  task automatic check_polled_totals(input int windows, input int periods, input int drops);
    repeat (4) poll_once();
    if (last_window_count != windows[15:0]) fail($sformatf("WINDOW_COUNT settles at %0d, expected %0d", last_window_count, windows));
    if (last_period_count != periods[15:0]) fail($sformatf("PERIOD_COUNT settles at %0d, expected %0d", last_period_count, periods));
    if (last_drop_count != drops[15:0]) fail($sformatf("DROP_COUNT settles at %0d, expected %0d", last_drop_count, drops));
    if (poll_window_events != windows) fail($sformatf("%0d WINDOW_DONE events seen for %0d windows", poll_window_events, windows));
    if (poll_period_events != periods) fail($sformatf("%0d PERIOD_DONE events seen for %0d periods", poll_period_events, periods));
    if (poll_drop_events != drops) fail($sformatf("%0d WINDOW_DROPPED events seen for %0d drops", poll_drop_events, drops));
  endtask

  task automatic reset_poll_state();
    poll_window_events = 0;
    poll_period_events = 0;
    poll_drop_events = 0;
    last_window_count = 0;
    last_period_count = 0;
    last_drop_count = 0;
  endtask

  task automatic test_crossings();
    logic [31:0] active;
    int windows;
    int drops;
    int rounds;

    start_base(1'b1);
    read_ok(ADDR_ACTIVE, active);
    reset_poll_state();
    clear_events();

    // empty active set: every window ends at once
    write_ok(ADDR_ACTIVE, 32'h0);
    wait_settings();
    windows = 0;
    sample_gap_percent = 0;
    for (int w = 0; w < 17; w++) begin
      sample_gap_percent = (w % 4 == 3) ? 2 : 0;
      traffic_done = 1'b0;
      fork
        begin
          repeat (random_range(0, 300)) @(posedge clk);
          send_window(0);
          traffic_done = 1'b1;
        end
        poll_until_idle();
      join
      windows++;
    end
    sample_gap_percent = 0;
    repeat (3) poll_once();
    check_polled_totals(windows, windows, 0);

    // drops: two windows taken, three meeting two busy halves
    write_ok(ADDR_ACTIVE, active);
    wait_settings();
    drops = 0;
    rounds = 1;
    for (int r = 0; r < rounds; r++) begin
      expect_first_window(windows);
      expect_first_window(windows + 1);
      traffic_done = 1'b0;
      fork
        begin
          repeat (5) send_window(0);
          traffic_done = 1'b1;
        end
        poll_until_idle();
      join
      windows += 2;
      drops += 3;
      while (last_window_count != windows[15:0]) poll_once();
    end
    wait_beats_done(200, "the polled windows");
    check_polled_totals(windows, windows, drops);

    // a core reset after an odd number of each event raises none
    if (windows % 2 == 0) begin
      write_ok(ADDR_ACTIVE, 32'h0);
      wait_settings();
      send_window(0);
      windows++;
      wait_window_count(windows, 200);
      write_ok(ADDR_ACTIVE, active);
      wait_settings();
    end
    clear_events();
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    wait_core_ready();
    repeat (20) begin
      expect_register(ADDR_EVENTS, 32'h0, "EVENTS after a core reset following odd event counts");
      pause_pclk(5, 20);
    end

    // Settings programmed before the core reset are used without a new write.
    // The next period takes an empty set, so the second window ends as soon
    // as the first does; the counts are read once both are done.
    expect_first_window(0);
    send_window(0);
    write_ok(ADDR_ACTIVE, 32'h0);
    wait_settings();
    send_window(0);
    send_window(0);
    wait_window_count(2, 1000);
    send_window(0);
    wait_window_count(3, 200);
    wait_beats_done(200, "the window after the core reset");
    expect_register(ADDR_PERIOD_COUNT, 32'd3, "PERIOD_COUNT after the core reset");
    expect_register(ADDR_DROP_COUNT, 32'd1, "DROP_COUNT after the core reset");

    // an APB reset after odd event counts raises none, and the core follows ENABLE = 0
    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
    wait_settings();
    repeat (20) begin
      expect_register(ADDR_EVENTS, 32'h0, "EVENTS after an APB reset following odd event counts");
      pause_pclk(5, 20);
    end
    expect_register(ADDR_WINDOW_COUNT, 32'd3, "WINDOW_COUNT after an APB reset");
    expect_register(ADDR_PERIOD_COUNT, 32'd3, "PERIOD_COUNT after an APB reset");
    expect_register(ADDR_DROP_COUNT, 32'd1, "DROP_COUNT after an APB reset");
    expect_register(ADDR_ACTIVE, 32'h0, "ACTIVE after an APB reset");
    expect_ignored_window(3, 1);
  endtask

  // TEST: DROP BURSTS
  // Bursts of one to four drops at full rate. A burst starts in each of the
  // 64 clk cycles that span a whole number of pclk cycles (500 ns), so it
  // meets every phase between the clocks. One window is processed and the
  // next waits in the other half throughout each group of bursts.
  localparam int PHASES = 64;
  localparam int PHASE_GROUPS = 4;
  localparam int EVENT_SETTLE_PCLK = 16;

  task automatic drop_burst(input int size, input int phase, inout int drops);
    logic [31:0] events;
    logic [31:0] count;
    string what;

    what = $sformatf("a burst of %0d drops in clk phase %0d", size, phase);
    do @(posedge clk); while (cycle % PHASES != phase);
    for (int n = 0; n < size; n++) begin
      s_axis_tdata  <= window_samples[n];
      s_axis_tuser  <= 1'b1;
      s_axis_tvalid <= 1'b1;
      @(posedge clk);
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tuser  <= 1'b0;
    drops += size;
    repeat (EVENT_SETTLE_PCLK) @(posedge pclk);

    read_ok(ADDR_EVENTS, events);
    if (!events[1]) fail($sformatf("EVENTS.WINDOW_DROPPED is 0 after %s", what));
    read_ok(ADDR_DROP_COUNT, count);
    if (count[15:0] != drops[15:0]) begin
      fail($sformatf("DROP_COUNT reads %0d after %s, expected %0d", count[15:0], what, drops));
      drops = count[15:0];
    end
    write_ok(ADDR_EVENTS, EVENT_WINDOW_DROPPED);
    read_ok(ADDR_EVENTS, events);
    if (events[1]) fail($sformatf("EVENTS.WINDOW_DROPPED is set again after clearing it with no drop since %s", what));
  endtask

  task automatic test_drop_bursts();
    logic [31:0] data;
    int drops;
    int bursts;
    int windows;

    start_base(1'b1);
    sample_gap_percent = 0;
    clear_events();
    drops = 0;
    bursts = 0;

    expect_first_window(0);
    send_window(0);
    expect_first_window(1);
    send_window(0);
    windows = 2;

    for (int group = 0; group < PHASE_GROUPS; group++) begin
      // refill the half that the last window left free
      if (group > 0) begin
        wait_window_count(group, 2000);
        expect_first_window(windows);
        send_window(0);
        windows++;
      end

      for (int phase = group * PHASES / PHASE_GROUPS; phase < (group + 1) * PHASES / PHASE_GROUPS; phase++) begin
        for (int size = 1; size <= 4; size++) begin
          drop_burst(size, phase, drops);
          bursts++;
        end
      end
      read_ok(ADDR_WINDOW_COUNT, data);
      if (data[15:0] != group)
        fail($sformatf("a capture half may have been free during burst group %0d (WINDOW_COUNT %0d, expected %0d)",
                       group, data[15:0], group));
    end

    wait_window_count(windows, 2000);
    wait_beats_done(500, "the windows around the drop bursts");
    wait_report_idle();
    expect_register(ADDR_DROP_COUNT, drops, "DROP_COUNT after the bursts");
    expect_register(ADDR_PERIOD_COUNT, windows, "PERIOD_COUNT after the bursts");
    $display("drop bursts: %0d bursts over %0d clk phases, %0d drops", bursts, PHASES, drops);
  endtask

  // TEST: SETTINGS ARRIVAL
  task automatic test_settings_arrival();
    power_on();
    read_identity();
    run_case(revision == 2 ? "settings_b" : "settings");
  endtask

  // TEST: SETTINGS UNDER AN APB RESET
  // A THRESHOLD write is cut by an APB reset that falls at one of SETTINGS_STEPS points, half a clk cycle apart,
  // from 0.75 clk cycles before the edge at which the write completes. That edge is placed at several phases
  // against clk, among them those at which it or one of the next three pclk edges meets a clk edge. The core's
  // copy of the settings is not visible at the ports, so the crossing monitor judges each take.
  localparam int SETTINGS_PHASES = 8;    // evenly spread phases, besides the coinciding ones
  localparam int SETTINGS_STEPS  = 16;

  function automatic longint to_ps(input realtime time_ns);
    return longint'(time_ns * 1000.0);
  endfunction

  // Lengthens three low phases of pclk so that the pclk edge AHEAD edges after the last of them comes
  // phase_ps after a clk edge. Returns at the last lengthened edge.
  task automatic align_pclk(input longint phase_ps, input int ahead);
    longint period_ps;
    longint edge_ps;
    longint shift_ps;
    @(posedge pclk);
    period_ps = to_ps(clk_measured_ns);
    edge_ps = to_ps($realtime) + (3 + ahead) * to_ps(pclk_period_ns);
    shift_ps = (phase_ps - (edge_ps - to_ps(clk_rise_time))) % period_ps;
    if (shift_ps < 0) shift_ps += period_ps;
    for (int i = 0; i < 3; i++) begin
      pclk_stretch_ns = (i < 2 ? shift_ps / 3 : shift_ps - 2 * (shift_ps / 3)) / 1000.0;
      @(posedge pclk);
    end
  endtask

  task automatic test_settings_resets();
    longint period_ps;
    longint phases [$];
    logic [31:0] value;
    logic [31:0] unused;
    realtime aligned;
    real offset;
    real delay_ns;
    int last_edge;
    int trials;
    bit error;
    bit abandoned;

    power_on();
    read_identity();
    period_ps = to_ps(clk_measured_ns);
    for (int j = 0; j < 4; j++) phases.push_back(((-j * to_ps(pclk_period_ns)) % period_ps + period_ps) % period_ps);
    for (int i = 0; i < SETTINGS_PHASES; i++) phases.push_back((2 * i + 1) * period_ps / (2 * SETTINGS_PHASES));

    // The completing edge, counted from the alignment, depends on whether the simulator lets the bench's select
    // reach the block at the edge that drives it, so a write without a reset measures it.
    align_pclk(0, 0);
    aligned = $realtime;
    write_ok(ADDR_THRESHOLD, 32'h5A5A_0001);
    last_edge = int'(($realtime - aligned) / pclk_period_ns);
    expect_register(ADDR_THRESHOLD, 32'h5A5A_0001, "THRESHOLD");
    wait_settings();

    trials = 0;
    foreach (phases[p]) begin
      // a core access, so that the request crossing is judged in this test too
      expect_register(ADDR_CORE_ACTIVE, 32'h0, "CORE_ACTIVE");
      for (int step = 0; step < SETTINGS_STEPS; step++) begin
        offset = step * 0.5 - 0.75;
        value = {8'hA5, 8'(p), 8'(step), 8'h5A};
        delay_ns = last_edge * pclk_period_ns + offset * clk_measured_ns - 0.2;
        align_pclk(phases[p], last_edge);
        fork
          apb_transfer(1'b1, ADDR_THRESHOLD, value, unused, error, abandoned);
          begin
            #(delay_ns);
            pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
          end
        join
        trials++;
        if (abandoned != (offset < 0.0))
          fail($sformatf("settings write with an APB reset %0.2f clk cycles after its completing edge %s", offset,
                         abandoned ? "abandoned" : "answered"));
        if (!abandoned && error) fail("settings write refused");
        wait_settings();
        expect_register(ADDR_THRESHOLD, 32'h0, "THRESHOLD after an APB reset");
        expect_register(ADDR_PERIOD, 32'h1, "PERIOD after an APB reset");
      end
    end

    expect_register(ADDR_CTRL, 32'h0, "CTRL after the APB resets");
    expect_register(ADDR_ACTIVE, 32'h0, "ACTIVE after the APB resets");
    expect_register(ADDR_SHIFT, 32'h0, "SHIFT after the APB resets");
    for (int n = 0; n < WINDOW_SAMPLES; n++) window_samples[n] = 32'h0;
    expect_ignored_window(0, 0);
    $display("settings writes cut by an APB reset: %0d, completing edge %0d pclk edges after the alignment, %0d phases against clk, resets from %0.2f to %0.2f clk cycles after it",
             trials, last_edge, phases.size(), -0.75, (SETTINGS_STEPS - 1) * 0.5 - 0.75);
  endtask

  // MAIN
  initial begin
    string name;
    int start;
    configured = 1'b0;
    pclk_stretch_ns = 0.0;
    clk_rise_time = 0.0;
    clk_measured_ns = 0.0;
    failures = 0;
    cycle = 0;
    // Resets start high and fall in power_on, so that asynchronous resets see an edge.
    rst_n = 1'b1;
    presetn = 1'b1;
    s_axis_tdata = 32'h0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b0;
    apb_paddr = 12'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 32'h0;
    core_since_fall = 0;
    core_since_rise = 0;
    core_in_reset = 1'b0;
    core_judged = 1'b0;
    apb_since_rise = 0;
    apb_in_reset = 1'b1;
    apb_judged = 1'b0;
    beats_checked = 0;
    backpressure_percent = 0;
    report_stalled = 1'b0;
    discard_enable = 1'b0;
    discard_number = 12'h0;
    pick_timing_enable = 1'b0;
    previous_pending = 1'b0;
    sample_gap_percent = 0;
    traffic_done = 1'b0;
    lag_engines = 128;
    revision = 1;
    expected_beats.delete();
    pick_cycles.delete();

    if (!$value$plusargs("case=%s", case_list)) case_list = "";
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("base=%s", base_case)) base_case = "single";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 7.8125;
    if (!$value$plusargs("pclk_ns=%f", pclk_period_ns)) pclk_period_ns = 20.0;
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 10000;
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    void'(random_word());
    pclk_offset_ns = random_range(0, 19999) / 1000.0;
    void'($value$plusargs("pclk_offset_ns=%f", pclk_offset_ns));
    $display("bench: case '%s' test '%s' seed %0d, clk %0.4f ns, pclk %0.1f ns offset %0.3f ns",
             case_list, test_name, seed, clk_period_ns, pclk_period_ns, pclk_offset_ns);
    configured = 1'b1;

    fork
      begin
        #(timeout_us * 1000.0);
        $display("BENCH FAIL: watchdog, %0d us of simulated time passed", timeout_us);
        $finish;
      end
    join_none

    if (case_list == "" && test_name == "") fail("no +case or +test given");
    start = 0;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list.getc(i) == ",") begin
        if (i > start) begin
          name = case_list.substr(start, i - 1);
          run_case(name);
        end
        start = i + 1;
      end
    end

    case (test_name)
      "": ;
      "registers": test_registers();
      "resets": test_resets();
      "pass_end": test_pass_end_resets();
      "crossings": test_crossings();
      "drop_bursts": test_drop_bursts();
      "settings_arrival": test_settings_arrival();
      "settings_resets": test_settings_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (failures != 0) begin
      $display("BENCH FAIL: %0d failures", failures);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
