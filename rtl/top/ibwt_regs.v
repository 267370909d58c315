// Control and status registers, with the core side of the register
// handshake. The access is performed once, when the synchronized request is
// high and our acknowledge is low, and only then are the address, direction
// and write data from the clk_reg flops read, since they are held while the
// request is up. The read-data register has no reset, so an acknowledged read
// survives a core reset.

module ibwt_regs (
  input  wire        clk_core,
  input  wire        core_reset,
  input  wire        test_mode,

  input  wire        request,
  input  wire        request_write,
  input  wire [5:0]  request_word,
  // bit 3 is writable in no register
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]  request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         core_ack,
  output reg  [31:0] core_rdata,

  output reg         engine_en,
  output reg  [3:0]  lane_en,
  output reg  [3:0]  lane_en_pin,
  input  wire [3:0]  lane_busy_pin,

  input  wire        input_busy,
  input  wire        output_busy,
  input  wire [4:0]  order_count,
  input  wire        page_in,
  input  wire [2:0]  page_in_flags,
  input  wire        page_out
);

  localparam [5:0] WORD_CTRL        = 6'd0;
  localparam [5:0] WORD_STATUS      = 6'd1;
  localparam [5:0] WORD_ERROR       = 6'd2;
  localparam [5:0] WORD_PAGES_IN    = 6'd3;
  localparam [5:0] WORD_PAGES_OUT   = 6'd4;
  localparam [5:0] WORD_ERROR_PAGES = 6'd5;

  // handshake
  wire request_sync;
  wire access;

  ibwt_sync u_req_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_sync)
  );

  assign access = request_sync && !core_ack && !core_reset;

  // A core reset clears the acknowledge only after the request has gone,
  // so the clk_reg side never loses an acknowledge it is waiting on.
  always @(posedge clk_core) begin
    if (core_reset) begin
      core_ack <= core_ack && request_sync;
    end else if (access) begin
      core_ack <= 1'b1;
    end else if (!request_sync) begin
      core_ack <= 1'b0;
    end
  end

  wire write_access = access && request_write;

  // lane port flops
  reg [3:0] lane_busy;

  always @(posedge clk_core) begin
    if (core_reset) begin
      lane_en_pin <= 4'hf;
      lane_busy   <= 4'd0;
    end else begin
      lane_en_pin <= lane_en;
      lane_busy   <= lane_busy_pin;
    end
  end

  // CTRL
  always @(posedge clk_core) begin
    if (core_reset) begin
      engine_en <= 1'b1;
      lane_en   <= 4'hf;
    end else if (write_access && request_word == WORD_CTRL) begin
      engine_en <= request_data[0];
      lane_en   <= request_data[7:4];
    end
  end

  // ERROR, sticky with write-one-to-clear
  reg  [2:0] error_bits;
  wire [2:0] error_clear;
  wire [2:0] error_set;

  assign error_clear = (write_access && request_word == WORD_ERROR) ? request_data[2:0] : 3'd0;
  assign error_set   = page_in ? page_in_flags : 3'd0;

  always @(posedge clk_core) begin
    if (core_reset) begin
      error_bits <= 3'd0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // counters
  wire [31:0] pages_in;
  wire [31:0] pages_out;
  wire [31:0] error_pages;

  ibwt_event_counter u_pages_in (
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .test_mode   (test_mode),
    .event_pulse (page_in),
    .value       (pages_in)
  );

  ibwt_event_counter u_pages_out (
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .test_mode   (test_mode),
    .event_pulse (page_out),
    .value       (pages_out)
  );

  ibwt_event_counter u_error_pages (
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .test_mode   (test_mode),
    .event_pulse (page_in && (page_in_flags != 3'd0)),
    .value       (error_pages)
  );

  // read mux
  reg [31:0] read_value;

  always @(*) begin
    case (request_word)
      WORD_CTRL:        read_value = {24'd0, lane_en, 3'd0, engine_en};
      WORD_STATUS:      read_value = {11'd0, order_count, 6'd0, output_busy, input_busy, 4'd0, lane_busy};
      WORD_ERROR:       read_value = {29'd0, error_bits};
      WORD_PAGES_IN:    read_value = pages_in;
      WORD_PAGES_OUT:   read_value = pages_out;
      WORD_ERROR_PAGES: read_value = error_pages;
      default:          read_value = 32'd0;
    endcase
  end

  always @(posedge clk_core) begin
    if (access) begin
      core_rdata <= read_value;
    end
  end

endmodule
