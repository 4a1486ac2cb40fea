# Expect: shift. scan_en is held at 1 on the port as well, which stops the clock at every clock gate.
set_case_analysis 1 [get_ports scan_en]
