# Supplies of cells added by the step just run

# Repair, tree and hold buffers come without supply connections, and the rules from
# the grid step are kept in the database, so one global_connect picks them all up.
global_connect
