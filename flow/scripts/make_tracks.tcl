source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M6 ON THE M4 OFFSET
# The platform puts M4 at 12 + 48k nm and M6 at 16 + 64k nm. A tile placed MX lands its pin at Y0 + H - y, which no
# tile position can put on both grids at once, so M6 takes the 12 nm offset of M4 at both levels.
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
