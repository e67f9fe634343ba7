# setup margins (ps) of the ECO lanes' fix stages (flow/lib/fix.tcl), by ECO. The stage repairs
# on the extracted parasitics of the routed database, with the nets that it changes estimated
# from their global routes, and reads its result from a new extraction after detailed routing.
# ECO 2's changed nets came out slower once routed than estimated: with the margin of 3 ps its
# rounds 2 and 3 each repaired to no miss on the estimate and read -7.6 and -6.1 ps after
# extraction; from that layout a round at 20 ps repaired to +20.4 ps on the estimate and read
# +0.9 ps (runs/eco2_margin.rst). ECO 1 keeps the partitions' 3 ps.
set eco_setup_margin [dict create seal_residue 3 zero_base 20]
