// The distributor sends each page to the next lane in rotation that is
// enabled and holds an unused page credit, through one register stage and a
// flop next to the lane. A short page is padded with zero beats while
// in_tready is low, and the rest of a long page is taken and dropped. The
// order entry is pushed with the last forwarded beat, once every error of
// the page is known.

module ibwt_distributor (
  input  wire         clk_core,
  input  wire         core_reset,
  input  wire         test_mode,

  input  wire         in_tvalid,
  input  wire         in_tlast,
  input  wire [127:0] in_tdata,
  output reg          in_tready,

  input  wire         engine_en,
  input  wire [3:0]   lane_en,

  input  wire [3:0]   pg_ready_pin,
  output wire [3:0]   pg_valid,
  output wire [3:0]   pg_last,
  output wire [511:0] pg_data,

  output wire         order_push,
  output wire [1:0]   order_lane,
  output wire [2:0]   order_flags,
  output wire         input_busy
);

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_PAGE = 2'd1;
  localparam [1:0] STATE_PAD  = 2'd2;
  localparam [1:0] STATE_DROP = 2'd3;

  localparam [8:0] LAST_BEAT = 9'd256;

  reg  [1:0] state;
  reg  [8:0] beat_count;
  reg  [1:0] page_lane;
  wire       accept;

  assign accept = in_tvalid && in_tready;

  // credits
  reg  [3:0] pg_ready;
  reg  [3:0] credit_used;
  reg  [1:0] last_lane;
  reg  [1:0] select_lane;
  wire       header_taken;

  assign header_taken = accept && (state == STATE_IDLE);

  always @(posedge clk_core) begin
    if (core_reset) begin
      pg_ready <= 4'd0;
    end else begin
      pg_ready <= pg_ready_pin;
    end
  end

  integer lane;

  always @(posedge clk_core) begin
    if (core_reset) begin
      credit_used <= 4'd0;
    end else begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (header_taken && select_lane == lane[1:0]) begin
          credit_used[lane] <= 1'b1;
        end else if (!pg_ready[lane]) begin
          credit_used[lane] <= 1'b0;
        end
      end
    end
  end

  // lane choice in rotation after the last lane used
  wire [3:0] lane_open;
  reg  [1:0] next_lane;
  reg        lane_found;
  reg  [1:0] candidate;
  integer    step;

  assign lane_open = lane_en & pg_ready & ~credit_used;

  always @(*) begin
    next_lane  = last_lane;
    lane_found = 1'b0;
    for (step = 1; step <= 4; step = step + 1) begin
      candidate = last_lane + step[1:0];
      if (!lane_found && lane_open[candidate]) begin
        next_lane  = candidate;
        lane_found = 1'b1;
      end
    end
  end

  wire can_start = engine_en && lane_found;

  // The lane choice is registered together with in_tready, so a header is
  // always sent to the lane that was open when in_tready was raised.
  always @(posedge clk_core) begin
    if (core_reset) begin
      select_lane <= 2'd0;
      last_lane   <= 2'd3;
    end else begin
      select_lane <= next_lane;
      if (header_taken) begin
        last_lane <= select_lane;
      end
    end
  end

  // framing
  wire beat_is_last;
  wire early_end;

  assign beat_is_last = (beat_count == LAST_BEAT);
  assign early_end    = in_tlast && !beat_is_last;

  always @(posedge clk_core) begin
    if (core_reset) begin
      state      <= STATE_IDLE;
      beat_count <= 9'd0;
      page_lane  <= 2'd0;
      in_tready  <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (accept) begin
            page_lane  <= select_lane;
            beat_count <= 9'd1;
            state      <= in_tlast ? STATE_PAD : STATE_PAGE;
            in_tready  <= !in_tlast;
          end else begin
            in_tready  <= can_start;
          end
        end
        STATE_PAGE: begin
          if (accept) begin
            beat_count <= beat_count + 9'd1;
            if (beat_is_last) begin
              state     <= in_tlast ? STATE_IDLE : STATE_DROP;
              in_tready <= in_tlast ? can_start : 1'b1;
            end else if (in_tlast) begin
              state     <= STATE_PAD;
              in_tready <= 1'b0;
            end
          end
        end
        STATE_PAD: begin
          beat_count <= beat_count + 9'd1;
          if (beat_is_last) begin
            state     <= STATE_IDLE;
            in_tready <= can_start;
          end
        end
        default: begin
          if (accept && in_tlast) begin
            state     <= STATE_IDLE;
            in_tready <= can_start;
          end
        end
      endcase
    end
  end

  // forwarded beat register
  wire forward_input;
  wire forward_pad;
  wire forward;

  assign forward_input = accept && (state == STATE_IDLE || state == STATE_PAGE);
  assign forward_pad   = (state == STATE_PAD);
  assign forward       = forward_input || forward_pad;

  reg         beat_valid;
  reg         beat_last;
  reg         beat_header;
  reg  [1:0]  beat_lane;
  reg [127:0] beat_data;

  always @(posedge clk_core) begin
    if (core_reset) begin
      beat_valid  <= 1'b0;
      beat_last   <= 1'b0;
      beat_header <= 1'b0;
      beat_lane   <= 2'd0;
    end else begin
      beat_valid  <= forward;
      beat_last   <= forward && beat_is_last && (state != STATE_IDLE);
      beat_header <= header_taken;
      beat_lane   <= (state == STATE_IDLE) ? select_lane : page_lane;
    end
  end

  wire beat_clk;

  ibwt_clock_gate u_beat_gate (
    .clk       (clk_core),
    .enable    (forward || core_reset),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always @(posedge beat_clk) begin
    if (forward) begin
      beat_data <= forward_pad ? 128'd0 : in_tdata;
    end
  end

  // page errors
  reg  short_page;
  reg  long_page;
  reg  header_error;
  wire origin_too_large;

  assign origin_too_large = (beat_data[15:10] != 6'd0) || (beat_data[31:26] != 6'd0) ||
                            (beat_data[47:42] != 6'd0) || (beat_data[63:58] != 6'd0);

  always @(posedge clk_core) begin
    if (core_reset) begin
      short_page   <= 1'b0;
      long_page    <= 1'b0;
      header_error <= 1'b0;
    end else begin
      if (header_taken) begin
        short_page <= in_tlast;
        long_page  <= 1'b0;
      end else if (accept && state == STATE_PAGE) begin
        if (early_end) begin
          short_page <= 1'b1;
        end
        if (beat_is_last && !in_tlast) begin
          long_page <= 1'b1;
        end
      end
      if (header_taken) begin
        header_error <= 1'b0;
      end else if (beat_valid && beat_header && origin_too_large) begin
        header_error <= 1'b1;
      end
    end
  end

  assign order_push  = beat_valid && beat_last;
  assign order_lane  = beat_lane;
  assign order_flags = {header_error, long_page, short_page};
  assign input_busy  = (state != STATE_IDLE) || beat_valid;

  // lane port flops
  genvar index;

  generate
    for (index = 0; index < 4; index = index + 1) begin : gen_lane
      wire         send;
      wire         data_clk;
      reg          valid;
      reg          last;
      reg  [127:0] data;

      assign send = beat_valid && (beat_lane == index);

      always @(posedge clk_core) begin
        if (core_reset) begin
          valid <= 1'b0;
          last  <= 1'b0;
        end else begin
          valid <= send;
          last  <= send && beat_last;
        end
      end

      ibwt_clock_gate u_data_gate (
        .clk       (clk_core),
        .enable    (send || core_reset),
        .test_mode (test_mode),
        .gated_clk (data_clk)
      );

      always @(posedge data_clk) begin
        if (send) begin
          data <= beat_data;
        end
      end

      assign pg_valid[index]           = valid;
      assign pg_last[index]            = last;
      assign pg_data[128*index +: 128] = data;
    end
  endgenerate

endmodule
