// Write queue of one successor bank. Up to four blocks push in one cycle and
// are taken one at a time, starting at block `rotate` and going round, for as
// long as free entries remain. The head entry is popped into the registered
// bank write port every cycle the queue is not empty, and its entry counts as
// free for pushes in that same cycle.
module ibwt_bank_queue #(
  parameter DEPTH = 4
) (
  input          clk,
  input          rst,
  input  [1:0]   rotate,
  input  [3:0]   push_request,
  input  [103:0] push_entry,
  output [3:0]   push_accept,

  output         bank_we,
  output [7:0]   bank_addr,
  output [31:0]  bank_wdata,
  output         empty
);

  localparam WIDTH = 26;
  localparam [3:0] SIZE = DEPTH[3:0];

  genvar block;
  genvar other;
  genvar entry;
  genvar rank_value;

  // Head and tail are one-hot so that the entry written by each rank and the
  // entry popped are picked without an adder on the admission path.
  reg [2:0]       count;
  reg [DEPTH-1:0] head;
  reg [DEPTH-1:0] tail;

  wire       pop = (count != 3'd0);
  wire [3:0] free = SIZE - {1'b0, count} + {3'd0, pop};

  // rank of each request in the rotating order, and admission
  wire [7:0]  rank;

  // Ranks at or above DEPTH are never taken, so small queues leave them unused.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] rank_is;
  /* verilator lint_on UNUSEDSIGNAL */

  generate
    for (block = 0; block < 4; block = block + 1) begin : g_rank
      localparam [1:0] BLOCK_ID = block;

      wire [1:0] block_order = BLOCK_ID - rotate;
      wire [3:0] ahead;

      for (other = 0; other < 4; other = other + 1) begin : g_other
        localparam [1:0] OTHER_ID = other;

        wire [1:0] other_order = OTHER_ID - rotate;

        assign ahead[other] = push_request[other] & (other_order < block_order);
      end

      assign rank[2*block+1:2*block] = {1'b0, ahead[0]} + {1'b0, ahead[1]} + {1'b0, ahead[2]} + {1'b0, ahead[3]};
      assign push_accept[block] = push_request[block] & ({2'd0, rank[2*block+1:2*block]} < free);

      for (rank_value = 0; rank_value < 4; rank_value = rank_value + 1) begin : g_rank_is
        assign rank_is[4*block+rank_value] = push_accept[block] & (rank[2*block+1:2*block] == rank_value);
      end
    end
  endgenerate

  // Pushes taken, min(requests, free), found without waiting for the ranks
  wire [2:0] requested = {2'd0, push_request[0]} + {2'd0, push_request[1]} + {2'd0, push_request[2]} + {2'd0, push_request[3]};
  wire [2:0] taken = ({1'b0, requested} < free) ? requested : free[2:0];

  // entries: a push of rank r goes to tail + r
  wire [WIDTH*DEPTH-1:0] storage;

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire [3:0] select;

      for (block = 0; block < 4; block = block + 1) begin : g_select
        wire [3:0] hit;

        for (rank_value = 0; rank_value < 4; rank_value = rank_value + 1) begin : g_hit
          if (rank_value < DEPTH) begin : g_reach
            assign hit[rank_value] = rank_is[4*block+rank_value] & tail[(entry - rank_value + DEPTH) % DEPTH];
          end else begin : g_beyond
            assign hit[rank_value] = 1'b0;
          end
        end

        assign select[block] = |hit;
      end

      wire [WIDTH-1:0] push_data = ({WIDTH{select[0]}} & push_entry[WIDTH-1:0])
                                 | ({WIDTH{select[1]}} & push_entry[2*WIDTH-1:WIDTH])
                                 | ({WIDTH{select[2]}} & push_entry[3*WIDTH-1:2*WIDTH])
                                 | ({WIDTH{select[3]}} & push_entry[4*WIDTH-1:3*WIDTH]);

      reg [WIDTH-1:0] value;

      always @(posedge clk) begin
        if (|select) begin
          value <= push_data;
        end
      end

      assign storage[WIDTH*entry+WIDTH-1:WIDTH*entry] = value;
    end
  endgenerate

  // pointers
  wire [DEPTH-1:0] tail_next;

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_tail
      wire [4:0] from;

      for (rank_value = 0; rank_value < 5; rank_value = rank_value + 1) begin : g_from
        assign from[rank_value] = (taken == rank_value) & tail[(entry - (rank_value % DEPTH) + DEPTH) % DEPTH];
      end

      assign tail_next[entry] = |from;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
      head <= {{(DEPTH-1){1'b0}}, 1'b1};
      tail <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else begin
      count <= count - {2'd0, pop} + taken;
      tail <= tail_next;
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
    end
  end

  // head entry
  wire [WIDTH*DEPTH-1:0] head_masked;

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_head
      if (entry == 0) begin : g_first
        assign head_masked[WIDTH-1:0] = {WIDTH{head[0]}} & storage[WIDTH-1:0];
      end else begin : g_next
        assign head_masked[WIDTH*entry+WIDTH-1:WIDTH*entry] = head_masked[WIDTH*entry-1:WIDTH*(entry-1)] | ({WIDTH{head[entry]}} & storage[WIDTH*entry+WIDTH-1:WIDTH*entry]);
      end
    end
  endgenerate

  wire [WIDTH-1:0] head_entry = head_masked[WIDTH*DEPTH-1:WIDTH*(DEPTH-1)];

  // registered bank write port
  reg        write_q;
  reg [7:0]  addr_q;
  reg [19:0] data_q;

  always @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
    end else begin
      write_q <= pop;
    end
  end

  // the address's top bits are the block, which is T[11:10]
  always @(posedge clk) begin
    if (pop) begin
      addr_q <= {head_entry[19:18], head_entry[25:20]};
      data_q <= head_entry[19:0];
    end
  end

  assign bank_we = write_q;
  assign bank_addr = addr_q;
  assign bank_wdata = {12'd0, data_q};
  assign empty = ~pop;

endmodule
