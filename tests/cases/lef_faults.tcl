# A TopMetal2 cover over the whole block and a Metal3 rectangle in the keep-out.
set faults "  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 2802.72 3114.72 ;\n    LAYER Metal3 ;\n     RECT  100 100 200 200 ;\n"
set text [string map [list "  OBS\n" $faults] $text]
