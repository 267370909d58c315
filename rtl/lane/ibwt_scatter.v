// Sixteen bank write queues behind the scatter pass of the counter unit. Each
// block offers one entry a cycle with its bank already computed, and a queue
// takes the blocks that hit it in an order that rotates every cycle, so a
// refused block is first in line within four cycles. The unit is idle once
// every queue is empty and no bank write is left in the output registers.
module ibwt_scatter #(
  parameter SCATTER_QUEUE_DEPTH = 4
) (
  input          clk,
  input          rst,
  input          test_mode,
  input          run,

  input  [3:0]   entry_valid,
  input  [31:0]  entry_symbol,
  input  [39:0]  entry_position,
  input  [23:0]  entry_address,
  input  [63:0]  entry_bank,
  output [3:0]   entry_accept,

  output [15:0]  bk_we,
  output [127:0] bk_addr,
  output [511:0] bk_wdata,
  output         idle
);

  genvar block;
  genvar bank;

  wire unit_clk;

  ibwt_clock_gate u_gate (
    .clk       (clk),
    .enable    (rst | run),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  reg [1:0] rotate;

  always @(posedge unit_clk) begin
    if (rst) begin
      rotate <= 2'd0;
    end else begin
      rotate <= rotate + 2'd1;
    end
  end

  // Queue entries are {bank address[5:0], T, F}. The top two address bits
  // equal the block, which T[11:10] already holds, so they are not stored.
  wire [103:0] push_entry;
  wire [63:0]  push_request;

  generate
    for (block = 0; block < 4; block = block + 1) begin : g_block
      localparam [1:0] BLOCK_ID = block;

      wire [11:0] source = {BLOCK_ID, entry_position[10*block+9:10*block]};

      assign push_entry[26*block+25:26*block] = {entry_address[6*block+5:6*block], source, entry_symbol[8*block+7:8*block]};

      for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
        assign push_request[4*bank+block] = entry_valid[block] & entry_bank[16*block+bank];
      end
    end
  endgenerate

  // queues
  wire [63:0] push_accept;
  wire [15:0] queue_empty;

  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_queue
      ibwt_bank_queue #(
        .DEPTH (SCATTER_QUEUE_DEPTH)
      ) u_queue (
        .clk          (unit_clk),
        .rst          (rst),
        .rotate       (rotate),
        .push_request (push_request[4*bank+3:4*bank]),
        .push_entry   (push_entry),
        .push_accept  (push_accept[4*bank+3:4*bank]),
        .bank_we      (bk_we[bank]),
        .bank_addr    (bk_addr[8*bank+7:8*bank]),
        .bank_wdata   (bk_wdata[32*bank+31:32*bank]),
        .empty        (queue_empty[bank])
      );
    end
  endgenerate

  // a block is accepted by at most one queue
  generate
    for (block = 0; block < 4; block = block + 1) begin : g_accept
      wire [15:0] accepted;

      for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
        assign accepted[bank] = push_accept[4*bank+block];
      end

      assign entry_accept[block] = |accepted;
    end
  endgenerate

  assign idle = &queue_empty & ~|bk_we;

endmodule
