// Report FIFO of 16 beats with a registered AXI4-Stream output slice.
module ketch_report_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        room,            // eight beats free
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  logic [4:0]        write_pointer;
  logic [4:0]        fill_pointer;
  logic [4:0]        read_pointer;
  logic [4:0]        used;
  logic [15:0]       write_select;
  logic [63:0]       write_data;
  logic [15:0][63:0] entry;
  logic [15:0]       entry_clk;
  logic [63:0]       head;
  logic              head_valid;
  logic              pop;
  logic [63:0]       skid_data;
  logic              skid_valid;
  logic              skid_clk;

  // WRITE
  // A push is registered first, so that each entry's clock gate gets its enable from a register a cycle ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fill_pointer  <= '0;
      write_select  <= '0;
    end else begin
      write_select <= push ? 16'(1) << write_pointer[3:0] : '0;
      fill_pointer <= write_pointer;
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_data <= push_data;
  end

  for (genvar e = 0; e < 16; e++) begin : gen_entry
    ketch_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    logic [63:0] word;

    always_ff @(posedge entry_clk[e]) begin
      word <= write_data;
    end

    assign entry[e] = word;
  end

  // ROOM
  // The buffer holds 16 beats in all, the output slice's two included. Count every beat pushed, including the one
  // still in the write register.
  assign used = write_pointer - read_pointer + 5'(m_axis_tvalid) + 5'(skid_valid);
  assign room = (used <= 5'd8);

  // READ
  // fill_pointer trails write_pointer by the write register, so an entry is read only after it is written.
  assign head_valid = (fill_pointer != read_pointer);
  assign head       = entry[read_pointer[3:0]];
  assign pop        = head_valid & ~skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 5'd1;
    end
  end

  // OUTPUT SLICE
  // m_axis_tready steers only these registers. The FIFO side sees skid_valid, so a beat popped while the output
  // stalls waits in the skid register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tlast  <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (!m_axis_tvalid || m_axis_tready) begin
        if (skid_valid) begin
          m_axis_tvalid <= 1'b1;
          m_axis_tdata  <= skid_data;
          m_axis_tlast  <= (skid_data[23:21] == 3'd7);
          skid_valid    <= 1'b0;
        end else if (pop) begin
          m_axis_tvalid <= 1'b1;
          m_axis_tdata  <= head;
          m_axis_tlast  <= (head[23:21] == 3'd7);
        end else begin
          m_axis_tvalid <= 1'b0;
        end
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  ketch_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head;
  end

endmodule
