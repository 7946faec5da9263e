# Written by scripts/outline.py (make outline) from the pipe's synthesis of commit a7689fe, and frozen
# with the RTL. The floorplans of both levels read this file; it changes only by make outline.
# pipe logic and flops (synthesis)         27,555 cells     3306.4 um2
# scan flops (3,642 x 0.0729)                                265.5 um2
# repair and taps (5%)                                       178.6 um2
# arrays                                                    4843.9 um2
# total                                                     8594.4 um2
# pipe core at 53%                                         16215.8 um2
# pipe core 135.054 x 120.150 um, die 135.918 x 121.23 um
# arrays: 64.6 um between the columns, 12.1 um under the west column
# top die 437.778 x 312.93 um (1.399:1), strip 55.08 um, north margin 5.13 um
set pipe_die_area {0 0 135.918 121.23}
set pipe_core_area {0.432 0.54 135.486 120.69}
set top_die_area {0 0 437.778 312.93}
set top_core_area {0.432 0.54 437.346 312.39}
set top_strip_top 55.08
set top_channel 10.044
set top_row_channel 10.26
set top_first_pipe_x 4.968
set top_pin_pitch 0.336
set array_gap 3.24
