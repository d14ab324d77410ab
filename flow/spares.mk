# ----------------------------------------------------------------------
# spares.mk   Spare cell settings of the release 1.1 ECO
# ----------------------------------------------------------------------

# Spares and the tie cells that serve them alone carry this prefix, which
# the scan checks use to leave them out.
export SPARE_PREFIX        = spare_

# Release 1.0 places 21,290 um2 of cells in 34,947 um2 of rows outside
# the SRAMs and their halos (60.9%), which leaves 13,657 um2 free. One
# cluster a tile of about 25 um gives 56 clusters and 672 cells of
# 69.4 um2, half a percent of the free area. East of the level SRAMs the
# nearest cluster then lies within 31 um of every cell, 12 um at the
# median, so a fix of a few gates and flops draws on one or two clusters
# at a few ps of wire. The spares add 0.8 uW of leakage at SS to the
# cells' 1.08 mW, and their 56 tie nets about 300 um of wire.
export SPARE_PITCH         = 25

# A cluster holds what a fix of a few gates and one flop needs, in the
# drives and the threshold that the netlist uses most. ASAP7 has no 2:1
# mux, so AO22 with a spare INV on the select stands in for one. RVT keeps
# the leakage down.
export SPARE_MIX           = NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 INVx1_ASAP7_75t_R:2 \
                             BUFx2_ASAP7_75t_R:1 AO21x1_ASAP7_75t_R:1 OA21x2_ASAP7_75t_R:1 \
                             AO22x1_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:1

# Every spare input, the flop's clock included, is tied low. A fix that
# needs a constant 1 takes it from a spare INV.
export SPARE_TIE_CELL      = TIELOx1_ASAP7_75t_R

# The level SRAM columns stand 20 um apart and the snapshot SRAM 12 um
# from them. Gaps up to this width are left to the channels' wires.
export SPARE_CHANNEL_WIDTH = 24

# Room kept between a cluster site and any keep-out or the core edge, in
# um, so that the cluster's cells find free sites on every side of it
export SPARE_CLEARANCE     = 5
