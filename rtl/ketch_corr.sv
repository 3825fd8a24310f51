// Correlator array: replica store, chip broadcast, sample shift register, lag engines and drain chains.
module ketch_corr #(
  parameter  int LAG_ENGINES   = 128,
  localparam int LOG_ENGINES   = (LAG_ENGINES == 32) ? 5 : (LAG_ENGINES == 64) ? 6 : 7,
  localparam int GROUP_BITS    = 9 - LOG_ENGINES,
  localparam int POSITION_BITS = LOG_ENGINES - 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // STAGE CONTROL
  input  logic             stage_start,
  input  logic [15:0]      stage_set,

  // SAMPLE STREAM
  output logic             stream_restart,
  output logic             sample_req,
  input  logic             sample_valid,
  input  logic [31:0]      sample,

  // DRAIN
  output logic [3:0]       drain_valid,
  output logic [3:0][26:0] drain_i,
  output logic [3:0][26:0] drain_q,
  output logic [3:0][8:0]  drain_delay,
  output logic [3:0]       drain_tx,
  output logic             drain_pass_end,
  output logic             drain_stage_end,

  // REPLICA REGISTER PORT
  input  logic             replica_req,
  input  logic             replica_write,
  input  logic [8:0]       replica_addr,
  input  logic [63:0]      replica_wdata,
  output logic             replica_done,
  output logic [63:0]      replica_rdata,

  // CANCELLATION CHIP READS
  input  logic             chip_read,
  input  logic [8:0]       chip_addr,
  output logic [63:0]      chip_data
);

  localparam int ROW_ENGINES = LAG_ENGINES / 4;
  localparam int LEAVES      = LAG_ENGINES / 8;
  localparam int ROW_LEAVES  = LEAVES / 4;
  localparam int LEAD_BITS   = LOG_ENGINES + 2;
  localparam int TAG_BITS    = GROUP_BITS + POSITION_BITS;

  // The first request goes out two cycles after stage_start, and its sample reaches position 0 after
  // SAMPLE_LATENCY and the entry register. The chips reach the engines two registers after the chip shift register.
  // The first chunk is therefore loaded LAG_ENGINES + SAMPLE_LATENCY + 1 cycles after stage_start.
  localparam int LEAD_START = LAG_ENGINES + ketch_pkg::SAMPLE_LATENCY;

  // The last request goes out SAMPLE_LATENCY cycles before the last chip of the stage leaves the chip shift register.
  localparam int STOP_PHASE = 63 - ketch_pkg::SAMPLE_LATENCY;

  // STAGE SEQUENCE
  logic [LEAD_BITS-1:0]     lead;              // cycles to the first chunk
  logic                     running;
  logic [5:0]               phase;             // chip within the chunk
  logic                     group_start;
  logic                     final_chunk;
  logic                     flush;
  logic                     have_group;
  logic                     reload;
  logic                     stage_done;

  // SERIALIZER
  logic                     chip;
  logic                     chunk_start;
  logic                     chunk_final;
  logic [GROUP_BITS-1:0]    chunk_group;
  logic [3:0]               chunk_tx;
  logic                     chunk_pass_last;
  logic                     chunk_stage_last;
  logic                     pass_read;
  logic [8:0]               pass_addr;
  logic                     pass_valid;
  logic [63:0]              read_data;

  // GROUP TAGS
  logic [GROUP_BITS-1:0]    accumulate_group;
  logic [3:0]               accumulate_tx;
  logic                     accumulate_pass_last;
  logic                     accumulate_stage_last;
  logic [GROUP_BITS-1:0]    drain_group;
  logic [3:0]               drain_tx_root;
  logic                     drain_pass_last;
  logic                     drain_stage_last;
  logic                     drain_active;
  logic [POSITION_BITS-1:0] drain_position;
  logic                     drain_last;
  logic                     pass_end_root;
  logic                     stage_end_root;

  // BROADCAST
  logic                     first_root;
  logic                     load_root;
  logic                     run_root;
  logic                     hold_root;
  logic [3:0]               row_chip;
  logic [3:0]               row_first;
  logic [3:0]               row_load;
  logic [3:0]               row_run;
  logic [3:0]               row_hold;
  logic [LEAVES-1:0]        leaf_chip;
  logic [LEAVES-1:0]        leaf_first;
  logic [LEAVES-1:0]        leaf_load;
  logic [LEAVES-1:0]        leaf_run;
  logic [LEAVES-1:0]        leaf_hold;

  // DRAIN TAGS
  logic [3:0]                   row_drain_valid;
  logic [3:0][TAG_BITS-1:0]     row_drain_tag;      // group and position
  logic [3:0][TAG_BITS-1:0]     drain_tag;
  logic [3:0]                   drain_tx_middle;
  logic                         pass_end_middle;
  logic                         stage_end_middle;

  // ENGINES
  logic                         entry_clk;
  logic [31:0]                  sample_entry;
  logic [LAG_ENGINES-1:0][31:0] position;
  logic [LAG_ENGINES-1:0][26:0] hold_i;
  logic [LAG_ENGINES-1:0][26:0] hold_q;

  // MACRO
  logic                     mem_enable;
  logic                     mem_write;
  logic [8:0]               mem_addr;
  logic [63:0]              mem_wdata;
  logic [63:0]              mem_rdata;

  // STAGE CONTROL
  assign reload      = (lead == LEAD_BITS'(1)) | (running & (phase == 6'd63) & ~final_chunk);
  assign stage_done  = running & (phase == 6'd63) & final_chunk;
  assign first_root  = running & (phase == 6'd0) & group_start;
  assign load_root   = (first_root & have_group) | flush;
  assign run_root    = ((lead != '0) & (lead <= LEAD_BITS'(LAG_ENGINES))) | running;
  assign hold_root   = load_root | drain_active;
  assign drain_last  = drain_active & (drain_position == POSITION_BITS'(ROW_ENGINES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_restart <= 1'b0;
      sample_req     <= 1'b0;
      lead           <= '0;
      running        <= 1'b0;
      phase          <= 6'd0;
      group_start    <= 1'b0;
      final_chunk    <= 1'b0;
      flush          <= 1'b0;
      have_group     <= 1'b0;
    end else begin
      stream_restart <= stage_start;

      if (stream_restart) begin
        sample_req <= 1'b1;
      end else if (running & final_chunk & (phase == 6'(STOP_PHASE))) begin
        sample_req <= 1'b0;
      end

      if (stage_start) begin
        lead <= LEAD_BITS'(LEAD_START);
      end else if (lead != '0) begin
        lead <= lead - 1'b1;
      end

      if (reload) begin
        running     <= 1'b1;
        phase       <= 6'd0;
        group_start <= chunk_start;
        final_chunk <= chunk_final;
      end else if (running) begin
        phase <= phase + 6'd1;
        if (stage_done) begin
          running <= 1'b0;
        end
      end

      flush <= stage_done;

      if (stage_start) begin
        have_group <= 1'b0;
      end else if (first_root) begin
        have_group <= 1'b1;
      end
    end
  end

  // GROUP AND DRAIN TAGS
  // A group's tags move to the drain side when the next group's first chunk is loaded, one cycle ahead of the
  // hold load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_group      <= '0;
      accumulate_tx         <= 4'd0;
      accumulate_pass_last  <= 1'b0;
      accumulate_stage_last <= 1'b0;
      drain_group           <= '0;
      drain_tx_root         <= 4'd0;
      drain_pass_last       <= 1'b0;
      drain_stage_last      <= 1'b0;
      drain_active          <= 1'b0;
      drain_position        <= '0;
      pass_end_root         <= 1'b0;
      stage_end_root        <= 1'b0;
    end else begin
      if ((reload & chunk_start) | stage_done) begin
        drain_group      <= accumulate_group;
        drain_tx_root    <= accumulate_tx;
        drain_pass_last  <= accumulate_pass_last;
        drain_stage_last <= accumulate_stage_last;
      end

      if (reload & chunk_start) begin
        accumulate_group      <= chunk_group;
        accumulate_tx         <= chunk_tx;
        accumulate_pass_last  <= chunk_pass_last;
        accumulate_stage_last <= chunk_stage_last;
      end

      if (load_root) begin
        drain_active   <= 1'b1;
        drain_position <= '0;
      end else if (drain_active) begin
        drain_position <= drain_position + 1'b1;
        if (drain_last) begin
          drain_active <= 1'b0;
        end
      end

      pass_end_root  <= drain_last & drain_pass_last;
      stage_end_root <= drain_last & drain_stage_last;
    end
  end

  // CHIP SERIALIZER
  ketch_corr_serializer #(
    .LAG_ENGINES (LAG_ENGINES)
  ) u_serializer (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .stage_start      (stage_start),
    .stage_set        (stage_set),
    .pass_read        (pass_read),
    .pass_addr        (pass_addr),
    .pass_valid       (pass_valid),
    .read_data        (read_data),
    .reload           (reload),
    .chip             (chip),
    .chunk_start      (chunk_start),
    .chunk_final      (chunk_final),
    .chunk_group      (chunk_group),
    .chunk_tx         (chunk_tx),
    .chunk_pass_last  (chunk_pass_last),
    .chunk_stage_last (chunk_stage_last)
  );

  // BROADCAST TREE
  // One register per row, then one per eight engines. Every engine sees its controls two cycles after the root.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_chip  <= 4'd0;
      row_first <= 4'd0;
      row_load  <= 4'd0;
      row_run   <= 4'd0;
      row_hold  <= 4'd0;
    end else begin
      row_chip  <= {4{chip}};
      row_first <= {4{first_root}};
      row_load  <= {4{load_root}};
      row_run   <= {4{run_root}};
      row_hold  <= {4{hold_root}};
    end
  end

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        leaf_chip[leaf]  <= 1'b0;
        leaf_first[leaf] <= 1'b0;
        leaf_load[leaf]  <= 1'b0;
        leaf_run[leaf]   <= 1'b0;
        leaf_hold[leaf]  <= 1'b0;
      end else begin
        leaf_chip[leaf]  <= row_chip[leaf / ROW_LEAVES];
        leaf_first[leaf] <= row_first[leaf / ROW_LEAVES];
        leaf_load[leaf]  <= row_load[leaf / ROW_LEAVES];
        leaf_run[leaf]   <= row_run[leaf / ROW_LEAVES];
        leaf_hold[leaf]  <= row_hold[leaf / ROW_LEAVES];
      end
    end
  end

  // SAMPLE ENTRY
  ketch_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    sample_entry <= sample;
  end

  // LAG ENGINES
  // The shift register snakes through the rows, row 0 west to east and row 1 back. Each row's hold chain shifts
  // east, so even rows drain their highest engine first and odd rows their lowest.
  for (genvar engine = 0; engine < LAG_ENGINES; engine++) begin : g_engine
    localparam int ROW  = engine / ROW_ENGINES;
    localparam int LEAF = engine / 8;
    localparam bit HEAD = (ROW % 2 == 0) ? (engine % ROW_ENGINES == 0) : (engine % ROW_ENGINES == ROW_ENGINES - 1);

    logic [31:0] sample_in;
    logic [26:0] hold_in_i;
    logic [26:0] hold_in_q;

    if (engine == 0) begin : g_entry
      assign sample_in = sample_entry;
    end else begin : g_shift
      assign sample_in = position[engine - 1];
    end

    if (HEAD) begin : g_head
      assign hold_in_i = 27'd0;
      assign hold_in_q = 27'd0;
    end else if (ROW % 2 == 0) begin : g_east
      assign hold_in_i = hold_i[engine - 1];
      assign hold_in_q = hold_q[engine - 1];
    end else begin : g_west
      assign hold_in_i = hold_i[engine + 1];
      assign hold_in_q = hold_q[engine + 1];
    end

    ketch_lag_engine u_engine (
      .clk         (clk),
      .test_enable (test_enable),
      .run         (leaf_run[LEAF]),
      .chip        (leaf_chip[LEAF]),
      .first       (leaf_first[LEAF]),
      .hold_enable (leaf_hold[LEAF]),
      .load        (leaf_load[LEAF]),
      .sample_in   (sample_in),
      .sample      (position[engine]),
      .hold_in_i   (hold_in_i),
      .hold_in_q   (hold_in_q),
      .hold_i      (hold_i[engine]),
      .hold_q      (hold_q[engine])
    );
  end

  // DRAIN OUTPUTS
  // The delay of a lane is {group, 3 - row, position}, with the position counted down in odd rows. Even lanes emit
  // delay 2w before 2w + 1, odd lanes 2w + 1 before 2w.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_drain_valid  <= 4'd0;
      row_drain_tag    <= '0;
      drain_valid      <= 4'd0;
      drain_tag        <= '0;
      drain_tx_middle  <= 4'd0;
      pass_end_middle  <= 1'b0;
      stage_end_middle <= 1'b0;
      drain_tx         <= 4'd0;
      drain_pass_end   <= 1'b0;
      drain_stage_end  <= 1'b0;
    end else begin
      for (int row = 0; row < 4; row++) begin
        row_drain_valid[row] <= drain_active;
        if (row % 2 == 0) begin
          row_drain_tag[row] <= {drain_group, drain_position};
        end else begin
          row_drain_tag[row] <= {drain_group, ~drain_position};
        end
      end
      drain_valid      <= row_drain_valid;
      drain_tag        <= row_drain_tag;
      drain_tx_middle  <= drain_tx_root;
      pass_end_middle  <= pass_end_root;
      stage_end_middle <= stage_end_root;
      drain_tx         <= drain_tx_middle;
      drain_pass_end   <= pass_end_middle;
      drain_stage_end  <= stage_end_middle;
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_lane
    localparam int EAST = (row % 2 == 0) ? (row + 1) * ROW_ENGINES - 1 : row * ROW_ENGINES;

    assign drain_i[row]     = hold_i[EAST];
    assign drain_q[row]     = hold_q[EAST];
    assign drain_delay[row] = {drain_tag[row][TAG_BITS-1:POSITION_BITS], 2'(3 - row),
                               drain_tag[row][POSITION_BITS-1:0]};
  end

  // REPLICA STORE
  // chip_data follows chip_read by three cycles (CHIP_LATENCY = 3): address register, macro, read register.
  ketch_corr_replica_port u_replica_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .pass_read     (pass_read),
    .pass_addr     (pass_addr),
    .pass_valid    (pass_valid),
    .chip_read     (chip_read),
    .chip_addr     (chip_addr),
    .replica_req   (replica_req),
    .replica_write (replica_write),
    .replica_addr  (replica_addr),
    .replica_wdata (replica_wdata),
    .replica_done  (replica_done),
    .mem_enable    (mem_enable),
    .mem_write     (mem_write),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_rdata     (mem_rdata),
    .read_data     (read_data)
  );

  ketch_sram u_replica (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .rdata  (mem_rdata)
  );

  assign replica_rdata = read_data;
  assign chip_data     = read_data;

endmodule
