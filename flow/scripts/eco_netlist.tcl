# ECO synthesis netlist as a database of its own, for matching against the routed block
suppress_message ORD 2011
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN)
write_db $::env(ECO_NETLIST_ODB)
