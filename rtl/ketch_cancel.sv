// Cancellation: rebuilds the picked transmitter from its eight taps and subtracts it in place.
module ketch_cancel
  import ketch_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              cancel_start,
  input  logic [3:0]        cancel_tx,
  output logic              cancel_done,

  input  logic [TAPS-1:0][8:0]  pick_delay,
  input  logic [TAPS-1:0][26:0] pick_i,
  input  logic [TAPS-1:0][26:0] pick_q,

  output logic              chip_read,
  output logic [8:0]        chip_addr,
  input  logic [63:0]       chip_data,

  output logic              cancel_read,
  output logic [9:0]        cancel_read_addr,
  input  logic [63:0]       cancel_read_data,
  output logic              cancel_write,
  output logic [9:0]        cancel_write_addr,
  output logic [63:0]       cancel_write_data,
  output logic [31:0]       cancel_rebuilt,
  input  logic [31:0]       cancel_rotated
);

  // Stage k handles a sample k cycles after its chips are selected. The rebuilt value leaves
  // from stage 2 through the rotation slot, and the subtraction meets the window word there.
  localparam int SUBTRACT_STAGE = 3 + ROTATE_LATENCY;
  localparam int READ_STAGE     = SUBTRACT_STAGE - CANCEL_READ_LATENCY;
  localparam logic [10:0] LAST_SAMPLE = 11'(WINDOW_SAMPLES - 1);
  localparam logic [10:0] LAST_REFILL = 11'(WINDOW_SAMPLES - WORD_CHIPS - 1);

  // SEQUENCE

  logic        start_q;
  logic        fetching_q;
  logic        running_q;
  logic [10:0] chip_index_q;   // sample whose chips are selected
  logic [3:0]  tx_q;
  logic        fetch_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q      <= 1'b0;
      fetching_q   <= 1'b0;
      running_q    <= 1'b0;
      chip_index_q <= '0;
    end else begin
      start_q <= cancel_start;

      if (start_q)
        fetching_q <= 1'b1;
      else if (fetch_idle)
        fetching_q <= 1'b0;

      if (fetching_q && fetch_idle)
        running_q <= 1'b1;
      else if (running_q && chip_index_q == LAST_SAMPLE)
        running_q <= 1'b0;

      if (running_q)
        chip_index_q <= chip_index_q + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cancel_start)
      tx_q <= cancel_tx;
  end

  // TAP GAINS

  logic             gain_clk;
  logic [7:0][26:0] gain_i_q;
  logic [7:0][26:0] gain_q_q;

  ketch_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (start_q),
    .test_enable (test_enable),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_i_q <= pick_i;
    gain_q_q <= pick_q;
  end

  // CHIP FETCH

  // Each tap keeps two chip words in a 128-chip ring. Sample n uses ring bit (o + n) mod 128,
  // with o = (-d) mod 64, and a half is fetched again once the pointer leaves it, which gives
  // every fetch 64 cycles before its first chip is needed.
  logic [7:0][6:0] pointer_q;
  logic [7:0][4:0] word_q;     // next chip word of the transmitter
  logic [7:0]      fill_half_q;
  logic [7:0][1:0] due_q;      // words owed to the ring
  logic [7:0]      refill;
  logic [7:0]      serve;
  logic [2:0]      serve_tap;
  logic [10:0]     start_chip [8];
  logic [8:0]      chip_addr_q;
  logic [CHIP_LATENCY-1:0]      fetch_valid_q;
  logic [CHIP_LATENCY-1:0][3:0] fetch_tag_q;   // tap and half of a fetch in flight
  logic [15:0]     load_q;

  always_comb begin
    serve     = '0;
    serve_tap = '0;
    for (int t = 7; t >= 0; t--) begin
      if (due_q[t] != 2'd0) begin
        serve     = 8'(1 << t);
        serve_tap = 3'(t);
      end
    end
  end

  // Skip the refill whose chips fall past the end of the window.
  always_comb begin
    for (int t = 0; t < 8; t++)
      refill[t] = running_q && pointer_q[t][5:0] == 6'd63 && chip_index_q < LAST_REFILL;
  end

  assign fetch_idle = ~|due_q & ~|fetch_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_q         <= '0;
      fetch_valid_q <= '0;
      load_q        <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (start_q)
          due_q[t] <= 2'd2;
        else
          due_q[t] <= due_q[t] + 2'(refill[t]) - 2'(serve[t]);
      end
      fetch_valid_q <= {fetch_valid_q[CHIP_LATENCY-2:0], |serve};
      for (int h = 0; h < 16; h++)
        load_q[h] <= fetch_valid_q[CHIP_LATENCY-1] && fetch_tag_q[CHIP_LATENCY-1] == 4'(h);
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++)
      start_chip[t] = 11'd0 - 11'(pick_delay[t]);
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (start_q) begin
        pointer_q[t]   <= {1'b0, start_chip[t][5:0]};
        word_q[t]      <= start_chip[t][10:6];
        fill_half_q[t] <= 1'b0;
      end else begin
        if (running_q)
          pointer_q[t] <= pointer_q[t] + 7'd1;
        if (serve[t]) begin
          word_q[t]      <= word_q[t] + 5'd1;
          fill_half_q[t] <= ~fill_half_q[t];
        end
      end
    end
    chip_addr_q <= {tx_q, word_q[serve_tap]};
    fetch_tag_q <= {fetch_tag_q[CHIP_LATENCY-2:0], {serve_tap, fill_half_q[serve_tap]}};
  end

  assign chip_read = fetch_valid_q[0];
  assign chip_addr = chip_addr_q;

  // CHIP RINGS

  logic [15:0]      ring_clk;
  logic [15:0][63:0] ring_q;   // half h of tap t at index 2t + h
  logic [7:0]       chip_q;

  for (genvar h = 0; h < 16; h++) begin : g_ring
    ketch_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_q[h]),
      .test_enable (test_enable),
      .gated_clk   (ring_clk[h])
    );

    always_ff @(posedge ring_clk[h])
      ring_q[h] <= chip_data;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++)
      chip_q[t] <= ring_q[2 * t + 32'(pointer_q[t][6])][pointer_q[t][5:0]];
  end

  // REBUILD

  // A chip of 1 negates the gain. The sum takes the complement of the gain and adds the
  // missing ones as a count, so that no gain is negated on its own.
  logic [1:0][28:0] group_i;
  logic [1:0][28:0] group_q;
  logic [1:0][28:0] group_i_q;
  logic [1:0][28:0] group_q_q;
  logic [30:0]      total_i;
  logic [30:0]      total_q;
  logic [31:0]      rebuilt_q;

  function automatic logic [15:0] saturate_rounded(input logic [19:0] value);
    if (value[19:15] == {5{value[19]}})
      return value[15:0];
    return {value[19], {15{~value[19]}}};
  endfunction

  function automatic logic [15:0] saturate_difference(input logic [16:0] value);
    if (value[16] == value[15])
      return value[15:0];
    return {value[16], {15{~value[16]}}};
  endfunction

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_i[g] = '0;
      group_q[g] = '0;
      for (int t = 4 * g; t < 4 * g + 4; t++) begin
        group_i[g] = group_i[g] + 29'(signed'(gain_i_q[t] ^ {27{chip_q[t]}})) + 29'(chip_q[t]);
        group_q[g] = group_q[g] + 29'(signed'(gain_q_q[t] ^ {27{chip_q[t]}})) + 29'(chip_q[t]);
      end
    end
  end

  // Rounding adds 1024 ahead of the shift by 11.
  assign total_i = 31'(signed'(group_i_q[0])) + 31'(signed'(group_i_q[1])) + 31'd1024;
  assign total_q = 31'(signed'(group_q_q[0])) + 31'(signed'(group_q_q[1])) + 31'd1024;

  always_ff @(posedge clk) begin
    group_i_q <= group_i;
    group_q_q <= group_q;
    rebuilt_q <= {saturate_rounded(20'(total_q >> 11)), saturate_rounded(20'(total_i >> 11))};
  end

  assign cancel_rebuilt = rebuilt_q;

  // SUBTRACT IN PLACE

  logic [SUBTRACT_STAGE:0] stage_valid;
  logic [SUBTRACT_STAGE:0] stage_odd;
  logic [SUBTRACT_STAGE:1] stage_valid_q;
  logic [SUBTRACT_STAGE:1] stage_odd_q;
  logic                    cancel_read_q;
  logic [9:0]              read_word_q;
  logic                    cancel_write_q;
  logic [9:0]              write_word_q;
  logic                    cancel_done_q;
  logic [31:0]             window_sample;
  logic [15:0]             result_i;
  logic [15:0]             result_q;
  logic [31:0]             even_result_q;
  logic [63:0]             write_data_q;

  assign stage_valid = {stage_valid_q, running_q};
  assign stage_odd   = {stage_odd_q, chip_index_q[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q  <= '0;
      cancel_read_q  <= 1'b0;
      cancel_write_q <= 1'b0;
      cancel_done_q  <= 1'b0;
    end else begin
      stage_valid_q  <= stage_valid[SUBTRACT_STAGE-1:0];
      cancel_read_q  <= stage_valid[READ_STAGE-1] & ~stage_odd[READ_STAGE-1];
      cancel_write_q <= stage_valid[SUBTRACT_STAGE] & stage_odd[SUBTRACT_STAGE];
      cancel_done_q  <= cancel_write_q & (&write_word_q);
    end
  end

  // The word read at READ_STAGE stays on cancel_read_data for both of its samples.
  assign window_sample = stage_odd[SUBTRACT_STAGE] ? cancel_read_data[63:32] : cancel_read_data[31:0];
  assign result_i = saturate_difference(17'(signed'(window_sample[15:0])) - 17'(signed'(cancel_rotated[15:0])));
  assign result_q = saturate_difference(17'(signed'(window_sample[31:16])) - 17'(signed'(cancel_rotated[31:16])));

  always_ff @(posedge clk) begin
    stage_odd_q <= stage_odd[SUBTRACT_STAGE-1:0];

    if (start_q)
      read_word_q <= '0;
    else if (cancel_read_q)
      read_word_q <= read_word_q + 10'd1;

    if (start_q)
      write_word_q <= '0;
    else if (cancel_write_q)
      write_word_q <= write_word_q + 10'd1;

    if (stage_valid[SUBTRACT_STAGE] && !stage_odd[SUBTRACT_STAGE])
      even_result_q <= {result_q, result_i};
    if (stage_valid[SUBTRACT_STAGE] && stage_odd[SUBTRACT_STAGE])
      write_data_q <= {result_q, result_i, even_result_q};
  end

  assign cancel_read       = cancel_read_q;
  assign cancel_read_addr  = read_word_q;
  assign cancel_write      = cancel_write_q;
  assign cancel_write_addr = write_word_q;
  assign cancel_write_data = write_data_q;
  assign cancel_done       = cancel_done_q;

endmodule
