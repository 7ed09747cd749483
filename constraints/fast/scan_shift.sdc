set grade_period 800.0
source constraints/scan_shift.sdc
