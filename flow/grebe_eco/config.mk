# Release 1.1 of the top: the routed top of release 1.0 with its scan outputs gated by scan_en
# Every setting is the released top's, so the ECO's fill, final report and GDS merge run as the top's did.
include flow/grebe/config.mk
