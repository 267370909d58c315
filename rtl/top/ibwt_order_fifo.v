// Page order queue, one {lane, error} entry per page in arrival order

module ibwt_order_fifo (
  input  wire       clk_core,
  input  wire       core_reset,
  input  wire       push,
  input  wire [1:0] push_lane,
  input  wire       push_error,
  input  wire       pop,
  output wire       head_valid,
  output wire [1:0] head_lane,
  output wire       head_error,
  output reg  [4:0] count
);

  reg [2:0] entry [0:15];
  reg [3:0] write_ptr;
  reg [3:0] read_ptr;

  // pointers and fill level
  always @(posedge clk_core) begin
    if (core_reset) begin
      write_ptr <= 4'd0;
      read_ptr  <= 4'd0;
      count     <= 5'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      if (push && !pop) begin
        count <= count + 5'd1;
      end else if (pop && !push) begin
        count <= count - 5'd1;
      end
    end
  end

  // storage
  always @(posedge clk_core) begin
    if (push) begin
      entry[write_ptr] <= {push_lane, push_error};
    end
  end

  assign head_valid = (count != 5'd0);
  assign head_lane  = entry[read_ptr][2:1];
  assign head_error = entry[read_ptr][0];

endmodule
