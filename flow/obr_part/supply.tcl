# SUPPLY PINS
# Cells added by buffering and repair join the supply nets at once, by the
# rules that the power grid step stored in the database.
global_connect
