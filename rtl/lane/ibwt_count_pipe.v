// Fetch-and-increment pipeline on one block's count table. Stage A is the feed
// head and reads the table word, stage B takes the field from the read data and
// stage C writes the field plus one back through the mask and offers the old
// value downstream. Stage C may be refused (scatter), and then B keeps its value
// in a hold register while A rereads every cycle until the pipeline moves.
module ibwt_count_pipe (
  input          clk,
  input          rst,

  // stage A: feed head
  input          head_valid,
  input  [7:0]   head_symbol,
  input  [9:0]   head_position,
  output         take,
  input          offer,

  // count table
  output         rd_en,
  output [6:0]   rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0]  rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output         wr_en,
  output [6:0]   wr_addr,
  output [63:0]  wr_data,
  output [63:0]  wr_mask,

  // stage C: entry offered downstream
  output         entry_valid,
  output [7:0]   entry_symbol,
  output [9:0]   entry_position,
  output [5:0]   entry_address,
  output [15:0]  entry_bank,
  input          entry_accept,
  output         empty
);

  reg         b_valid;
  reg [7:0]   b_symbol;
  reg [9:0]   b_position;
  reg         b_held;
  reg [12:0]  b_hold_value;

  reg         c_valid;
  reg         c_offer;
  reg [7:0]   c_symbol;
  reg [9:0]   c_position;
  reg [12:0]  c_value;
  reg [15:0]  c_bank;

  reg         w_valid;
  reg [7:0]   w_symbol;
  reg [12:0]  w_value;

  wire advance = ~c_offer | entry_accept;
  assign take = advance & head_valid;

  // Stage A reads every cycle its head is valid, also while the pipeline
  // stands, so the read data is always from the cycle before B is loaded.
  assign rd_en = head_valid;
  assign rd_addr = head_symbol[7:1];

  // Bypass for stage B. The table misses the write of stage C (this cycle)
  // and the one of the cycle before (same-cycle read and write return the old
  // word), so both are compared on the whole symbol.
  wire [12:0] c_next_value = c_value + 13'd1;
  wire [12:0] table_value = b_symbol[0] ? rd_data[44:32] : rd_data[12:0];
  wire        match_c = c_valid & (c_symbol == b_symbol);
  wire        match_w = w_valid & (w_symbol == b_symbol);

  reg [12:0] b_value;

  always @* begin
    if (b_held) begin
      b_value = b_hold_value;
    end else if (match_c) begin
      b_value = c_next_value;
    end else if (match_w) begin
      b_value = w_value;
    end else begin
      b_value = table_value;
    end
  end

  // Bank of slot j is (j[3:0] + 4 * j[11:10]) mod 16, kept one-hot so that
  // the queues see a flop on their request path.
  wire [3:0]  b_bank_index = {b_value[3:2] + b_value[11:10], b_value[1:0]};
  wire [15:0] b_bank = 16'd1 << b_bank_index;

  // pipeline control
  always @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_held <= 1'b0;
      c_valid <= 1'b0;
      c_offer <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      if (advance) begin
        c_valid <= b_valid;
        c_offer <= b_valid & offer;
        b_valid <= head_valid;
        b_held <= 1'b0;
      end else begin
        b_held <= b_valid;
      end
      w_valid <= c_valid;
    end
  end

  // pipeline data
  always @(posedge clk) begin
    if (advance) begin
      c_symbol <= b_symbol;
      c_position <= b_position;
      c_value <= b_value;
      c_bank <= b_bank;
      b_symbol <= head_symbol;
      b_position <= head_position;
    end else if (~b_held) begin
      b_hold_value <= b_value;
    end
    w_symbol <= c_symbol;
    w_value <= c_next_value;
  end

  // write back, repeated while C stands
  assign wr_en = c_valid;
  assign wr_addr = c_symbol[7:1];
  assign wr_data = {19'd0, c_next_value, 19'd0, c_next_value};
  assign wr_mask = c_symbol[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  assign entry_valid = c_offer;
  assign entry_symbol = c_symbol;
  assign entry_position = c_position;
  assign entry_address = c_value[9:4];
  assign entry_bank = c_bank;
  assign empty = ~b_valid & ~c_valid;

endmodule
