// Capture buffer with the sample input slice, ping-pong window store and read stream.
module ketch_capture
  import ketch_pkg::*;
#(
  parameter int LAG_ENGINES = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  input  logic        capture_enable,
  input  logic        window_take,
  input  logic        window_release,
  output logic        window_ready,
  output logic        window_dropped,
  output logic [11:0] active_number,

  input  logic        stream_restart,
  input  logic        sample_req,
  output logic        sample_valid,
  output logic [31:0] sample,

  input  logic        cancel_read,
  input  logic [9:0]  cancel_read_addr,
  output logic [63:0] cancel_read_data,
  input  logic        cancel_write,
  input  logic [9:0]  cancel_write_addr,
  input  logic [63:0] cancel_write_data,
  input  logic [31:0] cancel_rebuilt,
  output logic [31:0] cancel_rotated
);

  localparam logic [10:0] RESTART_INDEX = 11'(WINDOW_SAMPLES - (LAG_ENGINES - 1));
  localparam logic [10:0] LAST_INDEX    = 11'(WINDOW_SAMPLES - 1);

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_FILLING,
    HALF_COMPLETE,
    HALF_ACTIVE
  } half_state_t;

  // INPUT SLICE

  // These registers sit at the west pins and take the port values with no logic in front,
  // because the input delay leaves about 2.5 ns inside the block.
  logic [31:0] in_tdata_q;
  logic        in_tuser_q;
  logic        in_tvalid_q;
  logic        tready_q;
  logic        accepted_q;     // tready during the cycle the slice sampled
  logic        beat;

  always_ff @(posedge clk) begin
    in_tdata_q <= s_axis_tdata;
    in_tuser_q <= s_axis_tuser;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_tvalid_q <= 1'b0;
      tready_q    <= 1'b0;
      accepted_q  <= 1'b0;
    end else begin
      in_tvalid_q <= s_axis_tvalid;
      tready_q    <= 1'b1;
      accepted_q  <= tready_q;
    end
  end

  assign s_axis_tready = tready_q;
  assign beat          = in_tvalid_q & accepted_q;

  // HALF STATES

  half_state_t half_state_q [2];
  logic        fill_half_q;
  logic        take_half_q;    // oldest complete half
  logic        active_half_q;
  logic [10:0] fill_index_q;   // window index of the next beat
  logic [31:0] pair_low_q;
  logic [11:0] window_count_q;
  logic [11:0] half_number_q [2];
  logic        window_dropped_q;

  logic        filling;
  logic        free_found;
  logic        free_half;
  logic        window_start;
  logic        capture_start;
  logic        fill_last;
  logic        take_valid;
  logic        active_valid;
  logic        writer_write;

  assign filling      = (half_state_q[0] == HALF_FILLING) | (half_state_q[1] == HALF_FILLING);
  assign free_found   = (half_state_q[0] == HALF_FREE) | (half_state_q[1] == HALF_FREE);
  assign free_half    = half_state_q[0] != HALF_FREE;
  assign window_start = beat & in_tuser_q & ~filling;
  assign capture_start = window_start & capture_enable & free_found;
  assign fill_last    = beat & filling & (fill_index_q == LAST_INDEX);
  assign take_valid   = window_take & (half_state_q[take_half_q] == HALF_COMPLETE);
  assign active_valid = half_state_q[active_half_q] == HALF_ACTIVE;
  assign writer_write = beat & filling & fill_index_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_state_q[0]  <= HALF_FREE;
      half_state_q[1]  <= HALF_FREE;
      fill_half_q      <= 1'b0;
      take_half_q      <= 1'b0;
      active_half_q    <= 1'b0;
      fill_index_q     <= '0;
      window_count_q   <= '0;
      window_dropped_q <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        case (half_state_q[h])
          HALF_FREE:
            if (capture_start && free_half == 1'(h))
              half_state_q[h] <= HALF_FILLING;
          HALF_FILLING:
            if (fill_last)
              half_state_q[h] <= HALF_COMPLETE;
          HALF_COMPLETE:
            if (take_valid && take_half_q == 1'(h))
              half_state_q[h] <= HALF_ACTIVE;
          HALF_ACTIVE:
            if (window_release && active_half_q == 1'(h))
              half_state_q[h] <= HALF_FREE;
        endcase
      end

      if (capture_start) begin
        fill_half_q    <= free_half;
        fill_index_q   <= 11'd1;
        window_count_q <= window_count_q + 12'd1;
      end else if (beat && filling) begin
        fill_index_q <= fill_index_q + 11'd1;
      end

      // A take moves the pointer to the other half, which is either complete and younger
      // or not yet complete, in which case its completion sets the pointer again.
      if (take_valid)
        take_half_q <= ~take_half_q;
      else if (fill_last && half_state_q[~fill_half_q] != HALF_COMPLETE)
        take_half_q <= fill_half_q;

      if (take_valid)
        active_half_q <= take_half_q;

      window_dropped_q <= window_start & capture_enable & ~free_found;
    end
  end

  always_ff @(posedge clk) begin
    if (beat)
      pair_low_q <= in_tdata_q;
    if (capture_start)
      half_number_q[free_half] <= window_count_q;
  end

  assign window_ready   = (half_state_q[0] == HALF_COMPLETE) | (half_state_q[1] == HALF_COMPLETE);
  assign window_dropped = window_dropped_q;
  assign active_number  = half_number_q[active_half_q];

  // READ STREAM REQUESTS

  logic [10:0] stream_index_q;
  logic        word_stale_q;   // the landed word is not the one the stream continues in
  logic [10:0] request_index;
  logic        stream_fetch;

  assign request_index = stream_restart ? RESTART_INDEX : stream_index_q;
  assign stream_fetch  = sample_req & active_valid & (~request_index[0] | stream_restart | word_stale_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_index_q <= '0;
      word_stale_q   <= 1'b1;
    end else begin
      if (sample_req || stream_restart)
        stream_index_q <= request_index + 11'(sample_req);
      if (stream_fetch)
        word_stale_q <= 1'b0;
      else if (stream_restart)
        word_stale_q <= 1'b1;
    end
  end

  // MACRO PORTS

  // Registers that drive a macro have no reset. Their enables come from reset state,
  // so every enable is low from the first edge of a reset on.
  logic [3:0]  writer_hit;
  logic [3:0]  stream_hit;
  logic [3:0]  read_hit;
  logic [3:0]  write_hit;
  logic [1:0]  fill_macro;
  logic [1:0]  stream_macro;
  logic [1:0]  read_macro;
  logic [1:0]  write_macro;

  logic        mem_enable_q [4];
  logic        mem_write_q  [4];
  logic [8:0]  mem_addr_q   [4];
  logic [63:0] mem_wdata_q  [4];
  logic [63:0] mem_rdata    [4];

  assign fill_macro   = {fill_half_q, fill_index_q[10]};
  assign stream_macro = {active_half_q, request_index[10]};
  assign read_macro   = {active_half_q, cancel_read_addr[9]};
  assign write_macro  = {active_half_q, cancel_write_addr[9]};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      writer_hit[m] = writer_write && fill_macro == 2'(m);
      stream_hit[m] = stream_fetch && stream_macro == 2'(m);
      read_hit[m]   = cancel_read && active_valid && read_macro == 2'(m);
      write_hit[m]  = cancel_write && active_valid && write_macro == 2'(m);
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      mem_enable_q[m] <= writer_hit[m] | stream_hit[m] | read_hit[m] | write_hit[m];
      mem_write_q[m]  <= writer_hit[m] | write_hit[m];

      if (writer_hit[m])
        mem_addr_q[m] <= fill_index_q[9:1];
      else if (write_hit[m])
        mem_addr_q[m] <= cancel_write_addr[8:0];
      else if (read_hit[m])
        mem_addr_q[m] <= cancel_read_addr[8:0];
      else
        mem_addr_q[m] <= request_index[9:1];

      if (writer_hit[m])
        mem_wdata_q[m] <= {in_tdata_q, pair_low_q};
      else
        mem_wdata_q[m] <= cancel_write_data;
    end
  end

  // CAPTURE MACROS

  ketch_sram u_buf_0 (
    .clk    (clk),
    .enable (mem_enable_q[0]),
    .write  (mem_write_q[0]),
    .addr   (mem_addr_q[0]),
    .wdata  (mem_wdata_q[0]),
    .rdata  (mem_rdata[0])
  );

  ketch_sram u_buf_1 (
    .clk    (clk),
    .enable (mem_enable_q[1]),
    .write  (mem_write_q[1]),
    .addr   (mem_addr_q[1]),
    .wdata  (mem_wdata_q[1]),
    .rdata  (mem_rdata[1])
  );

  ketch_sram u_buf_2 (
    .clk    (clk),
    .enable (mem_enable_q[2]),
    .write  (mem_write_q[2]),
    .addr   (mem_addr_q[2]),
    .wdata  (mem_wdata_q[2]),
    .rdata  (mem_rdata[2])
  );

  ketch_sram u_buf_3 (
    .clk    (clk),
    .enable (mem_enable_q[3]),
    .write  (mem_write_q[3]),
    .addr   (mem_addr_q[3]),
    .wdata  (mem_wdata_q[3]),
    .rdata  (mem_rdata[3])
  );

  // READ REGISTERS

  logic [3:0]  read_done_q;    // a read of the macro lands at the next edge
  logic [3:0]  read_clk;
  logic [3:0][63:0] read_word_q;   // packed: with four write clocks an unpacked array reads as a memory
  logic [1:0]  word_select_q;
  logic [63:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_q   <= '0;
      word_select_q <= '0;
    end else begin
      for (int m = 0; m < 4; m++)
        read_done_q[m] <= mem_enable_q[m] & ~mem_write_q[m];
      if (|read_done_q)
        word_select_q <= {read_done_q[2] | read_done_q[3], read_done_q[1] | read_done_q[3]};
    end
  end

  ketch_clock_gate u_read_gate_0 (
    .clk         (clk),
    .enable      (read_done_q[0]),
    .test_enable (test_enable),
    .gated_clk   (read_clk[0])
  );

  ketch_clock_gate u_read_gate_1 (
    .clk         (clk),
    .enable      (read_done_q[1]),
    .test_enable (test_enable),
    .gated_clk   (read_clk[1])
  );

  ketch_clock_gate u_read_gate_2 (
    .clk         (clk),
    .enable      (read_done_q[2]),
    .test_enable (test_enable),
    .gated_clk   (read_clk[2])
  );

  ketch_clock_gate u_read_gate_3 (
    .clk         (clk),
    .enable      (read_done_q[3]),
    .test_enable (test_enable),
    .gated_clk   (read_clk[3])
  );

  for (genvar m = 0; m < 4; m++) begin : g_read
    always_ff @(posedge read_clk[m])
      read_word_q[m] <= mem_rdata[m];
  end

  // The last landed word stays selected until the next read lands, which holds both
  // samples of a word for the stream and the whole word for the cancellation.
  assign read_word        = read_word_q[word_select_q];
  assign cancel_read_data = read_word;

  // ROTATION SLOT

  logic [SAMPLE_LATENCY-1:0] stream_valid_q;
  logic [2:0]                stream_odd_q;
  logic [31:0]               rotate_in_q;
  logic [31:0]               rotate_out_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stream_valid_q <= '0;
    else
      stream_valid_q <= {stream_valid_q[SAMPLE_LATENCY-2:0], sample_req};
  end

  // Outside a pass the slot carries the rebuilt contribution of the cancellation.
  always_ff @(posedge clk) begin
    stream_odd_q <= {stream_odd_q[1:0], request_index[0]};
    if (stream_valid_q[2])
      rotate_in_q <= stream_odd_q[2] ? read_word[63:32] : read_word[31:0];
    else
      rotate_in_q <= cancel_rebuilt;
    rotate_out_q <= rotate_in_q;
  end

  assign sample_valid   = stream_valid_q[SAMPLE_LATENCY-1];
  assign sample         = rotate_out_q;
  assign cancel_rotated = rotate_out_q;

endmodule
