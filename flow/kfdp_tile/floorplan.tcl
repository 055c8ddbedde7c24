source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage

# synthesized cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area [expr {$cell_area / $tile_utilization}]

# outline
# Eight tiles, two macro ends and the spine make a die of die_aspect, so the height solves
# (2 height + spine) aspect = 2 ends + 4 width + 3 channels with width x height = core area.
set slope [expr {$die_aspect / 2.0}]
set offset [expr {($die_aspect * $spine_height - 2 * $end_width - 3 * $tile_channel) / 4.0}]
set height [expr {(-$offset + sqrt($offset * $offset + 4 * $slope * $core_area)) / (2 * $slope)}]

# The height is a whole number of row pairs and the width a whole number of 0.216 um,
# which holds both the site and the M3 and M5 pin pitches.
set height [expr {0.54 * round($height / 0.54)}]
set width [expr {0.216 * round($core_area / $height / 0.216)}]
set core "$core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]"
initialize_floorplan -die_area "0 0 $width $height" -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partial keep-outs
# Global routing of the first tile overflowed on M3 and M5 in the 10 um along the pin edge, where
# every signal enters and the port buffers sit, and in the broadcast registers' corner by the
# broadcast pins at the east end. Cells are held to 40% of those areas.
create_blockage -region "0 0 $width 10.0" -max_density 40
create_blockage -region "[expr {$width - 14.0}] 10.0 $width 45.0" -max_density 50

# record
set utilization [expr {$cell_area / ($width * $height)}]
puts [format "tile outline %.3f x %.3f um, cell area %.1f um2, utilization %.2f%%" $width $height $cell_area [expr {100 * $utilization}]]
file mkdir $::env(BUILD_DIR)/reports
set record [open $::env(BUILD_DIR)/reports/floorplan.json w]
puts $record [format {{"cell_area_um2": %.3f, "width_um": %.3f, "height_um": %.3f, "utilization": %.4f}} $cell_area $width $height $utilization]
close $record

save_stage
