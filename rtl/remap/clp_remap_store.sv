module clp_remap_store
  import clp_pkg::*;
(
  input  logic clk_core,
  input  logic clk_dram,
  input  logic rst_core_n,
  input  logic rst_dram_n,
  input  logic scan_en,

  input  logic fetch_start,
  input  logic [31:0] fetch_addr,
  output logic fetch_done,
  output logic [63:0] fetch_code,

  input  logic wb_valid,
  input  logic [31:0] wb_addr,
  input  logic [63:0] wb_code,
  output logic wb_taken,
  output logic wb_retire,
  output logic wb_rewind,

  output logic rm_req_valid,
  input  logic rm_req_ready,
  output logic [63:0] rm_req_data,
  input  logic rm_rsp_valid,
  output logic rm_rsp_ready,
  input  logic [63:0] rm_rsp_data
);

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_OFFER,
    FETCH_SENT
  } fetch_state_t;

  fetch_state_t fetch_state;
  fetch_state_t fetch_state_next;
  logic dram_edge_next;
  logic observe;
  logic core_reset_pending;
  logic offer_valid;
  logic offer_fetch;
  logic [63:0] offer_beat0;
  logic [63:0] offer_beat1;

  logic took;
  logic took_fetch;
  logic done;
  logic answer;
  logic [63:0] answer_code;
  logic [63:0] hold;
  logic second;
  logic current_fetch;
  logic current_stale;
  logic [1:0] owed;
  logic [1:0] discard;
  logic [1:0] owed_step;
  logic [1:0] discard_step;
  logic [1:0] owed_next;
  logic [1:0] discard_next;
  logic accept;
  logic last;
  logic advance;
  logic load;
  logic stale;
  logic sent_fetch;
  logic response;
  logic drop;
  logic take;
  logic req_clk;
  logic hold_clk;
  logic answer_clk;

  // core side

  clp_dram_phase u_phase (
    .clk_core(clk_core),
    .clk_dram(clk_dram),
    .rst_dram_n(rst_dram_n),
    .dram_edge_next(dram_edge_next)
  );

  // Each clk_dram pulse lasts two clk_core cycles and is taken in the first. None is taken
  // before the clk_dram side has seen a core reset, since it may belong to the state before it.
  assign observe = !dram_edge_next && !core_reset_pending;

  // held from a core reset until a clk_dram edge has seen it, however short the reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      core_reset_pending <= 1'b1;
    else if (dram_edge_next)
      core_reset_pending <= 1'b0;
  end

  always_comb begin
    fetch_state_next = fetch_state;
    if (fetch_start)
      fetch_state_next = FETCH_OFFER;
    if (observe && took && took_fetch && (fetch_state == FETCH_OFFER))
      fetch_state_next = FETCH_SENT;
    if (observe && answer && (fetch_state == FETCH_SENT))
      fetch_state_next = FETCH_IDLE;
    if (!rst_dram_n && (fetch_state_next != FETCH_IDLE))
      fetch_state_next = FETCH_OFFER;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      fetch_state <= FETCH_IDLE;
    else
      fetch_state <= fetch_state_next;
  end

  assign fetch_done = observe && answer && (fetch_state == FETCH_SENT);
  assign fetch_code = answer_code;

  assign wb_taken = observe && took && !took_fetch;
  assign wb_retire = observe && done;
  assign wb_rewind = !rst_dram_n;

  // offer, fetch first. A fetch is offered only while the discard count is zero, so that a
  // response taken is always that of the fetch in flight. A fetch held at a core reset is
  // counted only when it is taken, and the next fetch can be loaded at that edge: however many
  // core resets follow, the discard count stays within two and the owed count within one
  assign offer_fetch = (fetch_state == FETCH_OFFER) && (discard == 2'd0);
  assign offer_valid = offer_fetch || wb_valid;
  assign offer_beat0 = offer_fetch ? {RM_FETCH, 28'd0, fetch_addr} : {RM_WRITEBACK, 28'd0, wb_addr};
  assign offer_beat1 = wb_code;

  // clk_dram side

  assign accept = rm_req_valid && rm_req_ready;
  assign last = accept && (current_fetch || second);
  assign advance = accept && !current_fetch && !second;
  assign load = (!rm_req_valid || last) && offer_valid && !core_reset_pending;

  // a transfer loaded before a core reset is finished but not reported, and its response is dropped
  assign stale = current_stale || core_reset_pending;
  assign sent_fetch = last && current_fetch;

  assign response = rm_rsp_valid && rm_rsp_ready;
  assign drop = response && (discard != 2'd0);
  assign take = response && (discard == 2'd0);

  assign discard_step = discard - 2'(drop) + 2'(sent_fetch && stale);
  assign owed_step = owed - 2'(take) + 2'(sent_fetch && !stale);
  assign discard_next = core_reset_pending ? (discard_step + owed_step) : discard_step;
  assign owed_next = core_reset_pending ? 2'd0 : owed_step;

  always_ff @(posedge clk_dram) begin
    if (!rst_dram_n) begin
      rm_req_valid <= 1'b0;
      second <= 1'b0;
      current_fetch <= 1'b0;
      current_stale <= 1'b0;
      took <= 1'b0;
      took_fetch <= 1'b0;
      done <= 1'b0;
      answer <= 1'b0;
      owed <= '0;
      discard <= '0;
      rm_rsp_ready <= 1'b0;
    end else begin
      rm_req_valid <= load || (rm_req_valid && !last);
      if (load)
        second <= 1'b0;
      else if (advance)
        second <= 1'b1;
      else if (last)
        second <= 1'b0;
      if (load)
        current_fetch <= offer_fetch;
      current_stale <= !load && stale;
      took <= load;
      took_fetch <= load && offer_fetch;
      done <= last && !current_fetch && !stale;
      answer <= take && !core_reset_pending;
      owed <= owed_next;
      discard <= discard_next;
      rm_rsp_ready <= (owed_next != 2'd0) || (discard_next != 2'd0);
    end
  end

  // beat registers
  clp_clock_gate u_req_gate (
    .clk(clk_dram),
    .enable(load || advance),
    .scan_en(scan_en),
    .gated_clk(req_clk)
  );

  always_ff @(posedge req_clk) begin
    rm_req_data <= load ? offer_beat0 : hold;
  end

  clp_clock_gate u_hold_gate (
    .clk(clk_dram),
    .enable(load && !offer_fetch),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= offer_beat1;
  end

  clp_clock_gate u_answer_gate (
    .clk(clk_dram),
    .enable(take && !core_reset_pending),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_code <= rm_rsp_data;
  end

endmodule
