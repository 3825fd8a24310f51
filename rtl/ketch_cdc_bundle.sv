// Multi-bit setting carried to another clock domain by a four-phase handshake.
module ketch_cdc_bundle #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             test_enable,
  input  logic             update,              // source value changed, send again
  input  logic             hold,                // destination in reset
  input  logic [WIDTH-1:0] source_data,
  output logic             pending,
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  input  logic             block,               // source in reset, take nothing
  output logic [WIDTH-1:0] destination_data
);

  logic             running;             // source out of reset for at least one clock edge
  logic             dirty;
  logic             request;
  logic             sent;                // request as seen by the load, changed only at clock edges
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             load;
  logic             take;
  logic             load_clk;
  logic             take_clk;
  logic [WIDTH-1:0] held_data;

  // SOURCE SIDE
  // Data is loaded only while no request is out, so it is stable whenever the destination can take it. The
  // destination sees a source reset a few of its cycles late and may still take the word meanwhile, so the load
  // stays closed for the whole reset, and it reads the request from a copy that the reset clears only at a clock
  // edge. A request cleared at once would open the clock gate between edges.
  assign load = running & dirty & ~sent & ~acknowledge_sync & ~hold;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      running <= 1'b0;
      dirty   <= 1'b1;
      request <= 1'b0;
    end else begin
      running <= 1'b1;
      if (hold) begin
        dirty   <= 1'b1;
        request <= 1'b0;
      end else if (load) begin
        dirty   <= update;
        request <= 1'b1;
      end else begin
        if (update) begin
          dirty <= 1'b1;
        end
        if (acknowledge_sync) begin
          request <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge source_clk) begin
    if (!running | hold) begin
      sent <= 1'b0;
    end else if (load) begin
      sent <= 1'b1;
    end else if (acknowledge_sync) begin
      sent <= 1'b0;
    end
  end

  assign pending = dirty | request | hold;

  ketch_clock_gate u_load_gate (
    .clk         (source_clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    held_data <= source_data;
  end

  ketch_sync u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // DESTINATION SIDE
  ketch_sync u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign take = request_sync & ~acknowledge & ~block;

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  ketch_clock_gate u_take_gate (
    .clk         (destination_clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      destination_data <= '0;
    end else begin
      destination_data <= held_data;
    end
  end

endmodule
