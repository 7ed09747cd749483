set grade_period 800.0
source constraints/func.sdc
