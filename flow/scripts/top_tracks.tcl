# Routing tracks of mha_top

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M7 reservation
# Every third M7 track (x = 0.016 + 0.192k um) is kept for the chip's DDR-to-fabric buses.
# We take those tracks out of the grid instead of covering them with blockages, so the
# router sees two thirds of M7 and the top's abstract gets no obstruction over the buses.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
make_tracks M7 -x_offset 0.080 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064
set die_width [expr {[[$block getDieArea] xMax] - [[$block getDieArea] xMin]}]
set second [expr {round(0.144 * $dbu)}]
set step [expr {round(0.192 * $dbu)}]
[$block findTrackGrid $m7] addGridPatternX $second [expr {($die_width - $second) / $step + 1}] $step
