# FUNCTIONAL PATCH
# Registers, macros and ports take the signals of the changed netlist, paired
# by name, and every placed cell and wire that still serves stays. New cells
# land near their loads and are legalized by the calling stage.
set eco_changed_nets [update_netlist $::env(ECO_TARGET)]
puts "eco: $eco_changed_nets nets changed their pins"
