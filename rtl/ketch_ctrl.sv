// Control unit: register port, clock-domain crossings, sequencer and report stream.
module ketch_ctrl #(
  parameter int LAG_ENGINES = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  core_reset_pclk_n,   // core reset state in the pclk domain
  input  logic                  apb_reset_clk_n,     // APB reset state in the clk domain
  input  logic                  crossing_rst_n,      // core reset of the count and event sources
  // REGISTER PORT
  input  logic [11:2]           apb_paddr,       // bits [1:0] are ignored
  input  logic                  apb_psel,
  input  logic                  apb_pwrite,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  // REPORT STREAM
  output logic [63:0]           m_axis_tdata,
  output logic                  m_axis_tvalid,
  output logic                  m_axis_tlast,
  input  logic                  m_axis_tready,
  // CAPTURE
  output logic                  capture_enable,
  output logic                  window_take,
  output logic                  window_release,
  input  logic                  window_ready,
  input  logic                  window_dropped,
  input  logic [11:0]           active_number,
  // CORRELATOR
  output logic                  stage_start,
  output logic [15:0]           stage_set,
  output logic                  replica_req,
  output logic                  replica_write,
  output logic [8:0]            replica_addr,
  output logic [63:0]           replica_wdata,
  input  logic                  replica_done,
  input  logic [63:0]           replica_rdata,
  // POWER AND ACCUMULATION
  output logic                  accumulate,
  output logic                  period_first,
  output logic [4:0]            power_shift,
  output logic                  acc_req,
  output logic [12:0]           acc_addr,
  input  logic                  acc_done,
  input  logic [31:0]           acc_rdata,
  // ORDERING
  input  logic                  stage_result,
  input  logic [3:0]            best_tx,
  input  logic [34:0]           best_strength,
  input  logic [7:0][31:0]      pick_power,
  input  logic [7:0][8:0]       pick_delay,
  // CANCELLATION
  output logic                  cancel_start,
  output logic [3:0]            cancel_tx,
  input  logic                  cancel_done
);

  logic [69:0] settings_apb;
  logic [69:0] settings_core;
  logic        settings_update;
  logic        settings_pending;
  logic        busy_core;
  logic        busy_apb;
  logic [15:0] window_count;
  logic [15:0] drop_count;
  logic [15:0] period_count;
  logic        window_done_core;
  logic        period_done_core;
  logic        window_done_apb;
  logic        period_done_apb;
  logic        event_mute;
  logic        request_start;
  logic        request_abort;
  logic [79:0] request_apb;
  logic        request_idle;
  logic        request_done;
  logic [64:0] response;
  logic        request_valid;
  logic [79:0] request_core;
  logic        answer;
  logic [64:0] answer_data;
  logic [15:0] working_active;
  logic        replica_write_pending;
  logic        report_room;
  logic        report_push;
  logic [63:0] report_beat;

  // APB DOMAIN
  ketch_apb_regs #(
    .LAG_ENGINES (LAG_ENGINES)
  ) u_apb (
    .pclk             (pclk),
    .presetn          (presetn),
    .core_reset_n     (core_reset_pclk_n),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .settings         (settings_apb),
    .settings_update  (settings_update),
    .settings_pending (settings_pending),
    .busy             (busy_apb),
    .window_count     (window_count),
    .drop_count       (drop_count),
    .period_count     (period_count),
    .period_done      (period_done_apb),
    .window_done      (window_done_apb),
    .event_mute       (event_mute),
    .request_start    (request_start),
    .request_abort    (request_abort),
    .request_data     (request_apb),
    .request_idle     (request_idle),
    .request_done     (request_done),
    .response         (response)
  );

  // SETTINGS CROSSING
  ketch_cdc_bundle #(
    .WIDTH (70)
  ) u_settings_cdc (
    .source_clk        (pclk),
    .source_rst_n      (presetn),
    .test_enable       (test_enable),
    .update            (settings_update),
    .hold              (~core_reset_pclk_n),
    .source_data       (settings_apb),
    .pending           (settings_pending),
    .destination_clk   (clk),
    .destination_rst_n (rst_n),
    .block             (~apb_reset_clk_n),
    .destination_data  (settings_core)
  );

  // MEMORY ACCESS CROSSING
  ketch_cdc_request #(
    .REQUEST_WIDTH  (80),
    .RESPONSE_WIDTH (65)
  ) u_request_cdc (
    .source_clk          (pclk),
    .source_rst_n        (presetn),
    .test_enable         (test_enable),
    .start               (request_start),
    .abort               (request_abort),
    .request_data        (request_apb),
    .idle                (request_idle),
    .done                (request_done),
    .response            (response),
    .destination_clk     (clk),
    .destination_rst_n   (rst_n),
    .block               (~apb_reset_clk_n),
    .valid               (request_valid),
    .destination_request (request_core),
    .answer              (answer),
    .answer_data         (answer_data)
  );

  // COUNTS AND EVENTS
  ketch_cdc_count #(
    .WIDTH (16)
  ) u_window_count (
    .source_clk        (clk),
    .source_rst_n      (crossing_rst_n),
    .increment         (window_done_core),
    .destination_clk   (pclk),
    .destination_rst_n (presetn),
    .value             (window_count)
  );

  ketch_cdc_count #(
    .WIDTH (16)
  ) u_drop_count (
    .source_clk        (clk),
    .source_rst_n      (crossing_rst_n),
    .increment         (window_dropped),
    .destination_clk   (pclk),
    .destination_rst_n (presetn),
    .value             (drop_count)
  );

  ketch_cdc_count #(
    .WIDTH (16)
  ) u_period_count (
    .source_clk        (clk),
    .source_rst_n      (crossing_rst_n),
    .increment         (period_done_core),
    .destination_clk   (pclk),
    .destination_rst_n (presetn),
    .value             (period_count)
  );

  ketch_cdc_event u_window_done_event (
    .source_clk        (clk),
    .source_rst_n      (crossing_rst_n),
    .pulse             (window_done_core),
    .destination_clk   (pclk),
    .destination_rst_n (presetn),
    .mute              (event_mute),
    .event_pulse       (window_done_apb)
  );

  ketch_cdc_event u_period_done_event (
    .source_clk        (clk),
    .source_rst_n      (crossing_rst_n),
    .pulse             (period_done_core),
    .destination_clk   (pclk),
    .destination_rst_n (presetn),
    .mute              (event_mute),
    .event_pulse       (period_done_apb)
  );

  ketch_sync u_busy_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (busy_core),
    .q     (busy_apb)
  );

  // CORE DOMAIN
  assign capture_enable = settings_core[0];

  ketch_ctrl_memory u_memory (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .valid                 (request_valid),
    .request               (request_core),
    .answer                (answer),
    .answer_data           (answer_data),
    .working_active        (working_active),
    .replica_write_pending (replica_write_pending),
    .replica_req           (replica_req),
    .replica_write         (replica_write),
    .replica_addr          (replica_addr),
    .replica_wdata         (replica_wdata),
    .replica_done          (replica_done),
    .replica_rdata         (replica_rdata),
    .acc_req               (acc_req),
    .acc_addr              (acc_addr),
    .acc_done              (acc_done),
    .acc_rdata             (acc_rdata)
  );

  ketch_ctrl_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (test_enable),
    .enable                (settings_core[0]),
    .active                (settings_core[16:1]),
    .period                (settings_core[32:17]),
    .shift                 (settings_core[37:33]),
    .threshold             (settings_core[69:38]),
    .replica_write_pending (replica_write_pending),
    .window_ready          (window_ready),
    .window_take           (window_take),
    .window_release        (window_release),
    .active_number         (active_number),
    .stage_start           (stage_start),
    .stage_set             (stage_set),
    .accumulate            (accumulate),
    .period_first          (period_first),
    .power_shift           (power_shift),
    .stage_result          (stage_result),
    .best_tx               (best_tx),
    .best_strength         (best_strength),
    .pick_power            (pick_power),
    .pick_delay            (pick_delay),
    .cancel_start          (cancel_start),
    .cancel_tx             (cancel_tx),
    .cancel_done           (cancel_done),
    .report_room           (report_room),
    .report_push           (report_push),
    .report_beat           (report_beat),
    .working_active        (working_active),
    .busy                  (busy_core),
    .window_done           (window_done_core),
    .period_done           (period_done_core)
  );

  ketch_report_fifo u_report (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .push          (report_push),
    .push_data     (report_beat),
    .room          (report_room),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

endmodule
