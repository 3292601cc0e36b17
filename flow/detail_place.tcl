# ---------------------------------------------------------------------------
# detail_place.tcl  Legal placement in the rows
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage 6_stitch

# Tie cells beside some cells break npc.2, so they keep a free site each side
pad_npc_cells

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 7_detail
