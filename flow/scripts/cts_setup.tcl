# Clock tree settings
source flow/scripts/padding.tcl

# The tree's own rule doubles the spacing of its upper nets. Such a wire fits between no two reserved M6
# tracks, so the router took the horizontal runs of those nets down to M4, against the clock layer rule.
# The tree is therefore built without a rule, and its nets keep the default width and spacing.
set_cts_config -apply_ndr none
