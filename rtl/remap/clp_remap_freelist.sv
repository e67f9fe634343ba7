module clp_remap_freelist
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic cf_fp_valid,
  input  logic [1:0] cf_fp_lane,
  input  logic [PAGE_BITS-1:0] cf_fp_page,
  input  logic [6:0] cf_low_water,

  input  logic [3:0] fp_req,
  output logic [3:0] fp_valid,
  output logic [3:0][PAGE_BITS-1:0] fp_page,
  output logic [3:0] fp_empty,

  output logic [3:0][6:0] free_count,
  output logic [3:0] free_low
);

  logic push_valid;
  logic [1:0] push_lane;
  logic [PAGE_BITS-1:0] push_page;
  logic push_clk;
  logic [3:0] pending;
  logic [1:0] turn;
  logic [3:0][5:0] head;
  logic [3:0][6:0] count_next;
  logic push_write;
  logic pop;
  logic pop_read;
  logic [1:0] pop_lane;
  logic [6:0] push_count;
  logic [5:0] tail;
  logic ram_enable;
  logic [7:0] ram_addr;
  logic [31:0] ram_read;
  logic answer_valid;
  logic [1:0] answer_lane;
  logic answer_empty;

  // push register
  clp_clock_gate u_push_gate (
    .clk(clk),
    .enable(cf_fp_valid),
    .scan_en(scan_en),
    .gated_clk(push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_lane <= cf_fp_lane;
    push_page <= cf_fp_page;
  end

  // a push owns the macro for its cycle, and a full list drops it
  assign push_write = push_valid && (free_count[push_lane] != 7'd64);
  assign push_count = free_count[push_lane];
  assign tail = head[push_lane] + push_count[5:0];

  // pop arbitration, round robin from turn
  always_comb begin
    pop = 1'b0;
    pop_lane = turn;
    for (int i = 3; i >= 0; i--) begin
      if (pending[2'(turn + 2'(i))]) begin
        pop = !push_valid;
        pop_lane = 2'(turn + 2'(i));
      end
    end
  end

  assign pop_read = pop && (free_count[pop_lane] != 7'd0);

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      count_next[n] = free_count[n];
      if (push_write && (push_lane == 2'(n)))
        count_next[n] = free_count[n] + 7'd1;
      if (pop_read && (pop_lane == 2'(n)))
        count_next[n] = free_count[n] - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      pending <= '0;
      turn <= '0;
      head <= '0;
      free_count <= '0;
      free_low <= '0;
      answer_valid <= 1'b0;
    end else begin
      push_valid <= cf_fp_valid;
      for (int n = 0; n < 4; n++) begin
        if (fp_req[n])
          pending[n] <= 1'b1;
        else if (pop && (pop_lane == 2'(n)))
          pending[n] <= 1'b0;
        if (pop_read && (pop_lane == 2'(n)))
          head[n] <= head[n] + 6'd1;
        free_low[n] <= (count_next[n] <= cf_low_water);
      end
      if (pop)
        turn <= pop_lane + 2'd1;
      free_count <= count_next;
      answer_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    answer_lane <= pop_lane;
    answer_empty <= !pop_read;
  end

  // lists of 64 pages, lane n in rows 64n to 64n+63
  assign ram_enable = push_write || pop_read;
  assign ram_addr = push_valid ? {push_lane, tail} : {pop_lane, head[pop_lane]};

  clp_sram_256x32 u_list (
    .clk(clk),
    .enable(ram_enable),
    .write(push_valid),
    .addr(ram_addr),
    .write_data({8'd0, push_page}),
    .read_data(ram_read)
  );

  // answers
  for (genvar n = 0; n < 4; n++) begin : g_answer
    logic load;
    logic page_clk;
    logic [PAGE_BITS-1:0] page;

    assign load = answer_valid && (answer_lane == n) && !answer_empty;
    assign fp_page[n] = page;

    clp_clock_gate u_page_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(page_clk)
    );

    always_ff @(posedge page_clk) begin
      page <= ram_read[PAGE_BITS-1:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fp_valid[n] <= 1'b0;
        fp_empty[n] <= 1'b0;
      end else begin
        fp_valid[n] <= answer_valid && (answer_lane == n);
        fp_empty[n] <= answer_valid && (answer_lane == n) && answer_empty;
      end
    end
  end

endmodule
