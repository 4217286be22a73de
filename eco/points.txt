# RETARGETS
# Each line moves the loads of a frozen value to a new value of the patched
# netlist before the changed registers are found: old kind and name, "to",
# new kind and name, then which loads move (all, or only those in the fan-in
# of the registers that a pattern matches). Scan inputs never move.

# V advances by wire bytes: the B cycle's sums read select_wire.
register u_selector.select_time\[*\] to register u_selector.select_wire\[*\] all -

# The front-bound multiplier takes the wire length. The length itself still
# goes on to the landing registers.
register u_tag_unit.front_early_length\[*\] to register u_tag_unit.front_wire_length\[*\] reaching u_tag_unit\.front_land_increment

# The refill increment is selected after the multiplier.
net u_tag_unit.refill_product\[*\] to net u_tag_unit.refill_increment\[*\] all -

# CHANGED REGISTERS
# Registers whose next state changes only behind the register map's address
# decode, which random states rarely hit (regular expressions on register
# names).
changed u_config\.ack_error
changed u_config\.ack_rdata\\\[\d+\\\]
