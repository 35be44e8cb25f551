# Pairing partition functional mode

# Hold scan enable low
# Functional mode never shifts, so the scan multiplexers and the clock gates' test inputs are static.
set_case_analysis 0 [get_ports scan_en]
