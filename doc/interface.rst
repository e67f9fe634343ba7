Interface
=========

Tonguefish-CLP stores 64-byte host lines compressed in the DRAM behind a CXL memory expander. This document gives what is seen at the ports and registers of clp_top and of its partitions clp_lane and clp_remap, with the outcome wherever requests can meet on one address or resource. Every number that verification needs is given here once.

Conventions
-----------

All ports are active high except the resets. A valid/ready transfer takes place on a rising clock edge at which both are high. A valid, once high, stays high with its payload unchanged until the transfer, except while the sending side is in reset. Bit 0 is the least significant. Word i of a line is bits [64i+63:64i] of the 512-bit line.

A host address is a 32-bit line address. Bits [1:0] select the lane, bits [7:0] the remap set and bits [31:8] the 24-bit remap tag.

Host operations
---------------

Every host operation enters on the ``hw_`` channel. Reads and configuration reads are answered on ``hr_`` in the order in which they were accepted. Writes and configuration writes get no response.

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

A configuration read returns the register in hr_data[63:0] with the other bits zero. Unlisted registers read as zero and ignore writes. Bits outside a register's fields read as zero. Counters are 32 bits and wrap.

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
     - host writes, poisoned ones included
   * - 0x11
     - CNT_READS
     - read only
     - 0
     - host reads, whatever their status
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
     - remap entries written back on ``rm_``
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

A page that ends exactly at bit 32,768 is sealed by the next line or by a flush. Bits in a raw line's alignment gap and beyond the last line of a sealed page are never written, and their content in DRAM is undefined. A flush seals the open page if it holds a line.

A lane takes its first page when its first line needs one, and requests the next page from its free-page list as soon as it opens a page, so it holds at most one prefetched page. A line that needs a page when none is prefetched requests one and waits for the answer. The next page comes from the lane's free-page list in the remap. A lane that has no page when a line needs one does not store the line: its mapping is written with the poison flag, a later read of it returns POISON, and CNT_POISONED counts it. A free-list push by a configuration write makes the next line stored again.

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
     - dirty: the cached entry differs from the backing store. A fetched entry is filled clean whatever this bit holds. A written-back entry has this bit set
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

A lane writes a sealed page as 128 beats on ``pgN_wr_``, beat 0 first. It reads a stored line by one request on ``pgN_rq_`` for the beats that hold the line, and receives exactly that many beats on ``pgN_rd_`` in request order. Requests of one lane are answered in order. The channel is assumed to serve a page read after every page-write beat that it accepted earlier.

Backing store
-------------

The remap fetches and writes back entries over ``rm_``. A fetch is one request beat and is answered by one response beat. A write-back is two request beats and has no response. Responses come in the order of the fetches.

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
   * - ``lw_``
     - lw_valid, lw_ready, lw_addr[29:0], lw_data[64*WORDS_PER_CYCLE-1:0], lw_last
     - a written line in 8 / WORDS_PER_CYCLE beats (eight beats of one word at W = 1; at W = 2 four beats of two words, word 2k in bits [63:0] of beat k). lw_addr is host address bits [31:2] and is the same on every beat. lw_last marks the last beat
   * - ``mp_``
     - mp_valid, mp_kind[1:0], mp_status[1:0], mp_page[23:0], mp_offset[14:0], mp_size[9:0]
     - the mapping of a read, with no ready. mp_kind 0: read the line from mp_page at mp_offset, mp_size bits. 1: a never-written line, return zeros with status OK. 2: no data, return zeros with mp_status. Each lane has exactly MAP_CREDITS (12) mapping credits after reset: the top sends a mapping only while the lane has fewer than 12 unfinished reads, and holds a read at ingress otherwise
   * - ``cfg_``
     - cfg_seal_residue[5:0], cfg_compress_en, cfg_flush, cfg_flush_done
     - CTRL and SEAL_RESIDUE as levels. cfg_flush is a one-cycle pulse that seals the open page, if it holds a line, once every line already accepted on ``lw_`` is packed. cfg_flush_done is a one-cycle pulse when no page is open and the last beat of every sealed page has been accepted on ``pg_wr_``
   * - ``lr_``
     - lr_valid, lr_ready, lr_data[64*WORDS_PER_CYCLE-1:0], lr_last, lr_status[1:0]
     - a read line in 8 / WORDS_PER_CYCLE beats, in mapping order, status the same on every beat. A read returns its mapping credit one cycle after the read hub merges its line onto ``hr_``. While hr_ready is low, the hub merges one more line behind the one on ``hr_``.
   * - ``up_``
     - up_valid, up_ready, up_addr[29:0], up_page[23:0], up_offset[14:0], up_size[9:0], up_poison
     - the update of the remap for each stored line, in ``lw_`` order
   * - ``fp_``
     - fp_req, fp_valid, fp_page[23:0], fp_empty
     - fp_req is a one-cycle request for a free page, with at most one outstanding. The answer is one cycle of fp_valid with the page, or with fp_empty when the list was empty
   * - ``pg_wr_``, ``pg_rq_``, ``pg_rd_``
     - as ``pgN_`` at the top
     - clk_dram

.. list-table:: clp_remap
   :header-rows: 1

   * - group
     - ports
     - function
   * - ``lk_``
     - lk_valid, lk_ready, lk_addr[31:0]
     - a read's lookup. Its mapping leaves on ``mpN_`` for lane lk_addr[1:0]
   * - ``upN_``
     - as ``up_`` of lane N
     - updates; the line address is {upN_addr, N}
   * - ``mpN_``, ``fpN_``
     - as ``mp_`` and ``fp_`` of lane N
     - mappings in lookup order for each lane, and free pages
   * - ``ack_``
     - ack_valid, ack_lane[1:0]
     - one cycle for each update written, in the update order of that lane
   * - ``cf_``
     - cf_fp_valid, cf_fp_lane[1:0], cf_fp_page[23:0], cf_low_water[6:0], cf_flush, cf_flush_done
     - free-list push, low-water level, and the flush of dirty entries: a cf_flush pulse starts it and a cf_flush_done pulse ends it once every dirty entry has been written back on ``rm_``
   * - ``st_``, ``ev_``
     - st_free_count0 to 3 [6:0], st_free_low[3:0], st_sweep_busy, ev_hit, ev_miss, ev_writeback, ev_ecc_corrected, ev_ecc_fatal, ev_poisoned
     - status levels and one-cycle event pulses for the counters
   * - ``rm_``
     - as at the top
     - clk_dram

Ordering
--------

A read after a write to the same address returns that write's line, and a read before a write returns the older line. Reads and configuration reads return in request order across lanes. The top holds a read at ingress while a write to the same address is between dispatch and the remap's acknowledgment, and while its lane has no mapping credit. A held operation has been accepted on ``hw_``. Once one more operation has been accepted behind it, hw_ready stays high for one edge and then falls, so one or two operations wait behind a held one. The remap never takes an update ahead of an earlier lookup. A lane serves reads in mapping order.

Flush
-----

A write of 1 to FLUSH holds every later host operation at ingress until the flush ends. The top waits until every write in flight has been acknowledged, pulses cfg_flush to every lane, waits for cfg_flush_done from all four, then pulses cf_flush to the remap and waits for cf_flush_done. Every stored line then has both its page and its mapping in DRAM, so a core reset afterwards loses no line.

Clocks and resets
-----------------

clk_dram is clk_core divided by two at the top. Every rising edge of clk_dram coincides with a rising edge of clk_core. The divider is never held in reset, so clk_dram runs through every reset. Its phase is fixed as a joint reset ends: counting the first clk_core edge that samples either reset released as edge 1, clk_dram rises at edge 5 and then at every second edge. Before edge 5 it keeps its old phase, rising at edges 1 and 3 or at edge 2 only. At power-up both resets must be asserted together, because the phase of clk_dram is unknown before the first joint reset ends. In shift mode (test_mode at 1) clk_dram is clk_core. Counting the first clk_core edge after test_mode falls as edge 1, clk_dram first rises at edge 2 and then at every second edge. scan_en must be low before test_mode falls.

rst_core_n and rst_dram_n are asynchronous at the top. Each is synchronized in its own domain (two stages), passes two further stages, and reaches every partition and the top's own logic through five pipeline registers, so a port of either domain goes to its reset state 9 edges of its own clock after the edge that first samples the reset asserted, and leaves it 9 edges after the edge that first samples it released. pgN_rq_valid and pgN_rd_ready go low one edge earlier, 8 edges after the edge that first samples rst_dram_n asserted. While a domain is in reset, every port whose logic lies in that domain holds its valid and ready low.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum assertion
     - what it covers
   * - rst_core_n alone
     - 12 clk_core cycles
     - synchronizer, distribution pipeline, one full clk_dram cycle for the DRAM-side logic to see the core reset
   * - rst_dram_n alone
     - 12 clk_dram cycles (24 clk_core cycles)
     - synchronizer and distribution pipeline in clk_dram
   * - both together
     - 26 clk_core cycles
     - the above, the divider clear and the first clk_dram edge after it

After rst_core_n the remap writes every tag row invalid, one row a cycle for 256 cycles, and ``hw_`` is not ready until that sweep has ended. The first operation can be accepted at the 267th clk_core edge after the edge that first samples rst_core_n released.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - outcome
   * - rst_core_n alone
     - Every operation in flight at the top, in the lanes and in the remap is lost, and reads not yet answered on ``hr_`` get no answer. Registers and counters return to their reset values. The open pages and every mapping that was not written back are lost, so a core reset must follow a flush. The DRAM side keeps running: a lane finishes the page-write beat that it holds and starts no new one, and discards every page-read beat still owed for requests sent before the reset before it accepts a later one. The remap's DRAM side finishes a transfer that it holds and discards the responses owed for fetches sent before the reset, however many core resets follow while they are owed. It sends no fetch while one of them is still owed, except that a fetch can follow at once one that it held at the reset.
   * - rst_dram_n alone
     - The top's logic and host traffic go on. A lane restarts the page it was draining from beat 0 once rst_dram_n is released. Every read of a lane that waits for DRAM beats, from the cycle its mapping arrives until its last beat is accepted, returns ABORTED on ``hr_``, in order. Reads from the page buffers complete normally. The remap sends again, whole, a fetch or write-back that had not completed. The channel front ends and the backing store share rst_dram_n, so no beat or response owed before the reset arrives after it.

Latencies
---------

A latency of N cycles runs from the edge that takes the request to the edge after which the result is valid.

.. list-table::
   :header-rows: 1

   * - path
     - clk_core cycles
   * - ``hw_`` write accepted to its first ``lw_`` beat at the lane
     - 5
   * - ``hw_`` read accepted to its lookup at the remap's ``lk_``
     - 3
   * - ``lk_`` accepted to the mapping at the lane's ``mp_`` (a hit)
     - at most 7, one of them the top's repeater
   * - update accepted at ``upN_`` to its ``ack_`` (hit)
     - 5
   * - update accepted at ``upN_`` to its ``ack_`` (allocation)
     - 8
   * - fpN_req to fpN_valid (no contention)
     - 2
   * - lane lr_last accepted to hr_valid of that line
     - 1
   * - configuration read accepted to hr_valid (nothing ahead)
     - 3

Each link between the top's units and a partition, and between the partitions through the top, is registered once in the top near the partition. A lane takes a line every 8 / WORDS_PER_CYCLE cycles in each direction. A lane reading only lines of code 4 or 6 from DRAM reads one line every 8 cycles at W = 1 (three beats at half rate take 6 cycles, which the 8-cycle link hides). Streaming writes to lines that are not resident run at a quarter of a line a cycle, set by the two-beat write-back on ``rm_``.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a write, then a read of the same line
     - the read is held at ingress until the remap has acknowledged the write's update, then returns that write's line
   * - a read, then a write of the same line
     - the read's lookup is accepted before the write is dispatched, and the read returns the older line
   * - write, read, write of one line
     - the read returns the first write's line, and a later read the second's
   * - a read of a line in the open page
     - served from the open page buffer; the partial row comes from the packer's residue register as it stood when the read took its mapping
   * - a read of a line in the draining page, the drain ending meanwhile
     - the read pins the buffer when it takes its mapping; the buffer is not reused until the read has its rows, whatever the drain does. A read that takes its mapping after the drain's last beat was accepted goes to DRAM
   * - a read of a poisoned line
     - POISON with zero data
   * - a read of a line never written
     - zeros with OK
   * - updates and lookups on one remap set
     - taken in queue order, with lookups ahead of waiting updates but never ahead of an earlier lookup, and never an update ahead of an earlier lookup. An allocation replays every younger update in its order, whatever its set
   * - a lookup miss on a line in the write-back buffer
     - the entry is taken from the buffer (the youngest if there are two) and filled clean; its write-back still goes out
   * - a line written when its lane has no free page
     - the line is not stored, its update carries the poison flag with page, offset and size zero, and CNT_POISONED counts it. An empty answer to a background prefetch poisons nothing
   * - a FREE_PAGE write, then a write to that lane
     - the line finds the page. A line written before the push while the list was empty may be stored in the pushed page or poisoned, because its page decision can come arbitrarily late behind remap misses; a read of the lane's last written line settles every earlier line of the lane
   * - a configuration write in mid-traffic
     - takes effect in order. A CTRL or SEAL_RESIDUE write waits at ingress until every earlier write has been acknowledged, so it applies to every later line and to no earlier one
   * - a configuration read of FREE_PAGEn or STATUS after a FREE_PAGE or LOW_WATER write
     - returns the updated value
   * - a FLUSH write
     - every later operation waits at ingress until the flush has ended, so FLUSH and STATUS bit 9 read as 0

SEC-DED code
------------

The remap's entries use a Hsiao code of 64 bits with 57 data bits. Check bit j is the parity of the data bits whose column has bit j set, and the all-zero entry is a codeword. A syndrome of odd weight is corrected, and a non-zero syndrome of even weight is uncorrectable. The columns of data bits 0 to 56, in hexadecimal, are: 07 0b 13 23 43 0d 15 25 45 19 29 49 31 51 61 0e 16 26 46 1a 2a 4a 32 52 62 1c 2c 4c 34 54 64 38 58 68 70 1f 2f 4f 37 57 67 3b 5b 6b 73 3d 5d 6d 75 79 3e 5e 6e 76 7a 7c 7f.

A fetched entry with an uncorrectable error gives MAP_NONE with DATA_ERROR and is not kept. A single-bit error is corrected in the mapping and counted; it is not written back in place. A fetched entry is filled corrected, so its single-bit error counts once, when it is fetched. An entry is counted each time it is decoded: a fetched entry when the remap takes it on ``rm_rsp_``, or a cached entry that the pipeline reads for a hit or as a victim. A syndrome of odd weight, a check-bit error included, counts in CNT_ECC_CORRECTED, and a non-zero syndrome of even weight in CNT_ECC_FATAL. A line fetched again counts again. A miss served from the write-back buffer and a response discarded after a core reset are not counted. A write-back under way on ``rm_`` when a core reset reaches the remap is finished but not counted in CNT_WRITEBACKS.
