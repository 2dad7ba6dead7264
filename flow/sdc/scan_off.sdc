# FUNCTIONAL MODE
# scan_en is tied low in functional operation, so no path through a scan input is a real path.
set_case_analysis 0 [get_ports scan_en]
