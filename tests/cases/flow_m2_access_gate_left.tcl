# Bad case for the detailed route's clock-gate pin access (flow/pin_access.tcl): one gate is left out of the
# list that goes back to the kit's masters, so it would stay on the route's copy. The restore must stop
# with FLW 73 before the copies' library is deleted.
read_db $::env(IN_ODB)
set ::env(FLOW_DIR) [file dirname $::env(IN_ODB)]/check_cases
source flow/pin_access.tcl
set swapped [m2_access_swap [ord::get_db_block]]
m2_access_restore [lrange $swapped 1 end]
