# The configuration gate is listed under a name that the layout lacks, as if
# the list had not followed a renamed instance.
set ::env(CLOCK_GATES_UNIT) [string map {u_cg_config u_cg_settings} $::env(CLOCK_GATES_UNIT)]
