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

# DIRECTED PATTERNS
# The register port's address held at each address of the register map in a
# share of the patterns, and the dequeue count equal to the enqueue count in
# half of them: the overhead register at 0x00C is read and written only
# there, and a write to it is refused unless the counts are equal. Without
# these patterns the read-back of 0x00C and its refusal were left on frozen
# nets of the same random signature (a directed comparison with the patched
# netlist found ack_error and ack_rdata[5:0] wrong at 0x00C).
address u_axi_slave\.req_addr\\\[(\d+)\\\] 0x000 0x004 0x008 0x00C 0x010 0x014 0x018 0x020 0x024 0x01C 0x100 0x1BC
equal u_config\.deq_count(\\\[\d+\\\]) u_config.enq_count
