source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage

# tile abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster kfdp_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

# die
# Two macro ends and four tile columns with their channels set the width. Two tile rows and the
# spine set the height, and the spine takes up the rounding to whole row pairs.
set width [expr {0.216 * ceil((2 * $end_width + 4 * $tile_width + 3 * $tile_channel + 2 * $core_margin) / 0.216)}]
set height [expr {0.54 * ceil((2 * $tile_height + $spine_height + 2 * $core_margin) / 0.54)}]
set core "$core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]"
initialize_floorplan -die_area "0 0 $width $height" -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# record
puts [format "die %.3f x %.3f um, aspect %.3f, tile %.3f x %.3f um" $width $height [expr {$width / $height}] $tile_width $tile_height]
file mkdir $::env(BUILD_DIR)/reports
set record [open $::env(BUILD_DIR)/reports/floorplan.json w]
puts $record [format {{"width_um": %.3f, "height_um": %.3f, "tile_width_um": %.3f, "tile_height_um": %.3f}} $width $height $tile_width $tile_height]
close $record

save_stage
