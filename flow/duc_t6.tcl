# OUTLINE
# The six-tap resampler adds 656 um2 of cells after the scan swap, which
# fills the released core to 55.7%. The derivative gets its own core at 54%
# and 1.5:1, 600 rows of 0.27 um by 4,500 sites of 0.054 um.
set core_width 243.000
set core_height 162.000
