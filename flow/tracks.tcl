# Every signal layer gets the same grid in both directions: the horizontal layers' pitch in y and the
# vertical layers' pitch in x, both counted from the die origin. The platform's own tracks miss the
# cell pins, and rule 3 counts Metal5 tracks from this origin.
set tech [ord::get_db_tech]
set x_pitch [ord::dbu_to_microns [[$tech findLayer Metal2] getPitch]]
set y_pitch [ord::dbu_to_microns [[$tech findLayer Metal1] getPitch]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
