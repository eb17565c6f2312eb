# Shift constraints with scan_en held

source constraints/olivine_rm_shift.sdc

# Hold scan_en at 1, so that no path from it is timed
set_case_analysis 1 [get_ports scan_en]
