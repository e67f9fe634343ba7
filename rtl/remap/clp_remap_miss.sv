module clp_remap_miss (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic start,
  input  logic [31:0] start_addr,
  output logic busy,
  output logic busy_next,
  output logic [31:0] addr,

  input  logic pipe_empty,
  input  logic fill_busy,
  input  logic wb_room,
  input  logic wb_found,
  input  logic [63:0] wb_found_code,

  output logic fetch_start,
  input  logic fetch_done,
  input  logic [63:0] fetch_code,

  output logic fill_request,
  output logic [56:0] fill_data,
  input  logic fill_issued,
  output logic fatal_request,

  output logic event_corrected,
  output logic event_fatal
);

  typedef enum logic [2:0] {
    MISS_IDLE,
    MISS_DRAIN,
    MISS_FETCH,
    MISS_DECODE,
    MISS_FILL,
    MISS_FATAL,
    MISS_WAIT
  } miss_state_t;

  miss_state_t state;
  miss_state_t state_next;
  logic [63:0] code;
  logic [56:0] corrected_data;
  logic corrected;
  logic uncorrectable;
  logic take_buffer;
  logic addr_clk;
  logic code_clk;

  // the write-back buffer is searched once every older op has left the pipeline
  assign take_buffer = (state == MISS_DRAIN) && pipe_empty && wb_found;
  assign fetch_start = (state == MISS_DRAIN) && pipe_empty && !wb_found;

  always_comb begin
    state_next = state;
    case (state)
      MISS_IDLE: begin
        if (start)
          state_next = MISS_DRAIN;
      end
      MISS_DRAIN: begin
        if (take_buffer)
          state_next = MISS_DECODE;
        else if (fetch_start)
          state_next = MISS_FETCH;
      end
      MISS_FETCH: begin
        if (fetch_done)
          state_next = MISS_DECODE;
      end
      MISS_DECODE: begin
        if (uncorrectable)
          state_next = MISS_FATAL;
        else
          state_next = MISS_FILL;
      end
      MISS_FILL: begin
        if (fill_issued)
          state_next = MISS_WAIT;
      end
      MISS_FATAL: begin
        state_next = MISS_WAIT;
      end
      MISS_WAIT: begin
        if (!fill_busy)
          state_next = MISS_IDLE;
      end
      default: begin
        state_next = MISS_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= MISS_IDLE;
    else
      state <= state_next;
  end

  assign busy = (state != MISS_IDLE);
  assign busy_next = (state_next != MISS_IDLE);

  clp_clock_gate u_addr_gate (
    .clk(clk),
    .enable(start && (state == MISS_IDLE)),
    .scan_en(scan_en),
    .gated_clk(addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr <= start_addr;
  end

  clp_clock_gate u_code_gate (
    .clk(clk),
    .enable(take_buffer || ((state == MISS_FETCH) && fetch_done)),
    .scan_en(scan_en),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk) begin
    code <= fetch_done ? fetch_code : wb_found_code;
  end

  clp_remap_secded_dec u_dec (
    .code(code),
    .data(corrected_data),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  // a filled entry is clean whatever its dirty bit says
  assign fill_data = {corrected_data[56:52], 1'b0, corrected_data[50:0]};
  assign fill_request = (state == MISS_FILL) && wb_room;
  assign fatal_request = (state == MISS_FATAL);

  assign event_corrected = (state == MISS_DECODE) && corrected;
  assign event_fatal = (state == MISS_DECODE) && uncorrectable;

endmodule
