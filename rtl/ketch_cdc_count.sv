// Event counter that crosses to another clock domain as a Gray code.
module ketch_cdc_count #(
  parameter int WIDTH = 16
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             increment,
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] value             // binary, destination domain
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;
  logic [WIDTH-1:0] gray;
  logic [WIDTH-1:0] gray_sync;

  // SOURCE COUNTER
  assign count_next = count + WIDTH'(1);

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      count <= '0;
      gray  <= '0;
    end else if (increment) begin
      count <= count_next;
      gray  <= count_next ^ (count_next >> 1);
    end
  end

  // GRAY SYNCHRONIZERS
  for (genvar b = 0; b < WIDTH; b++) begin : gen_bit
    ketch_sync u_sync (
      .clk   (destination_clk),
      .rst_n (destination_rst_n),
      .d     (gray[b]),
      .q     (gray_sync[b])
    );
  end

  // GRAY TO BINARY
  always_comb begin
    value[WIDTH-1] = gray_sync[WIDTH-1];
    for (int b = WIDTH - 2; b >= 0; b--) begin
      value[b] = value[b+1] ^ gray_sync[b];
    end
  end

endmodule
