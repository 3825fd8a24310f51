// Squaring of the four drain lanes and accumulation of their power into eight banks.
module ketch_power #(
  parameter int LAG_ENGINES = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [3:0]       drain_valid,
  input  logic [3:0][26:0] drain_i,
  input  logic [3:0][26:0] drain_q,
  input  logic [3:0][8:0]  drain_delay,
  input  logic [3:0]       drain_tx,
  input  logic             drain_pass_end,
  input  logic             drain_stage_end,

  input  logic             accumulate,
  input  logic             period_first,
  input  logic [4:0]       power_shift,

  output logic [3:0]       tap_valid,
  output logic [3:0][31:0] tap_power,
  output logic [3:0][8:0]  tap_delay,
  output logic [3:0][26:0] tap_i,
  output logic [3:0][26:0] tap_q,
  output logic [3:0]       tap_tx,
  output logic             tap_pass_end,
  output logic             tap_stage_end,

  input  logic             acc_req,
  input  logic [12:0]      acc_addr,       // 512 t + d
  output logic             acc_done,
  output logic [31:0]      acc_rdata
);

  // ACCUMULATOR MAP
  // Lane k carries the delays of engine row k, so delay d belongs to unit k = 3 - d[LANE_BIT+1:LANE_BIT].
  // Within the unit, bank 2k + d[1] holds the word of delays 2w and 2w+1 (d[0] picks the half), at
  // address {t, d[8:LANE_BIT+2], d[LANE_BIT-1:2]}. Consecutive words of a lane differ in d[1], so they
  // alternate between the two banks.
  localparam int LANE_BIT = $clog2(LAG_ENGINES / 4);

  function automatic logic [8:0] word_address(logic [3:0] tx, logic [8:0] delay);
    logic [8:0] delay_high;
    logic [8:0] delay_low;
    delay_high = delay >> (LANE_BIT + 2);
    delay_low  = (delay & 9'((1 << LANE_BIT) - 1)) >> 2;
    return {tx, 5'((delay_high << (LANE_BIT - 2)) | delay_low)};
  endfunction

  // SQUARING UNITS
  logic [3:0] square_valid;

  for (genvar k = 0; k < 4; k++) begin : gen_square
    ketch_square u_square (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .power_shift (power_shift),
      .in_valid    (drain_valid[k]),
      .in_i        (drain_i[k]),
      .in_q        (drain_q[k]),
      .in_delay    (drain_delay[k]),
      .out_valid   (square_valid[k]),
      .out_power   (tap_power[k]),
      .out_i       (tap_i[k]),
      .out_q       (tap_q[k]),
      .out_delay   (tap_delay[k])
    );
  end

  assign tap_valid = square_valid;

  // PASS MARKERS
  // Delayed as the squaring units. The transmitter is taken from the last valid value, so that it
  // still names the pass at its end marker.
  logic [1:0] pass_end_delay;
  logic [1:0] stage_end_delay;
  logic [1:0][3:0] tx_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end_delay  <= '0;
      stage_end_delay <= '0;
      tap_pass_end    <= 1'b0;
      tap_stage_end   <= 1'b0;
    end else begin
      pass_end_delay  <= {pass_end_delay[0], drain_pass_end};
      stage_end_delay <= {stage_end_delay[0], drain_stage_end};
      tap_pass_end    <= pass_end_delay[1];
      tap_stage_end   <= stage_end_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    if (|drain_valid) begin
      tx_delay[0] <= drain_tx;
    end
    tx_delay[1] <= tx_delay[0];
    tap_tx      <= tx_delay[1];
  end

  // REGISTER ACCESS
  // One read at a time. It waits for a slot in which its bank has no block access, then the word
  // is read whole, so it shows the value before or after a window's update, never half of each.
  logic [7:0]  access_request;
  logic [7:0]  access_grant;
  logic [8:0]  access_address;
  logic [2:0]  access_bank;
  logic        access_half;
  logic [2:0]  access_stage;
  logic        access_served;
  logic [7:0][63:0] read_data;
  logic [63:0] access_word;

  assign access_bank    = {2'd3 - 2'(acc_addr[LANE_BIT +: 2]), acc_addr[1]};
  assign access_half    = acc_addr[0];
  assign access_address = word_address(acc_addr[12:9], acc_addr[8:0]);

  always_comb begin
    access_request = '0;
    access_request[access_bank] = acc_req & ~access_served & ~(|access_stage);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_stage  <= '0;
      access_served <= 1'b0;
      acc_done      <= 1'b0;
    end else begin
      access_stage  <= {access_stage[1:0], |access_grant};
      acc_done      <= access_stage[2];
      access_served <= (access_served | access_stage[2]) & acc_req;
    end
  end

  assign access_word = read_data[access_bank];

  always_ff @(posedge clk) begin
    if (access_stage[2]) begin
      acc_rdata <= access_half ? access_word[63:32] : access_word[31:0];
    end
  end

  // BANKS
  logic [7:0]       bank_valid;
  logic [7:0]       bank_half;
  logic [7:0][31:0] bank_power;
  logic [7:0][8:0]  bank_address;
  logic [7:0]       sram_enable;
  logic [7:0]       sram_write;
  logic [7:0][8:0]  sram_address;
  logic [7:0][63:0] sram_wdata;
  logic [7:0][63:0] sram_rdata;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_valid[b]   = accumulate & square_valid[b / 2] & (tap_delay[b / 2][1] == b[0]);
      bank_half[b]    = tap_delay[b / 2][0];
      bank_power[b]   = tap_power[b / 2];
      bank_address[b] = word_address(tap_tx, tap_delay[b / 2]);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    ketch_power_bank u_control (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .value_valid    (bank_valid[b]),
      .value_add      (~period_first),
      .value_half     (bank_half[b]),
      .value_power    (bank_power[b]),
      .value_address  (bank_address[b]),
      .access_request (access_request[b]),
      .access_address (access_address),
      .access_grant   (access_grant[b]),
      .read_data      (read_data[b]),
      .sram_enable    (sram_enable[b]),
      .sram_write     (sram_write[b]),
      .sram_address   (sram_address[b]),
      .sram_wdata     (sram_wdata[b]),
      .sram_rdata     (sram_rdata[b])
    );
  end

  // MACROS
  ketch_sram u_bank_0 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_address[0]),
    .wdata  (sram_wdata[0]),
    .rdata  (sram_rdata[0])
  );

  ketch_sram u_bank_1 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_address[1]),
    .wdata  (sram_wdata[1]),
    .rdata  (sram_rdata[1])
  );

  ketch_sram u_bank_2 (
    .clk    (clk),
    .enable (sram_enable[2]),
    .write  (sram_write[2]),
    .addr   (sram_address[2]),
    .wdata  (sram_wdata[2]),
    .rdata  (sram_rdata[2])
  );

  ketch_sram u_bank_3 (
    .clk    (clk),
    .enable (sram_enable[3]),
    .write  (sram_write[3]),
    .addr   (sram_address[3]),
    .wdata  (sram_wdata[3]),
    .rdata  (sram_rdata[3])
  );

  ketch_sram u_bank_4 (
    .clk    (clk),
    .enable (sram_enable[4]),
    .write  (sram_write[4]),
    .addr   (sram_address[4]),
    .wdata  (sram_wdata[4]),
    .rdata  (sram_rdata[4])
  );

  ketch_sram u_bank_5 (
    .clk    (clk),
    .enable (sram_enable[5]),
    .write  (sram_write[5]),
    .addr   (sram_address[5]),
    .wdata  (sram_wdata[5]),
    .rdata  (sram_rdata[5])
  );

  ketch_sram u_bank_6 (
    .clk    (clk),
    .enable (sram_enable[6]),
    .write  (sram_write[6]),
    .addr   (sram_address[6]),
    .wdata  (sram_wdata[6]),
    .rdata  (sram_rdata[6])
  );

  ketch_sram u_bank_7 (
    .clk    (clk),
    .enable (sram_enable[7]),
    .write  (sram_write[7]),
    .addr   (sram_address[7]),
    .wdata  (sram_wdata[7]),
    .rdata  (sram_rdata[7])
  );

endmodule
