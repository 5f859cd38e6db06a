# Repeat long wires after the resize step's repair

# Run signoff-4's flat timing found the chain input scan_in[25] crossing the die from its port
# buffer at the west edge to u_tile3's pin at the east edge, 365 um on one BUFx5: 327 ps at SS on
# 42.8 fF, -67 ps of setup, where sign-off over the partition's Liberty view passed. The slew and
# load limits, with their margins, left that wire whole. Repeat every signal wire longer than
# CDEP_MAX_WIRE_LENGTH, with the same margins as the flow's repair.
repair_design -max_wire_length $::env(CDEP_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN) -verbose
