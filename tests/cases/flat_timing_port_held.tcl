# Sourced after the constraints: scan_en held at the port again, as the
# committed shift constraints hold it. The clock then stops at every clock
# gate, so the flops behind one take no shift edge and the check must fail.
set_case_analysis 1 [get_ports scan_en]
