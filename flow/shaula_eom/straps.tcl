# TopMetal1 strap pattern of the top

# Centre the pattern on the die, so that its straps stand in the gaps and end strips beside the
# channels rather than on their edges, and join the TopMetal2 straps over the channels to the
# strips' grid. VDD and VSS alternate every 30 um, and the offset counts to the first strap's centre.
set top1_width 4.0
set top1_pitch 60.0
set top1_spacing 26.0
set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDefUnits])}]
set top1_offset [expr {fmod($die_width / 2.0, $top1_pitch)}]
