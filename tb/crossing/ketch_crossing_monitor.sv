package ketch_crossing_totals;

  localparam int CYCLES = 8;            // clk cycles after a request in which source resets are counted

  int monitors = 0;
  int finished = 0;
  int settings_takes = 0;
  int request_takes = 0;
  int reset_cycles [CYCLES] = '{default: 0};   // source resets by clk cycle after the last request
  int take_cycles [CYCLES] = '{default: 0};    // takes after such a reset, by the same cycle
  int responses = 0;
  int mismatches = 0;

endpackage

module ketch_crossing_monitor #(
  parameter int WIDTH          = 8,
  parameter int RESPONSE_WIDTH = 1,
  parameter bit HAS_RESPONSE   = 1'b0
) (
  input logic                      source_clk,
  input logic                      source_rst_n,
  input logic                      test_enable,
  input logic                      request,
  input logic [WIDTH-1:0]          held_data,
  input logic                      destination_clk,
  input logic                      destination_rst_n,
  input logic                      take,
  input logic [WIDTH-1:0]          destination_data,
  input logic                      acknowledge,
  input logic                      answer,
  input logic [RESPONSE_WIDTH-1:0] answer_data,
  input logic [RESPONSE_WIDTH-1:0] response,
  input logic                      done
);

  import ketch_crossing_totals::*;

  localparam int REPORTED = 5;

  bit                        source_reset_seen = 1'b0;
  bit                        destination_reset_seen = 1'b0;
  bit                        test_seen = 1'b0;        // test mode since the last request, which opens every gate
  bit                        word_valid = 1'b0;
  logic [WIDTH-1:0]          word;                    // held word of the last request
  realtime                   request_time;
  longint                    request_edge;
  realtime                   reset_time = -1.0;
  longint                    reset_edge;
  longint                    destination_edges = 0;
  bit                        answer_valid = 1'b0;
  logic [RESPONSE_WIDTH-1:0] answer_word;
  realtime                   answer_time;
  int                        failures = 0;

  initial monitors++;

  function automatic string kind();
    return HAS_RESPONSE ? "request" : "settings";
  endfunction

  task automatic report_failure(input string message);
    failures++;
    mismatches++;
    if (failures <= REPORTED) $display("CROSSING FAIL %s crossing at %0.3f ns: %s", kind(), $realtime, message);
  endtask

  // RESETS AND TEST MODE
  // A reset is seen by its level at a clock edge as well, because a synchronized reset that starts at 0 has no
  // falling edge at power-on.
  always @(negedge source_rst_n) begin
    source_reset_seen = 1'b1;
    reset_time = $realtime;
    reset_edge = destination_edges;
    if (word_valid && reset_edge - request_edge < CYCLES) reset_cycles[reset_edge - request_edge]++;
  end

  always @(posedge source_clk) begin
    if (source_rst_n === 1'b0) source_reset_seen = 1'b1;
    if (test_enable !== 1'b0) test_seen = 1'b1;
  end

  always @(posedge destination_clk) begin
    destination_edges++;
    if (destination_rst_n === 1'b0) destination_reset_seen = 1'b1;
    if (test_enable !== 1'b0) test_seen = 1'b1;
  end

  // SOURCE: REQUEST RAISED
  // The word is read a picosecond after the edge, once the load through the clock gate has landed.
  always @(posedge source_clk) begin
    logic request_before;
    request_before = request;
    #1ps;
    if (request === 1'b1 && request_before === 1'b0) begin
      word = held_data;
      word_valid = 1'b1;
      request_time = $realtime;
      request_edge = destination_edges;
      test_seen = (test_enable !== 1'b0);
      answer_valid = 1'b0;
    end
  end

  // DESTINATION: TAKE
  // The take is judged after its edge. A destination reset that asserts at the same edge clears the register, so
  // that take is not judged. A held word that changes at the take edge itself fails as well: the simulator hands
  // the old word over, but a register would sample a changing input.
  always @(posedge destination_clk) begin
    logic [WIDTH-1:0] held_before;
    bit               judged;
    bit               expected_valid;
    logic [WIDTH-1:0] expected;
    realtime          raised;
    realtime          reset;
    bit               late;
    int               cycles;
    held_before = held_data;
    judged = (take === 1'b1) && source_reset_seen && destination_reset_seen && !test_seen && test_enable === 1'b0;
    expected_valid = word_valid;
    expected = word;
    raised = request_time;
    reset = reset_time;
    late = word_valid && reset_time >= request_time;
    cycles = int'(reset_edge - request_edge);
    #1ps;
    if (judged && destination_rst_n === 1'b1) begin
      if (HAS_RESPONSE) request_takes++;
      else settings_takes++;

      if (late && cycles < CYCLES) take_cycles[cycles]++;

      if (held_data !== held_before)
        report_failure($sformatf("the held word changed from 0x%0h to 0x%0h at the take edge, the request raised at %0.3f ns held 0x%0h",
                                 held_before, held_data, raised, expected));
      if (!expected_valid)
        report_failure($sformatf("take with no request recorded, destination holds 0x%0h", destination_data));
      else if (destination_data !== expected && late)
        report_failure($sformatf("take loaded 0x%0h, the request raised at %0.3f ns held 0x%0h (source reset at %0.3f ns, clk cycle %0d after the request)",
                                 destination_data, raised, expected, reset, cycles));
      else if (destination_data !== expected)
        report_failure($sformatf("take loaded 0x%0h, the request raised at %0.3f ns held 0x%0h", destination_data,
                                 raised, expected));
    end
  end

  // RESPONSE
  // The answer that raises the acknowledge gives the response, which the source uses while done is 1.
  if (HAS_RESPONSE) begin : g_response
    always @(posedge destination_clk) begin
      logic                      acknowledge_before;
      logic                      answer_before;
      logic [RESPONSE_WIDTH-1:0] data_before;
      acknowledge_before = acknowledge;
      answer_before = answer;
      data_before = answer_data;
      #1ps;
      if (acknowledge === 1'b1 && acknowledge_before === 1'b0) begin
        answer_valid = (answer_before === 1'b1);
        answer_word = data_before;
        answer_time = $realtime;
      end
    end

    always @(posedge source_clk) begin
      if (done === 1'b1 && source_reset_seen && destination_reset_seen && !test_seen && test_enable === 1'b0) begin
        responses++;
        if (!answer_valid)
          report_failure($sformatf("done with no answer raising the acknowledge, response 0x%0h", response));
        else if (response !== answer_word)
          report_failure($sformatf("response is 0x%0h at done, the answer at %0.3f ns gave 0x%0h", response,
                                   answer_time, answer_word));
      end
    end
  end

  // SUMMARY
  // Every bound monitor adds its counts as the run goes, and the last one to finish prints the line.
  final begin
    string resets;
    string takes_after;
    finished++;
    if (failures > REPORTED)
      $display("CROSSING FAIL %s crossing: %0d failures, %0d shown", kind(), failures, REPORTED);
    if (finished == monitors) begin
      resets = "";
      takes_after = "";
      for (int c = 0; c < CYCLES; c++) begin
        resets = {resets, $sformatf(" %0d", reset_cycles[c])};
        takes_after = {takes_after, $sformatf(" %0d", take_cycles[c])};
      end
      $display("CROSSING %s %0d crossings, %0d takes (settings %0d, requests %0d), %0d responses, %0d failures; source resets in clk cycles 0 to %0d after a request:%s, takes after them:%s",
               (mismatches == 0 && settings_takes > 0 && request_takes > 0) ? "PASS" : "FAIL", monitors,
               settings_takes + request_takes, settings_takes, request_takes, responses, mismatches, CYCLES - 1,
               resets, takes_after);
    end
  end

endmodule

bind ketch_cdc_bundle ketch_crossing_monitor #(
  .WIDTH          (WIDTH),
  .RESPONSE_WIDTH (1),
  .HAS_RESPONSE   (1'b0)
) u_crossing_monitor (
  .source_clk        (source_clk),
  .source_rst_n      (source_rst_n),
  .test_enable       (test_enable),
  .request           (request),
  .held_data         (held_data),
  .destination_clk   (destination_clk),
  .destination_rst_n (destination_rst_n),
  .take              (take),
  .destination_data  (destination_data),
  .acknowledge       (acknowledge),
  .answer            (1'b0),
  .answer_data       (1'b0),
  .response          (1'b0),
  .done              (1'b0)
);

bind ketch_cdc_request ketch_crossing_monitor #(
  .WIDTH          (REQUEST_WIDTH),
  .RESPONSE_WIDTH (RESPONSE_WIDTH),
  .HAS_RESPONSE   (1'b1)
) u_crossing_monitor (
  .source_clk        (source_clk),
  .source_rst_n      (source_rst_n),
  .test_enable       (test_enable),
  .request           (request),
  .held_data         (held_request),
  .destination_clk   (destination_clk),
  .destination_rst_n (destination_rst_n),
  .take              (take),
  .destination_data  (destination_request),
  .acknowledge       (acknowledge),
  .answer            (answer),
  .answer_data       (answer_data),
  .response          (response),
  .done              (done)
);
