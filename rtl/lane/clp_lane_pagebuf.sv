module clp_lane_pagebuf
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // packer row writes, one port per buffer
  input  logic [1:0] pack_write,
  input  logic [7:0] pack_row0,
  input  logic [7:0] pack_row1,
  input  logic [ROW_BITS-1:0] pack_data0,
  input  logic [ROW_BITS-1:0] pack_data1,

  // drain row reads
  input  logic drain_read,
  input  logic drain_buf,
  input  logic [7:0] drain_row,
  output logic [ROW_BITS-1:0] drain_data,

  // read side row reads
  input  logic rd_req,
  input  logic rd_buf,
  input  logic [7:0] rd_row,
  output logic rd_gnt,
  output logic rd_data_valid,
  output logic [ROW_BITS-1:0] rd_data,

  // buffer state
  input  logic [1:0] buf_open,
  input  logic [1:0] buf_draining,
  input  logic [1:0] buf_pinned,
  output logic [1:0] buf_free
);

  logic [1:0] drain_hit;
  logic [1:0] read_hit;
  logic [1:0] ram_enable;
  logic [7:0] ram_addr [2];
  logic [ROW_BITS-1:0] ram_data [2];
  logic rd_buf_q;
  logic drain_buf_q;

  // port arbitration: packer, then read side, then drain, which yields to a read of its buffer
  assign drain_hit[0] = drain_read && !drain_buf;
  assign drain_hit[1] = drain_read && drain_buf;
  assign rd_gnt = rd_req && !pack_write[rd_buf] && !drain_hit[rd_buf];
  assign read_hit[0] = rd_gnt && !rd_buf;
  assign read_hit[1] = rd_gnt && rd_buf;

  assign ram_enable = pack_write | drain_hit | read_hit;
  assign ram_addr[0] = pack_write[0] ? pack_row0 : (drain_hit[0] ? drain_row : rd_row);
  assign ram_addr[1] = pack_write[1] ? pack_row1 : (drain_hit[1] ? drain_row : rd_row);

  clp_sram_256x128 u_buf0 (
    .clk(clk),
    .enable(ram_enable[0]),
    .write(pack_write[0]),
    .addr(ram_addr[0]),
    .write_data(pack_data0),
    .read_data(ram_data[0])
  );

  clp_sram_256x128 u_buf1 (
    .clk(clk),
    .enable(ram_enable[1]),
    .write(pack_write[1]),
    .addr(ram_addr[1]),
    .write_data(pack_data1),
    .read_data(ram_data[1])
  );

  // read returns
  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_data_valid <= 1'b0;
    else
      rd_data_valid <= rd_gnt;
  end

  always_ff @(posedge clk) begin
    if (rd_gnt)
      rd_buf_q <= rd_buf;
    if (drain_read)
      drain_buf_q <= drain_buf;
  end

  assign rd_data = rd_buf_q ? ram_data[1] : ram_data[0];
  assign drain_data = drain_buf_q ? ram_data[1] : ram_data[0];

  // reuse check, registered
  // the packer sees a buffer free one cycle late, which also covers the cycle after its draining flag
  // fell: a read that chose the buffer in the cycle before shows its pin only one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n)
      buf_free <= 2'b00;
    else
      buf_free <= ~(buf_open | buf_draining | buf_pinned);
  end

endmodule
