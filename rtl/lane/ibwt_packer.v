// Packs each thread's symbols into 16-byte output words and sends one word a cycle.
// A thread fills its own word register byte by byte. The sixteenth byte moves the
// whole word into the thread's holding register, which waits there until it is sent.
module ibwt_packer (
  input          clk,
  input          rst,

  // symbols from the chaser, one per slot
  input          in_a_valid,
  input  [1:0]   in_a_thread,
  input  [9:0]   in_a_index,
  input  [7:0]   in_a_data,
  input          in_b_valid,
  input  [1:0]   in_b_thread,
  input  [9:0]   in_b_index,
  input  [7:0]   in_b_data,

  // finished words
  output         busy,
  output         word_valid,
  output         word_last,
  output [127:0] word_data,
  output [7:0]   word_addr
);

  genvar t;
  genvar lane;
  integer n;

  wire [3:0]   pending;
  wire [511:0] held_data;
  wire [23:0]  held_word;

  // A thread finishes at most one word every 48 cycles (16 hops of 3 cycles), so
  // fixed priority empties all four holding registers long before any refills.
  wire [3:0] send;

  assign send[0] = pending[0];
  assign send[1] = pending[1] & ~pending[0];
  assign send[2] = pending[2] & ~(|pending[1:0]);
  assign send[3] = pending[3] & ~(|pending[2:0]);

  // per-thread word assembly
  generate
    for (t = 0; t < 4; t = t + 1) begin : g_thread
      wire  [1:0] thread_id = t;
      wire        hit_a = in_a_valid & (in_a_thread == thread_id);
      wire        hit_b = in_b_valid & (in_b_thread == thread_id);
      wire        hit = hit_a | hit_b;
      wire  [9:0] index = hit_a ? in_a_index : in_b_index;
      wire  [7:0] data = hit_a ? in_a_data : in_b_data;
      wire        word_end = hit & (index[3:0] == 4'd15);

      reg [119:0] assembly;
      reg [127:0] held;
      reg   [5:0] word;
      reg         full;

      for (lane = 0; lane < 15; lane = lane + 1) begin : g_lane
        always @(posedge clk) begin
          if (hit && (index[3:0] == lane)) begin
            assembly[8*lane +: 8] <= data;
          end
        end
      end

      always @(posedge clk) begin
        if (word_end) begin
          held <= {data, assembly};
          word <= index[9:4];
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          full <= 1'b0;
        end else if (word_end) begin
          full <= 1'b1;
        end else if (send[t]) begin
          full <= 1'b0;
        end
      end

      assign pending[t] = full;
      assign held_data[128*t +: 128] = held;
      assign held_word[6*t +: 6] = word;
    end
  endgenerate

  // send mux
  reg [127:0] send_data;
  reg   [7:0] send_addr;

  always @(*) begin
    send_data = 128'd0;
    send_addr = 8'd0;
    for (n = 0; n < 4; n = n + 1) begin
      send_data = send_data | ({128{send[n]}} & held_data[128*n +: 128]);
      send_addr = send_addr | ({8{send[n]}} & {n[1:0], held_word[6*n +: 6]});
    end
  end

  // words sent in this page
  reg [7:0] sent_count;

  always @(posedge clk) begin
    if (rst) begin
      sent_count <= 8'd0;
    end else if (word_valid) begin
      sent_count <= sent_count + 8'd1;
    end
  end

  assign busy = |pending;
  assign word_valid = |pending;
  assign word_last = word_valid & (sent_count == 8'd255);
  assign word_data = send_data;
  assign word_addr = send_addr;

endmodule
