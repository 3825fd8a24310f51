// Keeps the eight strongest taps of a pass and merges up to four new ones a cycle.
module ketch_tap_tracker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [3:0]       new_valid,
  input  logic [3:0][31:0] new_power,
  input  logic [3:0][8:0]  new_delay,
  input  logic [3:0][26:0] new_i,
  input  logic [3:0][26:0] new_q,
  input  logic             pass_end,     // entries in the same cycle open the next pass
  output logic             pass_done,    // taps hold the finished pass this cycle
  output logic [7:0][31:0] tap_power,    // rank 0 strongest
  output logic [7:0][8:0]  tap_delay,
  output logic [7:0][26:0] tap_i,
  output logic [7:0][26:0] tap_q
);

  typedef struct packed {
    logic [31:0] power;
    logic [8:0]  delay;
    logic [26:0] i;
    logic [26:0] q;
  } entry_t;

  // A greater key ranks higher, by power and then by the lower delay.
  function automatic logic [40:0] rank_key(logic [31:0] power, logic [8:0] delay);
    return {power, ~delay};
  endfunction

  // SORT STAGE
  entry_t [3:0] incoming;
  logic   [3:0] ahead [4];        // ahead[a][b]: incoming a sorts before b
  logic   [1:0] position [4];
  entry_t [3:0] sorted_next;
  logic   [3:0] sorted_valid_next;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      incoming[a] = '{power: new_power[a], delay: new_delay[a], i: new_i[a], q: new_q[a]};
    end
  end

  // Valid entries first, then by key, then by lane, which keeps the order strict also for idle lanes.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      ahead[a] = '0;
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        ahead[a][b] = (new_valid[a] & ~new_valid[b])
                    | ((new_valid[a] == new_valid[b]) & (rank_key(incoming[a].power, incoming[a].delay) >= rank_key(incoming[b].power, incoming[b].delay)));
        ahead[b][a] = ~ahead[a][b];
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      position[a] = '0;
      for (int b = 0; b < 4; b++) begin
        position[a] = position[a] + 2'(ahead[b][a]);
      end
    end
  end

  always_comb begin
    sorted_next       = '0;
    sorted_valid_next = '0;
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 4; a++) begin
        if (position[a] == 2'(p)) begin
          sorted_next[p]       = sorted_next[p] | incoming[a];
          sorted_valid_next[p] = sorted_valid_next[p] | new_valid[a];
        end
      end
    end
  end

  // SORTED REGISTERS
  entry_t [3:0] sorted;
  logic   [3:0] sorted_valid;
  logic         sorted_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_valid <= '0;
      pass_done    <= 1'b0;
    end else begin
      sorted_valid <= sorted_valid_next;
      pass_done    <= pass_end;
    end
  end

  ketch_clock_gate u_sorted_gate (
    .clk         (clk),
    .enable      (|new_valid),
    .test_enable (test_enable),
    .gated_clk   (sorted_clk)
  );

  always_ff @(posedge sorted_clk) begin
    sorted <= sorted_next;
  end

  // MERGE STAGE
  // Both lists are in rank order, so beats[j] rises once along the held list and falls once along
  // the sorted list, and every rank is found by one AND of two neighbouring comparisons.
  entry_t [7:0] held;
  logic   [7:0] held_valid;
  logic   [7:0] held_live;
  logic   [7:0] beats [4];        // beats[j][i]: sorted j ranks above held i
  entry_t [7:0] merged;
  logic   [7:0] merged_valid;

  assign held_live = held_valid & {8{~pass_done}};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 8; i++) begin
        beats[j][i] = sorted_valid[j] & (~held_live[i] | (rank_key(sorted[j].power, sorted[j].delay) > rank_key(held[i].power, held[i].delay)));
      end
    end
  end

  always_comb begin
    logic select;
    merged       = '0;
    merged_valid = '0;
    for (int p = 0; p < 8; p++) begin

      // held entry i moves down by the number of sorted entries above it
      for (int i = 0; i < 8; i++) begin
        if (i <= p && i >= p - 4) begin
          if (p == i) begin
            select = ~beats[0][i];
          end else if (p - i == 4) begin
            select = beats[3][i];
          end else begin
            select = beats[p - i - 1][i] & ~beats[p - i][i];
          end
          merged[p]       = merged[p] | (select ? held[i] : '0);
          merged_valid[p] = merged_valid[p] | (select & held_live[i]);
        end
      end

      // sorted entry j moves down by the number of held entries above it
      for (int j = 0; j < 4; j++) begin
        if (j <= p) begin
          if (p == j) begin
            select = beats[j][0];
          end else begin
            select = ~beats[j][p - j - 1] & beats[j][p - j];
          end
          merged[p]       = merged[p] | (select ? sorted[j] : '0);
          merged_valid[p] = merged_valid[p] | (select & sorted_valid[j]);
        end
      end
    end
  end

  // HELD REGISTERS
  logic held_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= merged_valid;
    end
  end

  ketch_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (|sorted_valid | pass_done),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= merged;
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      tap_power[r] = held[r].power;
      tap_delay[r] = held[r].delay;
      tap_i[r]     = held[r].i;
      tap_q[r]     = held[r].q;
    end
  end

endmodule
