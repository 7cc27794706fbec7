# Settings of the derivative at slice width 4
# Sourced after settings.tcl when GRADE_SETTINGS names this file.

# Outline
# Held from the derivative's trial on, where its own synthesis at 54% and 1.6:1 gave
# this die (run 17).
set frozen_outline {230.256 144.450}

# The saturating accumulate is already in the derivative's RTL, so the repair holds back
# no setup room on the partial-sum write ports.
set accumulate_margin 0
