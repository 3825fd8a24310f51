// Transmitter signature detector top level.
module ketch_tsd #(
  parameter int LAG_ENGINES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  // SAMPLE STREAM
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,
  // REPORT STREAM
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  // REGISTER PORT
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // PARAMETER CHECK
  // Only 32, 64 and 128 engines divide the 512 delays into whole groups and keep each squaring unit on its own two
  // banks. Any other value instantiates a module that does not exist, which stops elaboration in every tool.
  if (!(LAG_ENGINES == 32 || LAG_ENGINES == 64 || LAG_ENGINES == 128)) begin : gen_illegal_lag_engines
    ketch_lag_engines_must_be_32_64_or_128 u_stop ();
  end

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic core_reset_pclk_n;
  logic apb_reset_clk_n;
  logic crossing_rst_n;
  logic test_enable;

  // The core reset asserts and releases at clk edges, so the SRAM pins change only at clock edges.
  ketch_reset_sync #(
    .SYNCHRONOUS_ASSERT (1'b1)
  ) u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  ketch_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // Each domain takes the other's reset state at its own clock edges, on assertion as well as release, since the
  // state decides what crossing registers load.
  ketch_reset_sync #(
    .SYNCHRONOUS_ASSERT (1'b1)
  ) u_core_reset_pclk_sync (
    .clk        (pclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_pclk_n)
  );

  ketch_reset_sync #(
    .SYNCHRONOUS_ASSERT (1'b1)
  ) u_apb_reset_clk_sync (
    .clk        (clk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_reset_clk_n)
  );

  // The counts and event toggles that cross to the APB domain enter reset two clk edges after the rest of the
  // core, so that the APB domain samples the reset pin no later than their first change.
  ketch_reset_delay #(
    .DELAY (2)
  ) u_crossing_reset (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .rst_delayed_n (crossing_rst_n)
  );

  assign test_enable = scan_en | test_mode;

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = '0;

  // UNIT SIGNALS
  logic                 capture_enable;
  logic                 window_take;
  logic                 window_release;
  logic                 window_ready;
  logic                 window_dropped;
  logic [11:0]          active_number;
  logic                 stream_restart;
  logic                 sample_req;
  logic                 sample_valid;
  logic [31:0]          sample;
  logic                 stage_start;
  logic [15:0]          stage_set;
  logic [3:0]           drain_valid;
  logic [3:0][26:0]     drain_i;
  logic [3:0][26:0]     drain_q;
  logic [3:0][8:0]      drain_delay;
  logic [3:0]           drain_tx;
  logic                 drain_pass_end;
  logic                 drain_stage_end;
  logic                 replica_req;
  logic                 replica_write;
  logic [8:0]           replica_addr;
  logic [63:0]          replica_wdata;
  logic                 replica_done;
  logic [63:0]          replica_rdata;
  logic                 chip_read;
  logic [8:0]           chip_addr;
  logic [63:0]          chip_data;
  logic                 accumulate;
  logic                 period_first;
  logic [4:0]           power_shift;
  logic [3:0]           tap_valid;
  logic [3:0][31:0]     tap_power;
  logic [3:0][8:0]      tap_delay;
  logic [3:0][26:0]     tap_i;
  logic [3:0][26:0]     tap_q;
  logic [3:0]           tap_tx;
  logic                 tap_pass_end;
  logic                 tap_stage_end;
  logic                 acc_req;
  logic [12:0]          acc_addr;
  logic                 acc_done;
  logic [31:0]          acc_rdata;
  logic                 stage_result;
  logic [3:0]           best_tx;
  logic [34:0]          best_strength;
  logic [7:0][31:0]     pick_power;
  logic [7:0][8:0]      pick_delay;
  logic [7:0][26:0]     pick_i;
  logic [7:0][26:0]     pick_q;
  logic                 cancel_start;
  logic [3:0]           cancel_tx;
  logic                 cancel_done;
  logic                 cancel_read;
  logic [9:0]           cancel_read_addr;
  logic [63:0]          cancel_read_data;
  logic                 cancel_write;
  logic [9:0]           cancel_write_addr;
  logic [63:0]          cancel_write_data;
  logic [31:0]          cancel_rebuilt;
  logic [31:0]          cancel_rotated;

  // CAPTURE
  ketch_capture #(
    .LAG_ENGINES (LAG_ENGINES)
  ) u_capture (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (test_enable),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tready     (s_axis_tready),
    .capture_enable    (capture_enable),
    .window_take       (window_take),
    .window_release    (window_release),
    .window_ready      (window_ready),
    .window_dropped    (window_dropped),
    .active_number     (active_number),
    .stream_restart    (stream_restart),
    .sample_req        (sample_req),
    .sample_valid      (sample_valid),
    .sample            (sample),
    .cancel_read       (cancel_read),
    .cancel_read_addr  (cancel_read_addr),
    .cancel_read_data  (cancel_read_data),
    .cancel_write      (cancel_write),
    .cancel_write_addr (cancel_write_addr),
    .cancel_write_data (cancel_write_data),
    .cancel_rebuilt    (cancel_rebuilt),
    .cancel_rotated    (cancel_rotated)
  );

  // CORRELATOR ARRAY
  ketch_corr #(
    .LAG_ENGINES (LAG_ENGINES)
  ) u_corr (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .stream_restart  (stream_restart),
    .sample_req      (sample_req),
    .sample_valid    (sample_valid),
    .sample          (sample),
    .stage_start     (stage_start),
    .stage_set       (stage_set),
    .drain_valid     (drain_valid),
    .drain_i         (drain_i),
    .drain_q         (drain_q),
    .drain_delay     (drain_delay),
    .drain_tx        (drain_tx),
    .drain_pass_end  (drain_pass_end),
    .drain_stage_end (drain_stage_end),
    .replica_req     (replica_req),
    .replica_write   (replica_write),
    .replica_addr    (replica_addr),
    .replica_wdata   (replica_wdata),
    .replica_done    (replica_done),
    .replica_rdata   (replica_rdata),
    .chip_read       (chip_read),
    .chip_addr       (chip_addr),
    .chip_data       (chip_data)
  );

  // POWER AND ACCUMULATION
  ketch_power #(
    .LAG_ENGINES (LAG_ENGINES)
  ) u_power (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .drain_valid     (drain_valid),
    .drain_i         (drain_i),
    .drain_q         (drain_q),
    .drain_delay     (drain_delay),
    .drain_tx        (drain_tx),
    .drain_pass_end  (drain_pass_end),
    .drain_stage_end (drain_stage_end),
    .accumulate      (accumulate),
    .period_first    (period_first),
    .power_shift     (power_shift),
    .tap_valid       (tap_valid),
    .tap_power       (tap_power),
    .tap_delay       (tap_delay),
    .tap_i           (tap_i),
    .tap_q           (tap_q),
    .tap_tx          (tap_tx),
    .tap_pass_end    (tap_pass_end),
    .tap_stage_end   (tap_stage_end),
    .acc_req         (acc_req),
    .acc_addr        (acc_addr),
    .acc_done        (acc_done),
    .acc_rdata       (acc_rdata)
  );

  // ORDERING
  ketch_order u_order (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .tap_valid     (tap_valid),
    .tap_power     (tap_power),
    .tap_delay     (tap_delay),
    .tap_i         (tap_i),
    .tap_q         (tap_q),
    .tap_tx        (tap_tx),
    .tap_pass_end  (tap_pass_end),
    .tap_stage_end (tap_stage_end),
    .stage_result  (stage_result),
    .best_tx       (best_tx),
    .best_strength (best_strength),
    .pick_power    (pick_power),
    .pick_delay    (pick_delay),
    .pick_i        (pick_i),
    .pick_q        (pick_q)
  );

  // CANCELLATION
  ketch_cancel u_cancel (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (test_enable),
    .cancel_start      (cancel_start),
    .cancel_tx         (cancel_tx),
    .cancel_done       (cancel_done),
    .pick_delay        (pick_delay),
    .pick_i            (pick_i),
    .pick_q            (pick_q),
    .cancel_read       (cancel_read),
    .cancel_read_addr  (cancel_read_addr),
    .cancel_read_data  (cancel_read_data),
    .cancel_write      (cancel_write),
    .cancel_write_addr (cancel_write_addr),
    .cancel_write_data (cancel_write_data),
    .cancel_rebuilt    (cancel_rebuilt),
    .cancel_rotated    (cancel_rotated),
    .chip_read         (chip_read),
    .chip_addr         (chip_addr),
    .chip_data         (chip_data)
  );

  // CONTROL
  ketch_ctrl #(
    .LAG_ENGINES (LAG_ENGINES)
  ) u_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (test_enable),
    .pclk              (pclk),
    .presetn           (apb_rst_n),
    .core_reset_pclk_n (core_reset_pclk_n),
    .apb_reset_clk_n   (apb_reset_clk_n),
    .crossing_rst_n    (crossing_rst_n),
    .apb_paddr         (apb_paddr[11:2]),
    .apb_psel          (apb_psel),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready),
    .capture_enable    (capture_enable),
    .window_take       (window_take),
    .window_release    (window_release),
    .window_ready      (window_ready),
    .window_dropped    (window_dropped),
    .active_number     (active_number),
    .stage_start       (stage_start),
    .stage_set         (stage_set),
    .replica_req       (replica_req),
    .replica_write     (replica_write),
    .replica_addr      (replica_addr),
    .replica_wdata     (replica_wdata),
    .replica_done      (replica_done),
    .replica_rdata     (replica_rdata),
    .accumulate        (accumulate),
    .period_first      (period_first),
    .power_shift       (power_shift),
    .acc_req           (acc_req),
    .acc_addr          (acc_addr),
    .acc_done          (acc_done),
    .acc_rdata         (acc_rdata),
    .stage_result      (stage_result),
    .best_tx           (best_tx),
    .best_strength     (best_strength),
    .pick_power        (pick_power),
    .pick_delay        (pick_delay),
    .cancel_start      (cancel_start),
    .cancel_tx         (cancel_tx),
    .cancel_done       (cancel_done)
  );

endmodule
