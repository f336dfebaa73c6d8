# Netlist change of the ECO stage

# Have the routed design take on the patched netlist. update_netlist keeps every cell and wire that
# still serves, pairs registers by name and proves the other nets equal before it changes them.
set changed [update_netlist $::env(ECO_NETLIST)]
puts "eco: update_netlist changed $changed nets"
