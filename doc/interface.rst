Interface
=========

Tonguefish-CLP stores 64-byte host lines compressed in the DRAM behind a CXL memory expander. This document gives what is seen at the ports and registers of clp_top and of its partitions clp_lane and clp_remap, with the outcome wherever requests can meet on one address or resource. Every number that verification needs is given here once.

Conventions
-----------

All ports are active high except the resets. A valid/ready transfer takes place on a rising clock edge at which both are high. A valid, once high, stays high with its payload unchanged until the transfer, except while the sending side is in reset. Bit 0 is the least significant. Word i of a line is bits [64i+63:64i] of the 512-bit line.

A host address is a 32-bit line address. Bits [1:0] select the lane, bits [7:0] the remap set and bits [31:8] the 24-bit remap tag.

Host operations
---------------

Every host operation enters on the hw_ channel. Reads and configuration reads are answered on hr_ in the order in which they were accepted. Writes and configuration writes get no response.

.. list-table::
   :header-rows: 1

   * - hw_op
     - operation
     - hw_addr
     - hw_data
   * - 0
     - write
     - line address
     - the line
   * - 1
     - read
     - line address
     - ignored
   * - 2
     - configuration write
     - register in bits [7:0], other bits ignored
     - value in bits [63:0]
   * - 3
     - configuration read
     - register in bits [7:0], other bits ignored
     - ignored

.. list-table:: Read status (hr_status, lr_status, mp_status)
   :header-rows: 1

   * - code
     - name
     - meaning
     - hr_data
   * - 0
     - OK
     - the line, a never-written line (zeros) or a register value
     - data
   * - 1
     - POISON
     - the line was written while its lane had no free page and was not stored
     - zero
   * - 2
     - DATA_ERROR
     - a reserved header code was read, or the line's mapping had an uncorrectable error
     - zero
   * - 3
     - ABORTED
     - the read was lost to a reset of the DRAM clock domain
     - zero

Configuration registers
-----------------------

A configuration read returns the register in hr_data[63:0] with the other bits zero. Unlisted registers read as zero and ignore writes. Counters are 32 bits and wrap.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - CTRL
     - read/write
     - 0x1
     - bit 0: compression enable. When 0, every line written afterwards is stored raw
   * - 0x01
     - SEAL_RESIDUE
     - read/write
     - 0x0
     - bits [5:0]: seal residue in bytes, delivered to every lane and unused in this revision
   * - 0x02
     - FLUSH
     - write starts, read gives bit 0 busy
     - 0x0
     - writing bit 0 as 1 starts a flush
   * - 0x03
     - LOW_WATER
     - read/write
     - 0x4
     - bits [6:0]: a lane's free list at or below this count raises its low-water flag
   * - 0x04 to 0x07
     - FREE_PAGE0 to FREE_PAGE3
     - write pushes, read gives the count
     - 0
     - a write pushes page hw_data[23:0] onto the lane's free list, and is dropped when the list holds 64 pages. A read returns the number of pages on the list (0 to 64)
   * - 0x08
     - STATUS
     - read only
     - 0
     - bits [3:0] low-water flag of each lane, bits [7:4] empty flag of each lane, bit 8 tag sweep busy, bit 9 flush busy
   * - 0x10
     - CNT_WRITES
     - read only
     - 0
     - lines written
   * - 0x11
     - CNT_READS
     - read only
     - 0
     - lines read
   * - 0x12
     - CNT_POISONED
     - read only
     - 0
     - lines not stored because their lane had no free page
   * - 0x13
     - CNT_HITS
     - read only
     - 0
     - remap hits (lookups and updates)
   * - 0x14
     - CNT_MISSES
     - read only
     - 0
     - remap lookup misses
   * - 0x15
     - CNT_WRITEBACKS
     - read only
     - 0
     - remap entries written back on rm_
   * - 0x16
     - CNT_ECC_CORRECTED
     - read only
     - 0
     - single-bit errors corrected in remap entries
   * - 0x17
     - CNT_ECC_FATAL
     - read only
     - 0
     - uncorrectable remap entries

Compressed format
-----------------

A written line is stored in the smallest encoding that holds it. The stream is written LSB first: the 4-bit header code in stream bits [3:0], then the base, then the deltas in word order. Each delta is the word minus the base, as a signed value of the delta width. Word 0 is the base and has a delta of zero, which is still stored.

.. list-table::
   :header-rows: 1

   * - code
     - encoding
     - fits when
     - size in bits
   * - 0
     - zero line
     - every word is zero
     - 4
   * - 1
     - repeated word
     - all eight 64-bit words are equal
     - 68
   * - 2
     - 64-bit base, eight 8-bit deltas
     - every 64-bit delta fits in 8 signed bits
     - 132
   * - 5
     - 32-bit base, sixteen 8-bit deltas
     - every 32-bit delta fits in 8 signed bits
     - 164
   * - 3
     - 64-bit base, eight 16-bit deltas
     - every 64-bit delta fits in 16 signed bits
     - 196
   * - 6
     - 32-bit base, sixteen 16-bit deltas
     - every 32-bit delta fits in 16 signed bits
     - 292
   * - 4
     - 64-bit base, eight 32-bit deltas
     - every 64-bit delta fits in 32 signed bits
     - 324
   * - raw
     - the line unchanged, with no header
     - always
     - 512

The table is in order of size, and the first encoding that fits is chosen. For the 32-bit encodings the line is taken as sixteen 32-bit words, word j being bits [32j+31:32j], and the base is word 0. Codes 7 to 15 are reserved. A stored line whose size is not 512 and whose header holds a reserved code is returned with status DATA_ERROR. With compression disabled (CTRL bit 0 clear) every line is stored raw.

Pages and packing
-----------------

A page is 32,768 bits, held as 256 rows of 128 bits in a lane's page buffer and written to DRAM as 128 beats of 256 bits. Page bit p is bit p mod 128 of row p / 128. Beat b holds row 2b in bits [127:0] and row 2b+1 in bits [255:128]. A line of size S stored at offset O occupies page bits O to O+S-1, stream bit i at page bit O+i.

Each lane keeps one open page and a fill pointer F, the number of bits used. A compressed line starts at F. A raw line starts at F rounded up to a multiple of 256. When the line would end beyond bit 32,768, the open page is sealed and the line starts at bit 0 of the next page. A sealed page becomes the draining page, is written to DRAM in beat order, and stays readable from its buffer until its last beat has been accepted and every read that chose it has finished. Lines never straddle pages.

The next page comes from the lane's free-page list in the remap. A lane that has no page when a line needs one does not store the line: its mapping is written with the poison flag, a later read of it returns POISON, and CNT_POISONED counts it. A free-list push by a configuration write makes the next line stored again.

Remap entries
-------------

The remap caches one entry for each line. The entry holds 57 data bits and 7 check bits of a SEC-DED code.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [23:0]
     - page
   * - [38:24]
     - bit offset in the page
   * - [48:39]
     - size in bits (512 for raw)
   * - [49]
     - written: the line has been written since the entry was created
   * - [50]
     - poison: the line was not stored
   * - [51]
     - dirty: the cached entry differs from the backing store. A fetched entry is filled clean whatever this bit holds
   * - [56:52]
     - zero
   * - [63:57]
     - check bits

An entry that is all zero, check bits included, is a line that was never written, and reads as zeros with status OK.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - hw_valid, hw_ready
     - in, out
     - 1, 1
     - clk_core
     - host operation handshake
   * - hw_op
     - in
     - 2
     - clk_core
     - operation
   * - hw_addr
     - in
     - 32
     - clk_core
     - line address or register
   * - hw_data
     - in
     - 512
     - clk_core
     - line or register value
   * - hr_valid, hr_ready
     - out, in
     - 1, 1
     - clk_core
     - response handshake
   * - hr_status
     - out
     - 2
     - clk_core
     - read status
   * - hr_data
     - out
     - 512
     - clk_core
     - line or register value
   * - pgN_wr_valid, pgN_wr_ready
     - out, in
     - 1, 1
     - clk_dram
     - page-write beat handshake of lane N
   * - pgN_wr_page, pgN_wr_beat, pgN_wr_data
     - out
     - 24, 7, 256
     - clk_dram
     - page, beat number and data of a page-write beat
   * - pgN_rq_valid, pgN_rq_ready
     - out, in
     - 1, 1
     - clk_dram
     - page-read request handshake
   * - pgN_rq_page, pgN_rq_beat, pgN_rq_count
     - out
     - 24, 7, 2
     - clk_dram
     - page, first beat and number of beats (1 to 3) of a page read
   * - pgN_rd_valid, pgN_rd_ready
     - in, out
     - 1, 1
     - clk_dram
     - page-read beat handshake
   * - pgN_rd_data
     - in
     - 256
     - clk_dram
     - a beat of a page read
   * - rm_req_valid, rm_req_ready, rm_req_data
     - out, in, out
     - 1, 1, 64
     - clk_dram
     - remap backing-store request beats
   * - rm_rsp_valid, rm_rsp_ready, rm_rsp_data
     - in, out, in
     - 1, 1, 64
     - clk_dram
     - remap backing-store response beats
   * - clk_dram_ch0 to clk_dram_ch3, clk_dram_rm
     - out
     - 1 each
     -
     - clk_dram forwarded to each channel front end and to the backing store
   * - clk_core
     - in
     - 1
     -
     - core clock, 941 ps
   * - rst_core_n, rst_dram_n
     - in
     - 1, 1
     - asynchronous
     - resets of the two clock domains
   * - scan_en, test_mode
     - in
     - 1, 1
     -
     - scan shift enable and test clock select
   * - scan_in, scan_out
     - in, out
     - 42, 42
     - clk_core
     - scan chains: lane N has chains 8N to 8N+7, the remap 32 to 37, the top's own logic 38 to 41

DRAM channel
------------

A lane writes a sealed page as 128 beats on pgN_wr_, beat 0 first. It reads a stored line by one request on pgN_rq_ for the beats that hold the line, and receives exactly that many beats on pgN_rd_ in request order. Requests of one lane are answered in order. The channel is assumed to serve a page read after every page-write beat that it accepted earlier.

Backing store
-------------

The remap fetches and writes back entries over rm_. A fetch is one request beat and is answered by one response beat. A write-back is two request beats and has no response. Responses come in the order of the fetches.

.. list-table::
   :header-rows: 1

   * - beat
     - rm_req_data
   * - fetch
     - bits [63:60] = 0x1, bits [31:0] line address, other bits zero
   * - write-back, first beat
     - bits [63:60] = 0x2, bits [31:0] line address, other bits zero
   * - write-back, second beat
     - the 64-bit entry with its check bits
   * - response (rm_rsp_data)
     - the 64-bit entry with its check bits; all zero for a line never written back

Partition links
---------------

The partitions connect to the top's units and to each other through the top, with pipeline stages that the top places along the bands. All links run on clk_core except the DRAM channel and the backing store.

.. list-table:: clp_lane
   :header-rows: 1

   * - group
     - ports
     - function
   * - lw_
     - lw_valid, lw_ready, lw_addr[29:0], lw_data[127:0], lw_last
     - a written line in four beats of two words, word 2k in bits [63:0] of beat k. lw_addr is host address bits [31:2] and is the same on every beat. lw_last marks beat 3
   * - mp_
     - mp_valid, mp_kind[1:0], mp_status[1:0], mp_page[23:0], mp_offset[14:0], mp_size[9:0]
     - the mapping of a read, with no ready. mp_kind 0: read the line from mp_page at mp_offset, mp_size bits. 1: a never-written line, return zeros with status OK. 2: no data, return zeros with mp_status. The top sends at most MAP_CREDITS (12) mappings to a lane that has not finished reading them
   * - cfg_
     - cfg_seal_residue[5:0], cfg_compress_en, cfg_flush, cfg_flush_done
     - CTRL and SEAL_RESIDUE as levels. cfg_flush is a one-cycle pulse that seals the open page, if it holds a line, once every line already accepted on lw_ is packed. cfg_flush_done is a one-cycle pulse when no page is open and the last beat of every sealed page has been accepted on pg_wr_
   * - lr_
     - lr_valid, lr_ready, lr_data[127:0], lr_last, lr_status[1:0]
     - a read line in four beats, in mapping order, status the same on every beat. A finished read (lr_last accepted) returns its mapping credit
   * - up_
     - up_valid, up_ready, up_addr[29:0], up_page[23:0], up_offset[14:0], up_size[9:0], up_poison
     - the update of the remap for each stored line, in lw_ order
   * - fp_
     - fp_req, fp_valid, fp_page[23:0], fp_empty
     - fp_req is a one-cycle request for a free page, with at most one outstanding. The answer is one cycle of fp_valid with the page, or with fp_empty when the list was empty
   * - pg_wr_, pg_rq_, pg_rd_
     - as pgN_ at the top
     - clk_dram

.. list-table:: clp_remap
   :header-rows: 1

   * - group
     - ports
     - function
   * - lk_
     - lk_valid, lk_ready, lk_addr[31:0]
     - a read's lookup. Its mapping leaves on mpN_ for lane lk_addr[1:0]
   * - upN_
     - as up_ of lane N
     - updates; the line address is {upN_addr, N}
   * - mpN_, fpN_
     - as mp_ and fp_ of lane N
     - mappings in lookup order for each lane, and free pages
   * - ack_
     - ack_valid, ack_lane[1:0]
     - one cycle for each update written, in the update order of that lane
   * - cf_
     - cf_fp_valid, cf_fp_lane[1:0], cf_fp_page[23:0], cf_low_water[6:0], cf_flush, cf_flush_done
     - free-list push, low-water level, and the flush of dirty entries: a cf_flush pulse starts it and a cf_flush_done pulse ends it once every dirty entry has been written back on rm_
   * - st_, ev_
     - st_free_count0 to 3 [6:0], st_free_low[3:0], st_sweep_busy, ev_hit, ev_miss, ev_writeback, ev_ecc_corrected, ev_ecc_fatal, ev_poisoned
     - status levels and one-cycle event pulses for the counters
   * - rm_
     - as at the top
     - clk_dram

Ordering
--------

A read after a write to the same address returns that write's line, and a read before a write returns the older line. Reads and configuration reads return in request order across lanes. The top holds a read at ingress while a write to the same address is between dispatch and the remap's acknowledgment, and while its lane has no mapping credit. The remap never takes an update ahead of an earlier lookup. A lane serves reads in mapping order.

Flush
-----

A write of 1 to FLUSH holds every later host operation at ingress until the flush ends. The top waits until every write in flight has been acknowledged, pulses cfg_flush to every lane, waits for cfg_flush_done from all four, then pulses cf_flush to the remap and waits for cf_flush_done. Every stored line then has both its page and its mapping in DRAM, so a core reset afterwards loses no line.

Clocks and resets
-----------------

clk_dram is clk_core divided by two at the top. Every rising edge of clk_dram coincides with a rising edge of clk_core. rst_core_n and rst_dram_n are asynchronous at the top and reach each partition synchronized and pipelined. While a domain is in reset every port whose logic lies in that domain holds its valid and ready low. After rst_core_n the remap writes every tag row invalid, one row a cycle for 256 cycles, and hw_ is not ready until that sweep ends.
