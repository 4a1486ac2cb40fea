# Expect: insertion. scan_en is held at 1 on the port, so the registers behind the clock gates get no arrival.
set_case_analysis 1 [get_ports scan_en]
