// Taps and strength of each pass, and the strongest transmitter of each stage.
module ketch_order (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [3:0]       tap_valid,
  input  logic [3:0][31:0] tap_power,
  input  logic [3:0][8:0]  tap_delay,
  input  logic [3:0][26:0] tap_i,
  input  logic [3:0][26:0] tap_q,
  input  logic [3:0]       tap_tx,
  input  logic             tap_pass_end,
  input  logic             tap_stage_end,

  output logic             stage_result,
  output logic [3:0]       best_tx,
  output logic [34:0]      best_strength,
  output logic [7:0][31:0] pick_power,     // rank 0 strongest
  output logic [7:0][8:0]  pick_delay,
  output logic [7:0][26:0] pick_i,
  output logic [7:0][26:0] pick_q
);

  // TAP TRACKER
  logic             pass_done;
  logic [7:0][31:0] pass_power;
  logic [7:0][8:0]  pass_delay;
  logic [7:0][26:0] pass_i;
  logic [7:0][26:0] pass_q;

  ketch_tap_tracker u_tracker (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .new_valid   (tap_valid),
    .new_power   (tap_power),
    .new_delay   (tap_delay),
    .new_i       (tap_i),
    .new_q       (tap_q),
    .pass_end    (tap_pass_end),
    .pass_done   (pass_done),
    .tap_power   (pass_power),
    .tap_delay   (pass_delay),
    .tap_i       (pass_i),
    .tap_q       (pass_q)
  );

  // Marker and transmitter of the pass, aligned with pass_done.
  logic       done_stage_end;
  logic [3:0] done_tx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_stage_end <= 1'b0;
    end else begin
      done_stage_end <= tap_pass_end & tap_stage_end;
    end
  end

  always_ff @(posedge clk) begin
    done_tx <= tap_tx;
  end

  // PASS SNAPSHOT
  // The tracker starts on the next pass at once, so its taps are copied while the strength is formed.
  logic             snapshot_clk;
  logic [7:0][31:0] snapshot_power;
  logic [7:0][8:0]  snapshot_delay;
  logic [7:0][26:0] snapshot_i;
  logic [7:0][26:0] snapshot_q;
  logic [3:0]       snapshot_tx;

  ketch_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (pass_done),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_power <= pass_power;
    snapshot_delay <= pass_delay;
    snapshot_i     <= pass_i;
    snapshot_q     <= pass_q;
    snapshot_tx    <= done_tx;
  end

  // STRENGTH
  logic [3:0][32:0] pair_sum;
  logic [34:0]      strength;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_sum[p] <= {1'b0, snapshot_power[2 * p]} + {1'b0, snapshot_power[2 * p + 1]};
    end
    strength <= 35'(pair_sum[0]) + 35'(pair_sum[1]) + 35'(pair_sum[2]) + 35'(pair_sum[3]);
  end

  // PICK
  // A pass is taken if it is the first of its stage, stronger than the best so far, or as strong
  // with a lower transmitter.
  logic [3:0] result_stage;     // pass progress: snapshot, pair sums, strength, decision
  logic       stage_open;
  logic       take;
  logic       take_next;
  logic       stage_end_pending;  // stage ends with this pass

  assign take_next = result_stage[2]
                   & (~stage_open
                      | (strength > best_strength)
                      | ((strength == best_strength) & (snapshot_tx < best_tx)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_stage      <= '0;
      take              <= 1'b0;
      stage_open        <= 1'b0;
      stage_result      <= 1'b0;
      stage_end_pending <= 1'b0;
    end else begin
      result_stage <= {result_stage[2:0], pass_done};
      take         <= take_next;
      stage_result <= result_stage[3] & stage_end_pending;
      if (pass_done) begin
        stage_end_pending <= done_stage_end;
      end
      if (stage_result) begin
        stage_open <= 1'b0;
      end else if (take) begin
        stage_open <= 1'b1;
      end
    end
  end

  // BEST PASS
  logic best_clk;

  ketch_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_tx       <= snapshot_tx;
    best_strength <= strength;
    pick_power    <= snapshot_power;
    pick_delay    <= snapshot_delay;
    pick_i        <= snapshot_i;
    pick_q        <= snapshot_q;
  end

endmodule
