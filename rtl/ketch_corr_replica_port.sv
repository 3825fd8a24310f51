// Access arbitration and read register of the replica store.
module ketch_corr_replica_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // PASS READS
  input  logic        pass_read,
  input  logic [8:0]  pass_addr,
  output logic        pass_valid,      // read_data holds the word

  // CANCELLATION READS
  input  logic        chip_read,
  input  logic [8:0]  chip_addr,

  // REGISTER PORT
  input  logic        replica_req,
  input  logic        replica_write,
  input  logic [8:0]  replica_addr,
  input  logic [63:0] replica_wdata,
  output logic        replica_done,

  // MACRO
  output logic        mem_enable,
  output logic        mem_write,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,
  output logic [63:0] read_data
);

  logic apb_issue;
  logic apb_busy;
  logic issued_pass;
  logic issued_apb;
  logic landing_pass;
  logic landing_apb;
  logic landing_read;
  logic read_clk;

  // ARBITRATION
  // Pass reads never meet chip reads, because passes and cancellations do not overlap. The register port takes any
  // other cycle, which keeps its wait to a few cycles. replica_req must fall in the cycle after replica_done.
  assign apb_busy  = issued_apb | landing_apb | replica_done;
  assign apb_issue = replica_req & ~apb_busy & ~pass_read & ~chip_read;

  // MACRO INPUTS
  always_ff @(posedge clk) begin
    mem_enable <= pass_read | chip_read | apb_issue;
    mem_write  <= apb_issue & replica_write;
    mem_wdata  <= replica_wdata;
    if (pass_read) begin
      mem_addr <= pass_addr;
    end else if (chip_read) begin
      mem_addr <= chip_addr;
    end else begin
      mem_addr <= replica_addr;
    end
  end

  // READ TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_pass  <= 1'b0;
      issued_apb   <= 1'b0;
      landing_pass <= 1'b0;
      landing_apb  <= 1'b0;
      landing_read <= 1'b0;
      pass_valid   <= 1'b0;
      replica_done <= 1'b0;
    end else begin
      issued_pass  <= pass_read;
      issued_apb   <= apb_issue;
      landing_pass <= issued_pass;
      landing_apb  <= issued_apb;
      landing_read <= mem_enable & ~mem_write;
      pass_valid   <= landing_pass;
      replica_done <= landing_apb;
    end
  end

  // READ REGISTER
  ketch_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (landing_read),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= mem_rdata;
  end

endmodule
