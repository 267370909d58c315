// Four symbol feeds and four fetch-and-increment pipelines, one of each per
// block. The unit makes two passes over a page: the count pass tallies every
// symbol into its block's table, and the scatter pass reads each bucket start,
// bumps it and offers (symbol, position, slot) to the scatter queues, stalling
// a block whose entry is refused. The feeds share the page-buffer port in fixed
// slots, one cycle in four for each block.
module ibwt_counter (
  input          clk,
  input          rst,
  input          test_mode,
  input          run,
  input          start,
  input          scatter_mode,

  // page-buffer reads
  output         pb_rd_en,
  output [7:0]   pb_rd_addr,
  input  [127:0] pb_rdata,

  // count tables
  output [3:0]   ct_rd_en,
  output [27:0]  ct_rd_addr,
  input  [255:0] ct_rd_data,
  output [3:0]   ct_wr_en,
  output [27:0]  ct_wr_addr,
  output [255:0] ct_wr_data,
  output [255:0] ct_wr_mask,

  // entries for the scatter queues
  output [3:0]   entry_valid,
  output [31:0]  entry_symbol,
  output [39:0]  entry_position,
  output [23:0]  entry_address,
  output [63:0]  entry_bank,
  input  [3:0]   entry_accept,
  output         done
);

  genvar block;

  // clock gate, open for the two passes
  wire unit_clk;

  ibwt_clock_gate u_gate (
    .clk       (clk),
    .enable    (rst | run),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // read slots and page-buffer request
  reg  [1:0]  slot_count;
  reg         read_en_q;
  reg  [7:0]  read_addr_q;
  reg  [1:0]  read_block_q;
  reg         fill_valid_q;
  reg  [1:0]  fill_block_q;

  wire [3:0]  read_issue;
  wire [23:0] read_word;
  wire [3:0]  feed_active;
  wire [3:0]  pipe_empty;

  reg  [5:0]  issue_word;

  always @* begin
    case (slot_count)
      2'd0: issue_word = read_word[5:0];
      2'd1: issue_word = read_word[11:6];
      2'd2: issue_word = read_word[17:12];
      default: issue_word = read_word[23:18];
    endcase
  end

  always @(posedge unit_clk) begin
    if (rst) begin
      slot_count <= 2'd0;
      read_en_q <= 1'b0;
      fill_valid_q <= 1'b0;
    end else begin
      slot_count <= slot_count + 2'd1;
      read_en_q <= |read_issue;
      fill_valid_q <= read_en_q;
    end
  end

  always @(posedge unit_clk) begin
    read_addr_q <= {slot_count, issue_word};
    read_block_q <= slot_count;
    fill_block_q <= read_block_q;
  end

  assign pb_rd_en = read_en_q;
  assign pb_rd_addr = read_addr_q;

  // per-block feed and pipeline
  generate
    for (block = 0; block < 4; block = block + 1) begin : g_block
      wire       head_valid;
      wire [7:0] head_symbol;
      wire [9:0] head_position;
      wire       take;

      ibwt_symbol_feed u_feed (
        .clk           (unit_clk),
        .rst           (rst),
        .start         (start),
        .slot          (slot_count == block),
        .read_issue    (read_issue[block]),
        .read_word     (read_word[6*block+5:6*block]),
        .fill_valid    (fill_valid_q & (fill_block_q == block)),
        .fill_data     (pb_rdata),
        .take          (take),
        .head_valid    (head_valid),
        .head_symbol   (head_symbol),
        .head_position (head_position),
        .active        (feed_active[block])
      );

      ibwt_count_pipe u_pipe (
        .clk            (unit_clk),
        .rst            (rst),
        .head_valid     (head_valid),
        .head_symbol    (head_symbol),
        .head_position  (head_position),
        .take           (take),
        .offer          (scatter_mode),
        .rd_en          (ct_rd_en[block]),
        .rd_addr        (ct_rd_addr[7*block+6:7*block]),
        .rd_data        (ct_rd_data[64*block+63:64*block]),
        .wr_en          (ct_wr_en[block]),
        .wr_addr        (ct_wr_addr[7*block+6:7*block]),
        .wr_data        (ct_wr_data[64*block+63:64*block]),
        .wr_mask        (ct_wr_mask[64*block+63:64*block]),
        .entry_valid    (entry_valid[block]),
        .entry_symbol   (entry_symbol[8*block+7:8*block]),
        .entry_position (entry_position[10*block+9:10*block]),
        .entry_address  (entry_address[6*block+5:6*block]),
        .entry_bank     (entry_bank[16*block+15:16*block]),
        .entry_accept   (entry_accept[block]),
        .empty          (pipe_empty[block])
      );
    end
  endgenerate

  // Ignored in the start cycle, when the feeds still show the last pass.
  assign done = ~start & ~|feed_active & &pipe_empty;

endmodule
