# Cells that no repair may pick
# The setting lives in the timer's session only, so every stage that repairs sets it again.
set_dont_use $::env(DONT_USE_CELLS)
