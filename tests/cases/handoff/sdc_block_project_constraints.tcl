# the project's constraints, which source the sign-off helper
set constraints constraints/carnelian_noc.func.sdc
