module clp_remap_flush (
  input  logic clk,
  input  logic rst_n,

  input  logic cf_flush,
  output logic cf_flush_done,
  output logic busy_next,
  output logic walking,

  input  logic quiet,
  input  logic pipe_empty,
  input  logic wb_empty,
  input  logic wb_wait,

  output logic probe_request,
  output logic [9:0] probe_index,
  input  logic probe_issued,
  input  logic probe_retry,
  input  logic [9:0] retry_index
);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_WALK
  } flush_state_t;

  flush_state_t state;
  flush_state_t state_next;
  logic [10:0] index;
  logic finished;

  // probes go set by set, way by way, and a probe refused for want of buffer space rewinds the walk
  assign finished = (state == FLUSH_WALK) && index[10] && !probe_retry && pipe_empty && wb_empty;

  always_comb begin
    state_next = state;
    case (state)
      FLUSH_IDLE: begin
        if (cf_flush)
          state_next = FLUSH_DRAIN;
      end
      FLUSH_DRAIN: begin
        if (quiet)
          state_next = FLUSH_WALK;
      end
      FLUSH_WALK: begin
        if (finished)
          state_next = FLUSH_IDLE;
      end
      default: begin
        state_next = FLUSH_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FLUSH_IDLE;
      index <= '0;
      cf_flush_done <= 1'b0;
    end else begin
      state <= state_next;
      cf_flush_done <= finished;
      if (state != FLUSH_WALK)
        index <= '0;
      else if (probe_retry)
        index <= {1'b0, retry_index};
      else if (probe_issued)
        index <= index + 11'd1;
    end
  end

  assign busy_next = (state_next != FLUSH_IDLE);
  assign walking = (state == FLUSH_WALK);
  assign probe_request = walking && !index[10] && !wb_wait;
  assign probe_index = index[9:0];

endmodule
