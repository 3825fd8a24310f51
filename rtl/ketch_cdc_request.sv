// Request and response carried between clock domains by a four-phase handshake.
module ketch_cdc_request #(
  parameter int REQUEST_WIDTH  = 8,
  parameter int RESPONSE_WIDTH = 8
) (
  input  logic                      source_clk,
  input  logic                      source_rst_n,
  input  logic                      test_enable,
  input  logic                      start,              // only while idle
  input  logic                      abort,              // destination in reset
  input  logic [REQUEST_WIDTH-1:0]  request_data,
  output logic                      idle,
  output logic                      done,
  output logic [RESPONSE_WIDTH-1:0] response,           // valid with done
  input  logic                      destination_clk,
  input  logic                      destination_rst_n,
  input  logic                      block,              // source in reset, take nothing
  output logic                      valid,              // request waiting for an answer
  output logic [REQUEST_WIDTH-1:0]  destination_request,
  input  logic                      answer,
  input  logic [RESPONSE_WIDTH-1:0] answer_data
);

  logic                     running;     // source out of reset for at least one clock edge
  logic                     request;
  logic                     sent;        // request as seen by the load, changed only at clock edges
  logic                     request_sync;
  logic                     acknowledge;
  logic                     acknowledge_sync;
  logic                     load;
  logic                     take;
  logic                     load_clk;
  logic                     take_clk;
  logic                     answer_clk;
  logic [REQUEST_WIDTH-1:0] held_request;

  // SOURCE SIDE
  // As in the settings crossing, the load reads the request from a copy that a source reset clears only at a
  // clock edge, and stays closed for the whole reset, so that the destination never takes a changing request.
  assign load = running & start & ~sent & ~acknowledge_sync;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      running <= 1'b0;
      request <= 1'b0;
    end else begin
      running <= 1'b1;
      if (abort) begin
        request <= 1'b0;
      end else if (load) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge source_clk) begin
    if (!running | abort) begin
      sent <= 1'b0;
    end else if (load) begin
      sent <= 1'b1;
    end else if (acknowledge_sync) begin
      sent <= 1'b0;
    end
  end

  ketch_clock_gate u_load_gate (
    .clk         (source_clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    held_request <= request_data;
  end

  ketch_sync u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign idle = ~request & ~acknowledge_sync;
  assign done = request & acknowledge_sync & ~abort;

  // DESTINATION SIDE
  ketch_sync u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign take = request_sync & ~acknowledge & ~valid & ~block;

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      valid       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (take) begin
        valid <= 1'b1;
      end else if (answer) begin
        valid <= 1'b0;
      end

      // An answer after the request has fallen or the source has entered reset raises no acknowledge, which a new
      // request after the reset could take as its own.
      if (answer & request_sync & ~block) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  ketch_clock_gate u_take_gate (
    .clk         (destination_clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    destination_request <= held_request;
  end

  // The response stays in this register until the next answer, which needs a new request, so the source samples
  // it directly when the acknowledge arrives.
  ketch_clock_gate u_answer_gate (
    .clk         (destination_clk),
    .enable      (answer),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    response <= answer_data;
  end

endmodule
