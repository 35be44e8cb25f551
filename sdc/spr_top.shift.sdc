# Top-level scan shift mode

# Hold scan enable high
# Shift mode only moves the chains, so the functional paths into the scan flops are blocked.
set_case_analysis 1 [get_ports scan_en]

# Hold test mode high
# Shift mode bypasses the reset synchronizers, so the reset ports reach the flops directly.
set_case_analysis 1 [get_ports test_mode]
