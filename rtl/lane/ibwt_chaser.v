// Walks the four blocks of a page through the successor banks, one thread per block.
// Two issue slots a cycle take ready threads whose banks differ, and every hop takes
// exactly three cycles: arbitrate and steer the address to the bank, read the bank and
// pick the word through a one-hot return mux, then load the successor into the thread.
// Each thread keeps the bank address and the one-hot bank of its next index in
// flops, so arbitration starts from flops and the bank decode sits in the third cycle.
module ibwt_chaser (
  input          clk,
  input          rst,

  // page handoff from the scatter
  input          page_ready,
  input  [39:0]  page_origins,
  input          ow_free,
  input          packer_busy,
  output reg     banks_free,
  output         active,

  // bank read ports
  output [15:0]  bank_ce,
  output [127:0] bank_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [511:0] bank_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // symbols to the packer, one per slot
  output         out_a_valid,
  output [1:0]   out_a_thread,
  output [9:0]   out_a_index,
  output [7:0]   out_a_data,
  output         out_b_valid,
  output [1:0]   out_b_thread,
  output [9:0]   out_b_index,
  output [7:0]   out_b_data
);

  integer n;
  genvar t;
  genvar k;

  // Bank of page index j: (j[3:0] + 4*j[11:10]) mod 16, one-hot
  function [15:0] bank_of;
    input [1:0] block;
    input [3:0] offset;
    reg   [3:0] bank;
    begin
      bank = offset + {block, 2'b00};
      bank_of = 16'd1 << bank;
    end
  endfunction

  // thread state
  wire [31:0] thread_address;
  wire [63:0] thread_bank;
  wire [39:0] thread_hops;
  wire  [3:0] thread_ready;
  wire  [3:0] thread_done;

  // page control
  reg         pending;
  reg         running;
  reg  [1:0]  pointer;

  wire start = pending & ow_free & ~packer_busy;

  always @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      running <= 1'b0;
      banks_free <= 1'b1;
    end else if (page_ready) begin
      pending <= 1'b1;
      banks_free <= 1'b0;
    end else if (start) begin
      pending <= 1'b0;
      running <= 1'b1;
    end else if (running && (&thread_done)) begin
      running <= 1'b0;
      banks_free <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      pointer <= 2'd0;
    end else begin
      pointer <= pointer + 2'd1;
    end
  end

  assign active = pending | running;

  // cycle 1: slot A takes the first ready thread from the rotating pointer
  reg  [3:0] grant_a;
  reg  [1:0] search_a;

  always @(*) begin
    grant_a = 4'b0000;
    for (n = 0; n < 4; n = n + 1) begin
      search_a = pointer + n[1:0];
      if (thread_ready[search_a] && (grant_a == 4'b0000)) begin
        grant_a[search_a] = 1'b1;
      end
    end
  end

  // Pairwise bank matches are flops, set in cycle 3 from the threads' next banks,
  // so the slot B search does not wait for a 16-bit compare.
  wire [63:0] next_bank;
  wire [15:0] same_bank;

  generate
    for (t = 0; t < 4; t = t + 1) begin : g_match_row
      for (k = 0; k < 4; k = k + 1) begin : g_match_col
        if (t == k) begin : g_self
          assign same_bank[4*t+k] = 1'b0;
        end else if (t < k) begin : g_pair
          reg match;

          always @(posedge clk) begin
            match <= |(next_bank[16*t +: 16] & next_bank[16*k +: 16]);
          end

          assign same_bank[4*t+k] = match;
        end else begin : g_mirror
          assign same_bank[4*t+k] = same_bank[4*k+t];
        end
      end
    end
  endgenerate

  // slot B: first ready thread that is not slot A and not on its bank
  reg  [3:0] eligible_b;
  reg  [3:0] grant_b;
  reg  [1:0] search_b;

  always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
      eligible_b[n] = thread_ready[n] & ~grant_a[n] &
                      ~(|(grant_a & {same_bank[12+n], same_bank[8+n], same_bank[4+n], same_bank[n]}));
    end
    grant_b = 4'b0000;
    for (n = 0; n < 4; n = n + 1) begin
      search_b = pointer + n[1:0];
      if (eligible_b[search_b] && (grant_b == 4'b0000)) begin
        grant_b[search_b] = 1'b1;
      end
    end
  end

  wire [3:0] grant = grant_a | grant_b;

  // steer the granted addresses to the banks
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_steer
      wire [3:0] hit;
      assign hit[0] = grant[0] & thread_bank[k];
      assign hit[1] = grant[1] & thread_bank[16+k];
      assign hit[2] = grant[2] & thread_bank[32+k];
      assign hit[3] = grant[3] & thread_bank[48+k];
      assign bank_ce[k] = |hit;
      assign bank_addr[8*k +: 8] = ({8{hit[0]}} & thread_address[7:0]) |
                                   ({8{hit[1]}} & thread_address[15:8]) |
                                   ({8{hit[2]}} & thread_address[23:16]) |
                                   ({8{hit[3]}} & thread_address[31:24]);
    end
  endgenerate

  // slot registers, end of cycle 1
  reg        slot_a_valid;
  reg  [1:0] slot_a_thread;
  reg [15:0] slot_a_bank;
  reg        slot_b_valid;
  reg  [1:0] slot_b_thread;
  reg [15:0] slot_b_bank;

  reg  [1:0] grant_a_thread;
  reg  [1:0] grant_b_thread;
  reg [15:0] grant_a_bank;
  reg [15:0] grant_b_bank;

  always @(*) begin
    grant_a_thread = 2'd0;
    grant_b_thread = 2'd0;
    grant_a_bank = 16'd0;
    grant_b_bank = 16'd0;
    for (n = 0; n < 4; n = n + 1) begin
      grant_a_thread = grant_a_thread | ({2{grant_a[n]}} & n[1:0]);
      grant_b_thread = grant_b_thread | ({2{grant_b[n]}} & n[1:0]);
      grant_a_bank = grant_a_bank | ({16{grant_a[n]}} & thread_bank[16*n +: 16]);
      grant_b_bank = grant_b_bank | ({16{grant_b[n]}} & thread_bank[16*n +: 16]);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      slot_a_valid <= 1'b0;
      slot_b_valid <= 1'b0;
    end else begin
      slot_a_valid <= |grant_a;
      slot_b_valid <= |grant_b;
    end
  end

  always @(posedge clk) begin
    slot_a_thread <= grant_a_thread;
    slot_b_thread <= grant_b_thread;
    slot_a_bank <= grant_a_bank;
    slot_b_bank <= grant_b_bank;
  end

  // cycle 2: one-hot AND-OR return mux, symbol and successor only
  reg [19:0] return_a_mux;
  reg [19:0] return_b_mux;

  always @(*) begin
    return_a_mux = 20'd0;
    return_b_mux = 20'd0;
    for (n = 0; n < 16; n = n + 1) begin
      return_a_mux = return_a_mux | ({20{slot_a_bank[n]}} & bank_rdata[32*n +: 20]);
      return_b_mux = return_b_mux | ({20{slot_b_bank[n]}} & bank_rdata[32*n +: 20]);
    end
  end

  reg        return_a_valid;
  reg  [1:0] return_a_thread;
  reg [19:0] return_a_data;
  reg        return_b_valid;
  reg  [1:0] return_b_thread;
  reg [19:0] return_b_data;

  always @(posedge clk) begin
    if (rst) begin
      return_a_valid <= 1'b0;
      return_b_valid <= 1'b0;
    end else begin
      return_a_valid <= slot_a_valid;
      return_b_valid <= slot_b_valid;
    end
  end

  always @(posedge clk) begin
    return_a_thread <= slot_a_thread;
    return_b_thread <= slot_b_thread;
    return_a_data <= return_a_mux;
    return_b_data <= return_b_mux;
  end

  // cycle 3: load the successor and its bank into the thread
  generate
    for (t = 0; t < 4; t = t + 1) begin : g_thread
      wire  [1:0] thread_id = t;
      wire        hit_a = return_a_valid & (return_a_thread == thread_id);
      wire        hit_b = return_b_valid & (return_b_thread == thread_id);
      wire [11:0] successor = hit_a ? return_a_data[19:8] : return_b_data[19:8];
      wire [11:0] origin = {thread_id, page_origins[10*t +: 10]};

      reg         ready;
      reg         done;
      reg   [7:0] address;
      reg  [15:0] bank;
      reg   [9:0] hops;

      always @(posedge clk) begin
        if (rst) begin
          ready <= 1'b0;
          done <= 1'b1;
        end else if (page_ready) begin
          ready <= 1'b0;
          done <= 1'b0;
        end else if (start) begin
          ready <= 1'b1;
        end else if (hit_a | hit_b) begin
          ready <= (hops != 10'd1023);
          done <= (hops == 10'd1023);
        end else if (grant[t]) begin
          ready <= 1'b0;
        end
      end

      // The thread registers double as the page's start registers. They load the
      // origins at page_ready, so a later header cannot move a waiting page.
      wire [15:0] origin_bank = bank_of(origin[11:10], origin[3:0]);
      wire [15:0] successor_bank = bank_of(successor[11:10], successor[3:0]);

      assign next_bank[16*t +: 16] = page_ready ? origin_bank :
                                     (hit_a | hit_b) ? successor_bank : bank;

      always @(posedge clk) begin
        if (page_ready) begin
          address <= origin[11:4];
          hops <= 10'd0;
        end else if (hit_a | hit_b) begin
          address <= successor[11:4];
          hops <= hops + 10'd1;
        end
      end

      always @(posedge clk) begin
        bank <= next_bank[16*t +: 16];
      end

      assign thread_ready[t] = ready;
      assign thread_done[t] = done;
      assign thread_address[8*t +: 8] = address;
      assign thread_bank[16*t +: 16] = bank;
      assign thread_hops[10*t +: 10] = hops;
    end
  endgenerate

  // symbols out, with their byte index in the block
  assign out_a_valid = return_a_valid;
  assign out_a_thread = return_a_thread;
  assign out_a_index = thread_hops[10*return_a_thread +: 10];
  assign out_a_data = return_a_data[7:0];
  assign out_b_valid = return_b_valid;
  assign out_b_thread = return_b_thread;
  assign out_b_index = thread_hops[10*return_b_thread +: 10];
  assign out_b_data = return_b_data[7:0];

endmodule
