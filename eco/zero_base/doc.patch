--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -171,6 +171,10 @@
      - 64-bit base, eight 8-bit deltas
      - every 64-bit delta fits in 8 signed bits
      - 132
+   * - 7
+     - 64-bit base, eight 8-bit deltas, zero base by word
+     - every word has a 64-bit delta or a value that fits in 8 signed bits
+     - 140
    * - 5
      - 32-bit base, sixteen 8-bit deltas
      - every 32-bit delta fits in 8 signed bits
@@ -192,7 +196,11 @@
      - always
      - 512
 
-The table is in order of size, and the first encoding that fits is chosen. For the 32-bit encodings the line is taken as sixteen 32-bit words, word j being bits [32j+31:32j], and the base is word 0. Codes 7 to 15 are reserved. A stored line whose size is not 512 and whose header holds a reserved code is returned with status DATA_ERROR. With compression disabled (CTRL bit 0 clear) every line is stored raw.
+The table is in order of size, and the first encoding that fits is chosen. For the 32-bit encodings the line is taken as sixteen 32-bit words, word j being bits [32j+31:32j], and the base is word 0.
+
+Code 7 has the layout of code 2, header and base in stream bits [67:0] and the 8-bit field of word j in bits [68+8j+7:68+8j], followed by a zero-base mask in bits [139:132]. Mask bit j is set when the delta of word j does not fit in 8 signed bits and the word itself does (its bits [63:7] are all equal). The field of such a word holds the word's own low 8 bits, and every other field holds the delta. Word 0 is the base, so its mask bit is always clear. Word j is decoded as the sign-extended field when mask bit j is set, and as the base plus the sign-extended field otherwise, in 64-bit arithmetic.
+
+Codes 8 to 15 are reserved. A stored line whose size is not 512 and whose header holds a reserved code is returned with status DATA_ERROR. Revision A treats code 7 as reserved and never writes it, so lines that revision A stored read back unchanged. With compression disabled (CTRL bit 0 clear) every line is stored raw.
 
 Pages and packing
 -----------------
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -413,4 +413,4 @@
 ECO readiness
 -------------
 
-The seal residue reaches every lane as cfg_seal_residue[5:0], and the first ECO makes the packer read it. It keeps the overflow carry of the seal and ORs it with a parallel carry from the registered fill plus 8 times the residue, which adds nothing to the one-cycle loop. Header codes 7 to 15 are reserved, so the zero-base format of the second ECO needs no change of the header width. Spare cells are placed after global placement around the compressor select, the decompressor expansion and the seal logic. Each ECO is a scripted stage on the routed lane database, with its RTL change as a patch in eco/, and the top is signed off again with the revised lane views.
+The seal residue reaches every lane as cfg_seal_residue[5:0], and the first ECO makes the packer read it. It keeps the overflow carry of the seal and ORs it with a parallel carry from the registered fill plus 8 times the residue, which adds nothing to the one-cycle loop. The second ECO takes header code 7, reserved in revision A, for the zero-base format, so the header width is unchanged and codes 8 to 15 stay reserved. Spare cells are placed after global placement around the compressor select, the decompressor expansion and the seal logic. Each ECO is a scripted stage on the routed lane database, with its RTL change as a patch in eco/, and the top is signed off again with the revised lane views.
