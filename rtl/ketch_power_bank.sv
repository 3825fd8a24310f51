// Read-modify-write of one accumulator bank, with a read slot for register access.
module ketch_power_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        value_valid,      // power for this bank, accumulation on
  input  logic        value_add,        // add to the stored word, else overwrite
  input  logic        value_half,       // delay bit 0
  input  logic [31:0] value_power,
  input  logic [8:0]  value_address,
  input  logic        access_request,   // register read waiting for this bank
  input  logic [8:0]  access_address,
  output logic        access_grant,
  output logic [63:0] read_data,        // last word read, held until the next read
  output logic        sram_enable,
  output logic        sram_write,
  output logic [8:0]  sram_address,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata
);

  // WORD PIPELINE
  // A word is two powers on consecutive cycles. Its read goes out with the first, the sum is
  // formed three cycles later from the read register and goes out as the write. The next word of
  // this bank comes four cycles after the first, so the two slots between are free for access.
  logic       word_first;
  logic       word_started;
  logic       word_waiting;
  logic       word_ready;
  logic       word_add;
  logic [8:0] word_address;
  logic       read_start;

  assign word_first = value_valid & ~word_started;
  assign read_start = word_first & value_add;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_started <= 1'b0;
      word_waiting <= 1'b0;
      word_ready   <= 1'b0;
    end else begin
      word_started <= word_first;
      word_waiting <= word_started;
      word_ready   <= word_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (word_first) begin
      word_add     <= value_add;
      word_address <= value_address;
    end
  end

  // ACCESS SLOT
  assign access_grant = access_request & ~read_start & ~word_ready;

  // MACRO INPUTS
  logic [31:0] sum_low;
  logic [31:0] sum_high;
  logic [32:0] add_low;
  logic [32:0] add_high;

  assign add_low  = {1'b0, read_data[31:0]} + {1'b0, sram_wdata[31:0]};
  assign add_high = {1'b0, read_data[63:32]} + {1'b0, sram_wdata[63:32]};
  assign sum_low  = add_low[32] ? '1 : add_low[31:0];
  assign sum_high = add_high[32] ? '1 : add_high[31:0];

  always_ff @(posedge clk) begin
    sram_enable <= read_start | word_ready | access_grant;
    sram_write  <= word_ready;

    if (read_start) begin
      sram_address <= value_address;
    end else if (word_ready) begin
      sram_address <= word_address;
    end else if (access_grant) begin
      sram_address <= access_address;
    end

    if (value_valid & ~value_half) begin
      sram_wdata[31:0] <= value_power;
    end else if (word_ready & word_add) begin
      sram_wdata[31:0] <= sum_low;
    end

    if (value_valid & value_half) begin
      sram_wdata[63:32] <= value_power;
    end else if (word_ready & word_add) begin
      sram_wdata[63:32] <= sum_high;
    end
  end

  // READ REGISTER
  logic read_issued;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= sram_enable & ~sram_write;
    end
  end

  ketch_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_rdata;
  end

endmodule
