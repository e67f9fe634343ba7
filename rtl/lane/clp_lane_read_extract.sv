module clp_lane_read_extract
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // pieces landing in the window
  input  logic land_row,
  input  logic land_residue,
  input  logic land_beat,
  input  logic [1:0] land_slot,
  input  logic land_odd,
  input  logic land_last,
  input  logic land_data,
  input  logic [1:0] land_kind,
  input  logic [1:0] land_status,
  input  logic [SIZE_BITS-1:0] land_size,
  input  logic [6:0] land_shift,
  input  logic rd_data_valid,
  input  logic [ROW_BITS-1:0] rd_data,
  input  logic [ROW_BITS-1:0] residue_hold,
  input  logic [BEAT_BITS-1:0] beat_data,
  output logic window_full,
  output logic coarse_full,
  output logic stream_full,

  // stored line to the decompressor
  output logic ex_valid,
  input  logic ex_ready,
  output logic [LINE_BITS-1:0] ex_stream,
  output logic [SIZE_BITS-1:0] ex_size,
  output logic [1:0] ex_kind,
  output logic [1:0] ex_status
);

  localparam int SEGMENTS = LINE_BITS / ROW_BITS;

  logic coarse_move;
  logic stream_move;

  assign stream_move = coarse_full && (!stream_full || ex_ready);
  assign coarse_move = window_full && (!coarse_full || stream_move);

  // window: the line's rows, first row in segment 0. A beat fills two
  // segments, shifted down one row when the line starts in its upper half.
  logic [LINE_BITS-1:0] window;
  logic window_data;
  logic [1:0] window_kind;
  logic [1:0] window_status;
  logic [SIZE_BITS-1:0] window_size;
  logic [6:0] window_shift;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_window
    logic [2:0] beat_row;
    logic row_write;
    logic beat_write;
    logic gated_clk;
    logic [ROW_BITS-1:0] beat_half;
    logic [ROW_BITS-1:0] data_in;
    logic [ROW_BITS-1:0] data;

    assign beat_row = 3'(segment) + 3'(land_odd);
    assign row_write = ((land_row && rd_data_valid) || land_residue) && (land_slot == 2'(segment));
    assign beat_write = land_beat && (land_slot == beat_row[2:1]);
    assign beat_half = beat_row[0] ? beat_data[BEAT_BITS-1:ROW_BITS] : beat_data[ROW_BITS-1:0];
    assign data_in = land_beat ? beat_half : land_row ? rd_data : residue_hold;

    clp_clock_gate u_gate (
      .clk(clk),
      .enable(row_write || beat_write),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= data_in;
    end

    assign window[segment * ROW_BITS +: ROW_BITS] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_full <= 1'b0;
    else
      window_full <= (window_full && !coarse_move) || land_last;
  end

  always_ff @(posedge clk) begin
    if (land_last) begin
      window_data <= land_data;
      window_kind <= land_kind;
      window_status <= land_status;
      window_size <= land_size;
      window_shift <= land_shift;
    end
  end

  // only compressed lines are shifted, and none is longer than 324 bits. A
  // raw line starts on a 256-bit boundary, so the bits above pass straight
  // through both stages.
  localparam int STREAM_SHIFTED = int'(SIZE_B8D4);
  localparam int COARSE_SHIFTED = STREAM_SHIFTED + 15;

  // coarse shift by multiples of 16 bits
  logic [LINE_BITS-1:0] coarse;
  logic [COARSE_SHIFTED-1:0] coarse_shifted;
  logic coarse_clk;
  logic coarse_data;
  logic [1:0] coarse_kind;
  logic [1:0] coarse_status;
  logic [SIZE_BITS-1:0] coarse_size;
  logic [3:0] coarse_shift;

  assign coarse_shifted = COARSE_SHIFTED'(window >> {window_shift[6:4], 4'd0});

  clp_clock_gate u_coarse_gate (
    .clk(clk),
    .enable(coarse_move && window_data),
    .scan_en(scan_en),
    .gated_clk(coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse <= {window[LINE_BITS-1:COARSE_SHIFTED], coarse_shifted};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      coarse_full <= 1'b0;
    else
      coarse_full <= coarse_move || (coarse_full && !stream_move);
  end

  always_ff @(posedge clk) begin
    if (coarse_move) begin
      coarse_data <= window_data;
      coarse_kind <= window_kind;
      coarse_status <= window_status;
      coarse_size <= window_size;
      coarse_shift <= window_shift[3:0];
    end
  end

  // fine shift by 0 to 15 bits into the stream register
  logic [STREAM_SHIFTED-1:0] stream_shifted;
  logic stream_clk;

  assign stream_shifted = STREAM_SHIFTED'(coarse >> coarse_shift);

  clp_clock_gate u_stream_gate (
    .clk(clk),
    .enable(stream_move && coarse_data),
    .scan_en(scan_en),
    .gated_clk(stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    ex_stream <= {coarse[LINE_BITS-1:STREAM_SHIFTED], stream_shifted};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stream_full <= 1'b0;
    else
      stream_full <= stream_move || (stream_full && !ex_ready);
  end

  always_ff @(posedge clk) begin
    if (stream_move)
      ex_size <= coarse_size;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_kind <= MAP_NONE;
      ex_status <= ST_OK;
    end else if (stream_move) begin
      ex_kind <= coarse_kind;
      ex_status <= coarse_status;
    end
  end

  assign ex_valid = stream_full;

endmodule
