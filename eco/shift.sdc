# The shift budgets are the same in both steppings.
source constraints/shift.sdc
