# Targets of the 3:2 floorplan

# Outline near 3:2
set aspect 1.5
set aspect_tolerance 0.05

# Macro orientations by wrapper, as flow/floorplan.tcl places them
set orientations {
  u_value0 MX u_value1 R0 u_value2 MX u_value3 R0
  u_layout0 MX u_layout1 MX u_layout2 MX u_layout3 MX
  u_desc R0 u_heads MX u_links MX u_egress0 MX u_egress1 R0
}
