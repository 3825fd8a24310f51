// One-cycle event carried to another clock domain as a toggle.
module ketch_cdc_event (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic pulse,
  input  logic destination_clk,
  input  logic destination_rst_n,
  input  logic mute,                // reload without an event
  output logic event_pulse
);

  logic toggle;
  logic toggle_sync;
  logic toggle_seen;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      toggle <= 1'b0;
    end else if (pulse) begin
      toggle <= ~toggle;
    end
  end

  ketch_sync u_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign event_pulse = (toggle_sync ^ toggle_seen) & ~mute;

endmodule
