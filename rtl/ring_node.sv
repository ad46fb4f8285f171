// Control ring node

module ring_node
  import ptd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [RING_W-1:0] in_data,
  output logic              in_ready,
  output logic              out_valid,
  output logic [RING_W-1:0] out_data,
  input  logic              out_ready,
  input  logic              local_blocked,
  output logic              acc_req,
  output logic              acc_write,
  output logic [5:0]        acc_addr,
  output logic [15:0]       acc_wdata,
  input  logic              acc_ack,
  input  logic [15:0]       acc_rdata,
  input  logic              acc_error
);

  logic              buffer_valid;
  logic [RING_W-1:0] buffer_data;
  logic              releasing;
  logic              result_error;
  logic [15:0]       result_data;

  logic [2:0]        hop;
  logic              done;
  logic              local_hit;
  logic              take;
  logic              forward;
  logic              finish;
  logic              finish_error;
  logic [15:0]       finish_data;
  logic [RING_W-1:0] forward_data;

  // decode the buffered packet
  assign hop       = buffer_data[RING_HOP_LO +: 3];
  assign done      = buffer_data[RING_DONE];
  assign local_hit = buffer_valid & !done & (hop == 3'd0);

  assign acc_write = buffer_data[RING_WRITE];
  assign acc_addr  = buffer_data[RING_ADDR_LO +: 6];
  assign acc_wdata = buffer_data[RING_DATA_LO +: 16];

  // move packets between the links
  // Ready is a register that follows the free buffer. It stays low through reset and the first cycle
  // after it, and the reset takes priority over a packet offered at the edge where it is first seen.
  assign take    = in_valid & in_ready;
  assign forward = buffer_valid & !local_hit & (!out_valid | out_ready);

  always_comb begin
    forward_data = buffer_data;
    if (!done) begin
      forward_data[RING_HOP_LO +: 3] = hop - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      in_ready     <= 1'b0;
      out_valid    <= 1'b0;
      out_data     <= '0;
    end else begin
      buffer_valid <= take | (buffer_valid & !forward);
      in_ready     <= !(take | (buffer_valid & !forward));
      if (forward) begin
        out_valid <= 1'b1;
        out_data  <= forward_data;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // A finished local access is written back into the buffer with done set, so the forward path
  // sends it on unchanged. A blocked local side gets no request and answers with error and data 0.
  always_comb begin
    if (releasing) begin
      finish       = !acc_ack;
      finish_error = result_error | local_blocked;
    end else begin
      finish       = local_hit & local_blocked & !acc_req;
      finish_error = 1'b1;
    end
    finish_data = finish_error ? 16'd0 : result_data;
  end

  // The buffer has no reset. A partition can still perform an access that a ring reset has cut short,
  // so address, direction and data must stay put until its acknowledge has fallen.
  always_ff @(posedge clk) begin
    if (take) begin
      buffer_data <= in_data;
    end else if (finish) begin
      buffer_data[RING_ERROR]         <= finish_error;
      buffer_data[RING_DONE]          <= 1'b1;
      buffer_data[RING_DATA_LO +: 16] <= finish_data;
    end
  end

  // Run the four-phase handshake with the local side. A new request waits for a late acknowledge
  // of an aborted one to fall, and a local reset in mid-access drops the request at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_req   <= 1'b0;
      releasing <= 1'b0;
    end else if (acc_req) begin
      if (local_blocked || acc_ack) begin
        acc_req   <= 1'b0;
        releasing <= 1'b1;
      end
    end else if (releasing) begin
      if (!acc_ack) begin
        releasing <= 1'b0;
      end
    end else if (local_hit && !local_blocked && !acc_ack) begin
      acc_req <= 1'b1;
    end
  end

  // capture the answer
  always_ff @(posedge clk) begin
    if (acc_req) begin
      result_error <= local_blocked | acc_error;
      if (acc_write) begin
        result_data <= acc_wdata;
      end else begin
        result_data <= acc_rdata;
      end
    end else if (releasing && local_blocked) begin
      result_error <= 1'b1;
    end
  end

endmodule
