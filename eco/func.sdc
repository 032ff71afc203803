source constraints/func.sdc

# SECOND-STEPPING BUDGETS
# The second stepping's neighbours take more of the cycle on the demand inputs and the response outputs
# (Fandango-PFE specification, section Timing budgets). Without -add_delay these replace the base's -max
# values for the same clock, and every -min value and every other budget stays as the base sets it.
set_input_delay {*}$core -max 610 [get_ports -filter "direction == input" dmd_*]
set_output_delay {*}$core -max 555 [get_ports rsp_*]
