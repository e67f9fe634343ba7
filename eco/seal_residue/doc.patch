--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -85,7 +85,7 @@
      - SEAL_RESIDUE
      - read/write
      - 0x0
-     - bits [5:0]: seal residue in bytes, delivered to every lane and unused in this revision
+     - bits [5:0]: seal residue in bytes. A page is sealed after a line that leaves fewer than 8 times this many bits free
    * - 0x02
      - FLUSH
      - write starts, read gives bit 0 busy
@@ -201,7 +201,7 @@
 
 Each lane keeps one open page and a fill pointer F, the number of bits used. A compressed line starts at F. A raw line starts at F rounded up to a multiple of 256. When the line would end beyond bit 32,768, the open page is sealed and the line starts at bit 0 of the next page. A sealed page becomes the draining page, is written to DRAM in beat order, and stays readable from its buffer until its last beat has been accepted and every read that chose it has finished. Lines never straddle pages.
 
-A page that ends exactly at bit 32,768 is sealed by the next line or by a flush. Bits in a raw line's alignment gap and beyond the last line of a sealed page are never written, and their content in DRAM is undefined. A flush seals the open page if it holds a line.
+A page that ends exactly at bit 32,768 is sealed by the next line or by a flush. A page is also sealed after a line stored at offset O with size S when 32,768 - (O + S) is less than 8 times the seal residue in effect for that line. Such a page is sealed in the same way, by the next line or by a flush, and the next line starts at bit 0 of a new page. This seal comes in addition to the overflow seal, and a residue of 0 never causes it. Bits in a raw line's alignment gap and beyond the last line of a sealed page are never written, and their content in DRAM is undefined. A flush seals the open page if it holds a line.
 
 A lane takes its first page when its first line needs one, and requests the next page from its free-page list as soon as it opens a page, so it holds at most one prefetched page. A line that needs a page when none is prefetched requests one and waits for the answer. The next page comes from the lane's free-page list in the remap. A lane that has no page when a line needs one does not store the line: its mapping is written with the poison flag, a later read of it returns POISON, and CNT_POISONED counts it. A free-list push by a configuration write makes the next line stored again.
 
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -147,7 +147,7 @@
    * - decompressor
      - expands WORDS_PER_CYCLE words a cycle (one at the delivered setting) onto ``lr_``, in mapping order
 
-The seal decision is the carry out of the fill pointer plus an operand computed a stage earlier from the line's size and, for a raw line, its alignment to 256 bits. The loop from the fill register through the adder back to the fill register is the lane's one-cycle loop, and nothing else is added to it.
+The seal decision is the OR of two carries out of the fill pointer. The overflow carry adds an operand computed a stage earlier from the line's size and, for a raw line, its alignment to 256 bits. The residue carry adds 32,767 + 8 x residue, formed from a copy of the residue that is registered together with the fill when a line is placed, so that the residue of that line decides. The two adders work side by side, and their OR merges with the page-open term that selects the next fill. The loop from the fill register through the adder back to the fill register is the lane's one-cycle loop, and nothing else is added to it.
 
 A raw line takes exactly four rows and two DRAM beats. At WORDS_PER_CYCLE = 1 a page of 64 raw lines fills in 512 cycles and drains in 256. Every encoding but codes 4 and 6 fits in two beats wherever it lies. A line of code 4 or 6 can span three beats, and a lane reading only such lines from DRAM reads one line every 8 cycles at WORDS_PER_CYCLE = 1.
 
@@ -413,4 +413,4 @@
 ECO readiness
 -------------
 
-The seal residue reaches every lane in this revision as cfg_seal_residue[5:0] and is not read there. The first ECO keeps the overflow carry of the seal and ORs it with a parallel carry from the registered fill plus 8 times the residue, which adds nothing to the one-cycle loop. Header codes 7 to 15 are reserved, so the zero-base format of the second ECO needs no change of the header width. Spare cells are placed after global placement around the compressor select, the decompressor expansion and the seal logic. Each ECO is a scripted stage on the routed lane database, with its RTL change as a patch in eco/, and the top is signed off again with the revised lane views.
+The seal residue reaches every lane as cfg_seal_residue[5:0], and the first ECO makes the packer read it. It keeps the overflow carry of the seal and ORs it with a parallel carry from the registered fill plus 8 times the residue, which adds nothing to the one-cycle loop. Header codes 7 to 15 are reserved, so the zero-base format of the second ECO needs no change of the header width. Spare cells are placed after global placement around the compressor select, the decompressor expansion and the seal logic. Each ECO is a scripted stage on the routed lane database, with its RTL change as a patch in eco/, and the top is signed off again with the revised lane views.
