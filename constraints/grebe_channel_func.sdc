# grebe_channel, functional mode on top of grebe_channel.sdc

# Scan shift and test mode are off in functional use, so their paths are left out here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
