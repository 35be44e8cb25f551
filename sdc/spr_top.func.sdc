# Top-level functional mode

# Hold scan enable low
# Functional mode never shifts, so the scan multiplexers and the clock gates' test inputs are static.
set_case_analysis 0 [get_ports scan_en]

# Hold test mode low
# Functional mode releases resets through the synchronizers, so their bypass multiplexers are static.
set_case_analysis 0 [get_ports test_mode]
