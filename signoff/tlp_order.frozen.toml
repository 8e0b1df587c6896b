# Footprint of release 1.1

# Release 2.0 replaces release 1.1 at the chip top, so it keeps the ports, pin shapes, pin order and outline of
# release 1.1's routed layout. The start is an extract of that layout with the die, the rows that bound the core,
# the pins and the register files, since the check needs a start with cells. make footprint-check compares it with
# release 1.1's final DEF rebuilt from its commit.
[frozen]
start = "signoff/tlp_order_1_1_footprint.def"
keep = ["ports", "pins", "pin_order", "outline"]
