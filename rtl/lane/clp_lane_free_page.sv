module clp_lane_free_page
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // free-page port
  output logic fp_req,
  input  logic fp_valid,
  input  logic [PAGE_BITS-1:0] fp_page,
  input  logic fp_empty,

  // packer
  input  logic page_take,
  input  logic page_wait,
  input  logic page_poison_take,
  output logic page_valid,
  output logic [PAGE_BITS-1:0] page_number,
  output logic page_poison
);

  logic outstanding_q;
  logic request;

  // one request outstanding at most: the next page when one is taken, or one for a waiting line
  assign request = !outstanding_q &&
                   (page_take || (page_wait && !page_valid && !page_poison));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_req <= 1'b0;
      outstanding_q <= 1'b0;
      page_valid <= 1'b0;
      page_poison <= 1'b0;
    end else begin
      fp_req <= request;
      if (request)
        outstanding_q <= 1'b1;
      else if (fp_valid)
        outstanding_q <= 1'b0;
      if (fp_valid && !fp_empty)
        page_valid <= 1'b1;
      else if (page_take)
        page_valid <= 1'b0;

      // an empty list poisons only a line that is waiting for the answer
      if (fp_valid && fp_empty && page_wait)
        page_poison <= 1'b1;
      else if (page_poison_take)
        page_poison <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fp_valid && !fp_empty)
      page_number <= fp_page;
  end

endmodule
