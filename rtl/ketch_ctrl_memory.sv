// Core-domain side of the register port's replica, accumulator and active-set accesses.
module ketch_ctrl_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,                 // request waiting
  input  logic [79:0] request,               // kind, write, address, data
  output logic        answer,
  output logic [64:0] answer_data,           // refused, data
  input  logic [15:0] working_active,
  output logic        replica_write_pending,
  output logic        replica_req,
  output logic        replica_write,
  output logic [8:0]  replica_addr,
  output logic [63:0] replica_wdata,
  input  logic        replica_done,
  input  logic [63:0] replica_rdata,
  output logic        acc_req,
  output logic [12:0] acc_addr,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  logic        kind_active;
  logic        kind_accumulator;
  logic        kind_replica;
  logic        waiting;
  logic        refused;
  logic        answer_now;

  // REQUEST FIELDS
  assign kind_active      = request[79];
  assign kind_accumulator = request[78] & ~request[79];
  assign kind_replica     = ~request[78] & ~request[79];
  assign replica_write    = request[77];
  assign replica_addr     = request[72:64];
  assign acc_addr         = request[76:64];
  assign replica_wdata    = request[63:0];

  // A replica word holds chips of transmitter addr[8:5], whose signature is in use while it is in the working set.
  assign refused = kind_replica & replica_write & working_active[replica_addr[8:5]];

  assign replica_write_pending = valid & kind_replica & replica_write;

  // ISSUE
  assign waiting    = valid & ~replica_req & ~acc_req;
  assign answer_now = waiting & (kind_active | refused);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_req <= 1'b0;
      acc_req     <= 1'b0;
    end else begin
      if (waiting & kind_replica & ~refused) begin
        replica_req <= 1'b1;
      end else if (replica_done) begin
        replica_req <= 1'b0;
      end

      if (waiting & kind_accumulator) begin
        acc_req <= 1'b1;
      end else if (acc_done) begin
        acc_req <= 1'b0;
      end
    end
  end

  // ANSWER
  assign answer = answer_now | (replica_req & replica_done) | (acc_req & acc_done);

  always_comb begin
    if (refused) begin
      answer_data = {1'b1, 64'd0};
    end else if (kind_active) begin
      answer_data = {1'b0, 48'd0, working_active};
    end else if (kind_accumulator) begin
      answer_data = {1'b0, 32'd0, acc_rdata};
    end else begin
      answer_data = {1'b0, replica_rdata};
    end
  end

endmodule
