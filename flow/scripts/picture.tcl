# ============================================================================
# picture.tcl
# Placed database to DEF for the layout picture
# ============================================================================

source flow/common.tcl
read_db $build_dir/place.odb
write_def $build_dir/place.def
