# Pairing partition scan shift mode

# Hold scan enable high
# Shift mode only moves the chains, so the functional paths into the scan flops are blocked.
set_case_analysis 1 [get_ports scan_en]
