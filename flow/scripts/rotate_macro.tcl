# ============================================================================
# rotate_macro.tcl
# Copy of the placed database with one macro rotated
# ============================================================================

# Fault input for the floorplan check: the frame-1 macro is turned by 90
# degrees about its own origin and written to a copy of the database.
source flow/common.tcl
read_db $build_dir/place.odb
set inst [dict get [find_banks] frame1]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setPlacementStatus FIRM
file mkdir $build_dir/fault
write_db $build_dir/fault/place.odb
puts "[$inst getName] rotated to [$inst getOrient] in $build_dir/fault/place.odb"
