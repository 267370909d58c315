// Symbol feed for one block. It fetches the block's 64 page-buffer words in
// order and hands out one symbol a cycle from the current word, low byte first.
// A second word register is filled while the current one drains, so a feed
// that is read at its slot (one cycle in four) never runs dry, stalls or not.
module ibwt_symbol_feed (
  input          clk,
  input          rst,
  input          start,

  // page-buffer reads
  input          slot,
  output         read_issue,
  output [5:0]   read_word,
  input          fill_valid,
  input  [127:0] fill_data,

  // symbol head
  input          take,
  output         head_valid,
  output [7:0]   head_symbol,
  output [9:0]   head_position,
  output         active
);

  reg         active_q;
  reg [6:0]   requested;
  reg         pending;
  reg         next_valid;
  reg [127:0] next_word;
  reg [6:0]   loaded;
  reg         current_valid;
  reg [127:0] current_word;
  reg [5:0]   current_index;
  reg [3:0]   current_byte;

  // read request
  assign read_issue = slot & active_q & ~pending & ~next_valid & ~requested[6];
  assign read_word = requested[5:0];

  // word hand-over
  wire current_last = take & (current_byte == 4'd15);
  wire current_free = ~current_valid | current_last;
  wire load_current = current_free & next_valid;

  always @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      requested <= 7'd0;
      pending <= 1'b0;
      next_valid <= 1'b0;
      loaded <= 7'd0;
      current_valid <= 1'b0;
      current_index <= 6'd0;
      current_byte <= 4'd0;
    end else if (start) begin
      active_q <= 1'b1;
      requested <= 7'd0;
      pending <= 1'b0;
      next_valid <= 1'b0;
      loaded <= 7'd0;
      current_valid <= 1'b0;
      current_index <= 6'd0;
      current_byte <= 4'd0;
    end else begin
      if (read_issue) begin
        pending <= 1'b1;
        requested <= requested + 7'd1;
      end

      if (fill_valid) begin
        pending <= 1'b0;
        next_valid <= 1'b1;
      end else if (load_current) begin
        next_valid <= 1'b0;
      end

      if (load_current) begin
        current_valid <= 1'b1;
        current_index <= loaded[5:0];
        current_byte <= 4'd0;
        loaded <= loaded + 7'd1;
      end else if (take) begin
        current_byte <= current_byte + 4'd1;
        if (current_last) begin
          current_valid <= 1'b0;
        end
      end

      if (loaded[6] & ~current_valid) begin
        active_q <= 1'b0;
      end
    end
  end

  // word registers
  always @(posedge clk) begin
    if (fill_valid) begin
      next_word <= fill_data;
    end
  end

  always @(posedge clk) begin
    if (load_current) begin
      current_word <= next_word;
    end else if (take) begin
      current_word <= {8'd0, current_word[127:8]};
    end
  end

  assign head_valid = current_valid;
  assign head_symbol = current_word[7:0];
  assign head_position = {current_index, current_byte};
  assign active = active_q;

endmodule
