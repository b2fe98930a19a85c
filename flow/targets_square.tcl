# Targets of the square floorplan

# Outline in the slot
# The released margins (9.6 um at the sides, 18.9 um at the north and south edges) and whole rows rounded down give
# a core of 1.009 to 1.012:1 in a square slot, so the aspect is held to 1.0 within 0.02.
set aspect 1.0
set aspect_tolerance 0.02
set slot {1998.0 1998.0}
set die_size {1997.76 1995.84}
set core_size {1978.56 1958.04}

# Macro orientations by wrapper, as flow/floorplan_square.tcl places them
set orientations {
  u_value0 MX u_value1 R0 u_value2 MX u_value3 R0
  u_layout0 MX u_layout1 MX u_layout2 MX u_layout3 MX
  u_desc R0 u_heads R0 u_links R0 u_egress0 MX u_egress1 R0
}
