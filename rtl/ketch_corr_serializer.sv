// Chip serializer: fetches replica words ahead and shifts out one chip a cycle.
module ketch_corr_serializer #(
  parameter  int LAG_ENGINES = 128,
  localparam int LOG_ENGINES = (LAG_ENGINES == 32) ? 5 : (LAG_ENGINES == 64) ? 6 : 7,
  localparam int GROUP_BITS  = 9 - LOG_ENGINES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // STAGE
  input  logic                  stage_start,
  input  logic [15:0]           stage_set,

  // REPLICA READS
  output logic                  pass_read,
  output logic [8:0]            pass_addr,
  input  logic                  pass_valid,
  input  logic [63:0]           read_data,

  // CHIP STREAM
  input  logic                  reload,             // waiting chunk into the shift register
  output logic                  chip,
  output logic                  chunk_start,        // chunk opens a group
  output logic                  chunk_final,        // last chunk of the stage
  output logic [GROUP_BITS-1:0] chunk_group,
  output logic [3:0]            chunk_tx,
  output logic                  chunk_pass_last,    // group closes its pass
  output logic                  chunk_stage_last    // group closes the stage
);

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_LOW,
    FETCH_HIGH,
    FETCH_LAND,
    FETCH_FULL
  } fetch_state_t;

  fetch_state_t          fetch_state;
  logic [3:0]            fetch_tx;
  logic [GROUP_BITS-1:0] fetch_group;
  logic [4:0]            fetch_index;       // chunk within the group
  logic [15:0]           pending;           // transmitters after fetch_tx
  logic                  low_waiting;
  logic [5:0]            group_half;        // 32-chip half word that opens the fetch group
  logic [4:0]            word;
  logic                  high_landed;
  logic                  group_last;
  logic                  word_clk;
  logic [63:1]           previous_word;
  logic [63:0]           chunk;
  logic [63:0]           chip_shift;

  function automatic logic [3:0] lowest(input logic [15:0] set);
    lowest = 4'd0;
    for (int t = 15; t >= 0; t--) begin
      if (set[t]) begin
        lowest = 4'(t);
      end
    end
  endfunction

  // WORD ADDRESS
  // Group g starts at chip (1 - (g + 1) L) mod 2048, which is bit 1 or bit 33 of its word.
  assign group_half = 6'd0 - 6'((7'(fetch_group) + 7'd1) << (LOG_ENGINES - 5));
  assign word       = group_half[5:1] + fetch_index + 5'(fetch_state == FETCH_HIGH);
  assign pass_read  = (fetch_state == FETCH_LOW) | (fetch_state == FETCH_HIGH);
  assign pass_addr  = {fetch_tx, word};

  assign high_landed = (fetch_state == FETCH_LAND) & pass_valid & ~low_waiting;
  assign group_last  = fetch_group == GROUP_BITS'(512 / LAG_ENGINES - 1);

  // FETCH SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state      <= FETCH_IDLE;
      fetch_tx         <= 4'd0;
      fetch_group      <= '0;
      fetch_index      <= 5'd0;
      pending          <= 16'd0;
      low_waiting      <= 1'b0;
      chunk_start      <= 1'b0;
      chunk_final      <= 1'b0;
      chunk_group      <= '0;
      chunk_tx         <= 4'd0;
      chunk_pass_last  <= 1'b0;
      chunk_stage_last <= 1'b0;
    end else begin
      case (fetch_state)
        // fetch_group and fetch_index wrap to zero with the last chunk of every stage
        FETCH_IDLE: begin
          if (stage_start) begin
            fetch_state <= FETCH_LOW;
            fetch_tx    <= lowest(stage_set);
            pending     <= stage_set & (stage_set - 16'd1);
          end
        end
        FETCH_LOW: begin
          fetch_state <= FETCH_HIGH;
          low_waiting <= 1'b1;
        end
        FETCH_HIGH: begin
          fetch_state <= FETCH_LAND;
        end
        FETCH_LAND: begin
          if (pass_valid) begin
            low_waiting <= 1'b0;
          end
          if (high_landed) begin
            fetch_state      <= FETCH_FULL;
            chunk_start      <= fetch_index == 5'd0;
            chunk_final      <= group_last & (pending == 16'd0) & (fetch_index == 5'd31);
            chunk_group      <= fetch_group;
            chunk_tx         <= fetch_tx;
            chunk_pass_last  <= group_last;
            chunk_stage_last <= group_last & (pending == 16'd0);
            fetch_index      <= fetch_index + 5'd1;
            if (fetch_index == 5'd31) begin
              fetch_group <= fetch_group + 1'b1;
              if (group_last) begin
                fetch_tx <= lowest(pending);
                pending  <= pending & (pending - 16'd1);
              end
            end
          end
        end
        FETCH_FULL: begin
          if (reload) begin
            if (chunk_final) begin
              fetch_state <= FETCH_IDLE;
            end else if (fetch_index == 5'd0) begin
              fetch_state <= FETCH_LOW;
            end else begin
              fetch_state <= FETCH_HIGH;
            end
          end
        end
        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  // CHUNK ASSEMBLY
  // Every landing loads both registers. The low word of a group leaves a wrong chunk for one cycle, which the high
  // word replaces before the chunk is marked full.
  ketch_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pass_valid),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    previous_word <= read_data[63:1];
    if (group_half[0]) begin
      chunk <= {read_data[32:0], previous_word[63:33]};
    end else begin
      chunk <= {read_data[0], previous_word[63:1]};
    end
  end

  // CHIP SHIFT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_shift <= 64'd0;
    end else if (reload) begin
      chip_shift <= chunk;
    end else begin
      chip_shift <= {1'b0, chip_shift[63:1]};
    end
  end

  assign chip = chip_shift[0];

endmodule
